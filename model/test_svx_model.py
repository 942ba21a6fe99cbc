# ====================================================================
# test_svx_model.py: hand-computed cases for the reference model
# ====================================================================

from dataclasses import replace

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


def load(config, ms_phi=10, ms_z=20, geometry=None):
    loaded = EngineTables(config=model.config_entries(config))
    for address in range(model.MODULES):
        loaded.scattering[address] = model.pack_scattering(ms_phi, ms_z)
    for module, entry in (geometry or {}).items():
        loaded.geometry[module] = model.pack_geometry(entry)
    return loaded


def tables(starts=None, layers=SINGLE, ms_phi=10, ms_z=20, geometry=None):
    result = []
    for engine in range(model.NUM_ENGINES):
        start = engine * 8192 if starts is None else starts[engine]
        config = EngineConfig(sector_start=start, sector_width=1024,
                              sector_index=engine, bin_shift=7, layers=layers)
        result.append(load(config, ms_phi, ms_z, (geometry or {}).get(engine)))
    return result


# six engines with their full sectors, as software loads them
SIX = 6
SIX_BOUNDS = (0, 10923, 21846, 32768, 43691, 54614)
SIX_SIZES = (10923, 10923, 10922, 10923, 10923, 10922)


def six_tables(layers=SINGLE, geometry=None):
    return [load(model.sector_config(engine, SIX, layers),
                 geometry=(geometry or {}).get(engine))
            for engine in range(SIX)]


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


def test_table_window_decode():
    assert model.table_target(0xB844) == (3, model.TABLE_CONFIG, 8, 1)
    assert model.table_target(0xB847, engines=SIX) == (3, model.TABLE_CONFIG, 8, 1)
    assert model.table_target(0xD32C, engines=SIX) == (5, model.TABLE_GEOMETRY, 101, 1)

    # engines 6 and 7 exist only at eight engines
    for address, engine in ((0xE000, 6), (0xF7FC, 7)):
        assert model.table_target(address)[0] == engine
        assert model.table_target(address, engines=SIX) is None

    assert model.table_target(0x8C00, engines=SIX) is None
    assert model.table_target(0x7FFC) is None


def test_identification():
    assert (model.ID_VALUES[8], model.IDCODES[8]) == (0x5356_0001, 0x1535_8001)
    assert (model.ID_VALUES[6], model.IDCODES[6]) == (0x5356_0002, 0x1535_6001)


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


def test_requests_carry_event_tag():
    # stream 1's track and stream 0's first track differ from the event's tag
    geometry = {0: {22: GeometryEntry(640, 0, 0x100, 0x100)},
                5: {2: GeometryEntry(40960, 0, 0x100, 0x100)}}
    extender = RoadExtender(tables(geometry=geometry))
    stream0 = [word(tag=187, phi0=700, z0=100), end(87)]
    stream1 = [word(last=1, tag=109, phi0=40970, z0=100)]
    result = extender.run(stream0, stream1)
    assert result.tag_mismatch
    assert decoded(result.ports[0]) == [
        Request(1, 0, 87, 0, 22, 50, 70, 80, 120)]
    assert decoded(result.ports[1]) == [
        Request(1, 0, 87, 5, 2, 0, 20, 80, 120)]


# ====================================================================
# Six engines: sectors and sharing
# ====================================================================

def test_six_engine_sectors():
    assert [model.sector_base(sector, SIX) for sector in range(SIX + 1)] == [*SIX_BOUNDS, 65536]
    assert [model.sector_size(sector, SIX) for sector in range(SIX)] == list(SIX_SIZES)
    assert model.sector_size(-1, SIX) == 10922
    assert model.merger_a_size(SIX) == 3
    assert model.merger_a_size() == model.MERGER_A_SIZE == 4


def test_six_engine_bounds():
    for sector, bound in enumerate(SIX_BOUNDS):
        lower = (sector - 1) % SIX
        below = (bound - 1) % 65536
        assert model.sector_of(bound, SIX) == sector
        assert model.sector_of(below, SIX) == lower
        assert model.engines_for(bound, 0, SIX) == [sector]
        assert model.engines_for(below, 0, SIX) == [lower]

        # margin 100 on both sides of the bound
        pair = sorted((lower, sector))
        for offset in (-100, -1, 0, 99):
            assert model.engines_for((bound + offset) % 65536, 100, SIX) == pair, (bound, offset)
        assert model.engines_for((bound - 101) % 65536, 100, SIX) == [lower]
        assert model.engines_for(bound + 100, 100, SIX) == [sector]

    # wrap from sector 5 to 0
    assert model.engines_for(65535, 0, SIX) == [5]
    assert model.engines_for(65436, 100, SIX) == [0, 5]
    assert model.engines_for(65435, 100, SIX) == [5]
    assert model.engines_for(99, 100, SIX) == [0, 5]


