import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import straw_model as model

# map chamber track and the two road regions of the queue chambers, in 0.25 mm units
MAP_X = 35 * 140 - 4480 + 17
MAP_Y = 35 * 100 - 4480 + 17
ARM_X = MAP_X - 280
SPARE_X = MAP_X - 35 * 86


def view_hits(slot, view, position, plane=0):
    # two hits of one staggered pair whose radii place the track exactly at position
    base = position + 4480 - 17 * plane
    straw, offset = divmod(base, 35)
    assert 15 <= offset <= 20
    straw_pair = straw // 2
    if straw % 2 == 0:
        even, odd = straw_pair, straw_pair
        radius_even = offset * 50
        radius_odd = (35 - offset) * 50
    else:
        even, odd = straw_pair + 1, straw_pair
        radius_odd = offset * 50
        radius_even = (35 - offset) * 50
    return [
        model.hit_word(slot, view, 2 * plane, even, 4 * radius_even),
        model.hit_word(slot, view, 2 * plane + 1, odd, 4 * radius_odd),
    ]


def pool(centre):
    # four pair positions, planes 0 1 0 1, two straws apart, so that no pair meets another in the window
    return [centre + 140 * index + 17 * (index % 2) for index in range(4)]


ARM_POOL = pool(ARM_X)
SPARE_POOL = pool(SPARE_X)


def config():
    cfg = model.Config()
    cfg.drift = [(32 * segment, 32) for segment in range(32)]
    cfg.scale_up = 8
    cfg.scale_down = 8
    cell = model.map_cell(model.Point(MAP_X, MAP_Y, 0))
    for arm in range(2):
        for position in ARM_POOL:
            address = model.road_address(model.Point(position, MAP_Y, 0))
            cfg.road[arm][address] = model.road_entry(1, cell, -511, 511, -511, 511)
    return cfg


def lone_word(slot, index):
    # u hits of one layer only: they never pair
    return model.hit_word(slot, model.VIEW_U, 2, index % 128, 400)


def queue_slot(slot, length, points, arms, rng):
    # one y pair, then one x pair per queued point; arms of them lie in the enabled road region
    words = view_hits(slot, model.VIEW_Y, MAP_Y)
    chosen = set(rng.sample(range(points), arms))
    for index in range(points):
        positions = ARM_POOL if index in chosen else SPARE_POOL
        words += view_hits(slot, model.VIEW_X, positions[index % 4], index % 2)
    assert len(words) <= length - 1
    words += [lone_word(slot, index) for index in range(length - 1 - len(words))]
    return words + [model.trailer_word(slot)]


