# Scan shift simulation on small broken netlists

from conftest import module_text, run_script

PORTS = [("clk", "input", 1), ("scan_en", "input", 1), ("test_mode", "input", 1), ("rst_n", "input", 1),
         ("scan_in", "input", 2), ("scan_out", "output", 2)]
LENGTHS = (3, 4)


def block(stopped_clock=None, cuts=()):
    """Two chains of scan flops, each ending in a lockup latch and a buffer."""
    body = ["TIELOx1_ASAP7_75t_R tie (.L(zero));"]
    for chain, length in enumerate(LENGTHS):
        body.append(f"BUFx2_ASAP7_75t_R in_{chain} (.A(scan_in[{chain}]), .Y(s_{chain}_0));")
        for index in range(length):
            clock = "zero" if (chain, index) == stopped_clock else "clk"
            scan_input = "zero" if (chain, index) in cuts else f"s_{chain}_{index}"
            body.append(f"SDFHx1_ASAP7_75t_R f_{chain}_{index} (.CLK({clock}), .D(zero), .SE(scan_en), "
                        f".SI({scan_input}), .QN(s_{chain}_{index + 1}));")
        body.append(f"DLLx1_ASAP7_75t_R lockup_{chain} (.CLK(clk), .D(s_{chain}_{length}), .Q(q_{chain}));")
        body.append(f"BUFx2_ASAP7_75t_R out_{chain} (.A(q_{chain}), .Y(scan_out[{chain}]));")
    return module_text("blk", PORTS, body, driven=("scan_out",))


def chain_file(order=None, counts=None):
    """A chain description as the flows write it; chain 0 lists its lockup latch as the top's do."""
    lines = ["# chain scan_in scan_out flops, then the cells from scan_in to scan_out"]
    for chain, length in enumerate(LENGTHS):
        members = [f"f_{chain}_{index}" for index in range(length)]
        if order and chain in order:
            members = order[chain]
        count = counts[chain] if counts else length
        if chain == 0:
            members = members + ["lockup_0"]
        lines.append(f"{chain} scan_in[{chain}] scan_out[{chain}] {count}")
        lines += [f"  {member}" for member in members]
    return "\n".join(lines) + "\n"


def shift(work, netlist, chains):
    (work / "blk.v").write_text(netlist)
    (work / "chains.txt").write_text(chains)
    return run_script("own_scan_shift.py", "--netlist", work / "blk.v", "--top", "blk", "--chains", work / "chains.txt",
                      "--expect-chains", 2, "--clock", "clk", "--hold", "scan_en=1", "--hold", "test_mode=1",
                      "--hold", "rst_n=1", "--threads", 2, "--out", work / "out")


def test_sound_chains_pass(work):
    code, text = shift(work, block(), chain_file())
    assert code == 0
    assert "own_scan_tb: chain 1: " in text and "PASS" in text


def test_stopped_clock_fails_in_simulation(work):
    code, text = shift(work, block(stopped_clock=(1, 2)), chain_file())
    assert code == 1
    assert "chain 1: FAIL" in text
    assert "chain 0: " in text and "pass" in text


def test_cut_chains_fail(work):
    code, text = shift(work, block(cuts=[(0, 1), (1, 2)]), chain_file())
    assert code == 1
    assert "nothing of the chain follows" in text


def test_chain_file_out_of_order_fails(work):
    code, text = shift(work, block(), chain_file(order={0: ["f_0_1", "f_0_0", "f_0_2"]}, counts=(3, 5)))
    assert code == 1
    assert "chain 0: the netlist's order leaves" in text
    assert "chain 1: " in text and "gives 5 flops and lists 4" in text


def test_missing_netlist_cannot_run(work):
    code, text = run_script("own_scan_shift.py", "--netlist", work / "none.v", "--top", "blk",
                            "--expect-chains", 2, "--clock", "clk", "--out", work / "out")
    assert code == 1
    assert "cannot run" in text