# Engines reached by margin at the start, middle and end of sector 0, at
# offset 5461 and the end of sector 2, and at the start and end of
# sector 5. Sectors 2 and 5 hold 10,922 units, so at a margin of 5461 the
# track at offset 5461 of sector 2 is shared upwards while the same
# offset of sector 0 is not shared.
SIX_POINTS = (0, 5461, 10922, 27307, 32767, 54614, 65535)
SIX_REACH = {
    0:     ([0], [0], [0], [2], [2], [5], [5]),
    5461:  ([0, 5], [0], [0, 1], [2, 3], [2, 3], [4, 5], [0, 5]),
    10922: ([0, 5], [0, 1, 5], [0, 1], [1, 2, 3], [1, 2, 3], [0, 4, 5], [0, 4, 5]),
    10923: ([0, 1, 5], [0, 1, 5], [0, 1, 5], [1, 2, 3], [1, 2, 3], [0, 4, 5], [0, 4, 5]),
    65535: ([0, 1, 5], [0, 1, 5], [0, 1, 5], [1, 2, 3], [1, 2, 3], [0, 4, 5], [0, 4, 5]),
}


def test_six_engine_margins():
    for margin, reach in SIX_REACH.items():
        for phi0, engines in zip(SIX_POINTS, reach):
            assert model.engines_for(phi0, margin, SIX) == engines, (margin, phi0)

    for phi0 in range(65536):
        home = model.sector_of(phi0, SIX)
        neighbours = sorted({(home - 1) % SIX, home, (home + 1) % SIX})
        assert model.engines_for(phi0, 65535, SIX) == neighbours, phi0


# ====================================================================
# Sector windows
# ====================================================================

def test_six_engine_window_bounds():
    closed = [(low, high, False) for low, high in zip(SIX_BOUNDS, SIX_BOUNDS[1:])]
    windows = [(window.low, window.high, window.wrap) for window in model.sector_windows(0, SIX)]
    assert windows == closed + [(54614, 0, True)]

    # clamped to a neighbour each side, so three sectors wide
    windows = [(window.low, window.high, window.wrap) for window in model.sector_windows(65535, SIX)]
    assert windows == [(54614, 21846, True), (0, 32768, False), (10923, 43691, False),
                       (21846, 54614, False), (32768, 0, True), (43691, 10923, True)]
    assert model.window_engines(0, model.sector_windows(65535, SIX)) == [0, 1, 5]


def compare_sets(window):
    # the compare as sets of phi0, one range for each side of the test
    at_or_above = set(range(window.low, 65536))
    below = set(range(window.high))
    return at_or_above | below if window.wrap else at_or_above & below


def check_windows(engines, margins):
    for margin in margins:
        reached = [set() for _ in range(engines)]
        for phi0 in range(65536):
            for engine in model.engines_for(phi0, margin, engines):
                reached[engine].add(phi0)
        windows = model.sector_windows(margin, engines)
        for engine, window in enumerate(windows):
            assert compare_sets(window) == reached[engine], (engines, margin, engine)


def test_window_compare_six_engines():
    check_windows(SIX, (0, 1, 2, 100, 5461, 8192, 10921, 10922, 10923, 10924,
                        16384, 21845, 21846, 32768, 40000, 65535))


def test_window_compare_eight_engines():
    check_windows(8, (0, 1, 2, 100, 4096, 5461, 8191, 8192, 8193, 16384,
                      32768, 40000, 65535))


def test_window_compare_scalar():
    for engines, margin in ((SIX, 65535), (SIX, 5461), (8, 0)):
        for window in model.sector_windows(margin, engines):
            taken = compare_sets(window)
            for phi0 in range(65536):
                assert model.in_window(phi0, window) == (phi0 in taken), (window, phi0)


# ====================================================================
# Six engines: module map
# ====================================================================

def test_six_engine_module_map():
    layers = (LayerConstants(zspan=1000),) * 4
    for engine in range(SIX):
        config = model.sector_config(engine, SIX, layers)
        assert (config.sector_start, config.sector_width) == (SIX_BOUNDS[engine], SIX_SIZES[engine])
        assert (config.sector_index, config.bin_shift) == (engine, 11)
        narrow = replace(config, bin_shift=10)

        # bin_shift 11 keeps every unit, and bin 5 holds the last 682 or 683
        last_bin = dropped = 0
        for offset in range(config.sector_width):
            phi = config.sector_start + offset
            module = model.module_map(phi, 0, 0, config)
            assert module == (offset >> 11) << 2 | 2, (engine, offset)
            last_bin += module >> 2 == 5
            dropped += model.module_map(phi, 0, 0, narrow) is None
        assert last_bin == config.sector_width - 10240
        assert model.module_map(config.sector_start + config.sector_width, 0, 0, config) is None

        # bin_shift 10 would drop every unit above 8 x 1024
        assert dropped == config.sector_width - 8192
        assert model.module_map(config.sector_start + 8191, 0, 0, narrow) == 7 << 2 | 2
        assert model.module_map(config.sector_start + 8192, 0, 0, narrow) is None

    assert model.sector_config(7).bin_shift == 10


