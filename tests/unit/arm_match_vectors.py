"""Event vectors for the arm_match bench, with the candidates and closes of the model's ArmMatch.

A case file holds the start slot and cut (S), the upstream stream (U arm, u done), the downstream
stream (D arm, d done), slots (by position in the case) whose upstream done the bench holds back until the
downstream done has arrived (B, the close then shares the word of the slot's last candidate), slots
whose downstream done the bench delivers in the cycle that pops the slot's first queued arm (T), the expected
candidates (K) and closes (L) in order, the lost-arm count (A), and Q when the downstream queue
must fill. With --corrupt the first expected candidate is altered.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import straw_model as model  # noqa: E402


def u16(value):
    return model.to_unsigned(value, 16)


class Case:
    def __init__(self, rng, start_slot, cut_ty):
        self.rng = rng
        self.start_slot = start_slot
        self.cfg = model.Config()
        self.cfg.cut_ty = cut_ty
        self.slots = []
        self.expect_full = False

    def arm(self, slot, ty, tx=None):
        rng = self.rng
        tx = rng.randrange(-32768, 32768) if tx is None else tx
        return model.Arm(slot, rng.randrange(-8192, 8192), rng.randrange(-8192, 8192), tx, ty)

    def add_slot(self, up_ty, down_ty, up_lost=0, down_lost=0, beside=False, up_tx=None, race=False):
        slot = model.slot_add(self.start_slot, len(self.slots))
        # the bench holds the upstream done of such a slot back, so its arms must fit the queue
        beside = beside and len(down_ty) < 16
        ups = [self.arm(slot, ty, None if up_tx is None else up_tx[index]) for index, ty in enumerate(up_ty)]
        downs = [self.arm(slot, ty) for ty in down_ty]
        assert not race or (len(downs) in (1, 2) and not beside)
        self.slots.append((slot, ups, downs, up_lost, down_lost, beside, race))

    def random_slot(self, up_max=9, down_max=6):
        rng = self.rng
        centre = rng.randrange(-30000, 30000)
        spread = rng.choice((50, 300, 3000, 40000))

        def ty():
            return max(-32768, min(32767, centre + rng.randrange(-spread, spread + 1)))

        up_ty = [ty() for _ in range(rng.randrange(up_max + 1))]
        if up_ty and rng.random() < 0.3:
            up_ty[rng.randrange(len(up_ty))] = up_ty[0]
        down_ty = [ty() for _ in range(rng.randrange(down_max + 1))]
        self.add_slot(up_ty, down_ty, int(rng.random() < 0.1), int(rng.random() < 0.1), rng.random() < 0.2)

    def write(self, path, corrupt):
        match = model.ArmMatch(self.cfg, self.start_slot)
        lines = [f"S {self.start_slot:x} {self.cfg.cut_ty:x}"]
        events = []
        for ordinal, (slot, ups, downs, up_lost, down_lost, beside, race) in enumerate(self.slots):
            for arm in ups:
                match.push_up(arm)
                lines.append(f"U {slot:x} {u16(arm.tx):x} {u16(arm.ty):x} {model.to_unsigned(arm.x, 14):x} "
                             f"{model.to_unsigned(arm.y, 14):x}")
            match.push_up(model.Done(slot, up_lost))
            lines.append(f"u {slot:x} {up_lost:x}")
            for arm in downs:
                match.push_down(arm)
                lines.append(f"D {slot:x} {u16(arm.tx):x} {u16(arm.ty):x} {model.to_unsigned(arm.x, 14):x} "
                             f"{model.to_unsigned(arm.y, 14):x}")
            match.push_down(model.Done(slot, down_lost))
            lines.append(f"d {slot:x} {down_lost:x}")
            slot_events = match.pop()
            events.extend(slot_events)
            if beside and downs:
                # the close rides with the last arm, so it shares a word when that arm gives a candidate
                kept = ups[:model.ARM_TABLE_DEPTH]
                if match.best_upstream(downs[-1], kept) is not None:
                    lines.append(f"B {ordinal:x}")
            if race:
                lines.append(f"T {ordinal:x}")
        if self.expect_full:
            lines.append("Q")
        first = True
        for event in events:
            if isinstance(event, model.Candidate):
                tx_u = u16(event.tx_u) ^ (1 if corrupt and first else 0)
                first = False
                lines.append(f"K {event.slot:x} {tx_u:x} {u16(event.ty_u):x} {u16(event.tx_d):x}")
            else:
                lines.append(f"L {event.slot:x} {event.lost:x}")
        lines.append(f"A {match.lost_arms:x}")
        path.write_text("".join(line + "\n" for line in lines))
        return sum(isinstance(event, model.Candidate) for event in events), len(events)


def order_case(rng):
    case = Case(rng, 13, 200)

    # equal scores: the lowest index wins, told apart by tx
    case.add_slot([100, 50, 50, 150], [50], up_tx=[1, 2, 3, 4])
    case.add_slot([0, 0, 0, 0, 0, 0, 0, 0], [10, -10, 300, 0], up_tx=list(range(10, 18)))

    # a score exactly at the cut and one above it, and the widest difference
    case.add_slot([1000], [1200, 799, 1201, 800])
    case.add_slot([-32768], [32767])

    # no upstream arms, no downstream arms, neither
    case.add_slot([], [5, 6, 7])
    case.add_slot([5, 6], [])
    case.add_slot([], [])

    # lost flags from either done
    case.add_slot([1], [1], up_lost=1)
    case.add_slot([1], [1], down_lost=1)
    for _ in range(30):
        case.random_slot()
    return case


def limits_case(rng):
    case = Case(rng, 2, 200)

    # nine upstream arms: the ninth would be the best match but is dropped, and the slot is flagged
    case.add_slot([400, 300, 250, 220, 210, 205, 202, 201, 0], [0, 200], up_tx=list(range(1, 10)))
    case.add_slot([10] * 12, [10], up_tx=list(range(20, 32)))

    # seventeen and then thirty downstream arms in one slot fill the queue
    case.add_slot([0, 100, -100], [rng.randrange(-150, 150) for _ in range(17)])
    case.add_slot([7], [rng.randrange(-300, 300) for _ in range(30)])

    # the close beside its slot's last candidate
    for _ in range(6):
        case.add_slot([0, 50], [0, 25, 50], beside=True)
    case.add_slot([0], [1000, 0], beside=True)
    case.add_slot([0], [0, 1000], beside=True)

    # a done that meets the pop of its slot's only queued arm must not mark the leaving entry,
    # and one that meets the pop of the first of two marks the second
    for index in range(4):
        case.add_slot([0, 30], [20], down_lost=index % 2, race=True)
        case.add_slot([5], [5, 6])
        case.add_slot([0, 30], [20, 25], down_lost=index % 2, race=True)

    # a done that marks the only queued arm, which is also the head
    for index in range(3):
        case.add_slot([0, 30], [28], down_lost=index % 2, beside=True)
    case.expect_full = True
    return case


def random_case(rng, slots):
    case = Case(rng, rng.randrange(16), rng.choice((200, 0, 65535, 1000)))
    for _ in range(slots):
        case.random_slot(up_max=10, down_max=20 if rng.random() < 0.1 else 6)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--corrupt", action="store_true")
    parser.add_argument("--seed", type=int, default=3)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    rng = random.Random(args.seed)
    for name, case in (("order", order_case(rng)), ("limits", limits_case(rng)),
                       ("random", random_case(rng, 300)), ("random_cut", random_case(rng, 200))):
        candidates, events = case.write(args.out / f"arm_match_{name}.txt", args.corrupt)
        print(f"arm_match_{name}: {len(case.slots)} slots, {candidates} candidates, {events - candidates} closes")


if __name__ == "__main__":
    main()
