from collections import deque
from dataclasses import dataclass, field
from pathlib import Path
import re

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "straw_pkg.sv"


def _package_parameter(name):
    text = PACKAGE.read_text()
    found = re.search(r"parameter\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", text)
    if found is None:
        raise RuntimeError(f"{name} not found in {PACKAGE}")
    return int(found.group(1))


WINDOW_DEPTH = _package_parameter("WINDOW_DEPTH")
MAP_BUFFER_DEPTH = _package_parameter("MAP_BUFFER_DEPTH")
LANES = 4
SLOTS = 16
QUEUE_DEPTH = 256
ARM_TABLE_DEPTH = 8
ID_VALUE = 0x5354_0001

VIEW_X = 0
VIEW_Y = 1
VIEW_U = 2
VIEW_V = 3


class ProtocolError(Exception):
    pass


# integer helpers

def clamp(value, low, high):
    return max(low, min(high, value))


def sat(value, bits):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def usat(value, bits):
    return clamp(value, 0, (1 << bits) - 1)


def sat14(value):
    return sat(value, 14)


def sat16(value):
    return sat(value, 16)


def usat16(value):
    return usat(value, 16)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def slot_add(slot, count):
    return (slot + count) % SLOTS


def slot_distance(later, earlier):
    return (later - earlier) % SLOTS


# configuration and register map

ADDR_ID = 0x0000
ADDR_CONTROL = 0x0001
ADDR_STATUS = 0x0002
ADDR_PAIR_SUM = 0x0010
ADDR_PAIR_TOL = 0x0011
ADDR_SCALE = 0x0012
ADDR_CUT_TY = 0x0013
ADDR_BEAM = 0x0014
ADDR_K_P = 0x0015
ADDR_C0 = 0x0016
ADDR_C1 = 0x0017
ADDR_C2 = 0x0018
ADDR_C3 = 0x0019
ADDR_R1 = 0x001A
ADDR_R2 = 0x001B
ADDR_R3 = 0x001C
ADDR_M2_CENTER = 0x001D
ADDR_LANE_ERRORS = 0x0020
ADDR_LOST_POINTS = 0x0024
ADDR_MAP_OVERWRITES = 0x0026
ADDR_LOST_ARMS = 0x0028
ADDR_DRIFT = 0x0100
ADDR_ROAD = (0x1000, 0x1200)

# name, address, width, signed
CUT_REGISTERS = (
    ("pair_sum", ADDR_PAIR_SUM, 11, False),
    ("pair_tol", ADDR_PAIR_TOL, 10, False),
    ("cut_ty", ADDR_CUT_TY, 16, False),
    ("k_p", ADDR_K_P, 24, False),
    ("c0", ADDR_C0, 16, True),
    ("c1", ADDR_C1, 16, False),
    ("c2", ADDR_C2, 16, False),
    ("c3", ADDR_C3, 16, False),
    ("r1", ADDR_R1, 16, True),
    ("r2", ADDR_R2, 16, True),
    ("r3", ADDR_R3, 16, True),
    ("m2_center", ADDR_M2_CENTER, 16, True),
)


def _empty_road():
    return [0] * 256


@dataclass
class Config:
    run: int = 0
    pair_sum: int = 1750
    pair_tol: int = 100
    scale_up: int = 13
    scale_down: int = 13
    cut_ty: int = 200
    beam_tx: int = 600
    beam_ty: int = 0
    k_p: int = 13_500_000
    c0: int = 26322
    c1: int = 832
    c2: int = 277
    c3: int = 5153
    r1: int = 0
    r2: int = 1000
    r3: int = 2600
    m2_center: int = 500
    drift: list = field(default_factory=lambda: [(0, 0)] * 32)
    road: list = field(default_factory=lambda: [_empty_road(), _empty_road()])

    def register_values(self):
        values = [(ADDR_CONTROL, self.run & 1)]
        for name, address, width, _ in CUT_REGISTERS:
            values.append((address, to_unsigned(getattr(self, name), width)))
        values.append((ADDR_SCALE, (self.scale_down & 0xFF) << 8 | (self.scale_up & 0xFF)))
        values.append((ADDR_BEAM, to_unsigned(self.beam_ty, 16) << 16 | to_unsigned(self.beam_tx, 16)))
        for index, (offset, slope) in enumerate(self.drift):
            values.append((ADDR_DRIFT + index, (offset & 0x3FF) << 16 | (slope & 0x3FF)))
        return sorted(values)

    def register_writes(self, road=True):
        writes = [(address, data) for address, data in self.register_values() if address != ADDR_CONTROL]
        if road:
            for table in range(2):
                for entry_index, entry in enumerate(self.road[table]):
                    low = ADDR_ROAD[table] + 2 * entry_index
                    writes.append((low, entry & 0xFFFF_FFFF))
                    writes.append((low + 1, (entry >> 32) & 0xFFFF))
        writes.append((ADDR_CONTROL, 1))
        return writes


