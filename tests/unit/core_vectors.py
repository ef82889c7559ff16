"""Vectors for the core unit benches (road search, register port), computed with the reference model.

Writes one folder per case under the output folder and a manifest of "bench folder" lines.
With --corrupt one expected value of every case is altered, so every case must fail.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import straw_model as model  # noqa: E402

SETTINGS = 32

# items held by the point buffer ahead of each map write; kept apart from the package, so that a
# buffer of the wrong depth fails the benches
MAP_BUFFER_ITEMS = 10


def write_hex(path, values, width):
    digits = (width + 3) // 4
    path.write_text("".join(f"{value & ((1 << width) - 1):0{digits}x}\n" for value in values))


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

    def finish(self):
        (self.root / "manifest.txt").write_text("".join(line + "\n" for line in self.manifest))


# road search

def random_point(rng, slot, x=None, y=None):
    if x is None:
        x = rng.randrange(-8192, 8192)
    if y is None:
        y = rng.randrange(-8192, 8192)
    return model.Point(model.sat14(x), model.sat14(y), slot)


def random_road(rng, disabled_percent, narrow_percent):
    table = []
    for address in range(256):
        region_x = address >> 4
        region_y = address & 0xF
        # the map cell under the road cell, so that short tracks usually find their partner
        cell = region_x << 3 | region_y >> 1
        if rng.randrange(100) < 8:
            cell = rng.randrange(128)
        en = 0 if rng.randrange(100) < disabled_percent else 1
        if rng.randrange(100) < narrow_percent:
            dx_min, dx_max = sorted(rng.randrange(-512, 512) for _ in range(2))
            dy_min, dy_max = sorted(rng.randrange(-512, 512) for _ in range(2))
        else:
            dx_min, dx_max = -rng.randrange(150, 512), rng.randrange(150, 512)
            dy_min, dy_max = -rng.randrange(150, 512), rng.randrange(150, 512)
        table.append(model.road_entry(en, cell, dx_min, dx_max, dy_min, dy_max))
    return table


def track_slot(rng, slot, tracks, noise_first, noise_second, spread):
    first = []
    second = []
    for _ in range(tracks):
        p1 = random_point(rng, slot)
        p2 = random_point(rng, slot, p1.x + rng.randrange(-spread, spread + 1),
                          p1.y + rng.randrange(-spread, spread + 1))
        first.append(p1)
        second.append(p2)
    first += [random_point(rng, slot) for _ in range(noise_first)]
    second += [random_point(rng, slot) for _ in range(noise_second)]
    rng.shuffle(first)
    rng.shuffle(second)
    return first, second


def road_case(writer, bench, name, rng, slots, start, scale, settings, road=None):
    """slots: list of (queue points, map points) per slot from the start slot on."""
    cfg = model.Config()
    arm = 0 if bench.endswith("_up") else 1
    if road is None:
        road = random_road(rng, 10, 15)
    cfg.road[arm] = road
    cfg.scale_up = scale
    cfg.scale_down = scale
    search = model.RoadSearch(cfg, arm, start)
    queue_items = []
    map_items = []
    for index, (first, second) in enumerate(slots):
        slot = model.slot_add(start, index)
        for point in first:
            queue_items.append(point)
        queue_items.append(model.End(slot))
        for point in second:
            map_items.append(point)
        map_items.append(model.End(slot))
    for item in queue_items:
        search.push_queue(item)
    for item in map_items:
        search.push_map(item)
    events = search.pop()

    def item_word(item):
        if isinstance(item, model.End):
            return 1 << 36 | item.slot << 32
        return item.slot << 32 | item.word

    def event_word(event):
        if isinstance(event, model.Arm):
            return 1 << 68 | event.word
        return 2 << 68 | event.slot << 1 | event.lost

    expected = [event_word(event) for event in events]
    lost_points = search.lost_points
    if writer.corrupt:
        if expected:
            expected[len(expected) // 2] ^= 1
        else:
            lost_points ^= 1
    path = writer.folder(bench, name)
    write_hex(path / "queue.hex", [item_word(item) for item in queue_items], 37)
    write_hex(path / "map.hex", [item_word(item) for item in map_items], 37)
    write_hex(path / "road.hex", road, 48)
    write_hex(path / "events.hex", expected, 72)
    values = [0] * SETTINGS
    values[0] = len(queue_items)
    values[1] = len(map_items)
    values[2] = len(expected)
    values[3] = lost_points
    values[4] = search.map_overwrites
    values[5] = start
    values[6] = scale
    values[7] = MAP_BUFFER_ITEMS
    for key, value in settings.items():
        values[SETTING_INDEX[key]] = value
    write_hex(path / "settings.hex", values, 32)
    arms = sum(isinstance(event, model.Arm) for event in events)
    print(f"{name}: {len(queue_items)} queue items, {len(map_items)} map items, {arms} arms, "
          f"{len(events) - arms} done, lost {search.lost_points}, overwrites {search.map_overwrites}")


# tb knobs, in percent or cycles
SETTING_INDEX = {
    "seed": 8,
    "queue_valid_percent": 9,
    "map_valid_percent": 10,
    "queue_delay": 11,
    "map_delay": 12,
    "register_percent": 13,
    "close_delay": 14,
    "pop_percent": 15,
    "expect_map_stall": 16,
    "expect_queue_stall": 17,
    "expect_register": 18,
    "expect_buffer_full": 19,
    "race_gap": 20,
    "map_early": 21,
}


def road_cases(writer, rng):
    for bench in ("core_road_search_tb_up", "core_road_search_tb_down"):
        tag = bench.rsplit("_", 1)[1]

        # random traffic with windows, disabled roads and overwrites
        start = 5
        slots = []
        for i in range(48):
            first, second = track_slot(rng, 0, rng.randrange(0, 12), rng.randrange(0, 6),
                                       rng.randrange(0, 10), 300)
            slots.append(relabel(first, second, model.slot_add(start, i)))
        road_case(writer, bench, f"road_{tag}_random", rng, slots, start, 13,
                  {"seed": rng.randrange(1 << 31), "queue_valid_percent": 60, "map_valid_percent": 60,
                   "register_percent": 2, "close_delay": 40, "pop_percent": 30})

        # full rate with saturating slopes, narrow windows and a start slot near the wrap
        start = 14
        slots = []
        for i in range(40):
            first, second = track_slot(rng, 0, rng.randrange(0, 20), rng.randrange(0, 4),
                                       rng.randrange(0, 4), 500)
            slots.append(relabel(first, second, model.slot_add(start, i)))
        road_case(writer, bench, f"road_{tag}_full_rate", rng, slots, start, 255,
                  {"seed": rng.randrange(1 << 31), "queue_valid_percent": 100, "map_valid_percent": 100,
                   "register_percent": 0, "close_delay": 0, "pop_percent": 100},
                  road=random_road(rng, 5, 40))

        # 300 points in one slot: the 257th and later are dropped; two slots of 200 fill the
        # queue across a slot end, which stalls the queue lane instead
        start = 3
        sizes = [4, 300, 256, 200, 200, 0, 257, 3]
        slots = []
        for i, size in enumerate(sizes):
            slot = model.slot_add(start, i)
            slots.append(track_slot(rng, slot, min(size, 40), size - min(size, 40), 30, 200))
        road_case(writer, bench, f"road_{tag}_drop", rng, slots, start, 13,
                  {"seed": rng.randrange(1 << 31), "queue_valid_percent": 100, "map_valid_percent": 80,
                   "map_delay": 3000, "register_percent": 1, "close_delay": 10, "pop_percent": 50,
                   "expect_queue_stall": 1})

        # overwrites: many map points in few cells, the latest point of a cell wins
        start = 9
        slots = []
        for i in range(20):
            slot = model.slot_add(start, i)
            first = []
            second = []
            for _ in range(rng.randrange(1, 8)):
                p1 = random_point(rng, slot, rng.choice([-3000, 100, 2500]) + rng.randrange(-200, 200),
                                  rng.choice([-5000, 40, 3000]) + rng.randrange(-200, 200))
                first.append(p1)
                for _ in range(rng.randrange(1, 5)):
                    second.append(random_point(rng, slot, p1.x + rng.randrange(-400, 400),
                                               p1.y + rng.randrange(-400, 400)))
            slots.append((first, second))
        road_case(writer, bench, f"road_{tag}_overwrite", rng, slots, start, 40,
                  {"seed": rng.randrange(1 << 31), "queue_valid_percent": 70, "map_valid_percent": 90,
                   "register_percent": 1, "close_delay": 5, "pop_percent": 40})

        # half release: a cell filled in slot s and left empty later must give no arm in s + 2 or
        # s + 16; the map lane runs ahead of a late queue lane, so it waits on slot s + 2
        start = 0
        fixed = model.Point(1200, -2100, 0)
        slots = []
        for i in range(36):
            slot = model.slot_add(start, i)
            first = [model.Point(fixed.x + 5, fixed.y - 7, slot)]
            second = [model.Point(fixed.x, fixed.y, slot)] if i in (0, 3, 20) else []
            extra_first, extra_second = track_slot(rng, slot, rng.randrange(0, 3), 0, rng.randrange(0, 3), 200)
            slots.append((first + extra_first, second + extra_second))
        road = random_road(rng, 0, 0)
        road[model.road_address(fixed)] = model.road_entry(1, model.map_cell(fixed), -50, 50, -50, 50)
        road_case(writer, bench, f"road_{tag}_release", rng, slots, start, 13,
                  {"seed": rng.randrange(1 << 31), "queue_valid_percent": 30, "map_valid_percent": 100,
                   "queue_delay": 400, "register_percent": 1, "close_delay": 60, "pop_percent": 20,
                   "expect_map_stall": 1}, road=road)

        # dense arms against a slow arm queue: the downstream search must leave room for its pipeline
        start = 12
        slots = []
        road = random_road(rng, 0, 0)
        for i in range(24):
            first, second = track_slot(rng, 0, rng.randrange(10, 30), 0, 0, 100)
            slots.append(relabel(first, second, model.slot_add(start, i)))
        road_case(writer, bench, f"road_{tag}_backpressure", rng, slots, start, 13,
                  {"seed": rng.randrange(1 << 31), "queue_valid_percent": 100, "map_valid_percent": 100,
                   "register_percent": 0, "close_delay": 30, "pop_percent": 4}, road=road)

        # register accesses to the road table during the search, one pending almost every cycle
        start = 7
        slots = []
        for i in range(64):
            first, second = track_slot(rng, 0, rng.randrange(2, 15), 2, 3, 300)
            slots.append(relabel(first, second, model.slot_add(start, i)))
        road_case(writer, bench, f"road_{tag}_register", rng, slots, start, 100,
                  {"seed": rng.randrange(1 << 31), "queue_valid_percent": 100, "map_valid_percent": 100,
                   "register_percent": 60, "close_delay": 20, "pop_percent": 60, "expect_register": 1})


def buffer_cases(writer, rng):
    for bench in ("core_road_search_tb_up", "core_road_search_tb_down"):
        tag = bench.rsplit("_", 1)[1]

        # alternating long and short slots at full rate: the map lane runs ahead of the search into the
        # point buffer, fills it and then waits for the release of slot s
        start = 2
        slots = []
        for i in range(16):
            size = 100 if i % 2 == 0 else 10
            first, second = track_slot(rng, 0, 8, size - 8, size - 8, 200)
            slots.append(relabel(first, second, model.slot_add(start, i)))
        road_case(writer, bench, f"road_{tag}_buffer_full", rng, slots, start, 13,
                  {"seed": rng.randrange(1 << 31), "queue_valid_percent": 100, "map_valid_percent": 100,
                   "register_percent": 0, "close_delay": 0, "pop_percent": 100, "expect_map_stall": 1,
                   "expect_buffer_full": 1})

        # a map lane with gaps against a slow arm queue and register traffic: the buffer fills and drains
        # many times, and the map lane stalls with an item held on its port
        start = 11
        slots = []
        for i in range(40):
            first, second = track_slot(rng, 0, rng.randrange(5, 25), rng.randrange(10, 40), rng.randrange(0, 10), 300)
            slots.append(relabel(first, second, model.slot_add(start, i)))
        road_case(writer, bench, f"road_{tag}_buffer_stall", rng, slots, start, 60,
                  {"seed": rng.randrange(1 << 31), "queue_valid_percent": 90, "map_valid_percent": 70,
                   "register_percent": 5, "close_delay": 30, "pop_percent": 15, "expect_map_stall": 1,
                   "expect_buffer_full": 1})

        # release against the buffered write: the last first-chamber point of slot s reads the cell
        # that the first map point of slot s + 2 writes, and that point waits at the head of the buffer
        start = 6
        fixed = model.Point(-700, 1500, 0)
        road = random_road(rng, 0, 0)
        road[model.road_address(fixed)] = model.road_entry(1, model.map_cell(fixed), -60, 60, -60, 60)
        slots = []
        for i in range(32):
            slot = model.slot_add(start, i)
            extra_first, extra_second = track_slot(rng, slot, rng.randrange(0, 3), rng.randrange(0, 2),
                                                   rng.randrange(0, 3), 200)
            shift = rng.randrange(-30, 31)
            first = extra_first + [model.Point(fixed.x + shift, fixed.y - shift, slot)]
            second = [model.Point(fixed.x + shift + rng.randrange(-20, 21), fixed.y - shift, slot)] + extra_second
            slots.append((first, second))
        road_case(writer, bench, f"road_{tag}_race", rng, slots, start, 13,
                  {"seed": rng.randrange(1 << 31), "queue_valid_percent": 40, "map_valid_percent": 100,
                   "queue_delay": 200, "register_percent": 0, "close_delay": 5, "pop_percent": 100,
                   "expect_map_stall": 1, "race_gap": 3}, road=road)

        # the map lane starts before the search and fills the buffer, and nothing may reach the map
        # before the start. Slot 1 is within reach of the release pointer's reset value, so an item
        # taken early would be written
        start = 1
        slots = []
        for i in range(12):
            first, second = track_slot(rng, 0, rng.randrange(2, 10), rng.randrange(0, 4), rng.randrange(0, 8), 200)
            slots.append(relabel(first, second, model.slot_add(start, i)))
        road_case(writer, bench, f"road_{tag}_early_map", rng, slots, start, 13,
                  {"seed": rng.randrange(1 << 31), "queue_valid_percent": 80, "map_valid_percent": 100,
                   "register_percent": 0, "close_delay": 10, "pop_percent": 60, "expect_map_stall": 1,
                   "expect_buffer_full": 1, "map_early": 80})


def relabel(first, second, slot):
    return ([model.Point(p.x, p.y, slot) for p in first], [model.Point(p.x, p.y, slot) for p in second])


# map buffer on its own: items, depth, seed, lane and map rates in percent, the length of the phases
# in which the map side is held off, a cycle for a reset in mid-traffic, a full buffer expected

def map_buffer_cases(writer, rng):
    for name, items, in_percent, out_percent, phase, reset_cycle, expect_full in [
            ("map_buffer_random", 3000, 70, 60, 0, 0, 0),
            ("map_buffer_fill", 2000, 100, 100, 40, 0, 1),
            ("map_buffer_full_rate", 3000, 100, 100, 0, 0, 0),
            ("map_buffer_slow_map", 2000, 90, 30, 0, 0, 1),
            ("map_buffer_reset", 2000, 80, 70, 25, 700, 1)]:
        path = writer.folder("core_map_buffer_tb", name)
        values = [0] * SETTINGS
        values[0] = items
        values[1] = MAP_BUFFER_ITEMS + (1 if writer.corrupt else 0)
        values[2] = rng.randrange(1 << 31)
        values[3] = in_percent
        values[4] = out_percent
        values[5] = phase
        values[6] = reset_cycle
        values[7] = 1 if writer.corrupt else expect_full
        write_hex(path / "settings.hex", values, 32)


# register port

def register_cases(writer, rng):
    """Reset value and writable mask of every register the bench touches, from the model."""
    addresses = [model.ADDR_ID, model.ADDR_CONTROL, model.ADDR_STATUS, 0x0003, 0x000F]
    addresses += list(range(model.ADDR_PAIR_SUM, model.ADDR_M2_CENTER + 1))
    addresses += list(range(model.ADDR_LANE_ERRORS, model.ADDR_LOST_ARMS + 2))
    addresses += [model.ADDR_DRIFT + index for index in range(32)] + [model.ADDR_DRIFT + 32, 0x00FF]
    addresses += [0x0FFF, 0x1400, 0xFFFF, 0x8001]
    rows = []
    for address in addresses:
        reset = model.RegisterFile().read(address)
        probe = model.RegisterFile()
        probe.write(address, 0xFFFF_FFFF)
        ones = probe.read(address)
        probe.write(address, 0)
        zeros = probe.read(address)
        kind = 0
        if address == model.ADDR_STATUS:
            kind = 1
        elif model.ADDR_LANE_ERRORS <= address <= model.ADDR_LOST_ARMS:
            kind = 2
        mask = ones ^ zeros if kind == 0 else 0
        rows.append((address, reset, mask, kind))
    # configuration clock period in ps: the nominal 25 ns, and a master faster than the data path
    for index, (name, seed, phase_mode, period) in enumerate([
            ("register_joint_reset", 11, 0, 25000),
            ("register_cfg_side_reset", 12, 1, 25000),
            ("register_clk_side_reset", 13, 2, 25000),
            ("register_data_reset", 14, 3, 25000),
            ("register_fast_master", 15, 0, 3100)]):
        path = writer.folder("core_register_tb", name)
        table = []
        for address, reset, mask, kind in rows:
            if writer.corrupt and address == model.ADDR_ID:
                reset ^= 1 << index
            table.append(kind << 80 | address << 64 | reset << 32 | mask)
        write_hex(path / "registers.hex", table, 84)
        values = [0] * SETTINGS
        values[0] = len(table)
        values[1] = rng.randrange(1 << 31) + seed
        values[2] = phase_mode
        values[3] = 600
        values[4] = period
        values[5] = rng.randrange(7142)
        values[6] = rng.randrange(period)
        write_hex(path / "settings.hex", values, 32)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--corrupt", action="store_true")
    parser.add_argument("--seed", type=int, default=2718)
    args = parser.parse_args()
    writer = Writer(args.out, args.corrupt)
    rng = random.Random(args.seed)
    writer.manifest.append(f"core_passthrough_tb {args.out / 'passthrough'}")
    (args.out / "passthrough").mkdir(parents=True, exist_ok=True)
    write_hex(args.out / "passthrough" / "settings.hex", [2 + (1 if args.corrupt else 0)] + [0] * 31, 32)
    road_cases(writer, rng)
    register_cases(writer, rng)
    buffer_cases(writer, random.Random(args.seed + 1))
    map_buffer_cases(writer, random.Random(args.seed + 2))
    writer.finish()


if __name__ == "__main__":
    main()
