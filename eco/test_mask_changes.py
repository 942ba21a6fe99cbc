# ====================================================================
# test_mask_changes.py: mask comparison on made-up layouts
# ====================================================================

import sys

import klayout.db as db

import mask_changes

LYT = "<layer-map>layer_map('M1 : 19/0';'M2 : 20/0';'V1 : 21/0')</layer-map>"


def layout(path, via):
    ly = db.Layout()
    ly.dbu = 0.001
    m1, m2, v1 = ly.layer(19, 0), ly.layer(20, 0), ly.layer(21, 0)
    cut = ly.create_cell("VIA12")
    cut.shapes(m1).insert(db.Box(-9, -11, 9, 11))
    cut.shapes(v1).insert(db.Box(-9, -9, 9, 9))
    cut.shapes(m2).insert(db.Box(-14, -9, 14, 9))
    top = ly.create_cell("top")
    top.shapes(m1).insert(db.Box(0, -100, 18, 100))
    top.shapes(m2).insert(db.Box(-100, -9, 300, 9))
    top.shapes(m2).insert(db.Box(-100, 27, 300, 45))
    top.insert(db.CellInstArray(cut.cell_index(), db.Trans(*via)))
    ly.write(str(path))
    return path


def run(tmp_path, old, new, capsys):
    lyt = tmp_path / "tech.lyt"
    lyt.write_text(LYT)
    sys.argv = ["mask_changes.py", str(old), str(new), "--lyt", str(lyt)]
    assert mask_changes.main() == 0
    return capsys.readouterr().out.splitlines()[-1]


def test_same_layout_changes_nothing(tmp_path, capsys):
    old = layout(tmp_path / "a.gds", (9, 0))
    new = layout(tmp_path / "b.gds", (9, 0))
    assert run(tmp_path, old, new, capsys) == "masks changed: none"


def test_via_moved_inside_both_metals_changes_its_cut_only(tmp_path, capsys):
    old = layout(tmp_path / "a.gds", (9, 0))
    new = layout(tmp_path / "b.gds", (9, 36))
    assert run(tmp_path, old, new, capsys) == "masks changed: V1"


def test_via_moved_off_the_strip_changes_m1_too(tmp_path, capsys):
    old = layout(tmp_path / "a.gds", (9, 0))
    new = layout(tmp_path / "b.gds", (200, 0))
    assert run(tmp_path, old, new, capsys) == "masks changed: M1, V1"