class RegisterFile:
    """Register map as seen through the register port; counters are set from a Result."""

    def __init__(self, cfg=None):
        self.cfg = cfg if cfg is not None else Config()
        self.write_hold = 0
        self.read_hold = 0
        self.lane_errors = [0] * LANES
        self.lost_points = [0, 0]
        self.map_overwrites = [0, 0]
        self.lost_arms = 0

    def load_counters(self, result):
        self.lane_errors = list(result.lane_errors)
        self.lost_points = list(result.lost_points)
        self.map_overwrites = list(result.map_overwrites)
        self.lost_arms = result.lost_arms

    def write(self, address, data):
        cfg = self.cfg
        data &= 0xFFFF_FFFF
        if address == ADDR_CONTROL:
            cfg.run = data & 1
            return
        if address == ADDR_SCALE:
            cfg.scale_up = data & 0xFF
            cfg.scale_down = (data >> 8) & 0xFF
            return
        if address == ADDR_BEAM:
            cfg.beam_tx = to_signed(data, 16)
            cfg.beam_ty = to_signed(data >> 16, 16)
            return
        for name, reg_address, width, signed in CUT_REGISTERS:
            if address == reg_address:
                value = data & ((1 << width) - 1)
                setattr(cfg, name, to_signed(value, width) if signed else value)
                return
        if ADDR_DRIFT <= address < ADDR_DRIFT + 32:
            cfg.drift[address - ADDR_DRIFT] = ((data >> 16) & 0x3FF, data & 0x3FF)
            return
        for table in range(2):
            if ADDR_ROAD[table] <= address < ADDR_ROAD[table] + 512:
                entry_index = (address - ADDR_ROAD[table]) >> 1
                if address & 1:
                    cfg.road[table][entry_index] = (data & 0xFFFF) << 32 | self.write_hold
                else:
                    self.write_hold = data
                return

    def read(self, address):
        cfg = self.cfg
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_STATUS:
            return 0 if cfg.run else 1
        for reg_address, data in cfg.register_values():
            if address == reg_address:
                return data
        if ADDR_LANE_ERRORS <= address < ADDR_LANE_ERRORS + LANES:
            return self.lane_errors[address - ADDR_LANE_ERRORS]
        if ADDR_LOST_POINTS <= address < ADDR_LOST_POINTS + 2:
            return self.lost_points[address - ADDR_LOST_POINTS]
        if ADDR_MAP_OVERWRITES <= address < ADDR_MAP_OVERWRITES + 2:
            return self.map_overwrites[address - ADDR_MAP_OVERWRITES]
        if address == ADDR_LOST_ARMS:
            return self.lost_arms
        for table in range(2):
            if ADDR_ROAD[table] <= address < ADDR_ROAD[table] + 512:
                entry_index = (address - ADDR_ROAD[table]) >> 1
                if address & 1:
                    return self.read_hold
                entry = cfg.road[table][entry_index]
                self.read_hold = (entry >> 32) & 0xFFFF
                return entry & 0xFFFF_FFFF
        return 0


# word formats

@dataclass(frozen=True)
class Hit:
    trailer: int
    slot: int
    view: int = 0
    layer: int = 0
    straw: int = 0
    reserved: int = 0
    time: int = 0

    @classmethod
    def decode(cls, word):
        return cls(bits(word, 31, 31), bits(word, 30, 27), bits(word, 26, 25), bits(word, 24, 23),
                   bits(word, 22, 16), bits(word, 15, 12), bits(word, 11, 0))

    @property
    def word(self):
        return (self.trailer << 31 | self.slot << 27 | self.view << 25 | self.layer << 23
                | self.straw << 16 | self.reserved << 12 | self.time)


def hit_word(slot, view, layer, straw, time, reserved=0):
    return Hit(0, slot, view, layer, straw, reserved, time).word


def trailer_word(slot):
    return Hit(1, slot).word


@dataclass(frozen=True)
class WindowEntry:
    slot: int
    view: int
    layer: int
    straw: int
    radius: int


@dataclass(frozen=True)
class Pair:
    slot: int
    view: int
    plane: int
    w_h: int
    w_e: int
    r_h: int


