# ====================================================================
# test_svx_model.py: hand-computed cases for the reference model
# ====================================================================

import svx_model as model
from svx_model import (EngineConfig, EngineTables, GeometryEntry, LayerConstants,
                       Request, RoadExtender, Track)


# ====================================================================
# Fixtures
# ====================================================================

# Constants are zero, so a layer sees phi0 and z0. A layer with no z span
# drops every window. BENT adds a second layer that turns by -curv.
SINGLE = (LayerConstants(zspan=1000),) + (LayerConstants(),) * 3
BENT = (LayerConstants(zspan=1000), LayerConstants(ka=4096, zspan=1000),
        LayerConstants(), LayerConstants())


def tables(starts=None, layers=SINGLE, ms_phi=10, ms_z=20, geometry=None):
    result = []
    for engine in range(model.NUM_ENGINES):
        start = engine * 8192 if starts is None else starts[engine]
        config = EngineConfig(sector_start=start, sector_width=1024,
                              sector_index=engine, bin_shift=7, layers=layers)
        engine_tables = EngineTables(config=model.config_entries(config))
        for address in range(model.MODULES):
            engine_tables.scattering[address] = model.pack_scattering(ms_phi, ms_z)
        for module, entry in (geometry or {}).get(engine, {}).items():
            engine_tables.geometry[module] = model.pack_geometry(entry)
        result.append(engine_tables)
    return result


def word(kind=1, last=0, tag=0, **fields):
    return model.pack_track(Track(kind=kind, last=last, tag=tag, **fields))


def end(tag):
    return word(kind=0, last=1, tag=tag)


def decoded(words):
    return [model.unpack_request(value) for value in words]


# ====================================================================
# Word formats
# ====================================================================

def test_track_word_bits():
    track = Track(kind=1, last=1, tag=0xA5, curv=-2, phi0=0x1234,
                  d0=-32768, z0=0x7FFF, cot=-1)
    expected = (0x3 | 0xA5 << 2 | 0xFFFE << 10 | 0x1234 << 26
                | 0x8000 << 42 | 0x7FFF << 58 | 0xFFFF << 74)
    assert model.pack_track(track) == expected
    assert model.unpack_track(expected | 1 << 100) == track


def test_request_word_bits():
    request = Request(last=1, empty=0, tag=0x3C, sector=5, module=0x65,
                      strip_lo=3, strip_hi=2047, z_lo=0, z_hi=1024)
    expected = (1 | 0x3C << 2 | 5 << 10 | 0x65 << 13 | 3 << 20
                | 2047 << 31 | 1024 << 53)
    value = model.pack_request(request)
    assert value == expected
    assert model.bits(value, 18, 2) == 3
    assert model.unpack_request(value) == request


def test_merge_entry_bits():
    entry = model.MergeEntry(tag=0x81, module=0x7F, strip_lo=1, strip_hi=2,
                             z_lo=2047, z_hi=4)
    expected = 0x81 | 0x7F << 8 | 1 << 15 | 2 << 26 | 2047 << 37 | 4 << 48
    value = model.pack_merge_entry(entry)
    assert value == expected
    assert value >> 59 == 0
    assert model.unpack_merge_entry(value) == entry


def test_configuration_entries():
    first = LayerConstants(ka=-1, kb=0x1234, kc=-32768, kd=100,
                           ke=-5, kw=0x8000, zspan=40000)
    config = EngineConfig(sector_start=0x2000, sector_width=0x0400,
                          sector_index=1, bin_shift=7,
                          layers=(first,) + (LayerConstants(),) * 3)
    entries = model.config_entries(config)
    assert len(entries) == 9
    assert entries[0] == 0x71_0400_2000
    assert entries[1] == 0x0064_8000_1234_FFFF
    assert entries[5] == 0x9C40_8000_FFFB
    assert model.config_from_entries(entries) == config


def test_table_address():
    assert model.table_address(3, model.TABLE_CONFIG, 8, 1) == 0xB844
    assert model.table_address(0, model.TABLE_GEOMETRY, 0, 0) == 0x8000


# ====================================================================
# Helix
# ====================================================================

def test_products_at_extremes():
    # c8 = -128, d8 = 127, t8 = -1, p_cc[14:8] = 64
    product = model.products(Track(1, 0, 0, curv=-32768, d0=0x7FFF, cot=-256))
    assert (product.p_cc, product.p_cd, product.p_cct) == (16384, -16256, -64)


def test_products_take_top_bits():
    # c8 = 32, p_cc = 1024, p_cc[14:8] = 4, t8 = 3, d8 = -1
    product = model.products(Track(1, 0, 0, curv=0x20FF, d0=-1, cot=0x03FF))
    assert (product.p_cc, product.p_cd, product.p_cct) == (1024, -32, 12)


