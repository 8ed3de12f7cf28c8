#!/usr/bin/env python3
"""Cycle model of a slice's refill against its two grant lanes.

Each client holds words of four half words in a four-word FIFO. A lane grant inside a packet takes one
half word, a pick adds a word two cycles later, and the refill picks once a cycle among clients with
room. We start every client inside a packet at a random low level and look for a grant pattern that
runs a FIFO dry. The model leaves out packet ends, starts and the descriptor lookups.

Exit status 1 when the design's order ('fewest') runs a FIFO dry within the PHY's rate, or when the
round robin alone ('named') never does, since the model would then show nothing.
"""

import argparse
import random
import sys

CLIENTS = 6
FIFO_HALVES = 8
PHY_BLOCKS = 25
PHY_CYCLES = 17


def run(policy, pattern, levels):
    held = list(levels)
    arriving = [[] for _ in range(CLIENTS)]
    pointer = 0
    for cycle, named in enumerate(pattern):
        for client in range(CLIENTS):
            held[client] += 2 * arriving[client].count(cycle)
            arriving[client] = [due for due in arriving[client] if due > cycle]
        for client in named:
            if held[client] == 0:
                return False
            held[client] -= 1

        level = [held[c] + 2 * len(arriving[c]) for c in range(CLIENTS)]
        room = [level[c] <= FIFO_HALVES - 2 for c in range(CLIENTS)]
        candidates = [c for c in set(named) if room[c]]
        if policy == "fewest" and candidates:
            lowest = min(level[c] for c in candidates)
            candidates = [c for c in candidates if level[c] == lowest]
        if not candidates:
            candidates = [c for c in range(CLIENTS) if room[c]]
        if candidates:
            pick = min(candidates, key=lambda c: (c - pointer) % CLIENTS)
            pointer = (pick + 1) % CLIENTS
            arriving[pick].append(cycle + 2)
    return True


def grants(rng, cycles, bounded, active):
    pattern = []
    history = []
    for _ in range(cycles):
        count = rng.choice([0, 1, 2, 2, 2])
        if bounded:
            while count and sum(history[-(PHY_CYCLES - 1):]) + count > PHY_BLOCKS:
                count -= 1
        history.append(count)
        pattern.append([rng.randrange(active) for _ in range(count)])
    return pattern


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patterns", type=int, default=3000)
    parser.add_argument("--cycles", type=int, default=150)
    parser.add_argument("--seed", type=int, default=2)
    args = parser.parse_args()

    dry = {}
    for bounded in (True, False):
        for policy in ("named", "fewest"):
            rng = random.Random(args.seed)
            failures = 0
            for _ in range(args.patterns):
                levels = [rng.choice([4, 6, 8]) for _ in range(3)] + [8] * (CLIENTS - 3)
                if not run(policy, grants(rng, args.cycles, bounded, 3), levels):
                    failures += 1
            dry[(bounded, policy)] = failures
            rate = "within the PHY rate" if bounded else "two lanes unbounded"
            print(f"{policy:7s} {rate:20s} {failures} of {args.patterns} patterns ran a FIFO dry")

    if dry[(True, "fewest")] != 0:
        print("FAIL: the fewest-first order runs a FIFO dry within the PHY rate")
        return 1
    if dry[(True, "named")] == 0:
        print("FAIL: the round robin alone never fails, so the model shows nothing")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
