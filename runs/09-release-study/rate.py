#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rate.py : workload rate of model variants over several windows
# ----------------------------------------------------------------------------

import argparse
import json
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.lcu_env import Environment, SKID_BUNDLES  # noqa: E402
from model.lcu_model import LcuModel  # noqa: E402
from model.lcu_scenarios import SCENARIOS, Workload  # noqa: E402

WINDOWS = ((800, 2800), (10000, 20000))


class LongWorkload(Workload):
    name = "workload"

    def __init__(self, cycles):
        super().__init__()
        self.cycles = cycles


def rates(variant, seed, cycles, stagger=1):
    scenario = Workload() if cycles == 3000 else LongWorkload(cycles)
    env = Environment(LcuModel(stagger=stagger, **variant), scenario, seed=seed, stagger=stagger)
    env.keep_rows = False
    env.run()
    lead = env.cores[0]
    result = {}
    for start, end in WINDOWS:
        if end > cycles:
            continue
        count = 0
        for row in range(start, end):
            inputs = env.core_rows[row][0]
            if inputs["lead_rb_valid"] and not lead._stall_at(row - SKID_BUNDLES):
                count += 1
        result["%d-%d" % (start, end - 1)] = count * 1000 // (end - start)
    result["bench_figure"] = env.figures().get("bundles_per_kcycle")
    result["model_stats"] = getattr(env.model, "stats", None)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", default="{}")
    parser.add_argument("--seed", type=int, default=1000)
    parser.add_argument("--cycles", type=int, default=20000)
    args = parser.parse_args()
    started = time.time()
    result = rates(json.loads(args.variant), args.seed, args.cycles)
    result["seconds"] = round(time.time() - started, 1)
    print(json.dumps({"variant": json.loads(args.variant), "seed": args.seed, "cycles": args.cycles, **result}))


if __name__ == "__main__":
    main()