def test_helix_phi_wraps_and_rounds_down():
    # 65000 + 2048 + 256 + floor(-1000 * 64 / 65536) = 67303 = 1767 mod 65536
    track = Track(1, 0, 0, curv=4096, phi0=65000, d0=1024)
    constants = LayerConstants(ka=2048, kb=16384, kc=-1000)
    phi, z = model.helix(track, constants, model.products(track))
    assert (phi, z) == (1767, 0)


def test_helix_z():
    # -100 + 12800 * -4096 / 4096 + floor(3000 * -64 / 65536) = -12903
    track = Track(1, 0, 0, curv=0x2000, z0=-100, cot=-4096)
    constants = LayerConstants(kd=12800, ke=3000)
    phi, z = model.helix(track, constants, model.products(track))
    assert (phi, z) == (0, -12903)


def test_helix_z_wrap_is_dropped():
    # 32768 * 32768 >> 12 = 262144 wraps to -262144 in 19 bits
    track = Track(1, 0, 0, cot=-32768)
    constants = LayerConstants(kd=-32768, zspan=65535)
    phi, z = model.helix(track, constants, model.products(track))
    assert z == -262144
    config = EngineConfig(sector_width=1024, bin_shift=7,
                          layers=(constants,) * 4)
    assert model.module_map(phi, z, 0, config) is None


# ====================================================================
# Window, module map and range
# ====================================================================

def test_curvature_bin():
    assert model.curvature_bin(-32768) == 31
    assert model.curvature_bin(0x2C00) == 11
    assert model.curvature_bin(-1025) == 1
    assert model.curvature_bin(1023) == 0


def test_module_map_full_sector():
    # a 45-degree sector of 8192 units in eight bins of 1024 (bin_shift 10)
    config = EngineConfig(sector_start=0x6000, sector_width=8192, bin_shift=10,
                          layers=(LayerConstants(zspan=1000),) * 4)
    assert model.module_map(0x6000 + 5 * 1024 + 3, 0, 1, config) == 1 << 5 | 5 << 2 | 2
    assert model.module_map(0x6000 + 8191, -1, 0, config) == 7 << 2 | 1
    assert model.module_map(0x6000 + 8192, 0, 0, config) is None
    entries = model.config_entries(config)
    assert model.bits(entries[0], 36, 4) == 10
    assert model.config_from_entries(entries).bin_shift == 10


def test_window_half_widths():
    # dterm = 49152 * 2000 >> 16 = 1500; w_z saturates
    scattering = [0] * model.MODULES
    scattering[2 * 32 + 11] = model.pack_scattering(100, 65000)
    track = Track(1, 0, 0, curv=0x2C00, d0=-2000)
    constants = LayerConstants(kw=0xC000)
    assert model.window(track, 2, constants, scattering) == (1600, 65535)


def test_module_map_bins():
    config = EngineConfig(sector_start=0xFF00, sector_width=1024, bin_shift=7,
                          layers=(LayerConstants(zspan=1000),) * 3
                          + (LayerConstants(zspan=1001),))

    # dphi = 272 across the wrap, pbin 2
    assert model.module_map(16, 500, 1, config) == 1 << 5 | 2 << 2 | 3
    cases = {999: 3, 500: 3, 499: 2, 0: 2, -1: 1, -500: 1, -501: 0, -1000: 0}
    for z, zbin in cases.items():
        assert model.module_map(16, z, 0, config) == 2 << 2 | zbin
    assert model.module_map(16, 1000, 0, config) is None
    assert model.module_map(16, -1001, 0, config) is None
    assert model.module_map(16, 500, 3, config) == 3 << 5 | 2 << 2 | 3

    # sector width and bin count
    assert model.module_map((0xFF00 + 1023) % 65536, 0, 0, config) == 7 << 2 | 2
    assert model.module_map(0xFF00 + 1024 - 65536, 0, 0, config) is None
    wide = EngineConfig(sector_start=0, sector_width=2000, bin_shift=7,
                        layers=(LayerConstants(zspan=1000),) * 4)
    assert model.module_map(1024, 0, 0, wide) is None


def test_range():
    geometry = GeometryEntry(phi_lo=65500, z_lo=-50, phi_scale=0x0180, z_scale=0x0080)

    # sc = 136 * 1.5 = 204, sw = 15; zc = floor(-11 * 0.5) = -6, zw = 10
    assert model.track_range(100, -61, 10, 20, geometry) == (189, 219, 0, 4)

    # sc = 65535 * 1.5 = 98302 clips to 2047
    assert model.track_range(65499, 0, 10, 0, geometry) == (2047, 2047, 25, 25)


# ====================================================================
# Sectors and sharing
# ====================================================================

