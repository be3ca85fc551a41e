# Level targets on small hand-made levels

import json

from conftest import module_text, run_script

LEF = """VERSION 5.8 ;
MACRO SDFHx1_ASAP7_75t_{flavour}
  SIZE 1.296 BY 0.27 ;
END SDFHx1_ASAP7_75t_{flavour}
MACRO BUFx2_ASAP7_75t_{flavour}
  SIZE 0.324 BY 0.27 ;
END BUFx2_ASAP7_75t_{flavour}
MACRO DLLx1_ASAP7_75t_{flavour}
  SIZE 0.81 BY 0.27 ;
END DLLx1_ASAP7_75t_{flavour}
MACRO TIELOx1_ASAP7_75t_{flavour}
  SIZE 0.216 BY 0.27 ;
END TIELOx1_ASAP7_75t_{flavour}
"""


def chain(prefix, port, length, flavour="R"):
    """One chain of scan flops from scan_in[port] to scan_out[port], ending in a lockup latch."""
    body = [f"BUFx2_ASAP7_75t_{flavour} {prefix}_in (.A(scan_in[{port}]), .Y({prefix}_0));"]
    for index in range(length):
        body.append(f"SDFHx1_ASAP7_75t_{flavour} {prefix}_f{index} (.CLK(clk), .D(zero), .SE(scan_en), "
                    f".SI({prefix}_{index}), .QN({prefix}_{index + 1}));")
    body.append(f"DLLx1_ASAP7_75t_R {prefix}_lockup (.CLK(clk), .D({prefix}_{length}), .Q({prefix}_q));")
    body.append(f"BUFx2_ASAP7_75t_R {prefix}_out (.A({prefix}_q), .Y(scan_out[{port}]));")
    return body


def segment(length):
    """Top flops after the partition's scan_out, ending in a lockup latch at scan_out[0]."""
    body = []
    for index in range(length):
        body.append(f"SDFHx1_ASAP7_75t_R seg_f{index} (.CLK(clk), .D(zero), .SE(scan_en), "
                    f".SI({'p_out' if index == 0 else f'seg_{index}'}), .QN(seg_{index + 1}));")
    body.append(f"DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clk), .D(seg_{length}), .Q(seg_q));")
    body.append("BUFx2_ASAP7_75t_R seg_out (.A(seg_q), .Y(scan_out[0]));")
    return body


