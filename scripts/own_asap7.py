#!/usr/bin/env python3
# ASAP7 views used by the own checks

import os
import pathlib

FLAVOURS = ("L", "R", "SL")
GROUPS = {
    "AO": "211120.lib.gz",
    "INVBUF": "220122.lib.gz",
    "OA": "211120.lib.gz",
    "SEQ": "220123.lib",
    "SIMPLE": "211120.lib.gz",
}
CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
MACROS = ("fakeram7_64x256", "fakeram7_256x32", "fakeram_256x64")


def platform():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise FileNotFoundError("FLOW_HOME is not set, so the ASAP7 platform cannot be found")
    folder = pathlib.Path(flow) / "platforms" / "asap7"
    if not folder.is_dir():
        raise FileNotFoundError(f"no ASAP7 platform at {folder}")
    return folder


def cell_libraries(corner):
    """The platform's NLDM cell libraries of one corner, all three flavours, as the flow lists them."""
    code = CORNERS[corner]
    folder = platform() / "lib" / "NLDM"
    files = []
    for flavour in FLAVOURS:
        for group, suffix in GROUPS.items():
            path = folder / f"asap7sc7p5t_{group}_{flavour}VT_{code}_nldm_{suffix}"
            if not path.is_file():
                raise FileNotFoundError(f"missing cell library {path}")
            files.append(path)
    return files


def macro_libraries():
    folder = platform() / "lib" / "NLDM"
    files = []
    for name in MACROS:
        path = folder / f"{name}.lib"
        if not path.is_file():
            raise FileNotFoundError(f"missing macro library {path}")
        files.append(path)
    return files
