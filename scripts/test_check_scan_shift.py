# ====================================================================
# test_check_scan_shift.py: chain tracing on a made-up six-engine top
# ====================================================================

import re
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent / "check_scan_shift.py"
sys.path.insert(0, str(SCRIPT.parent))

import check_netlist  # noqa: E402

pytestmark = pytest.mark.skipif(not check_netlist.CELL_MODELS.is_dir(),
                                reason="the kit's cell models are not installed")

FLOP = "SDFHx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"

# Stands in for the simulator: reads the generated testbench and
# reports every chain as shifted cleanly.
SIMULATOR = r'''
import re, sys
files = open(sys.argv[1]).read().split()
text = open(files[-1]).read()
cycles = int(re.search(r"CYCLES = (\d+);", text).group(1))
ports, lengths, parities = (re.findall(r"[\w']+", re.search(name + r"\[CHAINS\]\s*= '\{([^}]*)\}", text).group(1))
                            for name in ("PORT", "LENGTH", "PARITY"))
for port, length, parity in zip(ports, lengths, parities):
    print(f"chain {port}: length {length} parity {parity[-1]} compared {cycles - int(length)} mismatches 0 unknown 0")
'''


def engine_module():
    lines = ["module svx_engine (clk, scan_in, scan_out);", "  input clk;", "  input [3:0] scan_in;",
             "  output [3:0] scan_out;", "  wire [3:0] middle;"]
    for chain in range(4):
        lines.append(f"  {FLOP} first_{chain} (.QN(middle[{chain}]), .D(1'b0), .SE(1'b1), "
                     f".SI(scan_in[{chain}]), .CLK(clk));")
        lines.append(f"  {FLOP} last_{chain} (.QN(scan_out[{chain}]), .D(1'b0), .SE(1'b1), "
                     f".SI(middle[{chain}]), .CLK(clk));")
    return lines + ["endmodule"]


def top_module(engines):
    chains = 4 * engines + 4
    lines = ["module svx_top (tck, test_mode, scan_en, scan_in, scan_out);", "  input tck;", "  input test_mode;",
             "  input scan_en;", f"  input [{chains - 1}:0] scan_in;", f"  output [{chains - 1}:0] scan_out;",
             "  wire [3:0] top_chain;"]
    for engine in range(engines):
        bits = [4 * engine + chain for chain in reversed(range(4))]
        lines.append(f"  svx_engine \\g_engine[{engine}].u_engine  (.clk(tck), "
                     f".scan_in({{ {', '.join(f'scan_in[{bit}]' for bit in bits)} }}), "
                     f".scan_out({{ {', '.join(f'scan_out[{bit}]' for bit in bits)} }}));")
    for chain in range(4):
        port = 4 * engines + chain
        lines.append(f"  {FLOP} top_{chain} (.QN(top_chain[{chain}]), .D(1'b0), .SE(scan_en), "
                     f".SI(scan_in[{port}]), .CLK(tck));")
        lines.append(f"  {BUFFER} repeat_{chain} (.Y(scan_out[{port}]), .A(top_chain[{chain}]));")
    return lines + ["endmodule"]


def run(tmp_path, chains, engines=6):
    netlist = tmp_path / "svx_top.v"
    netlist.write_text("\n".join(top_module(engines) + engine_module()) + "\n")
    simulator = tmp_path / "simulator.py"
    simulator.write_text(SIMULATOR)
    done = subprocess.run(
        [sys.executable, str(SCRIPT), str(netlist), "--top", "svx_top", "--clock", "tck",
         "--chains", str(chains), "--work", str(tmp_path / "work"),
         "--simulator", f"{sys.executable} {simulator} {{filelist}} {{top}}"],
        capture_output=True, text=True, timeout=300)
    return done.returncode, done.stdout


def test_six_engines_shift_28_chains(tmp_path):
    status, output = run(tmp_path, 28)
    assert status == 0, output
    assert "chains: 28, 52 of 52 scan flops" in output
    assert "chain inputs: each of 28 reaches only the SI pin of its first flop" in output
    assert re.search(r"^scan_out\[27\]: 1 flops, parity 1$", output, re.M)
    assert output.splitlines()[-1] == "PASS: 28 chains shifted, lengths 1 to 2"


@pytest.mark.parametrize("chains", [27, 36])
def test_wrong_chain_count_fails(tmp_path, chains):
    status, output = run(tmp_path, chains)
    assert status == 1
    assert output.splitlines()[-1] == f"FAIL: 28 chains found, {chains} expected"
    assert not (tmp_path / "work").exists()