def test_sectors():
    assert model.sector_of(8191) == 0
    assert model.sector_of(8192) == 1
    assert model.sector_base(3) == 24576
    assert model.engines_for(8192, 0) == [1]
    assert model.engines_for(8291, 100) == [0, 1]
    assert model.engines_for(8292, 100) == [1]
    assert model.engines_for(16284, 100) == [1, 2]
    assert model.engines_for(16283, 100) == [1]
    assert model.engines_for(50, 100) == [0, 7]
    assert model.engines_for(65535, 100) == [0, 7]


# ====================================================================
# Merge, drain, merger and events
# ====================================================================

def test_merge_union():
    # module 10 (pbin 2, zbin 2) of engine 0, scales 1.0
    geometry = {0: {10: GeometryEntry(256, 0, 0x100, 0x100)}}
    extender = RoadExtender(tables(starts=[0] * 8, geometry=geometry))
    stream0 = [word(tag=4, phi0=300, z0=100), word(last=1, tag=4, phi0=320, z0=150)]
    result = extender.run(stream0, [end(4)])

    # 34..54 and 54..74 in phi, 80..120 and 130..170 in z
    assert decoded(result.ports[0]) == [
        Request(last=1, empty=0, tag=4, sector=0, module=10,
                strip_lo=34, strip_hi=74, z_lo=80, z_hi=170)]
    assert decoded(result.ports[1]) == [Request(last=1, empty=1, tag=4)]
    assert (result.events, result.tracks, result.requests) == (1, 2, 1)


def test_empty_event():
    result = RoadExtender(tables()).run([end(7)], [end(7)])
    empty = Request(last=1, empty=1, tag=7)
    assert decoded(result.ports[0]) == [empty]
    assert decoded(result.ports[1]) == [empty]
    assert (result.events, result.tracks, result.requests) == (1, 0, 0)
    assert not result.tag_mismatch


def shared_setup():
    # engine 0 covers 7168..8191 and engine 1 8192..9215
    starts = [7168, 8192] + [engine * 8192 for engine in range(2, 8)]
    geometry = {0: {58: GeometryEntry(7936, 0, 0x100, 0x100)},
                1: {2: GeometryEntry(8192, 0, 0x100, 0x100)}}
    return tables(starts=starts, layers=BENT, geometry=geometry)


def test_shared_track():
    # layer 0 at 8242 maps in engine 1 (module 2), layer 1 bends to 8042
    # and maps in engine 0 (pbin 6, module 58)
    track = word(last=1, tag=9, phi0=8242, curv=-200, z0=100)
    result = RoadExtender(shared_setup(), margin=100).run([track], [end(9)])
    assert decoded(result.ports[0]) == [
        Request(last=0, empty=0, tag=9, sector=0, module=58,
                strip_lo=96, strip_hi=116, z_lo=80, z_hi=120),
        Request(last=1, empty=0, tag=9, sector=1, module=2,
                strip_lo=40, strip_hi=60, z_lo=80, z_hi=120)]
    assert decoded(result.ports[1]) == [Request(last=1, empty=1, tag=9)]


def test_unshared_track():
    track = word(last=1, tag=9, phi0=8242, curv=-200, z0=100)
    result = RoadExtender(shared_setup(), margin=0).run([track], [end(9)])
    assert decoded(result.ports[0]) == [
        Request(last=1, empty=0, tag=9, sector=1, module=2,
                strip_lo=40, strip_hi=60, z_lo=80, z_hi=120)]


def test_drain_order_and_last():
    # engine 0 gets pbin 5 before pbin 1; engine 5 gets one window
    geometry = {0: {22: GeometryEntry(640, 0, 0x100, 0x100),
                    6: GeometryEntry(128, 0, 0x100, 0x100)},
                5: {2: GeometryEntry(40960, 0, 0x100, 0x100)}}
    extender = RoadExtender(tables(geometry=geometry))
    stream0 = [word(tag=1, phi0=700, z0=100), word(last=1, tag=1, phi0=200, z0=100)]
    stream1 = [word(last=1, tag=1, phi0=40970, z0=100)]
    result = extender.run(stream0, stream1)
    assert decoded(result.ports[0]) == [
        Request(0, 0, 1, 0, 6, 62, 82, 80, 120),
        Request(1, 0, 1, 0, 22, 50, 70, 80, 120)]
    assert decoded(result.ports[1]) == [
        Request(1, 0, 1, 5, 2, 0, 20, 80, 120)]
    assert result.requests == 3


def test_events_in_order_and_discarded_words():
    stream0 = [end(2), word(kind=0, last=0, tag=3), end(3), end(4)]
    stream1 = [end(2), end(3)]
    result = RoadExtender(tables()).run(stream0, stream1)
    assert [request.tag for request in decoded(result.ports[0])] == [2, 3]
    assert result.events == 2


