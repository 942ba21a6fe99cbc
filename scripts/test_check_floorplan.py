# ====================================================================
# test_check_floorplan.py: six-engine outline on a made-up DEF
# ====================================================================

import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent / "check_floorplan.py"
sys.path.insert(0, str(SCRIPT.parent))

import check_floorplan  # noqa: E402

pytestmark = pytest.mark.skipif(not (check_floorplan.PLATFORM / "lef").is_dir(),
                                reason="the kit's LEFs are not installed")

UNIT = 1000
DIE = (233.010, 270.270)
ENGINE = (87.264, 78.030)
MARGIN = 2.916
BOTTOM = 6.336
PITCH = 89.664
HALO = (1.080, 0.540)
SITE = (0.054, 0.270)
FLOP = "SDFHx1_ASAP7_75t_R"

# Signal pins on the east edge, so the west column faces the spine at R0.
ENGINE_LEF = """VERSION 5.8 ;
MACRO svx_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 87.264 BY 78.030 ;
  PIN trk_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 87.000 40.000 87.264 40.024 ;
    END
  END trk_valid
END svx_engine
END LIBRARY
"""


def dbu(value):
    return round(value * UNIT)


def engine_places(moves):
    """Lower-left corners and orientations of g_engine[0..5]."""
    places = {}
    for index in range(6):
        west = index < 3
        x = MARGIN if west else DIE[0] - MARGIN - ENGINE[0]
        y = BOTTOM + (index % 3) * PITCH
        dx, dy = moves.get(index, (0.0, 0.0))
        places[index] = (x + dx, y + dy, "N" if west else "FN")
    return places


def default_pins():
    lower_channel = BOTTOM + ENGINE[1] + (PITCH - ENGINE[1]) / 2
    pins = {
        "trk0_valid": ("M4", 0.042, lower_channel),
        "req0_valid": ("M4", DIE[0] - 0.042, lower_channel),
        "hit_in[0]": ("M5", DIE[0] / 2, DIE[1] - 0.018),
        "hit_out[0]": ("M5", DIE[0] / 2, 0.018),
        "clk": ("M3", 100.0, 0.018),
    }
    for chain in range(24, 28):
        pins[f"scan_in[{chain}]"] = ("M3", 20.0 + chain, 0.018)
        pins[f"scan_out[{chain}]"] = ("M3", 200.0 - chain, 0.018)
    return pins


def make_def(moves=None, pins=None):
    places = engine_places(moves or {})
    pins = dict(default_pins(), **(pins or {}))
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "DESIGN svx_top ;", f"UNITS DISTANCE MICRONS {UNIT} ;",
             f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;"]

    # rows in the spine only, clear of the halos
    spine_low = MARGIN + ENGINE[0] + HALO[0]
    spine_high = DIE[0] - MARGIN - ENGINE[0] - HALO[0]
    first_site = -(-spine_low // SITE[0])
    sites = int((spine_high - first_site * SITE[0]) / SITE[0] + 1e-6)
    rows = int((DIE[1] - 2 * 0.540) / SITE[1])
    for row in range(rows):
        lines.append(f"ROW ROW_{row} asap7sc7p5t {dbu(first_site * SITE[0])} {dbu(0.540 + row * SITE[1])} N "
                     f"DO {sites} BY 1 STEP {dbu(SITE[0])} 0 ;")

    flops = [(chain, position) for chain in range(24, 28) for position in range(2)]
    lines.append(f"COMPONENTS {len(places) + len(flops)} ;")
    for index, (x, y, orient) in places.items():
        lines.append(f"    - g_engine\\[{index}\\].u_engine svx_engine + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    for chain, position in flops:
        lines.append(f"    - flop_{chain}_{position} {FLOP} + PLACED ( {dbu(110.0 + position)} "
                     f"{dbu(20.0 + chain)} ) N ;")
    lines.append("END COMPONENTS")

    lines.append(f"PINS {len(pins)} ;")
    for name, (layer, x, y) in pins.items():
        lines += [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL",
                  "      + PORT",
                  f"        + LAYER {layer} ( -9 -18 ) ( 9 18 )",
                  f"        + PLACED ( {dbu(x)} {dbu(y)} ) N ;"]
    lines.append("END PINS")

    lines.append(f"BLOCKAGES {len(places)} ;")
    for x, y, _ in places.values():
        box = (max(x - HALO[0], 0), max(y - HALO[1], 0),
               min(x + ENGINE[0] + HALO[0], DIE[0]), min(y + ENGINE[1] + HALO[1], DIE[1]))
        lines.append(f"    - PLACEMENT RECT ( {dbu(box[0])} {dbu(box[1])} ) ( {dbu(box[2])} {dbu(box[3])} ) ;")
    lines.append("END BLOCKAGES")

    lines += ["SPECIALNETS 1 ;",
              "    - VDD ( * VDD ) + USE POWER",
              "      + ROUTED M9 2000 + SHAPE STRIPE ( 1000 0 ) ( 1000 270270 )",
              "      NEW M1 72 + SHAPE FOLLOWPIN ( 0 540 ) ( 233010 540 ) ;",
              "END SPECIALNETS"]

    nets = []
    for chain in range(24, 28):
        nets.append(f"    - scan_in[{chain}] ( PIN scan_in[{chain}] ) ( flop_{chain}_0 SI ) + USE SIGNAL ;")
        nets.append(f"    - chain_{chain} ( flop_{chain}_0 QN ) ( flop_{chain}_1 SI ) + USE SIGNAL ;")
        nets.append(f"    - scan_out[{chain}] ( PIN scan_out[{chain}] ) ( flop_{chain}_1 QN ) + USE SIGNAL ;")
    lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def run(tmp_path, text, *extra):
    (tmp_path / "engine.lef").write_text(ENGINE_LEF)
    (tmp_path / "top.def").write_text(text)
    done = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "top.def"), "--level", "top",
                           "--lef", str(tmp_path / "engine.lef"), *extra],
                          capture_output=True, text=True, timeout=120)
    failures = [line for line in done.stdout.splitlines() if line.startswith("FAIL ")]
    return done.returncode, done.stdout, failures