@dataclass(frozen=True)
class Point:
    x: int
    y: int
    slot: int

    @property
    def word(self):
        return to_unsigned(self.x, 14) << 18 | to_unsigned(self.y, 14) << 4 | self.slot

    @classmethod
    def decode(cls, word):
        return cls(to_signed(bits(word, 31, 18), 14), to_signed(bits(word, 17, 4), 14), bits(word, 3, 0))


@dataclass(frozen=True)
class End:
    slot: int


@dataclass(frozen=True)
class Arm:
    slot: int
    x: int
    y: int
    tx: int
    ty: int

    @property
    def word(self):
        return (self.slot << 60 | to_unsigned(self.x, 14) << 46 | to_unsigned(self.y, 14) << 32
                | to_unsigned(self.tx, 16) << 16 | to_unsigned(self.ty, 16))


@dataclass(frozen=True)
class Done:
    slot: int
    lost: int


@dataclass(frozen=True)
class Candidate:
    slot: int
    tx_u: int
    ty_u: int
    tx_d: int


@dataclass(frozen=True)
class Close:
    slot: int
    lost: int


def road_entry(en, map_cell, dx_min, dx_max, dy_min, dy_max):
    return ((en & 1) << 47 | (map_cell & 0x7F) << 40 | to_unsigned(dx_min, 10) << 30
            | to_unsigned(dx_max, 10) << 20 | to_unsigned(dy_min, 10) << 10 | to_unsigned(dy_max, 10))


def decode_road_entry(entry):
    return (bits(entry, 47, 47), bits(entry, 46, 40), to_signed(bits(entry, 39, 30), 10),
            to_signed(bits(entry, 29, 20), 10), to_signed(bits(entry, 19, 10), 10),
            to_signed(bits(entry, 9, 0), 10))


def road_address(point):
    return (bits(point.x, 13, 10) ^ 0x8) << 4 | (bits(point.y, 13, 10) ^ 0x8)


def map_cell(point):
    return (bits(point.x, 13, 10) ^ 0x8) << 3 | (bits(point.y, 13, 11) ^ 0x4)


def map_address(point):
    return (point.slot & 1) << 7 | map_cell(point)


# lane units

def drift_radius(cfg, time):
    offset, slope = cfg.drift[bits(time, 11, 7)]
    product = slope * bits(time, 6, 0)
    return min(offset + (product >> 7), 1023)


def wire_position(straw, layer):
    return 70 * straw + (35 if layer & 1 else 0) + (17 if layer & 2 else 0) - 4480


def pair_match(cfg, hit, entry):
    if entry is None:
        return False
    if entry.slot != hit.slot or entry.view != hit.view:
        return False
    if (entry.layer >> 1) != (hit.layer >> 1) or (entry.layer & 1) == (hit.layer & 1):
        return False
    even, odd = (hit, entry) if (hit.layer & 1) == 0 else (entry, hit)
    adjacent = even.straw == odd.straw or even.straw == odd.straw + 1
    sum_ok = abs(hit.radius + entry.radius - cfg.pair_sum) <= cfg.pair_tol
    return adjacent and sum_ok


class HitWindow:
    def __init__(self, cfg, depth=WINDOW_DEPTH):
        self.cfg = cfg
        self.entries = [None] * depth

    def step(self, hit):
        pair = None
        for entry in self.entries:
            if pair_match(self.cfg, hit, entry):
                pair = Pair(hit.slot, hit.view, hit.layer >> 1, wire_position(hit.straw, hit.layer),
                            wire_position(entry.straw, entry.layer), hit.radius)
                break
        self.entries = [hit] + self.entries[:-1]
        return pair

    def clear(self):
        self.entries = [None] * len(self.entries)


def pair_coordinate(pair):
    quarter = (pair.r_h * 41) >> 11
    sign = 1 if pair.w_e > pair.w_h else -1
    return sat14(pair.w_h + sign * quarter)


def rotate_uv(u, v):
    return sat14(((u - v) * 181) >> 8), sat14(((u + v) * 181) >> 8)


class PointBuilder:
    def __init__(self):
        self.kept = [None] * 4

    def step(self, item):
        if isinstance(item, End):
            self.kept = [None] * 4
            return None
        coordinate = pair_coordinate(item)
        view = item.view
        partner = view ^ 1
        self.kept[view] = coordinate
        if self.kept[partner] is None:
            return None
        if view in (VIEW_X, VIEW_Y):
            return Point(self.kept[VIEW_X], self.kept[VIEW_Y], item.slot)
        x, y = rotate_uv(self.kept[VIEW_U], self.kept[VIEW_V])
        return Point(x, y, item.slot)