def map_slot(slot, length, form):
    # dense: one x pair, then the two y hits of one pair in turn, so that every word from the fourth gives
    # a point; pairs: one x pair, then y pairs in turn in both planes, each pair a point of its own
    words = view_hits(slot, model.VIEW_X, MAP_X)
    if form == "dense":
        even, odd = view_hits(slot, model.VIEW_Y, MAP_Y)
        words += [even if index % 2 == 0 else odd for index in range(length - 3)]
    else:
        for index in range((length - 3) // 2):
            words += view_hits(slot, model.VIEW_Y, pool(MAP_Y)[index % 4], index % 2)
        words += [lone_word(slot, index) for index in range(length - 1 - len(words))]
    return words + [model.trailer_word(slot)]


def streams(lengths, queued, arms, seed, form="dense"):
    # arms "random" draws the downstream arms of each slot from 0 to min(3, points), "all" makes every
    # queued point an arm, and a number fixes them; the upstream arms are drawn from 0 to min(4, points)
    rng = random.Random(seed)
    lanes = [[model.trailer_word(15)] for _ in range(4)]
    for number, (length, points) in enumerate(zip(lengths, queued)):
        slot = number % 16
        for lane in (0, 2):
            if lane == 0:
                count = rng.randint(0, min(4, points))
            elif arms == "random":
                count = rng.randint(0, min(3, points))
            elif arms == "all":
                count = points
            else:
                count = min(arms, points)
            lanes[lane] += queue_slot(slot, length, points, count, rng)
        for lane in (1, 3):
            lanes[lane] += map_slot(slot, length, form)
    return lanes


def case(kind, queued, slots, seed, arms, form="dense"):
    if kind == "alternating":
        lengths = [101 if number % 2 == 0 else 11 for number in range(slots)]
        points = [queued if number % 2 == 0 else 2 for number in range(slots)]
    else:
        lengths = [11] * slots
        points = [queued] * slots
    return streams(lengths, points, arms, seed, form)


# kind, map chamber form, queued points beyond the bound, slots, seed, downstream arms, expected outcome;
# the queued points are per long slot of 101- and 11-word slots, and per slot of a run of 11-word slots
# (short), or of one with at most one downstream arm per slot (single)
CASES = [
    ("alternating", "dense", 0, 60, 1, "random", "run"),
    ("alternating", "dense", 0, 60, 2, "random", "run"),
    ("alternating", "dense", 0, 200, 3, "random", "run"),
    ("alternating", "dense", 1, 60, 1, "random", "hold"),
    ("alternating", "pairs", 0, 200, 1, "random", "run"),
    ("alternating", "pairs", 0, 200, 2, "random", "run"),
    ("alternating", "pairs", 1, 60, 1, "random", "hold"),
    ("short", "dense", 0, 400, 1, "random", "run"),
    ("short", "dense", 0, 400, 2, "random", "run"),
    ("short", "dense", 0, 400, 3, "all", "run"),
    ("short", "dense", 1, 400, 1, "all", "hold"),
    ("single", "dense", 0, 400, 1, 1, "run"),
    ("single", "dense", 0, 400, 2, 1, "run"),
    ("single", "dense", 0, 400, 1, 2, "hold"),
]


def write_case(folder, cfg, lanes):
    folder.mkdir(parents=True, exist_ok=True)
    for index, words in enumerate(lanes):
        lines = [f"{len(words):08x}"] + [f"{word:08x}" for word in words]
        (folder / f"lane{index}.hex").write_text("\n".join(lines) + "\n")
    writes = cfg.register_writes()
    lines = [f"{len(writes):012x}"] + [f"{address:04x}{data:08x}" for address, data in writes]
    (folder / "config.hex").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--long-bound", type=int, required=True)
    parser.add_argument("--pairs-bound", type=int, required=True)
    parser.add_argument("--short-bound", type=int, required=True)
    parser.add_argument("--single-arm-bound", type=int, required=True)
    parser.add_argument("--corrupt", action="store_true",
                        help="move every case one step beyond its bound, so every case at the bound must fail")
    arguments = parser.parse_args()

    cfg = config()
    manifest = []
    failed = 0
    bounds = {("alternating", "dense"): arguments.long_bound, ("alternating", "pairs"): arguments.pairs_bound,
              ("short", "dense"): arguments.short_bound, ("single", "dense"): arguments.single_arm_bound}
    for kind, form, beyond, slots, seed, arms, expected in CASES:
        # one step beyond is a queued point more, or a downstream arm more where the arms are fixed
        queued = bounds[kind, form] + beyond
        if arguments.corrupt and isinstance(arms, int):
            arms += 1
        elif arguments.corrupt:
            queued += 1
        label = f"{kind}_{form}_q{queued}_arms{arms}_seed{seed}"
        lanes = case("alternating" if kind == "alternating" else "short", queued, slots, seed, arms, form)
        write_case(arguments.out / label, cfg, lanes)

        # the model must give the expected outcome as well
        rate = model.rate_check(cfg, lanes)
        outcome = "run" if rate.holds else "hold"
        verdict = "PASS" if outcome == expected else "FAIL"
        print(f"{verdict} model {label}: {outcome}, expected {expected} (buffer peak {rate.peak}, "
              f"first hold at cycle {rate.stall_cycle})")
        failed += verdict == "FAIL"
        close_wait = "never" if kind != "alternating" and expected == "run" else "free"
        manifest.append(f"{label} {expected} {close_wait}")
    (arguments.out / "manifest.txt").write_text("\n".join(manifest) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
