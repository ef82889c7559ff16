"""Vectors for the kick_unit bench, computed with the reference model's kick().

Each case file holds configuration lines (C) and one word per cycle (W) with the expected
key and region of its candidate. With --corrupt the first expected key of every case is altered.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import straw_model as model  # noqa: E402

CUT_FIELDS = ("cut_ty", "beam_tx", "beam_ty", "k_p", "c0", "c1", "c2", "c3", "r1", "r2", "r3", "m2_center")
CUT_WIDTHS = (16, 16, 16, 24, 16, 16, 16, 16, 16, 16, 16, 16)


def config(**values):
    cfg = model.Config()
    for name, value in values.items():
        setattr(cfg, name, value)
    return cfg


class Case:
    def __init__(self, rng, corrupt):
        self.rng = rng
        self.corrupt = corrupt
        self.lines = []
        self.candidates = 0
        self.cfg = None

    def set_config(self, cfg):
        self.cfg = cfg
        fields = [model.to_unsigned(getattr(cfg, name), width) for name, width in zip(CUT_FIELDS, CUT_WIDTHS)]
        self.lines.append("C " + " ".join(f"{value:x}" for value in fields))

    def word(self, candidate=None, close=None):
        if candidate is None:
            valid, slot, tx_u, ty_u, tx_d, key, region = 0, self.rng.randrange(16), 0, 0, 0, 0, 0
        else:
            result = model.kick(self.cfg, candidate)
            valid, slot, key, region = 1, candidate.slot, result.key, result.region
            tx_u, ty_u, tx_d = candidate.tx_u, candidate.ty_u, candidate.tx_d
            if self.corrupt and self.candidates == 0:
                key ^= 1
            self.candidates += 1
        close_valid, close_slot, close_lost = (0, 0, 0) if close is None else (1, close.slot, close.lost)
        values = (valid, slot, model.to_unsigned(tx_u, 16), model.to_unsigned(ty_u, 16), model.to_unsigned(tx_d, 16),
                  close_valid, close_slot, close_lost, key, region)
        self.lines.append("W " + " ".join(f"{value:x}" for value in values))

    def candidate(self, tx_u, ty_u, tx_d, slot=None):
        slot = self.rng.randrange(16) if slot is None else slot
        close = None
        if self.rng.random() < 0.2:
            close = model.Close(self.rng.randrange(16), self.rng.randrange(2))
        self.word(model.Candidate(slot, tx_u, ty_u, tx_d), close)
        if self.rng.random() < 0.1:
            self.word(None, model.Close(self.rng.randrange(16), self.rng.randrange(2)) if self.rng.random() < 0.5 else None)

    def write(self, path):
        path.write_text("".join(line + "\n" for line in self.lines))


def random_slope(rng):
    choice = rng.random()
    if choice < 0.4:
        return rng.randrange(-32768, 32768)
    if choice < 0.8:
        return rng.randrange(-3000, 3000)
    return rng.choice((-32768, -32767, -1, 0, 1, 32766, 32767))


def random_config(rng):
    def signed16():
        return rng.choice((rng.randrange(-32768, 32768), rng.randrange(-2000, 4000), -32768, 32767))

    def unsigned16():
        return rng.choice((rng.randrange(65536), rng.randrange(8000), 0, 65535))

    r = sorted(signed16() for _ in range(3))
    return config(beam_tx=signed16(), beam_ty=signed16(),
                  k_p=rng.choice((rng.randrange(1 << 24), rng.randrange(1 << 16), (1 << 24) - 1, 0)),
                  c0=signed16(), c1=unsigned16(), c2=unsigned16(), c3=unsigned16(),
                  r1=r[0], r2=r[1], r3=r[2], m2_center=signed16())


def corner_case(case):
    rng = case.rng

    # default configuration, zero angle and both saturations of the slope difference
    case.set_config(model.Config())
    for tx in (-32768, -1, 0, 1, 600, 32767):
        case.candidate(tx, 0, tx)
    case.candidate(-32768, 0, 32767)
    case.candidate(32767, 0, -32768)
    case.candidate(-20000, 100, 20000)
    case.candidate(20000, -100, -20000)
    for ad in (1, 2, 205, 206, 32766, 32767):
        case.candidate(0, 0, ad)
        case.candidate(100, 50, 100 - ad)

    # largest and smallest K_P, and the quotient limit 65535 on both sides
    for k_p in ((1 << 24) - 1, 0, 1, 65535, 65536):
        case.set_config(config(k_p=k_p))
        for ad in (0, 1, 2, 255, 256, 257, 511, 32767):
            case.candidate(0, rng.randrange(-500, 500), ad)
    for ad in (1, 3, 100, 255):
        case.set_config(config(k_p=65536 * ad - 1))
        case.candidate(0, 0, ad)
        case.candidate(0, 0, -ad)
        case.set_config(config(k_p=min(65536 * ad, (1 << 24) - 1)))
        case.candidate(0, 0, ad)
        case.candidate(5, 0, 5 + ad)

    # beam offsets that saturate, and the q limit
    case.set_config(config(beam_tx=32767, beam_ty=-32768))
    for tx_u, ty_u in ((-32768, 32767), (32767, -32768), (0, 0), (-1, -1), (-32768, -32768)):
        case.candidate(tx_u, ty_u, tx_u + 40)
    case.set_config(config(beam_tx=-32768, beam_ty=32767, k_p=(1 << 24) - 1))
    for tx_u, ty_u in ((32767, -32768), (-32768, 32767), (1000, 1000)):
        case.candidate(tx_u, ty_u, 0)

    # missing mass saturation at both ends
    case.set_config(config(c0=-32768, c1=65535, c2=65535, c3=65535, k_p=(1 << 24) - 1, m2_center=32767))
    for tx_u in (-32768, 0, 32767):
        case.candidate(tx_u, tx_u, -tx_u)
    case.set_config(config(c0=32767, c1=0, c2=0, c3=0, m2_center=-32768))
    case.candidate(1, 2, 3)
    case.set_config(config(c0=32767, c1=0, c2=0, c3=0, m2_center=-1))
    case.candidate(1, 2, 3)

    # region limits exactly at the mass, and keys around 4095
    base = model.Candidate(0, 700, 30, 2600)
    mass = model.kick(model.Config(), base).m2
    assert -30000 < mass < 30000
    for r1, r2, r3 in ((mass, mass + 1, mass + 2), (mass - 1, mass, mass + 1), (mass - 2, mass - 1, mass),
                       (mass, mass, mass), (mass + 1, mass + 1, mass + 1)):
        case.set_config(config(r1=r1, r2=r2, r3=r3))
        case.candidate(700, 30, 2600, 3)
    for center in (mass, mass - 4095, mass + 4095, mass - 4096, mass + 4096):
        case.set_config(config(m2_center=max(-32768, min(32767, center))))
        case.candidate(700, 30, 2600, 4)


def random_case(case, words):
    rng = case.rng
    case.set_config(model.Config())
    for _ in range(words):
        case.candidate(random_slope(rng), random_slope(rng), random_slope(rng))
    for index in range(8):
        cfg = random_config(rng)
        samples = [(random_slope(rng), random_slope(rng), random_slope(rng)) for _ in range(words // 4)]
        if index % 2:
            # region limits at the quartiles of this configuration's masses, so every region is reached
            masses = sorted(model.kick(cfg, model.Candidate(0, *sample)).m2 for sample in samples)
            cfg.r1, cfg.r2, cfg.r3 = (masses[len(masses) * quarter // 4] for quarter in (1, 2, 3))
            cfg.m2_center = masses[len(masses) // 2]
        case.set_config(cfg)
        for sample in samples:
            case.candidate(*sample)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--corrupt", action="store_true")
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    corner = Case(random.Random(args.seed), args.corrupt)
    corner_case(corner)
    corner.write(args.out / "kick_corner.txt")

    rand = Case(random.Random(args.seed + 1), args.corrupt)
    random_case(rand, 1600)
    rand.write(args.out / "kick_random.txt")
    print(f"kick_corner {corner.candidates} candidates, kick_random {rand.candidates} candidates")


if __name__ == "__main__":
    main()