class Lane:
    """One lane from accepted hit word to output items (Point and End)."""

    def __init__(self, cfg, start_slot=None, depth=WINDOW_DEPTH):
        self.cfg = cfg
        self.window = HitWindow(cfg, depth)
        self.builder = PointBuilder()
        self.errors = 0
        self.first_slot = None
        if start_slot is None:
            self.phase = "discard"
            self.open_slot = 0
        else:
            self.phase = "run"
            self.open_slot = start_slot

    def release(self, common_slot):
        if self.phase != "hold":
            raise ProtocolError("release of a lane that is not holding")
        self.phase = "startup"
        self.open_slot = common_slot

    def _count_error(self):
        self.errors = min(self.errors + 1, 255)

    def _end_open_slot(self, items):
        items.append(End(self.open_slot))
        self.window.clear()
        self.builder.step(End(self.open_slot))
        self.open_slot = slot_add(self.open_slot, 1)

    def step(self, word):
        hit = Hit.decode(word)
        items = []
        if self.phase == "hold":
            raise ProtocolError("a holding lane accepts no word")
        if self.phase == "discard":
            if hit.trailer:
                self.first_slot = hit.slot
                self.phase = "hold"
            return items
        if not hit.trailer and hit.reserved != 0:
            self._count_error()
            return items
        distance = slot_distance(hit.slot, self.open_slot)
        if distance >= 8:
            if self.phase != "startup":
                self._count_error()
            return items
        self.phase = "run"
        if distance > 0:
            self._count_error()
            while self.open_slot != hit.slot:
                self._end_open_slot(items)
        if hit.trailer:
            self._end_open_slot(items)
            return items
        radius = drift_radius(self.cfg, hit.time)
        pair = self.window.step(WindowEntry(hit.slot, hit.view, hit.layer, hit.straw, radius))
        if pair is not None:
            point = self.builder.step(pair)
            if point is not None:
                items.append(point)
        return items


def slot_align(first_slots):
    for index, candidate in enumerate(first_slots):
        if all(slot_distance(candidate, other) < 8 for other in first_slots):
            return slot_add(candidate, 1)
    return slot_add(first_slots[0], 1)


# road search

class RoadSearch:
    """One arm: queue lane items, map lane items, and the arms and done events of each searched slot."""

    def __init__(self, cfg, arm, start_slot):
        self.cfg = cfg
        self.arm = arm
        self.scale = cfg.scale_up if arm == 0 else cfg.scale_down
        self.queue_slot = start_slot
        self.queue_open = []
        self.queue_lost = 0
        self.queue_ended = deque()
        self.map_slot = start_slot
        self.map_open = {}
        self.map_ended = deque()
        self.lost_points = 0
        self.map_overwrites = 0

    def push_queue(self, item):
        if item.slot != self.queue_slot:
            raise ProtocolError(f"queue lane item of slot {item.slot}, open slot {self.queue_slot}")
        if isinstance(item, End):
            self.queue_ended.append((item.slot, self.queue_open, self.queue_lost))
            self.queue_open = []
            self.queue_lost = 0
            self.queue_slot = slot_add(self.queue_slot, 1)
            return
        if len(self.queue_open) >= QUEUE_DEPTH:
            self.lost_points = usat16(self.lost_points + 1)
            self.queue_lost = 1
            return
        self.queue_open.append(item)

    def push_map(self, item):
        if item.slot != self.map_slot:
            raise ProtocolError(f"map lane item of slot {item.slot}, open slot {self.map_slot}")
        if isinstance(item, End):
            self.map_ended.append((item.slot, self.map_open))
            self.map_open = {}
            self.map_slot = slot_add(self.map_slot, 1)
            return
        cell = map_cell(item)
        if cell in self.map_open:
            self.map_overwrites = usat16(self.map_overwrites + 1)
        self.map_open[cell] = item

    def search_point(self, slot, first, cells):
        en, cell, dx_min, dx_max, dy_min, dy_max = decode_road_entry(self.cfg.road[self.arm][road_address(first)])
        if not en:
            return None
        second = cells.get(cell)
        if second is None or second.slot != slot:
            return None
        dx = second.x - first.x
        dy = second.y - first.y
        if not (dx_min <= dx <= dx_max and dy_min <= dy <= dy_max):
            return None
        return Arm(slot, first.x, first.y, sat16(dx * self.scale), sat16(dy * self.scale))

    def pop(self):
        events = []
        while self.queue_ended and self.map_ended:
            slot, points, lost = self.queue_ended.popleft()
            map_slot, cells = self.map_ended.popleft()
            assert slot == map_slot
            for first in points:
                arm = self.search_point(slot, first, cells)
                if arm is not None:
                    events.append(arm)
            events.append(Done(slot, lost))
        return events


