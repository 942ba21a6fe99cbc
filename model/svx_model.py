# ====================================================================
# svx_model.py: transaction-level reference model of the road extender
# ====================================================================

from dataclasses import dataclass, field, replace
from typing import Dict, List, Optional, Sequence, Tuple

# ====================================================================
# Sizes
# ====================================================================

NUM_ENGINES = 8
MAX_ENGINES = 8
NUM_LAYERS = 4
MODULES = 128
CONFIG_ENTRIES = 9
MERGER_A_SIZE = (NUM_ENGINES + 1) // 2
PHI_UNITS = 65536
STRIP_MAX = 2047
Z_BITS = 19

TABLE_GEOMETRY = 0
TABLE_SCATTERING = 1
TABLE_CONFIG = 2

ID_VALUES = {8: 0x5356_0001, 6: 0x5356_0002}
IDCODES = {8: 0x1535_8001, 6: 0x1535_6001}


# ====================================================================
# Bit fields
# ====================================================================

def bits(word: int, low: int, width: int) -> int:
    return (word >> low) & ((1 << width) - 1)


def signed(value: int, width: int) -> int:
    value &= (1 << width) - 1
    if value >= 1 << (width - 1):
        value -= 1 << width
    return value


def place(value: int, low: int, width: int) -> int:
    return (value & ((1 << width) - 1)) << low


def clip(value: int) -> int:
    return min(max(value, 0), STRIP_MAX)


# ====================================================================
# Track word
# ====================================================================

@dataclass(frozen=True)
class Track:
    kind: int
    last: int
    tag: int
    curv: int = 0
    phi0: int = 0
    d0: int = 0
    z0: int = 0
    cot: int = 0


def pack_track(track: Track) -> int:
    return (place(track.kind, 0, 1)
            | place(track.last, 1, 1)
            | place(track.tag, 2, 8)
            | place(track.curv, 10, 16)
            | place(track.phi0, 26, 16)
            | place(track.d0, 42, 16)
            | place(track.z0, 58, 16)
            | place(track.cot, 74, 16))


def unpack_track(word: int) -> Track:
    return Track(kind=bits(word, 0, 1),
                 last=bits(word, 1, 1),
                 tag=bits(word, 2, 8),
                 curv=signed(bits(word, 10, 16), 16),
                 phi0=bits(word, 26, 16),
                 d0=signed(bits(word, 42, 16), 16),
                 z0=signed(bits(word, 58, 16), 16),
                 cot=signed(bits(word, 74, 16), 16))


# ====================================================================
# Request word and merge entry
# ====================================================================

@dataclass(frozen=True)
class Request:
    last: int
    empty: int
    tag: int
    sector: int = 0
    module: int = 0
    strip_lo: int = 0
    strip_hi: int = 0
    z_lo: int = 0
    z_hi: int = 0


def pack_request(request: Request) -> int:
    return (place(request.last, 0, 1)
            | place(request.empty, 1, 1)
            | place(request.tag, 2, 8)
            | place(request.sector, 10, 3)
            | place(request.module, 13, 7)
            | place(request.strip_lo, 20, 11)
            | place(request.strip_hi, 31, 11)
            | place(request.z_lo, 42, 11)
            | place(request.z_hi, 53, 11))


def unpack_request(word: int) -> Request:
    return Request(last=bits(word, 0, 1),
                   empty=bits(word, 1, 1),
                   tag=bits(word, 2, 8),
                   sector=bits(word, 10, 3),
                   module=bits(word, 13, 7),
                   strip_lo=bits(word, 20, 11),
                   strip_hi=bits(word, 31, 11),
                   z_lo=bits(word, 42, 11),
                   z_hi=bits(word, 53, 11))


@dataclass(frozen=True)
class MergeEntry:
    tag: int
    module: int
    strip_lo: int
    strip_hi: int
    z_lo: int
    z_hi: int

    def union(self, other: "MergeEntry") -> "MergeEntry":
        return MergeEntry(tag=self.tag,
                          module=self.module,
                          strip_lo=min(self.strip_lo, other.strip_lo),
                          strip_hi=max(self.strip_hi, other.strip_hi),
                          z_lo=min(self.z_lo, other.z_lo),
                          z_hi=max(self.z_hi, other.z_hi))


