# ====================================================================
# test_check_simulation.py: design file macros reach the file list
# ====================================================================

import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent / "check_simulation.py"
REPO = SCRIPT.parent.parent
sys.path.insert(0, str(SCRIPT.parent))

import check_netlist  # noqa: E402

pytestmark = pytest.mark.skipif(not check_netlist.CELL_MODELS.is_dir(),
                                reason="the kit's cell models are not installed")

# Stands in for the simulator: elaborates six engines when the first
# file of the list defines SVX_SIX_ENGINES, as svx_pkg.sv does.
SIMULATOR = r'''
import sys
files = open(sys.argv[1]).read().split()
first = open(files[0]).read()
engines = 6 if "`define SVX_SIX_ENGINES" in first else 8
print(f"check: svx_top elaborated with {engines} engines and {4 * engines + 4} scan chains")
print(f"check: {len(files)} files, testbench {files[-1].rsplit('/', 1)[-1]}")
print("CHECK PASS reset")
'''


# Stands in for a bench that gives its verdict as the sign-off's benches do.
BENCH_SIMULATOR = r'''
import sys
print("check: LATENCY 0x0000000d after one track")
if "+fault" in sys.argv:
    print("BENCH FAIL LATENCY reads 0x00000000 after a read of LATENCY")
    print("BENCH FAIL 1 errors")
else:
    print("BENCH PASS")
'''


def run(tmp_path, *extra, simulator_text=SIMULATOR):
    simulator = tmp_path / "simulator.py"
    simulator.write_text(simulator_text)
    testbench = tmp_path / "check_tb.sv"
    testbench.write_text("module check_tb;\nendmodule\n")
    done = subprocess.run(
        [sys.executable, str(SCRIPT), str(testbench), "--top", "check_tb", "--rtl", "--name", "reset_top",
         "--work", str(tmp_path / "work"), "--simulator", f"{sys.executable} {simulator} {{filelist}} {{plusargs}}", *extra],
        capture_output=True, text=True, timeout=120)
    return done.returncode, done.stdout


def test_design_file_defines_six_engines(tmp_path):
    design = json.loads((REPO / "designs" / "svx_top_1125.json").read_text())
    design["defines"] = {"SVX_SIX_ENGINES": 1}
    six_engines = tmp_path / "six_engines.json"
    six_engines.write_text(json.dumps(design))
    status, output = run(tmp_path, "--design", str(six_engines),
                         "--expect-lines", "1", "elaborated with 6 engines and 28 scan chains")
    assert status == 0, output
    assert output.splitlines()[-1] == "PASS: reset_top"
    defines = tmp_path / "work" / "reset_top_defines.sv"
    assert defines.read_text() == "`define SVX_SIX_ENGINES 1\n"
    assert (tmp_path / "work" / "reset_top.f").read_text().splitlines()[0] == str(defines)


def test_default_design_has_no_defines(tmp_path):
    status, output = run(tmp_path)
    assert status == 0, output
    assert "elaborated with 8 engines and 36 scan chains" in output
    assert not (tmp_path / "work" / "reset_top_defines.sv").exists()


def test_define_option(tmp_path):
    status, output = run(tmp_path, "--define", "SVX_SIX_ENGINES")
    assert status == 0, output
    assert "elaborated with 6 engines" in output


def test_eight_engine_design_fails_the_six_engine_check(tmp_path):
    status, output = run(tmp_path, "--expect-lines", "1", "elaborated with 6 engines and 28 scan chains")
    assert status == 1
    assert output.splitlines()[-1] == "FAIL: 0 lines contain 'elaborated with 6 engines and 28 scan chains', expected 1"


def test_design_file_without_file_list_fails(tmp_path):
    design = tmp_path / "design.json"
    design.write_text('{"top": "svx_top"}\n')
    status, output = run(tmp_path, "--design", str(design))
    assert status == 1
    assert output.startswith(f"FAIL: design file {design} has no file list")


def test_bench_verdict_passes(tmp_path):
    status, output = run(tmp_path, "--verdict", "BENCH", simulator_text=BENCH_SIMULATOR)
    assert status == 0, output
    assert "BENCH PASS" in output
    assert output.splitlines()[-1] == "PASS: reset_top"


def test_bench_verdict_fails(tmp_path):
    status, output = run(tmp_path, "--verdict", "BENCH", "--plusarg", "+fault", simulator_text=BENCH_SIMULATOR)
    assert status == 1
    assert "BENCH FAIL LATENCY reads 0x00000000 after a read of LATENCY" in output
    assert output.splitlines()[-1] == "FAIL: the testbench reported a failure"


def test_bench_verdict_is_no_check_verdict(tmp_path):
    status, output = run(tmp_path, simulator_text=BENCH_SIMULATOR)
    assert status == 1
    assert output.splitlines()[-1].startswith("FAIL: no verdict in ")