def test_tag_mismatch():
    result = RoadExtender(tables()).run([end(9)], [end(10)])
    assert result.tag_mismatch
    assert decoded(result.ports[1]) == [Request(last=1, empty=1, tag=9)]


# ====================================================================
# Memory BIST start
# ====================================================================

def test_start_arrival():
    assert model.start_arrival(100) == 102
    assert model.start_arrival(100, missed=True) == 103


def test_bist_start_conditions():
    assert model.bist_start(50, run=False, idle=True, running=False) == model.BistStart(True, False)
    for run, idle, running in ((True, True, False), (False, False, False), (False, True, True)):
        assert model.bist_start(50, run, idle, running) == model.BistStart(False, True)


# Outcome of a start beside an access whose handshake is on edge 40, by
# arrival edge from 40 to 50: S started, R refused, and the access N done
# or X refused.
ARRIVALS = range(40, 51)
STARTS = "SSRRRRRRRSS"
ACCESSES = "XXNNNNNNNNN"

# The same for every kind of access, with CONTROL.run after the access.
KIND_OUTCOMES = {
    model.TABLE_READ:        ("SSRRRRRRRSS", "XXNNNNNNNNN", "00000000000"),
    model.TABLE_WRITE_HIGH:  ("SSRRRRRRRSS", "XXNNNNNNNNN", "00000000000"),
    model.TABLE_WRITE_LOW:   ("SSRSSSSSSSS", "XXNNNNNNNNN", "00000000000"),
    model.TABLE_ABSENT:      ("SSRSSSSSSSS", "XXNNNNNNNNN", "00000000000"),
    model.TABLE_UNMAPPED:    ("SSRSSSSSSSS", "XXXXXXXXXXX", "00000000000"),
    model.REGISTER_READ:     ("SSRSSSSSSSS", "NNNNNNNNNNN", "00000000000"),
    model.RUN_WRITE_SET:     ("SSRRRRRRRRR", "XXNNNNNNNNN", "00111111111"),
    model.RUN_WRITE_CLEAR:   ("SSRSSSSSSSS", "NNNNNNNNNNN", "00000000000"),
    model.REGISTER_WRITE:    ("SSRSSSSSSSS", "NNNNNNNNNNN", "00000000000"),
    model.READ_ONLY_WRITE:   ("SSRSSSSSSSS", "XXXXXXXXXXX", "00000000000"),
    model.REGISTER_UNMAPPED: ("SSRSSSSSSSS", "XXXXXXXXXXX", "00000000000"),
}


def test_bist_start_during_table_access():
    for edge, outcome in zip(ARRIVALS, STARTS):
        want = model.BistStart(started=outcome == "S", rejected=outcome == "R")
        assert model.bist_start(edge, False, True, False, [40]) == want

    # a start whose synchronizer may or may not miss its first edge
    for first_edge in (40, 42):
        for missed in (False, True):
            edge = model.start_arrival(first_edge, missed)
            assert model.bist_start(edge, False, True, False, [40]).rejected


def test_bist_start_beside_other_access():
    for edge in ARRIVALS:
        want = model.BistStart(started=edge != 42, rejected=edge == 42)
        assert model.bist_start(edge, False, True, False, window_handshakes=[40]) == want
        assert model.bist_start(edge, False, True, False, register_handshakes=[40]) == want


def test_table_access_beside_a_start():
    assert model.table_access(40, None) == model.ACCESS_NORMAL
    for edge, outcome in zip(ARRIVALS, ACCESSES):
        want = model.ACCESS_REFUSED if outcome == "X" else model.ACCESS_NORMAL
        assert model.table_access(40, edge) == want


def test_bist_start_beside_each_kind_of_access():
    assert sorted(KIND_OUTCOMES) == sorted(model.ACCESS_KINDS)
    for kind, (starts, accesses, runs) in KIND_OUTCOMES.items():
        for edge, start, access, run in zip(ARRIVALS, starts, accesses, runs):
            want = model.BistStart(started=start == "S", rejected=start == "R")
            assert model.start_beside_access(kind, 40, edge) == want, (kind, edge)
            want = model.ACCESS_REFUSED if access == "X" else model.ACCESS_NORMAL
            assert model.access_result(kind, 40, edge) == want, (kind, edge)
            assert model.run_after(kind, 40, edge) == (run == "1"), (kind, edge)


def test_access_with_no_start():
    for kind in model.ACCESS_KINDS:
        want = model.ACCESS_REFUSED if kind in model.ALWAYS_REFUSED else model.ACCESS_NORMAL
        assert model.access_result(kind, 40, None) == want
    assert model.run_after(model.RUN_WRITE_SET, 40, None)