def pack_merge_entry(entry: MergeEntry) -> int:
    return (place(entry.tag, 0, 8)
            | place(entry.module, 8, 7)
            | place(entry.strip_lo, 15, 11)
            | place(entry.strip_hi, 26, 11)
            | place(entry.z_lo, 37, 11)
            | place(entry.z_hi, 48, 11))


def unpack_merge_entry(word: int) -> MergeEntry:
    return MergeEntry(tag=bits(word, 0, 8),
                      module=bits(word, 8, 7),
                      strip_lo=bits(word, 15, 11),
                      strip_hi=bits(word, 26, 11),
                      z_lo=bits(word, 37, 11),
                      z_hi=bits(word, 48, 11))


# ====================================================================
# Configuration and tables
# ====================================================================

@dataclass(frozen=True)
class LayerConstants:
    ka: int = 0
    kb: int = 0
    kc: int = 0
    kd: int = 0
    ke: int = 0
    kw: int = 0
    zspan: int = 0


@dataclass(frozen=True)
class EngineConfig:
    sector_start: int = 0
    sector_width: int = 0
    sector_index: int = 0
    bin_shift: int = 0
    layers: Tuple[LayerConstants, ...] = (LayerConstants(),) * NUM_LAYERS


def config_entries(config: EngineConfig) -> List[int]:
    entries = [place(config.sector_start, 0, 16)
               | place(config.sector_width, 16, 16)
               | place(config.sector_index, 32, 3)
               | place(config.bin_shift, 36, 4)]
    for layer in config.layers:
        entries.append(place(layer.ka, 0, 16) | place(layer.kb, 16, 16)
                       | place(layer.kc, 32, 16) | place(layer.kd, 48, 16))
    for layer in config.layers:
        entries.append(place(layer.ke, 0, 16) | place(layer.kw, 16, 16)
                       | place(layer.zspan, 32, 16))
    return entries


def config_from_entries(entries: Sequence[int]) -> EngineConfig:
    layers = []
    for layer in range(NUM_LAYERS):
        first = entries[1 + layer]
        second = entries[5 + layer]
        layers.append(LayerConstants(ka=signed(bits(first, 0, 16), 16),
                                     kb=signed(bits(first, 16, 16), 16),
                                     kc=signed(bits(first, 32, 16), 16),
                                     kd=signed(bits(first, 48, 16), 16),
                                     ke=signed(bits(second, 0, 16), 16),
                                     kw=bits(second, 16, 16),
                                     zspan=bits(second, 32, 16)))
    return EngineConfig(sector_start=bits(entries[0], 0, 16),
                        sector_width=bits(entries[0], 16, 16),
                        sector_index=bits(entries[0], 32, 3),
                        bin_shift=bits(entries[0], 36, 4),
                        layers=tuple(layers))


@dataclass(frozen=True)
class GeometryEntry:
    phi_lo: int
    z_lo: int
    phi_scale: int
    z_scale: int


def pack_geometry(entry: GeometryEntry) -> int:
    return (place(entry.phi_lo, 0, 16) | place(entry.z_lo, 16, 16)
            | place(entry.phi_scale, 32, 16) | place(entry.z_scale, 48, 16))


def unpack_geometry(word: int) -> GeometryEntry:
    return GeometryEntry(phi_lo=bits(word, 0, 16),
                         z_lo=signed(bits(word, 16, 16), 16),
                         phi_scale=bits(word, 32, 16),
                         z_scale=bits(word, 48, 16))


def pack_scattering(ms_phi: int, ms_z: int) -> int:
    return place(ms_phi, 0, 16) | place(ms_z, 16, 16)


def scattering_address(layer: int, cbin: int) -> int:
    return layer << 5 | cbin


def table_address(engine: int, table: int, entry: int, half: int) -> int:
    return 0x8000 | engine << 12 | table << 10 | entry << 3 | half << 2


def table_target(address: int,
                 engines: int = NUM_ENGINES) -> Optional[Tuple[int, int, int, int]]:
    if not bits(address, 15, 1):
        return None
    engine = bits(address, 12, 3)
    table = bits(address, 10, 2)
    if engine >= engines or table == 3:
        return None
    return engine, table, bits(address, 3, 7), bits(address, 2, 1)