def test_six_engine_sector_end():
    for engine in range(SIX):
        upper = (engine + 1) % SIX
        end_phi = (SIX_BOUNDS[engine] + SIX_SIZES[engine]) % 65536
        geometry = {engine: {22: GeometryEntry(SIX_BOUNDS[engine] + 10240, 0, 0x100, 0x100)}}
        extender = RoadExtender(six_tables(geometry=geometry), margin=100, engines=SIX)

        # the last unit maps to bin 5 of its own engine only
        last_unit = word(last=1, tag=3, phi0=(end_phi - 1) % 65536, z0=100)
        result = extender.run([last_unit], [end(3)])
        sc = SIX_SIZES[engine] - 10241
        request = Request(last=1, empty=0, tag=3, sector=engine, module=22,
                          strip_lo=sc - 10, strip_hi=sc + 10, z_lo=80, z_hi=120)
        assert decoded(result.ports[engine // 3]) == [request], engine
        assert decoded(result.ports[1 - engine // 3]) == [Request(last=1, empty=1, tag=3)]

        # one unit further is shared back to this engine, which drops it
        past_end = word(last=1, tag=3, phi0=end_phi, z0=100)
        result = extender.run([past_end], [end(3)])
        requests = [request for port in result.ports for request in decoded(port)
                    if not request.empty]
        assert [(request.sector, request.module) for request in requests] == [(upper, 2)], engine


# ====================================================================
# Six engines: events
# ====================================================================

def test_six_engine_event():
    # Every engine has one track at offset 3000, which both layers map to
    # module 6 (layer 0) and 38 (layer 1). A track at 32818 is shared by
    # engines 2 and 3 across the mergers, and one at 65500 by engines 5
    # and 0 across the wrap. BENT turns the second layer by curv.
    geometry = {}
    for engine in range(SIX):
        middle = GeometryEntry(SIX_BOUNDS[engine] + 2048, 0, 0x100, 0x100)
        geometry[engine] = {6: middle, 38: middle}
    geometry[0][34] = GeometryEntry(0, 0, 0x100, 0x100)
    geometry[2][54] = GeometryEntry(32086, 0, 0x100, 0x100)
    geometry[3][2] = GeometryEntry(32768, 0, 0x100, 0x100)
    geometry[5][22] = GeometryEntry(64854, 0, 0x100, 0x100)
    extender = RoadExtender(six_tables(layers=BENT, geometry=geometry), margin=100, engines=SIX)

    homes = [word(tag=12, phi0=bound + 3000, z0=100) for bound in SIX_BOUNDS]
    stream0 = homes[:3] + [word(last=1, tag=12, phi0=32818, curv=-200, z0=100)]
    stream1 = homes[3:] + [word(last=1, tag=12, phi0=65500, curv=200, z0=100)]
    result = extender.run(stream0, stream1)

    def request(sector, module, strip_lo, last=0):
        return Request(last=last, empty=0, tag=12, sector=sector, module=module,
                       strip_lo=strip_lo, strip_hi=strip_lo + 20, z_lo=80, z_hi=120)

    # strips 942 to 962 at offset 3000, and for the shared tracks
    # 154 (164 in engine 0), 522 (32618 in engine 2), 40 (32818 in
    # engine 3) and 636 (65500 in engine 5)
    assert decoded(result.ports[0]) == [
        request(0, 6, 942), request(0, 34, 154), request(0, 38, 942),
        request(1, 6, 942), request(1, 38, 942),
        request(2, 6, 942), request(2, 38, 942), request(2, 54, 522, last=1)]
    assert decoded(result.ports[1]) == [
        request(3, 2, 40), request(3, 6, 942), request(3, 38, 942),
        request(4, 6, 942), request(4, 38, 942),
        request(5, 6, 942), request(5, 22, 636), request(5, 38, 942, last=1)]
    assert (result.events, result.tracks, result.requests) == (1, 8, 16)


def test_six_engine_tables_checked():
    try:
        RoadExtender(tables(), engines=SIX)
    except ValueError:
        return
    raise AssertionError("eight tables taken at six engines")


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


# ====================================================================
# Memory BIST status
# ====================================================================

def test_bist_status_six_engines():
    # done in every engine, fail stuck in engine 0 or 5
    done = [1] * SIX
    for engine, tap, register in ((0, 0x0_027E, 0x013F), (5, 0x0_407E, 0x203F)):
        fail = [int(index == engine) for index in range(SIX)]
        status = model.mbist_status_word(0, done, fail, 0, engines=SIX)
        bist = model.bist_register_word(done, fail, engines=SIX)
        assert (status, bist) == (tap, register)
        assert model.flagged_engines(status, model.MBIST_FAIL_LOW) == [engine]
        assert model.flagged_engines(bist, model.BIST_FAIL_LOW) == [engine]
        assert model.flagged_engines(status, model.MBIST_DONE_LOW) == list(range(SIX))
        assert model.flagged_engines(bist, model.BIST_DONE_LOW) == list(range(SIX))


def test_bist_status_eight_engines():
    fail = [0] * 7 + [1]
    status = model.mbist_status_word(1, [1] * 8, fail, 1)
    assert status == 0x3_01FF
    assert status >> model.MBIST_STATUS_BITS == 0
    assert model.flagged_engines(status, model.MBIST_FAIL_LOW) == [7]
    assert model.bist_register_word([1] * 8, fail) == 0x80FF
