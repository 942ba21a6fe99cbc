# ====================================================================
# test_ir_map.py: ir_map.py on small made-up inputs
# ====================================================================

import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent / "ir_map.py"
sys.path.insert(0, str(SCRIPT.parent))

import ir_map  # noqa: E402

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"

# Die 20 x 10 um; engine 8 x 6 um, g_engine[0] at (1, 1) N and
# g_engine[1] at (11, 1) FN.
TOP_DEF = """VERSION 5.8 ;
DESIGN tiny_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 3 ;
    - u_cell BUFx2_ASAP7_75t_R + PLACED ( 9000 8000 ) N ;
    - g_engine\\[0\\].u_engine svx_engine + FIXED ( 1000 1000 ) N ;
    - g_engine\\[1\\].u_engine svx_engine
      + FIXED ( 11000 1000 ) FN ;
END COMPONENTS
END DESIGN
"""
ENGINE_DEF = """VERSION 5.8 ;
DESIGN svx_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 6000 ) ;
END DESIGN
"""


def drops(rail, values):
    """Voltages giving the drops in mV on a rail of 0.7 V."""
    return [0.7 - value / 1000 if rail == "VDD" else value / 1000 for value in values]


def make_inputs(folder, engine_line=None):
    top, engine = folder / "top", folder / "engine"
    top.mkdir()
    engine.mkdir()
    (folder / "top.def").write_text(TOP_DEF)
    (folder / "engine.def").write_text(ENGINE_DEF)
    for rail in ("VDD", "VSS"):
        cell, pin0, pin1 = drops(rail, (4.0, 10.0, 14.0))
        (top / f"{rail}.voltage.csv").write_text(
            HEADER
            + f"u_cell,{rail},M1,9.5000,8.2000,{cell:.6f}\n"
            + f"g_engine[0].u_engine,{rail},M7,5.0000,6.9000,{pin0:.6f}\n"
            + f"g_engine[1].u_engine,{rail},M7,15.0000,6.9000,{pin1:.6f}\n")
        first, second = drops(rail, (1.0, 0.5))
        (engine / f"{rail}.voltage.csv").write_text(
            HEADER
            + f"u_a,{rail},M1,1.0000,2.0000,{first:.6f}\n"
            + (engine_line or "")
            + f"u_b,{rail},M1,7.0000,5.0000,{second:.6f}\n")
    return folder


def run(folder, *extra, engines="2"):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--top-ir", str(folder / "top"), "--engine-ir", str(folder / "engine"),
         "--top-def", str(folder / "top.def"), "--engine-def", str(folder / "engine.def"),
         "--out", str(folder / "maps"), *(["--engines", engines] if engines else []), *extra],
        capture_output=True, text=True)
    return result.returncode, result.stdout


def read_table(path):
    table = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or line.startswith("x_um"):
            continue
        x, y, millivolts, percent = (float(value) for value in line.split(","))
        table[(x, y)] = (millivolts, percent)
    return table


def test_pass_with_mirrored_engine(tmp_path):
    folder = make_inputs(tmp_path)
    status, output = run(folder)
    assert status == 0, output
    assert output.splitlines()[-1].startswith("PASS:")
    # Worst: u_a of g_engine[1], (1, 2) mirrored to (11 + 8 - 1, 1 + 2),
    # fed at 14 mV: (14 + 1) x 1.25 = 18.75 mV, 2.68% of 0.7 V.
    for rail in ("VDD", "VSS"):
        assert f"{rail}: combined worst 2.68% at (18.000, 3.000) um in g_engine[1].u_engine" in output
        table = read_table(folder / "maps" / f"{rail}.csv")
        assert table[(19.0, 3.0)][0] == pytest.approx(18.75, abs=0.01)
        assert table[(19.0, 3.0)][1] == pytest.approx(2.679, abs=0.001)
        # u_b, (7, 5), lands at (12, 6) in g_engine[1] and (8, 6) in g_engine[0].
        assert table[(13.0, 7.0)][0] == pytest.approx(18.125, abs=0.01)
        assert table[(3.0, 3.0)][0] == pytest.approx(13.75, abs=0.01)
        assert table[(9.0, 7.0)][0] == pytest.approx(13.125, abs=0.01)
        # Top points keep their own drops.
        assert table[(9.0, 9.0)][0] == pytest.approx(5.0, abs=0.01)
        assert table[(5.0, 7.0)][0] == pytest.approx(12.5, abs=0.01)
        assert table[(15.0, 7.0)][0] == pytest.approx(17.5, abs=0.01)
        assert len(table) == 7
        assert (folder / "maps" / f"{rail}.png").read_bytes().startswith(b"\x89PNG")
    summary = (folder / "maps" / "summary.txt").read_text()
    assert "combined worst   18.750 mV" in summary


