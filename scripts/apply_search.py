#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# apply_search.py : longest apply pass over write patterns
# ----------------------------------------------------------------------------

import argparse
import random
import sys

QUEUE_DEPTH = 4
KINDS = ((0,), (1,), (0, 0), (1, 1), (0, 1), (1, 0))
LETTERS = "eoEOxy"


def pass_length(entries, rule):
    """Cycles from the first read to the end of a pass, both included.

    An entry is the tuple of the banks of its live slots, slot 1 first."""
    queues = [0, 0]
    in_q = None
    in_m = None
    unread = list(entries)
    waiting = [sum(entry.count(bank) for entry in entries) for bank in (0, 1)]
    cycle = 0
    while unread or in_m is not None or in_q is not None or queues[0] or queues[1]:
        start = list(queues)
        for bank in (0, 1):
            if queues[bank]:
                queues[bank] -= 1

        # Q: every slot, only if both queues have room
        q_moved = False
        if in_q is not None and all(start[bank] + in_q.count(bank) <= QUEUE_DEPTH for bank in (0, 1)):
            q_moved = True
            for bank in in_q:
                queues[bank] += 1

        # M: moves when Q is free or empties
        m_moved = in_m is not None and (in_q is None or q_moved)
        held_q = in_q
        held_m = in_m
        if m_moved:
            in_q = in_m
        elif q_moved:
            in_q = None

        # R: oldest unread entry with a slot in the preferred bank
        if unread and (held_m is None or m_moved):
            if rule == "previous":
                odd = start[0] > start[1]
            else:
                flight = list(start)
                for held in (held_q, held_m):
                    if held is not None:
                        for bank in held:
                            flight[bank] += 1
                full = [count >= QUEUE_DEPTH for count in flight]
                if full[0] != full[1]:
                    odd = full[0]
                elif rule == "current" and waiting[0] != waiting[1]:
                    odd = waiting[1] > waiting[0]
                else:
                    odd = flight[0] > flight[1]
            want = 1 if odd else 0
            pick = next((position for position, entry in enumerate(unread) if want in entry), 0)
            in_m = unread.pop(pick)
            for bank in in_m:
                waiting[bank] -= 1
        elif m_moved:
            in_m = None
        cycle += 1
    return cycle + 1


def legal(entries, registers):
    return all(sum(entry.count(bank) for entry in entries) <= registers // 2 for bank in (0, 1))


def mutate(rng, entries, most):
    changed = list(entries)
    step = rng.randrange(5)
    if step == 0:
        changed[rng.randrange(len(changed))] = rng.choice(KINDS)
    elif step == 1:
        first, second = rng.randrange(len(changed)), rng.randrange(len(changed))
        changed[first], changed[second] = changed[second], changed[first]
    elif step == 2:
        moved = changed.pop(rng.randrange(len(changed)))
        changed.insert(rng.randrange(len(changed) + 1), moved)
    elif step == 3 and len(changed) < most:
        changed.insert(rng.randrange(len(changed) + 1), rng.choice(KINDS))
    elif step == 4 and len(changed) > 1:
        changed.pop(rng.randrange(len(changed)))
    return changed


def main():
    parser = argparse.ArgumentParser(description="hill-climbing search for the longest apply pass")
    parser.add_argument("--rule", choices=("current", "flight", "previous"), default="current")
    parser.add_argument("--entries", type=int, default=48, help="most log entries of a pass")
    parser.add_argument("--registers", type=int, default=96)
    parser.add_argument("--starts", type=int, default=200)
    parser.add_argument("--steps", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, help="fail when a pass is longer")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    paired = [(0, 0)] * (args.entries // 2) + [(1, 1)] * (args.entries // 2)
    longest = pass_length(paired, args.rule)
    worst = paired
    for _ in range(args.starts):
        while True:
            entries = [rng.choice(KINDS) for _ in range(rng.randint(1, args.entries))]
            if legal(entries, args.registers):
                break
        length = pass_length(entries, args.rule)
        for _ in range(args.steps):
            changed = mutate(rng, entries, args.entries)
            if not legal(changed, args.registers):
                continue
            changed_length = pass_length(changed, args.rule)
            if changed_length >= length:
                entries, length = changed, changed_length
        if length > longest:
            longest, worst = length, entries

    pattern = "".join(LETTERS[KINDS.index(entry)] for entry in worst)
    print("apply_search: rule %s, seed %d, %d starts of %d steps: longest pass %d cycles (one-bank pairs alone %d)"
          % (args.rule, args.seed, args.starts, args.steps, longest, pass_length(paired, args.rule)))
    print("apply_search: pattern %s (e/o one even/odd slot, E/O two, x even then odd, y odd then even)" % pattern)
    if args.limit is not None and longest > args.limit:
        print("apply_search: FAIL, longer than %d cycles" % args.limit)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
