#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# restore_worst.py : restore figure of the reference model's worst cases
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.lcu_env import Environment  # noqa: E402
from model.lcu_model import LcuModel  # noqa: E402
from model.lcu_scenarios import PC0_BIT, RestoreWorst, Scenario  # noqa: E402

LIMIT = 72


def paired_writes(rng, step):
    # Bundle k < 24 writes r4k and r4k+2, bundle 24+k writes r4k+1 and r4k+3, so every
    # entry pushes both of its writes into one bank
    if step < 24:
        registers = (4 * step, 4 * step + 2)
    else:
        registers = (4 * (step - 24) + 1, 4 * (step - 24) + 3)
    return tuple((register, rng.getrandbits(64)) for register in registers)


class WorstCase(RestoreWorst):
    """The restore worst case of run rollback alone, after a short warm-up."""

    paired = False

    def worst_plan(self, rng, start):
        plan, positions = super().worst_plan(rng, start)
        if self.paired:
            for step in range(48):
                plan[positions["a"] + step]["wb"] = paired_writes(rng, step)
        return plan, positions

    def script(self, env):
        yield from self.wait_rows(200)
        yield from self.wait_clean()
        program = env.program
        self.worst = self.worst_plan(program.rng, len(program.bundles) + 1)
        positions = self.worst[1]
        program.add_fault("trail", positions["m"], 1 << (PC0_BIT + 17))
        self.flushes = 1
        yield from self.wait_until(lambda: env.cores[1].position > positions["m"])
        yield from self.wait_resume(env.row)
        yield from self.wait_rows(100)

    def finish(self, env):
        Scenario.finish(self, env)


class PairedWorstCase(WorstCase):
    """The same, with a running pass whose every entry writes one bank twice."""

    paired = True


def restore_figure(scenario_class, stagger):
    scenario = scenario_class()
    env = Environment(LcuModel(stagger=stagger), scenario, seed=1000, stagger=stagger)
    env.run()
    if not env.events["restore"]:
        raise SystemExit("restore_worst: %s at STAGGER %d made no restore" % (scenario_class.__name__, stagger))
    return env.events["restore"][-1], scenario.worst_state


def main():
    parser = argparse.ArgumentParser(description="restore figure of the worst cases against the limit of 72 cycles")
    parser.add_argument("--stagger", type=int, nargs="+", default=(1, 3))
    args = parser.parse_args()

    failed = False
    for stagger in args.stagger:
        for scenario_class in (WorstCase, PairedWorstCase):
            figure, state = restore_figure(scenario_class, stagger)
            verdict = "pass" if figure <= LIMIT else "FAIL"
            failed |= figure > LIMIT
            print("restore_worst: %-4s STAGGER %d %-16s %d cycles against %d, passes pending at ROLLBACK: "
                  "running %d entries writing %d registers, queued %d entries writing %d"
                  % (verdict, stagger, scenario_class.__name__, figure, LIMIT,
                     state["running"][0], state["running"][1], state["queued"][0], state["queued"][1]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
