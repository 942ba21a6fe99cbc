# ====================================================================
# test_plant_short.py: planted via on a tiny grid
# ====================================================================

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "plant_short.py"

# VDD columns at x = 1 and 3 um land on the VDD strap at y = 2 um, VSS
# columns at x = 1.5 and 3.5 um on the VSS strap at y = 2.64 um.
DEF = """VERSION 5.8 ;
DESIGN tiny_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u_far svx_engine + FIXED ( 500 9000 ) N ;
    - u_engine svx_engine + FIXED ( 500 500 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 0 + SHAPE STRIPE ( 1000 2000 ) via6_7_544_544_7_2_340_80
      NEW M6 0 + SHAPE STRIPE ( 3000 2000 ) via6_7_544_544_7_2_340_80 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 0 + SHAPE STRIPE ( 1500 2640 ) via6_7_544_544_7_2_340_80
      NEW M6 0 + SHAPE STRIPE ( 3500 2640 ) via6_7_544_544_7_2_340_80 ;
END SPECIALNETS
END DESIGN
"""


def plant(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True, timeout=30)


def test_via_lands_on_the_other_net(tmp_path):
    path = tmp_path / "top.def"
    path.write_text(DEF)
    done = plant(path)
    assert done.returncode == 0, done.stderr
    assert "VSS via6_7_544_544_7_2_340_80 at (1.500, 2.000) um on a VDD strap of u_engine" in done.stdout
    lines = path.read_text().splitlines()
    added = lines.index("      NEW M6 0 + SHAPE STRIPE ( 1500 2000 ) via6_7_544_544_7_2_340_80")
    assert lines[added - 1].startswith("      + ROUTED M6 0 + SHAPE STRIPE ( 1500 2640 )")
    assert len(lines) == len(DEF.splitlines()) + 1


def test_grid_without_the_via_fails(tmp_path):
    path = tmp_path / "top.def"
    path.write_text(DEF.replace("via6_7_544_544_7_2_340_80", "via6_7_544_288_3_2_340_80"))
    done = plant(path)
    assert done.returncode != 0
    assert "no via6_7_544_544_7_2_340_80" in done.stderr
    assert path.read_text() == DEF.replace("via6_7_544_544_7_2_340_80", "via6_7_544_288_3_2_340_80")
