#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rate_sweep.py : sustained-workload rates of the reference model over seeds
# ----------------------------------------------------------------------------

import argparse
import multiprocessing
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="lowest window rates of the workload run over a range of seeds")
parser.add_argument("--tree", default=str(Path(__file__).resolve().parents[2]), help="checkout whose model runs")
parser.add_argument("--cycles", type=int, default=3000)
parser.add_argument("--window", type=int, nargs=2, default=(800, 2800), metavar=("FIRST", "END"))
parser.add_argument("--seeds", type=int, nargs=2, default=(1, 201), metavar=("FIRST", "END"))
parser.add_argument("--queue", type=int, default=None, help="deferred-load queue entries, else the model's own")
parser.add_argument("--variant", action="store_true",
                    help="a random quarter of the bundles with a load, store credits after 1 cycle, reads after 5 to 20")
parser.add_argument("--jobs", type=int, default=6)
args = parser.parse_args()
sys.path.insert(0, args.tree)

from model.lcu_env import Environment  # noqa: E402
from model.lcu_model import LcuModel  # noqa: E402
from model.lcu_scenarios import Workload, full_bundle  # noqa: E402


class Variant(Workload):
    def __init__(self):
        super().__init__()
        self.l2 = {"store_delay": 1, "load_delay": 3, "latency": (5, 20)}

    def maker(self, program, position):
        rng = program.rng
        return full_bundle(rng, rng.randrange(2) if rng.random() < 0.25 else None)


def measure(seed):
    scenario = Variant() if args.variant else Workload()
    scenario.cycles = args.cycles
    scenario.window = tuple(args.window)
    options = {} if args.queue is None else {"dq_entries": args.queue}
    env = Environment(LcuModel(stagger=1, **options), scenario, seed=seed, stagger=1)
    env.run()
    figures = env.figures()
    return seed, figures["bundles_per_kcycle"], figures["stores_per_kcycle"]


if __name__ == "__main__":
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(measure, range(*args.seeds))
    low = [row for row in results if row[1] < 990 or row[2] < 1980]
    print("seeds %d to %d, window %d to %d: lowest %d bundles and %d stores per 1,000 cycles, %d seeds below 990 or 1,980"
          % (args.seeds[0], args.seeds[1] - 1, args.window[0], args.window[1] - 1,
             min(row[1] for row in results), min(row[2] for row in results), len(low)))
    for seed, bundles, stores in low:
        print("  seed %d: %d bundles, %d stores" % (seed, bundles, stores))
