#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stress.py : load and store order at the L2 pins on few lines
# ----------------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.lcu_env import Environment, L2, ProtocolError  # noqa: E402
from model.lcu_model import LcuModel  # noqa: E402
from model.lcu_scenarios import Scenario, load, store, writeback  # noqa: E402

POOL_BASE = 0x12_3400_0000


class OrderStress(Scenario):
    name = "order_stress"
    title = "stores and loads on a few shared lines at full rate"
    cycles = 8000

    def __init__(self, lines=4, shared=0.5, device=0.05):
        super().__init__()
        self.lines = lines
        self.shared = shared
        self.device = device
        self.l2 = {"store_delay": 3, "load_delay": 3, "latency": (8, 24)}

    def address(self, rng):
        if rng.random() < self.shared:
            return POOL_BASE + rng.randrange(self.lines) * 64 + rng.randrange(8) * 8
        return rng.getrandbits(37) << 3

    def maker(self, program, position):
        rng = program.rng
        stores = tuple(store(rng, address=self.address(rng)) if rng.random() < 0.9 else None for _ in range(2))
        loads = [None, None]
        if rng.random() < 0.5:
            attr = 1 if rng.random() < self.device else 0
            loads[rng.randrange(2)] = load(rng, attr=attr, address=self.address(rng))
        return {"wb": (writeback(rng), writeback(rng)), "st": stores, "ld": tuple(loads)}


def install_load_log(env):
    log = []
    check = env.l2._check_load

    def logged(row, link, ident, address, size, attr):
        check(row, link, ident, address, size, attr)
        record = env.cores[0].outstanding.get(ident) or env.cores[0].cancelled.get(ident)
        log.append((row, record.position, address))

    env.l2._check_load = logged
    return log


def pin_order(env, loads):
    # Every store to the block of a load reaches the pins before the load when older, after it when younger
    stores_by_block = {}
    for position, slot, address, _, _, _ in env.program.stores:
        stores_by_block.setdefault(address & ~31, []).append((position, slot))
    rows = env.l2.store_rows
    checked = 0
    for row, position, address in loads:
        for store_position, slot in stores_by_block.get(address & ~31, ()):
            store_row = rows.get((store_position, slot))
            checked += 1
            if store_position < position and (store_row is None or store_row >= row):
                raise ProtocolError("older store of bundle %d at row %s, load of bundle %d at row %d"
                                    % (store_position, store_row, position, row))
            if store_position >= position and store_row is not None and store_row <= row:
                raise ProtocolError("younger store of bundle %d at row %d, load of bundle %d at row %d"
                                    % (store_position, store_row, position, row))
    return checked


def run(variant, seed, lines, shared, stagger=1):
    scenario = OrderStress(lines=lines, shared=shared)
    model = LcuModel(stagger=stagger, **variant)
    env = Environment(model, scenario, seed=seed, stagger=stagger)
    loads = install_load_log(env)
    result = {"variant": variant, "seed": seed, "lines": lines, "shared": shared}
    try:
        env.run()
        result["pairs_checked"] = pin_order(env, loads)
        result["result"] = "pass"
    except ProtocolError as error:
        result["result"] = "FAIL at row %d: %s" % (env.row, error)
    stats = model.stats
    result["loads_at_pins"] = len(loads)
    result["deferred"] = stats.get("deferred", 0)
    result["dq_sends"] = stats.get("dq_sends", 0)
    result["sends_after_release"] = stats.get("send_after_release", 0)
    result["pops"] = model.figures["pops"]
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", default="{}")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--lines", type=int, default=4)
    parser.add_argument("--shared", type=float, default=0.5)
    args = parser.parse_args()
    print(json.dumps(run(json.loads(args.variant), args.seed, args.lines, args.shared)))


if __name__ == "__main__":
    main()
