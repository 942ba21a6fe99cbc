# ====================================================================
# test_handoff_digest.py: hand-off digests on made-up folders
# ====================================================================

import struct

import pytest

import handoff_digest


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def gds(day, width=100):
    date = struct.pack(">12H", 2026, 12, day, 10, 0, 0, 2026, 12, day, 10, 0, 0)
    return b"".join([
        record(0x0002, struct.pack(">H", 600)),
        record(0x0102, date),
        record(0x0206, b"LIB\0"),
        record(0x0502, date),
        record(0x0606, b"TOP\0"),
        record(0x0F03, struct.pack(">i", width)),
        record(0x0700),
        record(0x0400),
    ])


def write_handoff(folder, day=21, width=100, root="/work/a"):
    folder.mkdir()
    (folder / "top.gds").write_bytes(gds(day, width))
    (folder / "summary.txt").write_text(f"maps from {root}/build/signoff\n")
    return folder


def test_dates_and_paths_do_not_count(tmp_path):
    first = handoff_digest.folder_digests(write_handoff(tmp_path / "a"), "/work/a")
    second = handoff_digest.folder_digests(write_handoff(tmp_path / "b", day=22, root="/work/b"), "/work/b")
    assert first == second


def test_geometry_counts(tmp_path):
    first = handoff_digest.folder_digests(write_handoff(tmp_path / "a"), "/work/a")
    second = handoff_digest.folder_digests(write_handoff(tmp_path / "b", width=101), "/work/a")
    assert first["top.gds"] != second["top.gds"]
    assert first["summary.txt"] == second["summary.txt"]


def test_compare_fails_on_a_changed_file(tmp_path, capsys):
    folder = write_handoff(tmp_path / "a")
    listing = tmp_path / "list"
    listing.write_text("".join(f"{value}  {name}\n" for name, value in
                               handoff_digest.folder_digests(folder, "/work/a").items()))
    (folder / "summary.txt").write_text("maps from elsewhere\n")
    import sys
    sys.argv = ["handoff_digest.py", str(folder), "--root", "/work/a", "--compare", str(listing)]
    assert handoff_digest.main() == 1
    assert "differs: summary.txt" in capsys.readouterr().out


def test_broken_gds_is_an_error():
    with pytest.raises(ValueError):
        handoff_digest.gds_without_dates(gds(21)[:-4])


def test_leave_out_skips_one_folder(tmp_path, capsys):
    folder = write_handoff(tmp_path / "a")
    (folder / "maps").mkdir()
    (folder / "maps" / "VDD.csv").write_text("0.1\n")
    listing = tmp_path / "list"
    listing.write_text("".join(f"{value}  {name}\n" for name, value in
                               handoff_digest.folder_digests(folder, "/work/a").items()))
    (folder / "maps" / "VDD.csv").unlink()
    import sys
    sys.argv = ["handoff_digest.py", str(folder), "--root", "/work/a", "--compare", str(listing)]
    assert handoff_digest.main() == 1
    sys.argv += ["--leave-out", "maps/"]
    assert handoff_digest.main() == 0
    assert "left out: 1 listed files under maps/" in capsys.readouterr().out

    # a folder that the list does not hold is an error, not a pass
    sys.argv[-1] = "nothing/"
    assert handoff_digest.main() == 1
