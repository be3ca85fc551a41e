# Four-state check on small stand-ins of the top's netlist

from conftest import TOP_PORTS, module_text, run_script


def check(work, body=(), driven=()):
    (work / "top.v").write_text(module_text("wlr_top", TOP_PORTS, list(body), driven))
    return run_script("own_xcheck.py", "--netlist", work / "top.v", "--out", work / "out")


def test_known_outputs_pass(work):
    code, text = check(work)
    assert code == 0
    assert "XCHECK PASS" in text


def test_flop_without_reset_fails(work):
    body = ["DFFHQNx1_ASAP7_75t_R free (.CLK(clk), .D(state), .QN(state));",
            "BUFx2_ASAP7_75t_R drive (.A(state), .Y(host_req_ready));"]
    code, text = check(work, body, driven=("host_req_ready",))
    assert code == 1
    assert "host_req_ready is unknown" in text


def test_unknown_field_under_valid_fails(work):
    body = ["TIEHIx1_ASAP7_75t_R high (.H(one));",
            "DFFHQNx1_ASAP7_75t_R free (.CLK(clk), .D(state), .QN(state));",
            "BUFx2_ASAP7_75t_R valid (.A(one), .Y(media2_cmd_valid));",
            "BUFx2_ASAP7_75t_R tag (.A(state), .Y(media2_cmd_tag[3]));",
            "assign media2_cmd_tag[5:4] = 2'b0;",
            "assign media2_cmd_tag[2:0] = 3'b0;"]
    code, text = check(work, body, driven=("media2_cmd_valid", "media2_cmd_tag"))
    assert code == 1
    assert "media2_cmd_tag is unknown" in text


def test_missing_netlist_cannot_run(work):
    code, text = run_script("own_xcheck.py", "--netlist", work / "none.v", "--out", work / "out")
    assert code == 1
    assert "cannot run" in text
