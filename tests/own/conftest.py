# Shared helpers of the own check tests

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts"

# Ports of wlr_top as the interface fixes them
TOP_PORTS = [
    ("clk", "input", 1), ("rst_n", "input", 1),
    ("host_req_valid", "input", 1), ("host_req_ready", "output", 1), ("host_req_write", "input", 1),
    ("host_req_addr", "input", 28), ("host_req_tag", "input", 8), ("host_req_data", "input", 512),
    ("host_rsp_valid", "output", 1), ("host_rsp_ready", "input", 1), ("host_rsp_tag", "output", 8),
    ("host_rsp_data", "output", 512), ("host_rsp_error", "output", 1), ("host_cpl_valid", "output", 2),
    ("host_cpl_ready", "input", 1), ("host_cpl_tag", "output", 16),
]
for channel in range(4):
    TOP_PORTS += [(f"media{channel}_{name}", direction, width) for name, direction, width in [
        ("cmd_valid", "output", 1), ("cmd_op", "output", 2), ("cmd_addr", "output", 28), ("cmd_tag", "output", 6),
        ("cmd_beat", "output", 1), ("cmd_data", "output", 256), ("cmd_credit", "input", 1),
        ("rsp_valid", "input", 1), ("rsp_tag", "input", 6), ("rsp_beat", "input", 1), ("rsp_data", "input", 256),
        ("rsp_error", "input", 1), ("rsp_credit", "output", 1), ("dead_valid", "input", 1),
        ("dead_addr", "input", 28), ("dead_credit", "output", 1)]]
TOP_PORTS += [
    ("reg_clk", "input", 1), ("reg_rst_n", "input", 1), ("reg_req", "input", 1), ("reg_ack", "output", 1),
    ("reg_write", "input", 1), ("reg_addr", "input", 12), ("reg_wdata", "input", 32), ("reg_rdata", "output", 32),
    ("tck", "input", 1), ("trst_n", "input", 1), ("tms", "input", 1), ("tdi", "input", 1), ("tdo", "output", 1),
    ("test_mode", "input", 1), ("scan_en", "input", 1), ("scan_in", "input", 48), ("scan_out", "output", 48),
]


def module_text(name, ports, body, driven=()):
    """A gate-level module with every output not in driven tied low."""
    lines = [f"module {name} (" + ",\n    ".join(port for port, _, _ in ports) + ");"]
    for port, direction, width in ports:
        declared = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f" {direction} {declared}{port};")
    lines += [f" {line}" for line in body]
    for port, direction, width in ports:
        if direction == "output" and port not in driven:
            lines.append(f" assign {port} = {width}'b0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run_script(name, *arguments, timeout=300):
    """Run one own script and return its exit code and printed text."""
    result = subprocess.run([sys.executable, str(SCRIPTS / name), *map(str, arguments)], capture_output=True,
                            text=True, timeout=timeout, cwd=ROOT)
    print(result.stdout)
    print(result.stderr)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture
def work(tmp_path):
    return tmp_path
