# Summed IR drop on hand-made voltage files

from conftest import run_script

INSTANCES = ("u_channel0", "u_channel1", "u_channel2", "u_channel3")


def write_run(folder, rows_by_rail, header="Instance,X location,Y location,Voltage"):
    (folder / "ir").mkdir(parents=True)
    for rail, rows in rows_by_rail.items():
        lines = [header] + [f"{name},1.0,2.0,{volts}" for name, volts in rows]
        (folder / "ir" / f"{rail}.voltage.csv").write_text("\n".join(lines) + "\n")


def write_levels(work, top_drop=0.005, partition_drop=0.003, header="Instance,X location,Y location,Voltage"):
    top = {"VDD": [(name, 0.7 - top_drop) for name in INSTANCES] + [("u_log", 0.69)],
           "VSS": [(name, top_drop / 2) for name in INSTANCES] + [("u_log", 0.002)]}
    partition = {"VDD": [("\\u_media.cell", 0.7 - partition_drop), ("other", 0.699)],
                 "VSS": [("\\u_media.cell", partition_drop / 2), ("other", 0.0005)]}
    write_run(work / "top", top, header)
    write_run(work / "channel", partition, header)


def ir(work):
    return run_script("own_ir.py", "--top-run", work / "top", "--partition-run", work / "channel")


def test_small_drops_pass(work):
    write_levels(work)
    code, text = ir(work)
    assert code == 0, text


def test_summed_drop_over_the_limit_fails(work):
    write_levels(work, top_drop=0.012, partition_drop=0.006)
    code, text = ir(work)
    assert code == 1
    assert "VDD at u_channel0: 2.571% over 2.40%" in text


def test_unreadable_file_cannot_run(work):
    write_levels(work, header="Instance,X location,Y location,Drop")
    code, text = ir(work)
    assert code == 1
    assert "cannot run" in text


def test_missing_run_cannot_run(work):
    code, text = ir(work)
    assert code == 1
    assert "no voltage files" in text
