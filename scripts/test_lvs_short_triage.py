# ====================================================================
# test_lvs_short_triage.py: triage on a tiny made-up layout
# ====================================================================

import json
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

SCRIPT = Path(__file__).resolve().parent / "lvs_short_triage.py"
sys.path.insert(0, str(SCRIPT.parent))

import lvs_short_triage  # noqa: E402

# Block blk (8 x 4 um) has a VSS strap on M6 and is placed FN at
# (1, 4) um, so its strap lies at y = 6 um in the top. The top's VDD
# column on M7 runs at x = 3 um, and the VDD via there is the planted
# fault.
LEF = """VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 8 BY 4 ;
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.5 1.728 7.5 2.272 ;
    END
  END VSS
END blk
END LIBRARY
"""
PLANTED = "      NEW M6 0 + SHAPE STRIPE ( 3000 6000 ) via67\n"
DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
    - via67 + RECT M6 ( -272 -272 ) ( 272 272 ) + RECT V6 ( -16 -16 ) ( 16 16 )
      + RECT M7 ( -272 -272 ) ( 272 272 ) ;
END VIAS
COMPONENTS 1 ;
    - u_blk blk + FIXED ( 1000 4000 ) FN ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 3000 500 ) ( 3000 9500 )
{planted}      NEW M7 544 + SHAPE STRIPE ( 7000 500 ) ( 7000 9500 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 5000 500 ) ( 5000 9500 )
      NEW M6 0 + SHAPE STRIPE ( 5000 6000 ) via67 ;
END SPECIALNETS
END DESIGN
"""


def write_gds(path, planted):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tiny_top")
    m6, v6, m7 = (layout.layer(number, 0) for number in (60, 65, 70))
    via = layout.create_cell("via67")
    via.shapes(m6).insert(db.Box(-272, -272, 272, 272))
    via.shapes(v6).insert(db.Box(-16, -16, 16, 16))
    via.shapes(m7).insert(db.Box(-272, -272, 272, 272))
    block = layout.create_cell("blk")
    block.shapes(m6).insert(db.Box(500, 1728, 7500, 2272))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Trans.M90, 9000, 4000)))
    for x in (3000, 5000, 7000):
        top.shapes(m7).insert(db.Box(x - 272, 500, x + 272, 9500))
    for x in ((3000, 5000) if planted else (5000,)):
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(x, 6000)))
    layout.write(str(path))


@pytest.fixture
def layout(tmp_path):
    def make(planted=True, streamed=None):
        (tmp_path / "blk.lef").write_text(LEF)
        (tmp_path / "top.def").write_text(DEF.format(planted=PLANTED if planted else ""))
        write_gds(tmp_path / "top.gds", planted if streamed is None else streamed)
        return tmp_path
    return make


def run(folder, *arguments):
    command = [sys.executable, str(SCRIPT), "--no-kit", "--lef", str(folder / "blk.lef"),
               "--def", str(folder / "top.def"), "--gds", str(folder / "top.gds"), *arguments]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


# --------------------------------------------------------------------
# Located short
# --------------------------------------------------------------------

def test_planted_via_is_located(layout):
    folder = layout()
    done = run(folder, "--short", "VSS", "VDD", "--pictures", str(folder / "pictures"))
    assert done.returncode == 0, done.stdout + done.stderr
    assert "short 1: VSS to VDD (power to ground)" in done.stdout
    assert "VDD to VSS on M6 at (3.000, 6.000) um" in done.stdout
    assert "offending: VDD via via67 of the top, top.def line 17" in done.stdout
    assert "lands on:  VSS pin VSS of u_blk (blk)" in done.stdout
    assert "u_blk (blk)" in done.stdout
    assert "1 of 1 shorts located" in done.stdout
    image = folder / "pictures" / "short_1_VSS_VDD.png"
    assert image.read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"


def test_shorts_come_from_the_report(layout):
    folder = layout()
    text = "2 shorts: VDD to VSS, n1 to n2 (the database has no metal at (1.0, 2.0) on M3)"
    report = {"checks": {"lvs": {"status": "fail", "items": [{"name": "shorts", "status": "fail", "text": text}]}}}
    (folder / "report.json").write_text(json.dumps(report))
    done = run(folder, "--report", str(folder))
    assert done.returncode == 1
    assert done.stdout.index("VDD to VSS (power to ground)") < done.stdout.index("n1 to n2")
    assert "report: the database has no metal at (1.0, 2.0) on M3" in done.stdout
    assert "1 of 2 shorts located" in done.stdout


def test_report_text_is_split():
    shorts, more = lvs_short_triage.shorts_from_text(
        "7 shorts: VDD to VSS, a[1] to b, x to y to z (the database has no metal at (1, 2)) and 4 more")
    assert shorts == [(["VDD", "VSS"], ""), (["a[1]", "b"], ""),
                      (["x", "y", "z"], "the database has no metal at (1, 2)")]
    assert more == 4


# --------------------------------------------------------------------
# Failures
# --------------------------------------------------------------------

def test_clean_layout_is_not_a_success(layout):
    folder = layout(planted=False)
    done = run(folder, "--short", "VDD", "VSS")
    assert done.returncode == 1
    assert "not located" in done.stdout


def test_stale_gds_is_not_a_success(layout):
    folder = layout(planted=True, streamed=False)
    done = run(folder, "--short", "VDD", "VSS")
    assert done.returncode == 1
    assert "1 crossings of VDD and VSS are in the database, but the GDS lacks" in done.stdout


def test_unknown_net_fails(layout):
    done = run(layout(), "--short", "VDD", "VCC")
    assert done.returncode == 1
    assert "VCC: no such net" in done.stdout


def test_unreadable_input_fails(layout):
    folder = layout()
    (folder / "top.gds").write_bytes(b"not a stream")
    done = run(folder, "--short", "VDD", "VSS")
    assert done.returncode == 2
    assert "top.gds" in done.stdout


def test_nothing_to_locate_fails(layout):
    done = run(layout())
    assert done.returncode == 2
    assert "no short to locate" in done.stdout
