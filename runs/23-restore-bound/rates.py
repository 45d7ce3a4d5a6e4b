#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rates.py : rates of the reference model under the apply read choice of
#            Specification 10.2, for the figures of Specification 14.2 and 17.1
# ----------------------------------------------------------------------------
#
# Each part prints one line of figures. The parts are:
#   table     the three rows of the rate table of Specification 17.1 (lowest over the seeds)
#   interval  run interval16 with its own stimulus and seed, and the workload at interval 32 without loads
#   device    the workload with a device store in lane 0 of every n-th bundle, ECO revision, seed 1000
#
# --tree names the checkout whose model runs, so the same script measures an earlier read choice.

import argparse
import multiprocessing
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="rates of the reference model for Specification 14.2 and 17.1")
PARTS = ("table", "interval", "device")
parser.add_argument("parts", nargs="*", help="parts to run, of %s (default: all)" % ", ".join(PARTS))
parser.add_argument("--tree", default=str(Path(__file__).resolve().parents[2]), help="checkout whose model runs")
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()
args.parts = args.parts or list(PARTS)
for part in args.parts:
    if part not in PARTS:
        parser.error("unknown part %s" % part)
sys.path.insert(0, args.tree)

from model.lcu_env import Environment  # noqa: E402
from model.lcu_model import LcuModel  # noqa: E402
from model.lcu_scenarios import (CONTROL, INTERVAL_32, SCENARIOS, Interval16, Workload,  # noqa: E402
                                 full_bundle, workload_bundle)

STAGGER = 1


class Variant(Workload):
    """A random quarter of the bundles with a load, store credits after 1 cycle, reads after 5 to 20."""

    def __init__(self):
        super().__init__()
        self.l2 = {"store_delay": 1, "load_delay": 3, "latency": (5, 20)}

    def maker(self, program, position):
        rng = program.rng
        return full_bundle(rng, rng.randrange(2) if rng.random() < 0.25 else None)


class Long(Workload):
    cycles = 20000
    window = (10000, 20000)


class Interval32NoLoads(Workload):
    def setup(self, env):
        super().setup(env)
        env.ring.write(CONTROL, INTERVAL_32)

    def maker(self, program, position):
        return full_bundle(program.rng, None)


def device_every(n):
    class DeviceEvery(Workload):
        def maker(self, program, position):
            # The lane-0 store of the workload becomes a device store, so the stimulus is otherwise the same
            bundle = workload_bundle(program.rng, position)
            if position % n == 0:
                bundle["st"] = ((1,) + bundle["st"][0][1:], bundle["st"][1])
            return bundle
    return DeviceEvery


def rates(scenario_class, seed, eco=False):
    scenario = scenario_class()
    env = Environment(LcuModel(stagger=STAGGER, eco=eco), scenario, seed=seed, stagger=STAGGER)
    env.run()
    figures = env.figures()
    return figures["bundles_per_kcycle"], figures["stores_per_kcycle"]


def table_job(job):
    name, seed = job
    return name, seed, rates({"workload": Workload, "long": Long, "variant": Variant}[name], seed)


def device_job(n):
    return n, rates(device_every(n), 1000, eco=True)


def main():
    with multiprocessing.Pool(args.jobs) as pool:
        if "table" in args.parts:
            rows = (("workload", "800-2799", range(1, 201)), ("long", "10000-19999", range(1, 41)),
                    ("variant", "800-2799", range(1, 101)))
            jobs = [(name, seed) for name, _, seeds in rows for seed in seeds]
            results = pool.map(table_job, jobs)
            for name, window, seeds in rows:
                mine = [figures for row, _, figures in results if row == name]
                print("table %-8s cycles %-11s seeds %d to %d: lowest %d bundles and %d stores per 1,000 cycles"
                      % (name, window, seeds[0], seeds[-1], min(f[0] for f in mine), min(f[1] for f in mine)))
        if "interval" in args.parts:
            seed = 1000 + SCENARIOS.index(Interval16)
            print("interval run interval16 (seed %d) cycles 500-1499: %d bundles per 1,000 cycles"
                  % (seed, rates(Interval16, seed)[0]))
            print("interval workload at interval 32 without loads (seed 1000) cycles 800-2799: %d bundles per 1,000 cycles"
                  % rates(Interval32NoLoads, 1000)[0])
        if "device" in args.parts:
            for n, figures in pool.map(device_job, (48, 16, 4, 1)):
                print("device every %d-th bundle, ECO revision (seed 1000) cycles 800-2799: %d bundles per 1,000 cycles"
                      % (n, figures[0]))


if __name__ == "__main__":
    main()