def write_levels(work, top_length=20, partition_length=20, partition_flavour="R", apart_ps=0.0, slew=None, placed=86,
                 segment_length=0):
    ports = [("clk", "input", 1), ("scan_en", "input", 1), ("scan_in", "input", 2), ("scan_out", "output", 2)]
    top = ["TIELOx1_ASAP7_75t_R tie (.L(zero));"] + chain("top", 1, top_length)
    partition_out = "p_out" if segment_length else "scan_out[0]"
    top.append(f"wlr_channel u_channel0 (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[0]), .scan_out({partition_out}));")
    if segment_length:
        top += segment(segment_length)
    (work / "top.v").write_text(module_text("wlr_top", ports, top, driven=("scan_out",)))
    partition_ports = [("clk", "input", 1), ("scan_en", "input", 1), ("scan_in", "input", 1), ("scan_out", "output", 1)]
    partition = ["TIELOx1_ASAP7_75t_R tie (.L(zero));"] + chain("p", 0, partition_length, partition_flavour)
    text = module_text("wlr_channel", partition_ports, partition, driven=("scan_out",))
    (work / "channel.v").write_text(text.replace("scan_in[0]", "scan_in").replace("scan_out[0]", "scan_out"))
    (work / "cells.lef").write_text("".join(LEF.format(flavour=flavour) for flavour in ("L", "R", "SL")))

    # A core of 20 by 2.7 um, 56% used by 86 flops
    components = [f"- p_f{index} SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;" for index in range(placed)]
    rows = "".join(f"ROW row_{index} site 0 {270 * index} N DO 370 BY 1 STEP 54 0 ;\n" for index in range(10))
    (work / "channel.def").write_text(
        "VERSION 5.8 ;\nDESIGN wlr_channel ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 20000 2700 ) ;\n"
        + rows + f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\nEND DESIGN\n")

    figures = {"period_ns": "1.0000", "clock_top_registers_ps": "20 300.0 350.0 400.0",
               "clock_registers_u_channel0_ps": f"20 300.0 {350.0 + apart_ps:.1f} 400.0",
               "clock_pin_u_channel0_ps": "1 100.0 100.0 100.0"}
    if slew is not None:
        figures.update({"clock_slew_pins": "40", "clock_slew_worst_ps": f"{slew:.1f} u_channel0/p_f3/CLK"})
    flat = {"sessions": {"func/slow": figures}, "instances": ["u_channel0"], "problems": [],
            "clock_slew_limit_ps": None if slew is None else 60.0}
    (work / "flat.json").write_text(json.dumps(flat))


def levels(work, *chains):
    return run_script("own_levels.py", "--top-netlist", work / "top.v", "--partition-netlist", work / "channel.v",
                      "--partition-def", work / "channel.def", "--lef", work / "cells.lef",
                      "--flat-timing", work / "flat.json", *chains)


def write_descriptions(work, partition_length, segment_length, top_length, partition_part=True):
    """The top's chain description, chain 0 through the partition, and the partition's own."""
    top = ["# chain scan_in scan_out flops, then its elements from scan_in to scan_out"]
    if partition_part:
        top += [f"0 scan_in[0] scan_out[0] {partition_length + segment_length}", f"  partition u_channel0 0 {partition_length}"]
    else:
        top += [f"0 scan_in[0] scan_out[0] {segment_length}"]
    top += [f"  seg_f{index}" for index in range(segment_length)]
    top += [f"1 scan_in[1] scan_out[1] {top_length}"] + [f"  top_f{index}" for index in range(top_length)]
    (work / "top_chains.txt").write_text("\n".join(top) + "\n")
    partition = [f"0 scan_in[0] scan_out[0] {partition_length}"] + [f"  p_f{index}" for index in range(partition_length)]
    (work / "channel_chains.txt").write_text("\n".join(partition) + "\n")
    return ("--chains", work / "top_chains.txt", "--chains", f"u_channel0:0:{work / 'channel_chains.txt'}")


def test_sound_levels_pass(work):
    write_levels(work)
    code, text = levels(work)
    assert code == 0, text


def test_slvt_over_the_limit_fails(work):
    write_levels(work, partition_flavour="SL")
    code, text = levels(work)
    assert code == 1
    assert "FAIL: wlr_channel: SLVT" in text


def test_crowded_partition_fails(work):
    write_levels(work, placed=110)
    code, text = levels(work)
    assert code == 1
    assert "FAIL: wlr_channel: utilization 71." in text


def test_unbalanced_chains_fail(work):
    write_levels(work, top_length=17)
    code, text = levels(work)
    assert code == 1
    assert "1 shorter than 95% of the longest" in text


def test_clocks_apart_fail(work):
    write_levels(work, apart_ps=-60.0)
    code, text = levels(work)
    assert code == 1
    assert "-60.0 ps apart" in text


def test_clock_slew_over_the_limit_fails(work):
    write_levels(work, slew=75.0)
    code, text = levels(work)
    assert code == 1
    assert "clock slew 75.0 ps" in text


def test_missing_flat_timing_cannot_run(work):
    write_levels(work)
    (work / "flat.json").unlink()
    code, text = levels(work)
    assert code == 1
    assert "cannot run" in text


def test_chain_through_the_partition_and_a_segment_passes(work):
    write_levels(work, partition_length=15, segment_length=5)
    code, text = levels(work, *write_descriptions(work, 15, 5, 20))
    assert code == 0, text
    assert "chains of 21 to 22 elements" in text
    assert "pass: 2 described chains, 2 of 2 traced chains with the described flop count" in text


def test_description_without_the_partition_part_fails(work):
    write_levels(work, partition_length=15, segment_length=5)
    code, text = levels(work, *write_descriptions(work, 15, 5, 20, partition_part=False))
    assert code == 1
    assert "describes it without a partition part" in text
    assert "chain 0: the description gives 5 flops, the netlist 20" in text