@dataclass
class EngineTables:
    config: List[int] = field(default_factory=lambda: [0] * CONFIG_ENTRIES)
    geometry: List[int] = field(default_factory=lambda: [0] * MODULES)
    scattering: List[int] = field(default_factory=lambda: [0] * MODULES)


# ====================================================================
# Engine function
# ====================================================================

@dataclass(frozen=True)
class Products:
    p_cc: int
    p_cd: int
    p_cct: int


def products(track: Track) -> Products:
    c8 = track.curv >> 8
    d8 = track.d0 >> 8
    t8 = track.cot >> 8
    p_cc = c8 * c8
    p_cd = c8 * d8
    p_cct = bits(p_cc, 8, 7) * t8
    return Products(p_cc=p_cc, p_cd=p_cd, p_cct=p_cct)


def helix(track: Track, layer: LayerConstants, product: Products) -> Tuple[int, int]:
    phi = (track.phi0
           + (layer.ka * track.curv >> 12)
           + (layer.kb * track.d0 >> 16)
           + (layer.kc * product.p_cd >> 16)) % PHI_UNITS

    # The sum is kept to the 19 bits of the data path. A wrapped value
    # still lies outside every zspan, so the wrap never changes a result.
    z = signed(track.z0
               + (layer.kd * track.cot >> 12)
               + (layer.ke * product.p_cct >> 16), Z_BITS)
    return phi, z


def curvature_bin(curv: int) -> int:
    return min(abs(curv) >> 10, 31)


def window(track: Track, layer_index: int, layer: LayerConstants,
           scattering: Sequence[int]) -> Tuple[int, int]:
    entry = scattering[scattering_address(layer_index, curvature_bin(track.curv))]
    ms_phi = bits(entry, 0, 16)
    ms_z = bits(entry, 16, 16)
    dterm = layer.kw * abs(track.d0) >> 16
    return min(ms_phi + dterm, 65535), min(ms_z + dterm, 65535)


def module_map(phi: int, z: int, layer_index: int, config: EngineConfig) -> Optional[int]:
    zspan = config.layers[layer_index].zspan
    dphi = (phi - config.sector_start) % PHI_UNITS
    pbin = dphi >> config.bin_shift
    if dphi >= config.sector_width or pbin >= 8 or not -zspan <= z < zspan:
        return None

    half = zspan >> 1
    if z >= half:
        zbin = 3
    elif z >= 0:
        zbin = 2
    elif z >= -half:
        zbin = 1
    else:
        zbin = 0
    return layer_index << 5 | pbin << 2 | zbin


def track_range(phi: int, z: int, w_phi: int, w_z: int,
                geometry: GeometryEntry) -> Tuple[int, int, int, int]:
    sc = ((phi - geometry.phi_lo) % PHI_UNITS) * geometry.phi_scale >> 8
    sw = w_phi * geometry.phi_scale >> 8
    zc = (z - geometry.z_lo) * geometry.z_scale >> 8
    zw = w_z * geometry.z_scale >> 8
    return clip(sc - sw), clip(sc + sw), clip(zc - zw), clip(zc + zw)


@dataclass(frozen=True)
class Window:
    layer: int
    phi: int
    z: int
    w_phi: int
    w_z: int
    module: Optional[int]
    ranges: Optional[Tuple[int, int, int, int]]


def engine_windows(track: Track, tables: EngineTables) -> List[Window]:
    config = config_from_entries(tables.config)
    product = products(track)
    windows = []
    for layer_index in range(NUM_LAYERS):
        layer = config.layers[layer_index]
        phi, z = helix(track, layer, product)
        w_phi, w_z = window(track, layer_index, layer, tables.scattering)
        module = module_map(phi, z, layer_index, config)
        ranges = None
        if module is not None:
            geometry = unpack_geometry(tables.geometry[module])
            ranges = track_range(phi, z, w_phi, w_z, geometry)
        windows.append(Window(layer_index, phi, z, w_phi, w_z, module, ranges))
    return windows


# ====================================================================
# Merge and drain
# ====================================================================