def test_six_engine_outline_passes(tmp_path):
    status, output, failures = run(tmp_path, make_def(), "--engines", "6")
    assert status == 0, output
    assert not failures
    assert "PASS  die 233.010 x 270.270 um (62,976 um2), target 233.010 x 270.270 um" in output
    assert "PASS  two columns of three" in output
    assert "PASS  spine 52.650 um wide, target 52.650" in output
    assert "PASS  engines 2.916 um from the west edge and 2.916 um from the east edge" in output
    assert "PASS  4 scan chains from scan_in to scan_out, target 4 (lengths 2, 2, 2, 2)" in output


def test_engine_moved_into_channel_fails(tmp_path):
    status, output, failures = run(tmp_path, make_def(moves={1: (0.0, 6.0)}), "--engines", "6")
    assert status == 1
    assert failures == ["FAIL  west channels 17.63, 5.63 um, at most 12.0"]


def test_engine_moved_into_spine_fails(tmp_path):
    status, output, failures = run(tmp_path, make_def(moves={3: (-3.0, 0.0)}), "--engines", "6")
    assert status == 1
    assert "FAIL  spine 49.650 um wide, target 52.650" in failures
    assert "FAIL  engines 2.916 um from the west edge and 5.916 um from the east edge, target 2.916" in failures


def test_pin_on_wrong_edge_fails(tmp_path):
    pins = {"hit_in[0]": ("M5", DIE[0] / 2, 0.018)}
    status, output, failures = run(tmp_path, make_def(pins=pins), "--engines", "6")
    assert status == 1
    assert failures == ["FAIL  pins on their planned edges (1 not, first hit_in[0] on south, not north)"]


def test_track_pin_in_upper_channel_fails(tmp_path):
    upper_channel = BOTTOM + PITCH + ENGINE[1] + (PITCH - ENGINE[1]) / 2
    pins = {"trk0_valid": ("M4", 0.042, upper_channel)}
    status, output, failures = run(tmp_path, make_def(pins=pins), "--engines", "6")
    assert status == 1
    assert failures == ["FAIL  pins on their planned edges (1 not, first trk0_valid on west at "
                        f"{upper_channel:.3f} um, outside the lower channel)"]


def test_six_engines_fail_the_eight_engine_targets(tmp_path):
    status, output, failures = run(tmp_path, make_def())
    assert status == 1
    assert "FAIL  6 engines placed" in failures
    assert "FAIL  two columns of four" in failures