def composite_netlists():
    """A top whose chain 0 runs through a partition's chain and then two top flops, and whose chain 1 is its own."""
    partition_ports = [("clk", "input", 1), ("scan_en", "input", 1), ("scan_in", "input", 1), ("scan_out", "output", 1)]
    partition = ["TIELOx1_ASAP7_75t_R tie (.L(zero));", "BUFx2_ASAP7_75t_R in_0 (.A(scan_in), .Y(p_0));"]
    for index in range(3):
        partition.append(f"SDFHx1_ASAP7_75t_R f_{index} (.CLK(clk), .D(zero), .SE(scan_en), .SI(p_{index}), "
                         f".QN(p_{index + 1}));")
    partition.append("DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clk), .D(p_3), .Q(scan_out));")
    top = ["TIELOx1_ASAP7_75t_R tie (.L(zero));",
           "part u_part (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[0]), .scan_out(p_out));"]
    previous = "p_out"
    for index in range(2):
        top.append(f"SDFHx1_ASAP7_75t_R t_{index} (.CLK(clk), .D(zero), .SE(scan_en), .SI({previous}), "
                   f".QN(t_q{index}));")
        previous = f"t_q{index}"
    top.append(f"DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clk), .D({previous}), .Q(end_0));")
    top.append("BUFx2_ASAP7_75t_R out_0 (.A(end_0), .Y(scan_out[0]));")
    previous = "scan_in[1]"
    for index in range(5):
        top.append(f"SDFHx1_ASAP7_75t_R own_{index} (.CLK(clk), .D(zero), .SE(scan_en), .SI({previous}), "
                   f".QN(own_q{index}));")
        previous = f"own_q{index}"
    top.append(f"DLLx1_ASAP7_75t_R scan_lockup_1 (.CLK(clk), .D({previous}), .Q(end_1));")
    top.append("BUFx2_ASAP7_75t_R out_1 (.A(end_1), .Y(scan_out[1]));")
    return module_text("blk", PORTS, top, driven=("scan_out",)), module_text("part", partition_ports, partition,
                                                                            driven=("scan_out",))


def composite_files(partition_part=True):
    """The top's description, naming the partition chain ahead of its own flops, and the partition's."""
    top = ["# chain scan_in scan_out flops, then its elements from scan_in to scan_out"]
    if partition_part:
        top += ["0 scan_in[0] scan_out[0] 5", "  partition u_part 0 3"]
    else:
        top += ["0 scan_in[0] scan_out[0] 2"]
    top += ["  t_0", "  t_1", "1 scan_in[1] scan_out[1] 5"] + [f"  own_{index}" for index in range(5)]
    partition = ["# chain scan_in scan_out flops, then the flops from scan_in to scan_out",
                 "0 scan_in[0] scan_out[0] 3", "  f_0", "  f_1", "  f_2"]
    return "\n".join(top) + "\n", "\n".join(partition) + "\n"


def shift_composite(work, partition_part=True, offset=0):
    top, partition = composite_netlists()
    (work / "blk.v").write_text(top)
    (work / "part.v").write_text(partition)
    top_chains, partition_chains = composite_files(partition_part)
    (work / "top_chains.txt").write_text(top_chains)
    (work / "part_chains.txt").write_text(partition_chains)
    return run_script("own_scan_shift.py", "--netlist", work / "blk.v", "--netlist", work / "part.v", "--top", "blk",
                      "--chains", work / "top_chains.txt", "--chains", f"u_part:{offset}:{work / 'part_chains.txt'}",
                      "--expect-chains", 2, "--clock", "clk", "--hold", "scan_en=1", "--hold", "test_mode=1",
                      "--hold", "rst_n=1", "--threads", 2, "--out", work / "out")


def test_chain_through_a_partition_passes(work):
    code, text = shift_composite(work)
    assert code == 0, text
    assert "own_scan_tb: chain 0: " in text and "after 5 cycles, pass" in text


def test_composite_description_without_its_partition_part_fails(work):
    code, text = shift_composite(work, partition_part=False)
    assert code == 1
    assert "describes it without a partition part, where" in text
    assert "chain 0: the description leaves out 3 traced flops, in u_part" in text


def test_partition_part_entering_at_another_bit_fails(work):
    code, text = shift_composite(work, offset=1)
    assert code == 1
    assert "chain 0: " in text and "runs it through u_part chain 0, which enters the top at scan_in[1]" in text