def merge(entries: Dict[int, MergeEntry], tag: int, module: int,
          ranges: Tuple[int, int, int, int]) -> None:
    update = MergeEntry(tag, module, *ranges)
    if module in entries:
        entries[module] = entries[module].union(update)
    else:
        entries[module] = update


def drain(entries: Dict[int, MergeEntry], sector_index: int,
          event_tag: int) -> List[Request]:
    words = []
    for module in sorted(entries):
        entry = entries[module]
        words.append(Request(last=0, empty=0, tag=event_tag, sector=sector_index,
                             module=module, strip_lo=entry.strip_lo,
                             strip_hi=entry.strip_hi, z_lo=entry.z_lo,
                             z_hi=entry.z_hi))
    if not words:
        return [Request(last=1, empty=1, tag=event_tag)]
    words[-1] = replace(words[-1], last=1)
    return words


def merger(engine_words: Sequence[List[Request]], event_tag: int) -> List[Request]:
    words = [word for stream in engine_words for word in stream if not word.empty]
    if not words:
        return [Request(last=1, empty=1, tag=event_tag)]
    words = [replace(word, last=0) for word in words]
    words[-1] = replace(words[-1], last=1)
    return words


# ====================================================================
# Sectors and sharing
# ====================================================================

def sector_of(phi0: int, engines: int = NUM_ENGINES) -> int:
    return phi0 * engines // PHI_UNITS


