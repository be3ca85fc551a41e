#!/usr/bin/env python3
# Simulation models of the kit's cells and the project's macros

import pathlib
import re
import shutil
import subprocess

import own_asap7
import own_netlist

ROOT = pathlib.Path(__file__).resolve().parents[1]
SIM_MODELS = ROOT / "sim" / "models"
CLOCK_GATE_MODEL = SIM_MODELS / "ICGx2_ASAP7_75t_R.sv"


class ModelError(Exception):
    pass


def build(masters, folder, yosys="yosys"):
    """Write models for every master in a set and return the files to compile.

    Logic cells come from the typical Liberty through Yosys. Liberty leaves out
    the clock gates, so each ICG master gets a copy of the project's clock gate
    model under its own name. Macros use the project's overwrite models.
    """
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    if shutil.which(yosys) is None:
        raise ModelError(f"{yosys} is not installed")

    # Convert the typical Liberty of all three flavours
    cells = folder / "cells.v"
    libraries = [str(path) for path in own_asap7.cell_libraries("typical")]
    script = "read_liberty -ignore_miss_func " + " ".join(libraries) + f"; write_verilog -noattr {cells}"
    result = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not cells.is_file():
        raise ModelError("yosys could not convert the cell libraries: " + (result.stderr or result.stdout)[-400:])
    modelled = set(re.findall(r"^module (\S+?)\(", cells.read_text(), re.M))
    files = [cells]

    # Give every clock gate master the project's model
    template = CLOCK_GATE_MODEL.read_text()
    gates = []
    for master in sorted(masters):
        if master.startswith("ICG") and master not in modelled:
            path = folder / f"{master}.sv"
            path.write_text(template.replace("module ICGx2_ASAP7_75t_R", f"module {master}"))
            gates.append(path)
            modelled.add(master)
    files.extend(gates)

    # Add the overwrite models of the macros
    for path in sorted(SIM_MODELS.glob("fakeram*.sv")):
        name = path.stem
        if name in masters:
            files.append(path)
            modelled.add(name)

    # Give physical-only cells an empty module
    physical = folder / "physical.v"
    with open(physical, "w") as stream:
        for master in sorted(masters):
            if own_netlist.is_physical(master) and master not in modelled:
                stream.write(f"module {master} ();\nendmodule\n")
                modelled.add(master)
    files.append(physical)

    missing = sorted(set(masters) - modelled)
    if missing:
        raise ModelError(f"no simulation model for {len(missing)} masters: {', '.join(missing[:8])}")
    return files


def masters_of(design):
    return {instance.master for instance in design.cells.values()}
