# Flat timing on a small hand-made hierarchy

from conftest import module_text, run_script

SDC = """create_clock -name clk -period 500 [get_ports clk]
set_input_delay -clock clk 0 [get_ports in]
set_output_delay -clock clk 0 [get_ports out]
"""


def write_design(work, stages=120, partition=True):
    """A top flop drives a partition flop through a buffer string that crosses the boundary."""
    ports = [("clk", "input", 1), ("in", "input", 1), ("out", "output", 1)]
    top = ["DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(in), .QN(start));",
           "wlr_channel u_channel0 (.clk(clk), .data(start), .result(result));",
           "BUFx2_ASAP7_75t_R drive (.A(result), .Y(out));"]
    (work / "top.v").write_text(module_text("wlr_top", ports, top, driven=("out",)))
    body = ["BUFx2_ASAP7_75t_R stage_0 (.A(data), .Y(n_1));"]
    body += [f"BUFx2_ASAP7_75t_R stage_{i} (.A(n_{i}), .Y(n_{i + 1}));" for i in range(1, stages)]
    body.append(f"DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(n_{stages}), .QN(result));")
    channel_ports = [("clk", "input", 1), ("data", "input", 1), ("result", "output", 1)]
    text = module_text("wlr_channel", channel_ports, body, driven=("result",))
    (work / "channel.v").write_text(text if partition else text.replace("module wlr_channel", "module wlr_spare"))
    (work / "test.sdc").write_text(SDC)


def flat(work, *extra):
    return run_script("own_flat_timing.py", "--top-netlist", work / "top.v", "--partition-netlist", work / "channel.v",
                      "--sdc", work / "test.sdc", "--instances", "u_channel0", "--modes", "func", "--corners", "slow",
                      "--out", work / "out", *extra)


def test_negative_setup_fails(work):
    write_design(work)
    code, text = flat(work, "--no-parasitics")
    assert code == 1
    assert "func/slow: setup slack -" in text


def test_unlinked_partition_cannot_run(work):
    write_design(work, partition=False)
    code, text = flat(work, "--no-parasitics")
    assert code == 1
    assert "cannot run" in text


def test_missing_parasitics_cannot_run(work):
    write_design(work)
    code, text = flat(work)
    assert code == 1
    assert "no SPEF of both levels for corner slow" in text


def test_clock_slew_is_measured_where_limited(work):
    write_design(work)
    (work / "test.sdc").write_text(SDC + "set_input_transition 80 [get_ports clk]\n"
                                   "set_max_transition 60 -clock_path [get_clocks clk]\n")
    code, text = flat(work, "--no-parasitics")
    assert "the constraints limit clock-path slew to 60 ps" in text
    figures = (work / "out" / "figures_func_slow.tsv").read_text()
    assert "clock_slew_worst_ps\t80.00 launch/CLK" in figures