# arm match

class ArmMatch:
    def __init__(self, cfg, start_slot):
        self.cfg = cfg
        self.up_slot = start_slot
        self.up_open = []
        self.up_dropped = 0
        self.up_ended = deque()
        self.down_slot = start_slot
        self.down_queue = deque()
        self.lost_arms = 0

    def push_up(self, item):
        if item.slot != self.up_slot:
            raise ProtocolError(f"upstream item of slot {item.slot}, open slot {self.up_slot}")
        if isinstance(item, Done):
            self.up_ended.append((item.slot, self.up_open, item.lost | self.up_dropped))
            self.up_open = []
            self.up_dropped = 0
            self.up_slot = slot_add(self.up_slot, 1)
            return
        if len(self.up_open) >= ARM_TABLE_DEPTH:
            self.lost_arms = usat16(self.lost_arms + 1)
            self.up_dropped = 1
            return
        self.up_open.append(item)

    def push_down(self, item):
        if item.slot != self.down_slot:
            raise ProtocolError(f"downstream item of slot {item.slot}, open slot {self.down_slot}")
        if isinstance(item, Done):
            self.down_slot = slot_add(self.down_slot, 1)
        self.down_queue.append(item)

    def best_upstream(self, down, ups):
        best_index = None
        best_score = None
        for index, up in enumerate(ups):
            score = usat16(abs(down.ty - up.ty))
            if best_score is None or score < best_score:
                best_index = index
                best_score = score
        if best_index is None or best_score > self.cfg.cut_ty:
            return None
        return best_index

    def pop(self):
        events = []
        while self.down_queue and self.up_ended:
            slot, ups, up_lost = self.up_ended[0]
            head = self.down_queue.popleft()
            assert head.slot == slot
            if isinstance(head, Done):
                events.append(Close(slot, up_lost | head.lost))
                self.up_ended.popleft()
                continue
            index = self.best_upstream(head, ups)
            if index is not None:
                events.append(Candidate(slot, ups[index].tx, ups[index].ty, head.tx))
        return events


# kick unit

@dataclass(frozen=True)
class KickResult:
    slot: int
    m2: int
    p: int
    key: int
    region: int
    dth: int
    ad: int
    txb: int
    tyb: int
    t2: int
    q: int
    r: int
    term1: int
    term2: int
    term3: int

    def __iter__(self):
        return iter((self.m2, self.p, self.key, self.region))


