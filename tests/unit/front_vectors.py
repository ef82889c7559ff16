"""Vectors for the lane-side unit benches, computed with the reference model.

Writes one folder per case under the output folder and a manifest of "bench folder" lines.
With --corrupt the first expected value of every case is altered, so every case must fail.
"""

import argparse
import itertools
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import straw_model as model  # noqa: E402

LANES = model.LANES
DEPTH = model.WINDOW_DEPTH


def write_hex(path, values, width):
    digits = (width + 3) // 4
    path.write_text("".join(f"{value & ((1 << width) - 1):0{digits}x}\n" for value in values))


def settings_list(size, entries):
    values = [0] * size
    for index, value in entries.items():
        values[index] = value
    return values


def drift_entry(offset, slope):
    return (offset & 0x3FF) << 10 | (slope & 0x3FF)


class Writer:
    def __init__(self, root, corrupt):
        self.root = root
        self.corrupt = corrupt
        self.manifest = []

    def folder(self, bench, name):
        path = self.root / name
        path.mkdir(parents=True, exist_ok=True)
        self.manifest.append(f"{bench} {path}")
        return path

    def expected(self, values):
        values = list(values)
        if self.corrupt:
            if values:
                values[0] ^= 1
            else:
                values.append(1)
        return values

    def finish(self):
        (self.root / "manifest.txt").write_text("".join(line + "\n" for line in self.manifest))


# drift conversion

def drift_case(writer, name, table, times, enable_percent, valid_percent, seed):
    cfg = model.Config()
    cfg.drift = table
    radii = writer.expected(model.drift_radius(cfg, t) for t in times)
    path = writer.folder("front_drift_tb", name)
    write_hex(path / "times.hex", times, 12)
    write_hex(path / "radii.hex", radii, 10)
    entries = {0: len(times), 1: enable_percent, 2: valid_percent, 3: seed}
    for index, (offset, slope) in enumerate(table):
        entries[32 + index] = drift_entry(offset, slope)
    write_hex(path / "settings.hex", settings_list(64, entries), 32)


def drift_cases(writer, rng):
    table = [(rng.randrange(1024), rng.randrange(1024)) for _ in range(32)]
    times = list(range(4096))
    rng.shuffle(times)
    drift_case(writer, "drift_random", table, times, 60, 70, 11)

    # offsets step across the saturation point at the largest fraction
    table = []
    for segment in range(32):
        if segment < 24:
            table.append((max(0, 8 + segment - 16), 1023))
        else:
            table.append(((1023, 0), (1023, 1023), (0, 1023), (1022, 1), (1016, 1023), (0, 0), (512, 512),
                          (7, 1023))[segment - 24])
    times = list(range(4096))
    drift_case(writer, "drift_saturation", table, times, 100, 100, 12)


# hit window


def window_token(hit=None, end_slot=None):
    if hit is None:
        return 1 << 25 | end_slot << 21
    return hit.slot << 21 | hit.view << 19 | hit.layer << 17 | hit.straw << 10 | hit.radius


def window_expected(cfg, tokens):
    window = model.HitWindow(cfg)
    items = []
    for kind, value in tokens:
        if kind == "end":
            items.append(1 << 20 | value << 16)
            window.clear()
            continue
        pair = window.step(value)
        if pair is not None:
            items.append(pair.slot << 16 | pair.view << 14 | (model.pair_coordinate(pair) & 0x3FFF))
    return items


def window_case(writer, name, pair_sum, pair_tol, tokens, enable_percent, valid_percent, seed):
    cfg = model.Config()
    cfg.pair_sum = pair_sum
    cfg.pair_tol = pair_tol
    items = writer.expected(window_expected(cfg, tokens))
    path = writer.folder("front_window_tb", name)
    encoded = [window_token(end_slot=value) if kind == "end" else window_token(hit=value) for kind, value in tokens]
    write_hex(path / "tokens.hex", encoded, 26)
    write_hex(path / "expected.hex", items, 21)
    entries = {0: len(tokens), 1: len(items), 2: enable_percent, 3: valid_percent, 4: seed, 5: pair_sum,
               6: pair_tol}
    write_hex(path / "settings.hex", settings_list(16, entries), 32)
    return items


def hit(slot, view, layer, straw, radius):
    return ("hit", model.WindowEntry(slot, view, layer, straw, radius))


