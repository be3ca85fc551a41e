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