def sector_base(sector: int, engines: int = NUM_ENGINES) -> int:
    return -(-sector * PHI_UNITS // engines)


def sector_size(sector: int, engines: int = NUM_ENGINES) -> int:
    sector %= engines
    return sector_base(sector + 1, engines) - sector_base(sector, engines)


def engines_for(phi0: int, margin: int, engines: int = NUM_ENGINES) -> List[int]:
    sector = sector_of(phi0, engines)
    found = {sector}
    if phi0 < sector_base(sector, engines) + margin:
        found.add((sector - 1) % engines)
    if phi0 >= sector_base(sector + 1, engines) - margin:
        found.add((sector + 1) % engines)
    return sorted(found)


# ====================================================================
# Sector windows
# ====================================================================

@dataclass(frozen=True)
class SectorWindow:
    low: int
    high: int
    wrap: bool


def sector_windows(margin: int, engines: int = NUM_ENGINES) -> List[SectorWindow]:
    windows = []
    for engine in range(engines):
        # The margin is clamped at each neighbour's size, which keeps a
        # window below the full circle even at a margin of 65535.
        below = min(margin, sector_size(engine - 1, engines))
        above = min(margin, sector_size(engine + 1, engines))
        first = sector_base(engine, engines) - below
        last = sector_base(engine + 1, engines) + above
        windows.append(SectorWindow(low=first % PHI_UNITS, high=last % PHI_UNITS,
                                    wrap=first < 0 or last >= PHI_UNITS))
    return windows


def in_window(phi0: int, window: SectorWindow) -> bool:
    if window.wrap:
        return phi0 >= window.low or phi0 < window.high
    return window.low <= phi0 < window.high


def window_engines(phi0: int, windows: Sequence[SectorWindow]) -> List[int]:
    return [engine for engine, window in enumerate(windows) if in_window(phi0, window)]


# ====================================================================
# Sector configuration
# ====================================================================

def sector_bin_shift(engines: int = NUM_ENGINES) -> int:
    largest = max(sector_size(sector, engines) for sector in range(engines))
    return (-(-largest // 8) - 1).bit_length()


def sector_config(engine: int, engines: int = NUM_ENGINES,
                  layers: Tuple[LayerConstants, ...] = (LayerConstants(),) * NUM_LAYERS
                  ) -> EngineConfig:
    return EngineConfig(sector_start=sector_base(engine, engines),
                        sector_width=sector_size(engine, engines),
                        sector_index=engine,
                        bin_shift=sector_bin_shift(engines),
                        layers=layers)


def merger_a_size(engines: int = NUM_ENGINES) -> int:
    return (engines + 1) // 2


# ====================================================================
# Events
# ====================================================================

def split_events(words: Sequence[int]) -> Tuple[List[List[Track]], List[int]]:
    events = []
    last_tags = []
    current: List[Track] = []
    for word in words:
        track = unpack_track(word)
        if track.kind:
            current.append(track)
        if track.last:
            events.append(current)
            last_tags.append(track.tag)
            current = []
    return events, last_tags


@dataclass
class Result:
    ports: Tuple[List[int], List[int]]
    events: int = 0
    tracks: int = 0
    requests: int = 0
    tag_mismatch: bool = False


class RoadExtender:
    def __init__(self, tables: Sequence[EngineTables], margin: int = 0,
                 engines: int = NUM_ENGINES):
        if len(tables) != engines:
            raise ValueError(f"expected tables for {engines} engines")
        self.tables = list(tables)
        self.margin = margin & 0xFFFF
        self.engines = engines

    def event(self, tracks: Sequence[Track], event_tag: int) -> Tuple[List[Request], List[Request]]:
        entries: List[Dict[int, MergeEntry]] = [{} for _ in range(self.engines)]
        for track in tracks:
            for engine in engines_for(track.phi0, self.margin, self.engines):
                for found in engine_windows(track, self.tables[engine]):
                    if found.module is not None:
                        merge(entries[engine], track.tag, found.module, found.ranges)

        engine_words = []
        for engine in range(self.engines):
            config = config_from_entries(self.tables[engine].config)
            engine_words.append(drain(entries[engine], config.sector_index, event_tag))

        split = merger_a_size(self.engines)
        port0 = merger(engine_words[:split], event_tag)
        port1 = merger(engine_words[split:], event_tag)
        return port0, port1

    def run(self, stream0: Sequence[int], stream1: Sequence[int]) -> Result:
        events0, tags0 = split_events(stream0)
        events1, tags1 = split_events(stream1)
        result = Result(ports=([], []))

        # an event ends once both streams have sent its last word
        for index in range(min(len(events0), len(events1))):
            event_tag = tags0[index]
            if tags1[index] != event_tag:
                result.tag_mismatch = True
            tracks = events0[index] + events1[index]
            result.tracks += len(tracks)
            result.events += 1
            for port, words in zip(result.ports, self.event(tracks, event_tag)):
                port.extend(pack_request(word) for word in words)
                result.requests += sum(1 for word in words if not word.empty)
        return result


# ====================================================================
# Memory BIST start
# ====================================================================

# Edges are rising edges of clk. An access is counted from the axi_clk
# edge that completes its address handshake.
ACCESS_TAKEN = 2
ACCESS_ANSWERED = 8
START_DELAY = 2

ACCESS_NORMAL = "normal"
ACCESS_REFUSED = "refused"

# kinds of access that reach the register file
TABLE_READ = "table read"
TABLE_WRITE_HIGH = "table write of the high half"
TABLE_WRITE_LOW = "table write of the low half"
TABLE_ABSENT = "absent configuration entry"
TABLE_UNMAPPED = "unmapped table"
REGISTER_READ = "register read"
RUN_WRITE_SET = "write of run with 1"
RUN_WRITE_CLEAR = "write of run with 0"
REGISTER_WRITE = "write of a writable register"
READ_ONLY_WRITE = "write of a read-only register"
REGISTER_UNMAPPED = "unmapped register"

ACCESS_KINDS = (TABLE_READ, TABLE_WRITE_HIGH, TABLE_WRITE_LOW, TABLE_ABSENT, TABLE_UNMAPPED,
                REGISTER_READ, RUN_WRITE_SET, RUN_WRITE_CLEAR, REGISTER_WRITE, READ_ONLY_WRITE,
                REGISTER_UNMAPPED)
TABLE_KINDS = (TABLE_READ, TABLE_WRITE_HIGH)
WINDOW_KINDS = (TABLE_READ, TABLE_WRITE_HIGH, TABLE_WRITE_LOW, TABLE_ABSENT, TABLE_UNMAPPED)
ALWAYS_REFUSED = (TABLE_UNMAPPED, READ_ONLY_WRITE, REGISTER_UNMAPPED)
REFUSED_WHILE_RUNNING = WINDOW_KINDS + (RUN_WRITE_SET,)


def start_arrival(first_edge: int, missed: bool = False) -> int:
    # first_edge is the first clk edge after the tck edge that leaves
    # Update-DR, which the synchronizer may miss
    return first_edge + START_DELAY + int(missed)


# The edge that takes the access already holds off a start.
def access_in_progress(handshake: int, edge: int) -> bool:
    return handshake + ACCESS_TAKEN <= edge <= handshake + ACCESS_ANSWERED


@dataclass(frozen=True)
class BistStart:
    started: bool
    rejected: bool


# handshakes are table accesses, which hold off a start from the edge
# that takes them until they are answered. Every other access, in the
# table window or the registers, holds it off on the edge that takes it
# alone.
def bist_start(edge: int, run: bool, idle: bool, running: bool,
               handshakes: Sequence[int] = (),
               window_handshakes: Sequence[int] = (),
               register_handshakes: Sequence[int] = ()) -> BistStart:
    busy = any(access_in_progress(handshake, edge) for handshake in handshakes)
    others = tuple(window_handshakes) + tuple(register_handshakes)
    taken = any(edge == handshake + ACCESS_TAKEN for handshake in others)
    refused = run or not idle or running or busy or taken
    return BistStart(started=not refused, rejected=refused)


def access_result(kind: str, handshake: int, start_edge: Optional[int]) -> str:
    # An access beside the one start near it, in a core that is idle with
    # run at 0. BIST outlasts any access, so a start before the access is
    # taken still runs when it is.
    running = start_edge is not None and start_edge < handshake + ACCESS_TAKEN
    if kind in ALWAYS_REFUSED or (running and kind in REFUSED_WHILE_RUNNING):
        return ACCESS_REFUSED
    return ACCESS_NORMAL


def table_access(handshake: int, start_edge: Optional[int]) -> str:
    return access_result(TABLE_READ, handshake, start_edge)


def run_after(kind: str, handshake: int, start_edge: Optional[int]) -> bool:
    return kind == RUN_WRITE_SET and access_result(kind, handshake, start_edge) == ACCESS_NORMAL


def start_beside_access(kind: str, handshake: int, edge: int) -> BistStart:
    # A write of run with 1 takes effect on the edge that takes it, so
    # every start after that edge sees run set.
    run = run_after(kind, handshake, edge) and edge > handshake + ACCESS_TAKEN
    if kind in TABLE_KINDS:
        return bist_start(edge, run, True, False, handshakes=[handshake])
    if kind in WINDOW_KINDS:
        return bist_start(edge, run, True, False, window_handshakes=[handshake])
    return bist_start(edge, run, True, False, register_handshakes=[handshake])


# ====================================================================
# Memory BIST status
# ====================================================================

# Both words keep the eight-engine layout at every engine count, and the
# bits of absent engines read 0.
MBIST_STATUS_BITS = 2 * MAX_ENGINES + 2
MBIST_DONE_LOW = 1
MBIST_FAIL_LOW = 1 + MAX_ENGINES
MBIST_REJECTED = 1 + 2 * MAX_ENGINES
BIST_DONE_LOW = 0
BIST_FAIL_LOW = 8


def engine_mask(flags: Sequence[int], engines: int) -> int:
    if len(flags) != engines:
        raise ValueError(f"expected flags for {engines} engines")
    return sum((flag & 1) << engine for engine, flag in enumerate(flags))


def mbist_status_word(running: int, done: Sequence[int], fail: Sequence[int],
                      rejected: int, engines: int = NUM_ENGINES) -> int:
    return (place(running, 0, 1)
            | place(engine_mask(done, engines), MBIST_DONE_LOW, MAX_ENGINES)
            | place(engine_mask(fail, engines), MBIST_FAIL_LOW, MAX_ENGINES)
            | place(rejected, MBIST_REJECTED, 1))


def bist_register_word(done: Sequence[int], fail: Sequence[int],
                       engines: int = NUM_ENGINES) -> int:
    return (place(engine_mask(done, engines), BIST_DONE_LOW, MAX_ENGINES)
            | place(engine_mask(fail, engines), BIST_FAIL_LOW, MAX_ENGINES))


def flagged_engines(word: int, low: int) -> List[int]:
    return [engine for engine in range(MAX_ENGINES) if bits(word, low + engine, 1)]