def window_cases(writer, rng):
    pair_sum = 1000
    pair_tol = 50

    # adjacency on both sides, for an even and an odd newest hit, with the straw-range edges
    tokens = []
    slot = 0
    for plane in (0, 1):
        for straw in (0, 1, 63, 126, 127):
            for offset in (-2, -1, 0, 1, 2):
                other = straw + offset
                if not 0 <= other <= 127:
                    continue
                for newest_odd in (0, 1):
                    view = rng.randrange(4)
                    older_layer = 2 * plane + (1 - newest_odd)
                    newer_layer = 2 * plane + newest_odd
                    tokens.append(hit(slot, view, older_layer, other, 480))
                    tokens.append(hit(slot, view, newer_layer, straw, 520))
                    slot = (slot + 1) % 16
                    tokens.append(("end", slot))
    items = window_case(writer, "window_adjacency", pair_sum, pair_tol, tokens, 70, 80, 21)

    # radius sum at and just beyond the tolerance on both sides
    tokens = []
    for tolerance, total in ((50, 1000), (0, 1000), (1023, 2047), (0, 0), (1023, 0), (10, 2047), (200, 1500)):
        for delta in (-tolerance - 1, -tolerance, -1, 0, 1, tolerance, tolerance + 1):
            newest = rng.randrange(1024)
            older = total + delta - newest
            if not 0 <= older <= 1023:
                newest = min(1023, max(0, (total + delta) // 2))
                older = total + delta - newest
            if not 0 <= older <= 1023:
                continue
            tokens.append(hit(3, 1, 0, 40, older))
            tokens.append(hit(3, 1, 1, 40, newest))
            tokens.append(("end", 3))
        window_case(writer, f"window_tolerance_{tolerance}_{total}", total, tolerance, tokens, 100, 100, 22)
        tokens = []

    # slot, view, plane and same-layer mismatches
    tokens = []
    base = dict(slot=5, view=2, layer=0, straw=30, radius=500)
    for field, value in (("slot", 6), ("view", 3), ("layer", 2), ("layer", 0), ("layer", 3), ("layer", 1)):
        older = dict(base)
        older[field] = value
        tokens.append(hit(**older))
        tokens.append(hit(5, 2, 1, 30, 500))
        tokens.append(("end", 5))
    window_case(writer, "window_fields", pair_sum, pair_tol, tokens, 80, 80, 23)

    # the oldest entry still matches, one more hit pushes it out; the newest match wins
    tokens = []
    for fillers in (DEPTH - 1, DEPTH, DEPTH + 1, 0):
        tokens.append(hit(7, 0, 2, 50, 500))
        for filler in range(fillers):
            tokens.append(hit(7, 1, 0, filler, 100))
        tokens.append(hit(7, 0, 3, 50, 500))
        tokens.append(("end", 7))
    tokens.append(hit(8, 3, 0, 20, 500))
    tokens.append(hit(8, 3, 0, 21, 500))
    tokens.append(hit(8, 3, 1, 20, 500))
    tokens.append(hit(8, 3, 0, 21, 500))
    tokens.append(hit(8, 3, 0, 20, 500))
    tokens.append(hit(8, 3, 1, 20, 500))
    window_case(writer, "window_depth", pair_sum, pair_tol, tokens, 60, 60, 24)

    # random traffic on a few straws, so that matches are frequent
    for seed in range(3):
        local = random.Random(100 + seed)
        tokens = []
        slot = local.randrange(16)
        for _ in range(6000):
            if local.random() < 0.05:
                tokens.append(("end", slot))
                slot = (slot + local.choice((0, 1, 1, 1, 2))) % 16
                continue
            tokens.append(hit(slot, local.randrange(4), local.randrange(4), local.randrange(8), local.randrange(1024)))
        window_case(writer, f"window_random_{seed}", 1023, local.choice((100, 300, 1023)), tokens,
                    (50, 90, 100)[seed], (60, 90, 100)[seed], 25 + seed)
    return items


# point builder

# the builder takes the view coordinate; a pair with zero radius gives the model that coordinate
def builder_pair(slot, view, coordinate):
    return model.Pair(slot, view, 0, coordinate, coordinate + 1, 0)


def builder_token(kind, value):
    if kind == "end":
        return 1 << 20 | value << 16
    slot, view, coordinate = value
    return slot << 16 | view << 14 | (coordinate & 0x3FFF)


def builder_expected(tokens):
    builder = model.PointBuilder()
    items = []
    for kind, value in tokens:
        if kind == "end":
            builder.step(model.End(value))
            items.append(1 << 36 | value << 32)
            continue
        point = builder.step(builder_pair(*value))
        if point is not None:
            items.append(point.slot << 32 | point.word)
    return items


def builder_case(writer, name, tokens, ready_percent, valid_percent, seed):
    items = writer.expected(builder_expected(tokens))
    path = writer.folder("front_builder_tb", name)
    write_hex(path / "tokens.hex", [builder_token(kind, value) for kind, value in tokens], 21)
    write_hex(path / "expected.hex", items, 37)
    entries = {0: len(tokens), 1: len(items), 2: ready_percent, 3: valid_percent, 4: seed}
    write_hex(path / "settings.hex", settings_list(16, entries), 32)


def track_coordinate(rng):
    pair_wire = model.wire_position(rng.randrange(128), rng.randrange(4))
    return model.pair_coordinate(model.Pair(0, 0, 0, pair_wire, pair_wire + rng.choice((-35, 35)),
                                            rng.randrange(1024)))


def builder_cases(writer, rng):
    # every order of the four views of one track, one slot each
    tokens = []
    slot = 0
    for order in itertools.permutations(range(4)):
        for view in order:
            tokens.append(("pair", (slot, view, track_coordinate(rng))))
        tokens.append(("end", slot))
        slot = (slot + 1) % 16
    builder_case(writer, "builder_view_orders", tokens, 70, 80, 31)

    # clamping of the rotated point at the ends of the 14-bit range
    tokens = []
    for u, v in ((8191, 8191), (-8192, -8192), (8191, -8192), (-8192, 8191), (6000, 5600), (-6000, -5600),
                 (8191, -3000), (0, 0), (-1, 0), (1, -1)):
        tokens.append(("pair", (2, 2, u)))
        tokens.append(("pair", (2, 3, v)))
        tokens.append(("pair", (2, 0, u)))
        tokens.append(("pair", (2, 1, v)))
        tokens.append(("end", 2))
    builder_case(writer, "builder_saturation", tokens, 100, 100, 32)

    # random coordinates across slots with repeated views
    tokens = []
    slot = 9
    for _ in range(6000):
        if rng.random() < 0.12:
            tokens.append(("end", slot))
            slot = (slot + 1) % 16
        else:
            coordinate = rng.choice((rng.randrange(-8192, 8192), track_coordinate(rng)))
            tokens.append(("pair", (slot, rng.randrange(4), coordinate)))
    builder_case(writer, "builder_random", tokens, 60, 70, 33)


# slot alignment

def align_cases(writer):
    first_sets = []
    starts = []
    for code in range(1 << 16):
        slots = [(code >> (4 * lane)) & 0xF for lane in range(LANES)]
        first_sets.append(code)
        starts.append(model.slot_align(slots))
    starts = writer.expected(starts)
    path = writer.folder("front_align_tb", "align_all")
    write_hex(path / "first_slots.hex", first_sets, 16)
    write_hex(path / "start.hex", starts, 4)
    write_hex(path / "settings.hex", settings_list(16, {0: len(first_sets), 1: 41}), 32)


# whole lanes

class TrackMaker:
    def __init__(self, rng, cfg):
        self.rng = rng
        self.cfg = cfg
        self.by_radius = {}
        for time in range(4096):
            self.by_radius.setdefault(model.drift_radius(cfg, time), []).append(time)
        self.radii = sorted(self.by_radius)

    def time_near(self, low, high):
        choices = [r for r in self.radii if low <= r <= high]
        if not choices:
            return self.rng.randrange(4096)
        return self.rng.choice(self.by_radius[self.rng.choice(choices)])

    def view_pair(self, slot, view):
        rng = self.rng
        plane = rng.randrange(2)
        odd_straw = rng.randrange(127)
        even_straw = odd_straw + rng.randrange(2)
        first_time = rng.randrange(4096)
        first_radius = model.drift_radius(self.cfg, first_time)
        target = self.cfg.pair_sum - first_radius
        second_time = self.time_near(target - self.cfg.pair_tol, target + self.cfg.pair_tol)
        words = [model.hit_word(slot, view, 2 * plane, even_straw, first_time),
                 model.hit_word(slot, view, 2 * plane + 1, odd_straw, second_time)]
        if rng.randrange(2):
            words.reverse()
        return words

    def noise(self, slot):
        rng = self.rng
        return model.hit_word(slot, rng.randrange(4), rng.randrange(4), rng.randrange(128), rng.randrange(4096))


def lane_expected(cfg, lane_words):
    lanes = [model.Lane(cfg) for _ in range(LANES)]
    positions = [0] * LANES
    for index, lane in enumerate(lanes):
        while lane.phase == "discard":
            lane.step(lane_words[index][positions[index]])
            positions[index] += 1
    first_slots = [lane.first_slot for lane in lanes]
    start = model.slot_align(first_slots)
    items = []
    for index, lane in enumerate(lanes):
        lane.release(start)
        lane_items = []
        for word in lane_words[index][positions[index]:]:
            for item in lane.step(word):
                if isinstance(item, model.End):
                    lane_items.append(1 << 36 | item.slot << 32)
                else:
                    lane_items.append(item.slot << 32 | item.word)
        items.append(lane_items)
    return start, first_slots, items, [lane.errors for lane in lanes]


def lane_case(writer, name, cfg, lane_words, valid_percent, ready_percent, seed, full_rate=False):
    start, first_slots, items, errors = lane_expected(cfg, lane_words)
    path = writer.folder("lane_tb", name)
    items[0] = writer.expected(items[0])
    entries = {0: cfg.pair_sum, 1: cfg.pair_tol, 2: valid_percent, 3: ready_percent, 4: seed, 5: start,
               6: int(full_rate)}
    for lane in range(LANES):
        write_hex(path / f"words{lane}.hex", lane_words[lane], 32)
        write_hex(path / f"items{lane}.hex", items[lane], 37)
        entries[8 + lane] = len(lane_words[lane])
        entries[12 + lane] = len(items[lane])
        entries[16 + lane] = errors[lane]
        entries[20 + lane] = first_slots[lane]
    for index, (offset, slope) in enumerate(cfg.drift):
        entries[32 + index] = drift_entry(offset, slope)
    write_hex(path / "settings.hex", settings_list(64, entries), 32)
    return start, items, errors


def lane_config(rng, saturating=False):
    cfg = model.Config()
    cfg.pair_sum = 1000
    cfg.pair_tol = 60
    if saturating:
        cfg.drift = [(min(1023, 40 * segment), 400) for segment in range(32)]
    else:
        cfg.drift = [(30 * segment, 60) for segment in range(32)]
    return cfg


def garbage_prefix(rng, maker, count):
    words = []
    for _ in range(count):
        word = maker.noise(rng.randrange(16))
        if rng.random() < 0.3:
            word |= rng.randrange(1, 16) << 12
        words.append(word)
    return words


def slot_words(rng, maker, slot, views, noise=2, malformed=0.0):
    words = []
    for view in views:
        words.extend(maker.view_pair(slot, view))
        for _ in range(rng.randrange(noise + 1)):
            words.insert(rng.randrange(len(words) + 1), maker.noise(slot))
    if rng.random() < malformed:
        words.insert(rng.randrange(len(words) + 1), maker.noise(slot) | rng.randrange(1, 16) << 12)
    return words


def lane_stream(rng, maker, first_slot, slots, prefix=6, malformed=0.0, orders=None, noise=2):
    words = garbage_prefix(rng, maker, prefix)
    words.append(model.trailer_word(first_slot))
    slot = first_slot
    for index in range(slots):
        slot = (slot + 1) % 16
        if orders is not None:
            views = orders[index % len(orders)]
        else:
            views = rng.sample(range(4), rng.randrange(1, 5))
        words.extend(slot_words(rng, maker, slot, views, noise, malformed))
        words.append(model.trailer_word(slot))
    return words


def lane_cases(writer, rng):
    # skewed first trailers, across the slot wrap too, after discarded prefixes
    for name, firsts in (("lane_startup_skew", (5, 7, 6, 5)), ("lane_startup_wrap", (15, 0, 14, 1)),
                         ("lane_startup_wide", (3, 10, 9, 4))):
        cfg = lane_config(rng)
        maker = TrackMaker(rng, cfg)
        streams = [lane_stream(rng, maker, first, 20, prefix=rng.randrange(0, 12), malformed=0.2)
                   for first in firsts]
        lane_case(writer, name, cfg, streams, 70, 70, 51)

    # every view order of one track, in successive slots
    cfg = lane_config(rng)
    maker = TrackMaker(rng, cfg)
    orders = list(itertools.permutations(range(4)))
    streams = [lane_stream(rng, maker, 2, 24, prefix=3, orders=orders[lane:] + orders[:lane], noise=0)
               for lane in range(LANES)]
    lane_case(writer, "lane_view_orders", cfg, streams, 80, 80, 52)

    # lost trailers and slot jumps close the open slot by implied trailers
    cfg = lane_config(rng)
    maker = TrackMaker(rng, cfg)
    streams = []
    for lane in range(LANES):
        words = garbage_prefix(rng, maker, 2) + [model.trailer_word(0)]
        slot = 0
        for step in range(30):
            jump = 1 if rng.random() < 0.6 else rng.randrange(2, 8)
            slot = (slot + jump) % 16
            words.extend(slot_words(rng, maker, slot, rng.sample(range(4), 3)))
            if rng.random() < 0.7:
                words.append(model.trailer_word(slot))
        streams.append(words)
    lane_case(writer, "lane_implied_trailer", cfg, streams, 70, 60, 53)

    # stale words mid-stream and in the start-up phase, malformed words everywhere
    cfg = lane_config(rng)
    maker = TrackMaker(rng, cfg)
    streams = []
    for lane, first in enumerate((4, 1, 2, 3)):
        words = garbage_prefix(rng, maker, 4) + [model.trailer_word(first)]
        slot = first
        for step in range(25):
            slot = (slot + 1) % 16
            body = slot_words(rng, maker, slot, rng.sample(range(4), 2), malformed=0.5)
            if rng.random() < 0.4:
                stale_slot = (slot - rng.randrange(1, 9)) % 16
                body.insert(rng.randrange(len(body) + 1), maker.noise(stale_slot))
            if rng.random() < 0.2:
                body.insert(0, model.trailer_word((slot - 3) % 16))
            words.extend(body)
            words.append(model.trailer_word(slot))
        streams.append(words)
    lane_case(writer, "lane_stale_malformed", cfg, streams, 70, 70, 54)

    # long random traffic against random back-pressure, with a saturating drift table
    for seed in range(2):
        cfg = lane_config(rng, saturating=seed == 1)
        cfg.pair_tol = 200
        maker = TrackMaker(rng, cfg)
        streams = [lane_stream(rng, maker, (7 + lane) % 16, 120, prefix=5, malformed=0.05, noise=3)
                   for lane in range(LANES)]
        lane_case(writer, f"lane_backpressure_{seed}", cfg, streams, 90, (30, 50)[seed], 55 + seed)

    # more than 255 errors: malformed, stale and later words, the counter stops at 255
    cfg = lane_config(rng)
    maker = TrackMaker(rng, cfg)
    streams = []
    for lane in range(LANES):
        words = garbage_prefix(rng, maker, 3) + [model.trailer_word(12)]
        slot = 12
        for step in range(40):
            slot = (slot + 1) % 16
            words.extend(slot_words(rng, maker, slot, rng.sample(range(4), 2)))
            for _ in range(8):
                kind = rng.randrange(3)
                if kind == 0:
                    words.append(maker.noise(slot) | rng.randrange(1, 16) << 12)
                elif kind == 1:
                    words.append(maker.noise((slot - rng.randrange(1, 9)) % 16))
                else:
                    words.append(model.trailer_word((slot - rng.randrange(1, 9)) % 16))
            words.append(model.trailer_word(slot))
        streams.append(words)
    lane_case(writer, "lane_error_saturation", cfg, streams, 90, 80, 58)

    # full rate in and out: hit_ready must stay high once running
    cfg = lane_config(rng)
    maker = TrackMaker(rng, cfg)
    streams = [lane_stream(rng, maker, 9, 60, prefix=2, noise=3) for lane in range(LANES)]
    lane_case(writer, "lane_full_rate", cfg, streams, 100, 100, 57, full_rate=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", action="store_true")
    arguments = parser.parse_args()
    root = Path(arguments.out)
    root.mkdir(parents=True, exist_ok=True)
    writer = Writer(root, arguments.corrupt)
    rng = random.Random(2024)
    drift_cases(writer, rng)
    window_cases(writer, rng)
    builder_cases(writer, rng)
    align_cases(writer)
    lane_cases(writer, rng)
    writer.finish()


if __name__ == "__main__":
    main()
