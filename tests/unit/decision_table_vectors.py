"""Cycle vectors for the decision_table bench, computed with the model's DecisionTable.

Each W line is one cycle at the table input with the model's primitive of that cycle and its
whole table after the cycle, which the bench compares with the slot entries on every cycle.
An R line is a data-path reset. With --corrupt the first expected primitive is altered.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import straw_model as model  # noqa: E402


def entry_word(entry):
    assert entry.lost == 0
    value = entry.best_valid << 26 | entry.best_key << 14 | entry.best_region << 12
    for index, count in enumerate(entry.cnt):
        value |= count << (9 - 3 * index)
    return value


class Sequence:
    def __init__(self, rng, corrupt):
        self.rng = rng
        self.corrupt = corrupt
        self.table = model.DecisionTable()
        self.lines = []
        self.primitives = 0
        self.candidates = 0

    def cycle(self, cand=None, close=None):
        primitive = self.table.step(cand, close)
        if primitive is not None:
            if self.corrupt and self.primitives == 0:
                primitive ^= 1
            self.primitives += 1
        if cand is not None:
            self.candidates += 1
        cand_fields = (0, self.rng.randrange(16), self.rng.randrange(4096), self.rng.randrange(4)) if cand is None \
            else (1, cand.slot, cand.key, cand.region)
        close_fields = (0, self.rng.randrange(16), 0) if close is None else (1, close.slot, close.lost)
        primitive_fields = (0, 0) if primitive is None else (1, primitive)
        entries = [entry_word(entry) for entry in self.table.entries]
        values = cand_fields + close_fields + primitive_fields + tuple(entries)
        self.lines.append("W " + " ".join(f"{value:x}" for value in values))

    def reset(self, cycles):
        self.table = model.DecisionTable()
        self.lines.append(f"R {cycles:x}")

    def close_all(self, lost=0):
        for slot in range(16):
            self.cycle(None, model.Close(slot, lost))

    def write(self, path):
        path.write_text("".join(line + "\n" for line in self.lines))


def scored(slot, key, region):
    return model.Scored(slot, key, region)


def loop_case(sequence):
    rng = sequence.rng

    # 16 back-to-back candidates for one slot: falling, equal and rising keys, counts past 7
    keys = [900, 800, 800, 850, 700, 700, 4095, 0, 0, 1, 0, 3000, 12, 12, 11, 4095]
    regions = [2, 2, 2, 0, 2, 1, 2, 2, 3, 2, 2, 2, 2, 1, 0, 2]
    for key, region in zip(keys, regions):
        sequence.cycle(scored(7, key, region))

    # alternating slots; closes beside candidates of the other slot and of the same slot
    for index in range(16):
        slot = 7 if index % 2 == 0 else 8
        close = None
        if index == 9:
            close = model.Close(7, 0)
        if index == 15:
            close = model.Close(8, 1)
        sequence.cycle(scored(slot, rng.randrange(4096), rng.randrange(4)), close)
    sequence.close_all()

    # a close with the same slot's candidate, then the slot again at once
    for slot in (3, 3, 3):
        sequence.cycle(scored(slot, rng.randrange(50), rng.randrange(4)), model.Close(slot, 0))
    sequence.cycle(scored(3, 5, 1))
    sequence.cycle(None, model.Close(3, 1))
    sequence.cycle(scored(3, 4, 2), model.Close(3, 0))

    # every slot twice in turn, one candidate per cycle, then two rounds of closes
    for round_index in range(2):
        for slot in range(16):
            sequence.cycle(scored(slot, rng.randrange(4096), rng.randrange(4)))
    sequence.close_all()
    sequence.close_all()


def random_case(sequence, cycles):
    rng = sequence.rng
    hot = [rng.randrange(16) for _ in range(3)]
    for _ in range(cycles):
        cand = None
        close = None
        if rng.random() < 0.8:
            slot = rng.choice(hot) if rng.random() < 0.6 else rng.randrange(16)
            key = rng.choice((rng.randrange(4096), rng.randrange(16), 4095, 0))
            cand = scored(slot, key, rng.randrange(4))
        if rng.random() < 0.15:
            slot = cand.slot if cand is not None and rng.random() < 0.5 else rng.randrange(16)
            close = model.Close(slot, rng.randrange(2))
        if rng.random() < 0.02:
            hot = [rng.randrange(16) for _ in range(3)]
        sequence.cycle(cand, close)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--corrupt", action="store_true")
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    loop = Sequence(random.Random(args.seed), args.corrupt)
    loop_case(loop)
    loop.write(args.out / "decision_table_loop.txt")

    # random traffic with a reset in the middle; the table must come back empty
    traffic = Sequence(random.Random(args.seed + 1), args.corrupt)
    random_case(traffic, 1500)
    traffic.reset(4)
    random_case(traffic, 1500)
    traffic.close_all(1)
    traffic.write(args.out / "decision_table_random.txt")
    print(f"decision_table_loop {loop.candidates} candidates {loop.primitives} primitives, "
          f"decision_table_random {traffic.candidates} candidates {traffic.primitives} primitives")


if __name__ == "__main__":
    main()
