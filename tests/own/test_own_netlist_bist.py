# Netlist BIST on small stand-ins of the top's netlist

from conftest import TOP_PORTS, module_text, run_script


def macros(count):
    """SRAM macros with tied inputs, as many as asked."""
    body = ["TIELOx1_ASAP7_75t_R tie (.L(zero));"]
    for index in range(count):
        body.append(f"fakeram7_256x32 ram_{index} (.rd_out(), .addr_in({{8{{zero}}}}), .we_in(zero), "
                    f".wd_in({{32{{zero}}}}), .clk(clk), .ce_in(zero));")
    return body


def run(work, body):
    (work / "top.v").write_text(module_text("wlr_top", TOP_PORTS, body))
    return run_script("own_netlist_bist.py", "--netlist", work / "top.v", "--threads", 2, "--out", work / "out")


def test_missing_macros_cannot_run(work):
    code, text = run(work, macros(26))
    assert code == 1
    assert "26 SRAM macros in the netlist, 27 expected" in text


def test_silent_tap_fails(work):
    code, text = run(work, macros(27))
    assert code == 1
    assert "IDCODE reads 00000000" in text
    assert "done never read 1" in text
    assert "BIST FAIL" in text
