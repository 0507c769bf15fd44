# =============================================================================
# accuracy.py    Fixed-point selection against the double-precision reference
# =============================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ilish_mus_model import Config, decide, reference_rate, reference_select, sat


def random_channel(rng, users, spread_db, amplitude=0.25):
    channel = []
    for _ in range(users):
        gain = 10.0 ** (-rng.uniform(0.0, spread_db) / 20.0)
        scale = amplitude * gain * 32768.0
        channel.append([(sat(int(rng.gauss(0.0, 1.0) * scale), 16),
                         sat(int(rng.gauss(0.0, 1.0) * scale), 16)) for _ in range(64)])
    return channel


def split_gap(channel, cfg, fixed, ref):
    """Double-precision rate gap between the two picks at the first step where they part."""
    step = 0
    while step < min(len(fixed), len(ref)) and fixed[step] == ref[step]:
        step += 1
    if step >= min(len(fixed), len(ref)):
        return 0.0
    prior = ref[:step]
    return abs(reference_rate(channel, cfg, prior + [ref[step]]) - reference_rate(channel, cfg, prior + [fixed[step]]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=40)
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--spreads", default="0,10,20,30,42,50")
    args = parser.parse_args()

    cfg = Config(n=32, k=16, sigma2=1 << 12, budget=1 << 20, floor=8)
    print("spread_db  trials  same_selection  max_rate_error  max_rate_loss  max_gap_at_split")
    for spread in [float(x) for x in args.spreads.split(",")]:
        rng = random.Random(args.seed * 1000 + int(spread))
        same = 0
        error = 0.0
        loss = 0.0
        gap = 0.0
        for _ in range(args.trials):
            channel = random_channel(rng, cfg.n, spread)
            fixed = decide(channel, cfg)
            ref = reference_select(channel, cfg)
            if fixed["selected"] == ref["selected"]:
                same += 1
            else:
                gap = max(gap, split_gap(channel, cfg, fixed["selected"], ref["selected"]))
            true_rate = reference_rate(channel, cfg, fixed["selected"])
            error = max(error, abs(fixed["sum_rate"] / 1024.0 - true_rate))
            loss = max(loss, ref["sum_rate"] - true_rate)
        print(f"{spread:9.0f}  {args.trials:6d}  {same:14d}  {error:14.4f}  {loss:13.4f}  {gap:16.4f}")


if __name__ == "__main__":
    main()