def kick(cfg, candidate):
    dth = sat16(candidate.tx_d - candidate.tx_u)
    ad = min(abs(dth), 32767)
    p = 65535 if ad == 0 else min(cfg.k_p // ad, 65535)
    txb = sat16(candidate.tx_u - cfg.beam_tx)
    tyb = sat16(candidate.ty_u - cfg.beam_ty)
    t2 = txb * txb + tyb * tyb
    q = min(t2 >> 10, 65535)
    r = (p * q) >> 16
    term1 = (cfg.c1 * p) >> 8
    term2 = (cfg.c2 * ad) >> 8
    term3 = (cfg.c3 * r) >> 8
    m2 = sat16(cfg.c0 - term1 - term2 - term3)
    if m2 < cfg.r1:
        region = 0
    elif m2 < cfg.r2:
        region = 1
    elif m2 < cfg.r3:
        region = 2
    else:
        region = 3
    key = min(abs(m2 - cfg.m2_center), 4095)
    return KickResult(candidate.slot, m2, p, key, region, dth, ad, txb, tyb, t2, q, r, term1, term2, term3)


# decision table

@dataclass(frozen=True)
class Scored:
    slot: int
    key: int
    region: int


@dataclass(frozen=True)
class Entry:
    best_valid: int = 0
    best_key: int = 0
    best_region: int = 0
    cnt: tuple = (0, 0, 0, 0)
    lost: int = 0


def entry_update(entry, key, region):
    cnt = list(entry.cnt)
    cnt[region] = min(cnt[region] + 1, 7)
    if not entry.best_valid or key < entry.best_key:
        return Entry(1, key, region, tuple(cnt), entry.lost)
    return Entry(entry.best_valid, entry.best_key, entry.best_region, tuple(cnt), entry.lost)


def primitive_word(slot, entry, lost):
    region = entry.best_region if entry.best_valid else 0
    key = entry.best_key if entry.best_valid else 0
    return (slot << 28 | entry.cnt[0] << 25 | entry.cnt[1] << 22 | entry.cnt[2] << 19 | entry.cnt[3] << 16
            | (lost & 1) << 15 | entry.best_valid << 14 | region << 12 | key)


def decode_primitive(word):
    return {
        "slot": bits(word, 31, 28),
        "cnt": (bits(word, 27, 25), bits(word, 24, 22), bits(word, 21, 19), bits(word, 18, 16)),
        "lost": bits(word, 15, 15),
        "best_valid": bits(word, 14, 14),
        "best_region": bits(word, 13, 12),
        "best_key": bits(word, 11, 0),
    }


class DecisionTable:
    """Cycle model: one step per cycle with an optional candidate (slot, key, region) and an optional Close."""

    def __init__(self):
        self.entries = [Entry() for _ in range(SLOTS)]

    def step(self, cand=None, close=None):
        updated = None
        if cand is not None:
            updated = entry_update(self.entries[cand.slot], cand.key, cand.region)
        primitive = None
        entries = list(self.entries)
        if cand is not None:
            entries[cand.slot] = updated
        if close is not None:
            source = updated if cand is not None and cand.slot == close.slot else self.entries[close.slot]
            primitive = primitive_word(close.slot, source, source.lost | close.lost)
            entries[close.slot] = Entry()
        self.entries = entries
        return primitive


# whole block

@dataclass
class Result:
    primitives: list
    lane_errors: list
    lost_points: list
    map_overwrites: list
    lost_arms: int
    start_slot: object
    accepted: list
    lane_items: list
    search_events: list
    match_events: list
    kicks: list


def _run_lanes(cfg, lane_words, reset_model):
    if reset_model:
        lanes = [Lane(cfg) for _ in range(LANES)]
    else:
        lanes = [Lane(cfg, start_slot=0) for _ in range(LANES)]
    positions = [0] * LANES
    if reset_model:
        for index, lane in enumerate(lanes):
            words = lane_words[index]
            while positions[index] < len(words) and lane.phase == "discard":
                lane.step(words[positions[index]])
                positions[index] += 1
        if any(lane.phase != "hold" for lane in lanes):
            return lanes, None, positions, [[] for _ in range(LANES)]
        start_slot = slot_align([lane.first_slot for lane in lanes])
        for lane in lanes:
            lane.release(start_slot)
    else:
        start_slot = 0
    items = []
    for index, lane in enumerate(lanes):
        lane_items = []
        for word in lane_words[index][positions[index]:]:
            lane_items.extend(lane.step(word))
        positions[index] = len(lane_words[index])
        items.append(lane_items)
    return lanes, start_slot, positions, items


def run(cfg, lane_words, reset_model=True):
    """Words accepted by each lane after a data-path reset (reset_model True) or from a clean
    start at slot 0 without the start-up rule (reset_model False)."""
    lanes, start_slot, accepted, items = _run_lanes(cfg, lane_words, reset_model)
    primitives = []
    search_events = [[], []]
    match_events = []
    kicks = []
    lost_points = [0, 0]
    map_overwrites = [0, 0]
    lost_arms = 0
    if start_slot is not None:
        searches = [RoadSearch(cfg, arm, start_slot) for arm in range(2)]
        for arm, search in enumerate(searches):
            for item in items[2 * arm]:
                search.push_queue(item)
            for item in items[2 * arm + 1]:
                search.push_map(item)
            search_events[arm] = search.pop()
            lost_points[arm] = search.lost_points
            map_overwrites[arm] = search.map_overwrites
        match = ArmMatch(cfg, start_slot)
        up_slots = _split_by_done(search_events[0])
        down_slots = _split_by_done(search_events[1])
        for index in range(max(len(up_slots), len(down_slots))):
            for event in up_slots[index] if index < len(up_slots) else []:
                match.push_up(event)
            for event in down_slots[index] if index < len(down_slots) else []:
                match.push_down(event)
            match_events.extend(match.pop())
        lost_arms = match.lost_arms
        table = DecisionTable()
        for event in match_events:
            if isinstance(event, Candidate):
                result = kick(cfg, event)
                kicks.append(result)
                table.step(result, None)
            else:
                primitives.append(table.step(None, event))
    return Result(primitives, [lane.errors for lane in lanes], lost_points, map_overwrites, lost_arms,
                  start_slot, accepted, items, search_events, match_events, kicks)


def _split_by_done(events):
    groups = []
    current = []
    for event in events:
        current.append(event)
        if isinstance(event, Done):
            groups.append(current)
            current = []
    if current:
        groups.append(current)
    return groups



# rate at full speed

# cycle offsets of the RTL; cycle 0 is the bench's first offer of the words after the start-up trailers
START_WORDS = 3
START_PAUSE = 2
LANE_LATENCY = 11
QUEUE_END_DELAY = 1
RELEASE_STAGE = 7
ARM_STAGE = 12
DONE_STAGE = 12
PIPELINE_STAGES = 11
CLOSE_STAGES = 3
ARM_QUEUE_DEPTH = 16


@dataclass
class RateResult:
    holds: bool
    peak: list
    first_slot: list
    stall_cycle: list
    releases: list


def _lane_timeline(cfg, lane_words, lane_gaps, start_slot):
    # every word is taken at the first cycle its gap allows; after a data-path reset the start-up hold
    # takes START_PAUSE cycles from START_WORDS cycles after the first trailers
    if start_slot is None:
        lanes = [Lane(cfg) for _ in range(LANES)]
    else:
        lanes = [Lane(cfg, start_slot=start_slot) for _ in range(LANES)]
    rest = []
    for index, lane in enumerate(lanes):
        words = lane_words[index]
        gaps = lane_gaps[index] if lane_gaps is not None else [0] * len(words)
        position = 0
        while position < len(words) and lane.phase == "discard":
            lane.step(words[position])
            position += 1
        rest.append((words[position:], gaps[position:]))
    if start_slot is None:
        if any(lane.phase != "hold" for lane in lanes):
            raise ProtocolError("a lane has no first trailer")
        start_slot = slot_align([lane.first_slot for lane in lanes])
        for lane in lanes:
            lane.release(start_slot)
        pause = range(START_WORDS, START_WORDS + START_PAUSE)
    else:
        pause = range(0)
    timelines = []
    for lane, (words, gaps) in zip(lanes, rest):
        cycle = -1
        output = -1
        items = []
        for word, gap in zip(words, gaps):
            cycle += 1 + gap
            if cycle in pause:
                cycle = pause.stop
            for item in lane.step(word):
                output = max(cycle + LANE_LATENCY, output + 1)
                items.append((output, item))
        timelines.append(items)
    return start_slot, timelines


def _arm_slots(cfg, arm, queue_items, map_items):
    # per slot: queue end cycle, and for each queued point whether it forms an arm
    search = RoadSearch(cfg, arm, None)
    slots = []
    points = []
    for cycle, item in queue_items:
        if isinstance(item, End):
            slots.append([cycle + QUEUE_END_DELAY, points])
            points = []
        elif len(points) < QUEUE_DEPTH:
            points.append(item)
    cells = []
    current = {}
    for _, item in map_items:
        if isinstance(item, End):
            cells.append(current)
            current = {}
        else:
            current[map_cell(item)] = item
    for index, slot in enumerate(slots):
        found = cells[index] if index < len(cells) else {}
        slot[1] = [search.search_point(point.slot, point, found) is not None for point in slot[1]]
    return slots


def rate_check(cfg, lane_words, lane_gaps=None, start_slot=None):
    """Cycle estimate of both arms with every lane offered one word per cycle after its gap, from a
    data-path reset (start_slot None) or from an idle block whose lanes have slot start_slot open. A map
    lane holds (hit_ready low) when an item reaches its output while the one before still waits for room
    in the map buffer of MAP_BUFFER_DEPTH items. The result gives per arm the highest buffer occupancy, the
    slot whose map half was freed too late and the cycle of the first hold (None while the lane runs at full
    rate), and the cycles at which the marker of each slot reaches the release stage. Holds of the queue
    lanes and register accesses to the road tables are not modelled."""
    start_slot, timelines = _lane_timeline(cfg, lane_words, lane_gaps, start_slot)
    slots = [_arm_slots(cfg, arm, timelines[2 * arm], timelines[2 * arm + 1]) for arm in range(2)]
    count = min(len(slots[0]), len(slots[1]))
    arms = []
    for arm in range(2):
        arms.append({"map": timelines[2 * arm + 1], "next": 0, "sequence": 0, "delay": 0, "buffer": deque(),
                     "ended": {}, "released": 0, "slot": 0, "active": False, "issued": 0, "idle_from": 0,
                     "issues": deque(), "releases": [], "peak": 0, "first": None, "stall": None,
                     "out": None, "spare": None, "waiting": None})
    arriving = deque()
    queue = deque()
    queue_free = ARM_QUEUE_DEPTH
    up_complete = {}
    closes = {}
    credits = 2
    cycle = 0
    limit = 200 * (count + 1) + 4 * sum(len(slot[1]) for arm in slots for slot in arm)
    limit += max([c for timeline in timelines for c, _ in timeline] + [0])
    while cycle < limit and (arms[0]["slot"] < count or arms[1]["slot"] < count):
        credits += sum(1 for slot, close in closes.items() if close == cycle - 1)

        # arm queue of the match: one entry per cycle once the upstream half of its slot is complete
        if queue and up_complete.get(queue[0][0], limit) < cycle:
            slot, close = queue.popleft()
            if close:
                closes[slot] = cycle + CLOSE_STAGES

        # a done sets the close flag of the tail entry if that is an arm of its slot, or else enters alone
        while arriving and arriving[0][0] <= cycle:
            _, slot, close = arriving.popleft()
            if close and queue and queue[-1] == (slot, False):
                queue[-1] = (slot, True)
            else:
                queue.append((slot, close))

        for arm, state in enumerate(arms):
            occupancy = len(state["buffer"])

            # map half freed by the marker at the release stage
            while state["released"] < len(state["releases"]) and state["releases"][state["released"]] < cycle:
                state["released"] += 1

            # map write from the buffer head
            if state["buffer"] and state["buffer"][0][0] < cycle:
                _, sequence, last = state["buffer"][0]
                if sequence - state["released"] <= 1:
                    state["buffer"].popleft()
                    if last:
                        state["ended"][sequence] = cycle + 1

            # lane output register into the buffer; an item that arrives behind a waiting one takes the
            # lane's spare register, which holds the lane pipeline and with it hit_ready
            loaded = state["out"] is None
            if state["out"] is not None and occupancy < MAP_BUFFER_DEPTH:
                last = isinstance(state["out"], End)
                state["buffer"].append((cycle, state["sequence"], last))
                state["sequence"] += last
                state["peak"] = max(state["peak"], len(state["buffer"]))
                state["out"] = None
                state["waiting"] = None
                loaded = True
            elif state["out"] is not None and state["waiting"] is None:
                state["waiting"] = slot_add(start_slot, state["released"] % SLOTS)
            if state["spare"] is not None:
                state["delay"] += 1
                if loaded:
                    state["out"] = state["spare"]
                    state["spare"] = None
            elif state["next"] < len(state["map"]) and state["map"][state["next"]][0] + state["delay"] <= cycle + 1:
                item = state["map"][state["next"]][1]
                state["next"] += 1
                if loaded:
                    state["out"] = item
                else:
                    state["spare"] = item
                    if state["first"] is None:
                        state["first"] = state["waiting"]
                        state["stall"] = cycle + 1

            # search of the next slot, one queued point per cycle, then the marker
            while state["issues"] and state["issues"][0] < cycle - PIPELINE_STAGES:
                state["issues"].popleft()
            k = state["slot"]
            if state["active"]:
                points = slots[arm][k][1]
                room = arm == 0 or len(state["issues"]) + 1 < queue_free
                if room and state["issued"] < len(points):
                    if arm == 1 and points[state["issued"]]:
                        arriving.append((cycle + ARM_STAGE, k, False))
                    state["issued"] += 1
                    state["issues"].append(cycle)
                elif room:
                    state["active"] = False
                    state["slot"] += 1
                    state["idle_from"] = cycle + 1
                    state["issues"].append(cycle)
                    state["releases"].append(cycle + RELEASE_STAGE)
                    if arm == 0:
                        up_complete[k] = cycle + DONE_STAGE
                    else:
                        arriving.append((cycle + DONE_STAGE, k, True))
            elif (k < count and slots[arm][k][0] <= cycle and state["ended"].get(k, limit) <= cycle
                  and k - state["released"] <= 1 and cycle >= state["idle_from"] and (arm == 1 or credits > 0)):
                state["active"] = True
                state["issued"] = 0
                if arm == 0:
                    credits -= 1

        queue_free = ARM_QUEUE_DEPTH - len(queue)
        cycle += 1
    return RateResult(all(arm["first"] is None for arm in arms), [arm["peak"] for arm in arms],
                      [arm["first"] for arm in arms], [arm["stall"] for arm in arms],
                      [arm["releases"] for arm in arms])