def test_fail_over_limit(tmp_path):
    folder = make_inputs(tmp_path)
    status, output = run(folder, "--limit", "2.5")
    assert status == 1
    assert output.splitlines()[-1].startswith("FAIL:")
    assert "VDD 2.68%" in output and "VSS 2.68%" in output


def test_fail_on_malformed_line(tmp_path):
    folder = make_inputs(tmp_path, engine_line="u_c,VDD,M1,3.0,not-a-number,0.699\n")
    status, output = run(folder)
    assert status == 1
    assert output.startswith("FAIL:")
    assert "VDD.voltage.csv:3: does not parse" in output
    assert not (folder / "maps").exists()


def test_fail_without_engine_pins(tmp_path):
    folder = make_inputs(tmp_path)
    path = folder / "top" / "VSS.voltage.csv"
    lines = path.read_text().splitlines(keepends=True)
    path.write_text("".join(line for line in lines if "g_engine[1]" not in line))
    status, output = run(folder)
    assert status == 1
    assert "no row of engine instance g_engine[1].u_engine" in output


@pytest.mark.parametrize("engines, message", [
    ("6", "top.def: 2 svx_engine components, expected 6"),
    (None, "top.def: 2 svx_engine components, expected 8"),
])
def test_fail_on_engine_count(tmp_path, engines, message):
    folder = make_inputs(tmp_path)
    status, output = run(folder, engines=engines)
    assert status == 1
    assert output.startswith("FAIL:") and message in output
    assert not (folder / "maps").exists()


@pytest.mark.parametrize("orient, expected", [
    ("N", (1.0, 2.0)), ("FN", (7.0, 2.0)), ("S", (7.0, 4.0)), ("FS", (1.0, 4.0)),
    ("W", (4.0, 1.0)), ("E", (2.0, 7.0)), ("FW", (2.0, 1.0)), ("FE", (4.0, 7.0)),
])
def test_orientations(orient, expected):
    assert ir_map.transform(orient, 8.0, 6.0)(1.0, 2.0) == pytest.approx(expected)


@pytest.mark.parametrize("damage, message", [
    (lambda folder: (folder / "engine" / "VSS.voltage.csv").unlink(), "VSS.voltage.csv: missing"),
    (lambda folder: (folder / "top" / "VDD.voltage.csv").write_text(""), "VDD.voltage.csv: empty"),
    (lambda folder: (folder / "top" / "VDD.voltage.csv").write_text("Instance,Net,X,Y,Voltage\n"),
     "VDD.voltage.csv:1: unexpected header"),
    (lambda folder: (folder / "engine" / "VDD.voltage.csv").write_text(HEADER), "no data rows"),
    (lambda folder: (folder / "top.def").write_text(TOP_DEF.replace("svx_engine", "other_block")),
     "top.def: no svx_engine component"),
])
def test_fail_on_broken_inputs(tmp_path, damage, message):
    folder = make_inputs(tmp_path)
    damage(folder)
    status, output = run(folder)
    assert status == 1
    assert output.startswith("FAIL:") and message in output
