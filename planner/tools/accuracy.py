#!/usr/bin/env python3
"""Planned entry arrivals against replay's and the routed chip's, per mode and corner.

    accuracy.py PROBLEM CHANGES LATENCY CHIP_DIR

CHIP_DIR holds MODE_CORNER.txt from entry_arrivals.tcl (pin, edge, arrival, slew, clock a line).
Every row of the change list's predicted list must have a replay and a chip arrival. Counts are given
for the partition entries and for all rows, top-level registers included.
"""

import collections
import json
import sys

REPLAY_LIMIT_PS = 5.0
CHIP_LIMIT_PS = 10.0


def chip_arrivals(folder, mode, corner):
    path = f"{folder}/{mode}_{corner}.txt"
    result = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"accuracy: {path} is not readable: {error}")
    for line in lines:
        words = line.split()
        if len(words) != 5:
            sys.exit(f"accuracy: {path}: unparsed line {line!r}")
        result[(words[0].replace("\\", ""), words[1])] = (float(words[2]), float(words[3]))
    return result


def main(problem_path, changes_path, latency_path, chip_folder):
    entries = {sink["pin"] for sink in json.load(open(problem_path))["sinks"] if sink["kind"] == "entry"}
    changes = json.load(open(changes_path))
    latency = json.load(open(latency_path))
    replay = {(row["pin"], row["mode"], row["corner"], row["edge"]): row for row in latency["entries"]}
    chips = {}
    groups = collections.defaultdict(list)
    for row in changes["predicted"]:
        mode, corner = row["mode"], row["corner"]
        if (mode, corner) not in chips:
            chips[(mode, corner)] = chip_arrivals(chip_folder, mode, corner)
        key = (row["pin"], mode, corner, row["edge"])
        achieved = replay.get(key, {}).get("achieved_ps")
        chip = chips[(mode, corner)].get((row["pin"].replace("\\", ""), row["edge"]))
        if achieved is None or chip is None:
            sys.exit(f"accuracy: no {'replay' if achieved is None else 'chip'} arrival for {' '.join(key)}")
        groups[(mode, corner)].append((row["pin"], row["edge"], row["arrival_ps"], achieved, chip[0]))

    print(f"{'mode corner':12} {'rows':>4} {'replay-plan ps':>16} {'<=5':>4} {'chip-plan ps':>16} {'<=10':>5} "
          f"{'chip-replay ps':>16} {'entries':>7} {'<=5':>4} {'<=10':>5}")
    misses = 0
    for (mode, corner), rows in sorted(groups.items()):
        to_replay = [achieved - plan for _, _, plan, achieved, _ in rows]
        to_chip = [chip - plan for _, _, plan, _, chip in rows]
        between = [chip - achieved for _, _, _, achieved, chip in rows]
        near_replay = sum(abs(value) <= REPLAY_LIMIT_PS for value in to_replay)
        near_chip = sum(abs(value) <= CHIP_LIMIT_PS for value in to_chip)
        own = [(pin, plan, achieved, chip) for pin, _, plan, achieved, chip in rows if pin in entries]
        own_replay = sum(abs(achieved - plan) <= REPLAY_LIMIT_PS for _, plan, achieved, _ in own)
        own_chip = sum(abs(chip - plan) <= CHIP_LIMIT_PS for _, plan, _, chip in own)
        misses += 2 * len(rows) - near_replay - near_chip
        print(f"{mode + ' ' + corner:12} {len(rows):4} {min(to_replay):7.1f} {max(to_replay):+8.1f} {near_replay:4} "
              f"{min(to_chip):7.1f} {max(to_chip):+8.1f} {near_chip:5} {min(between):7.1f} {max(between):+8.1f} "
              f"{len(own):7} {own_replay:4} {own_chip:5}")
    print()
    print(f"{'pin':36} {'mode':4} {'corner':6} {'edge':4} {'plan':>7} {'replay':>7} {'chip':>7}")
    for (mode, corner), rows in sorted(groups.items()):
        for pin, edge, plan, achieved, chip in rows:
            print(f"{pin:36} {mode:4} {corner:6} {edge:4} {plan:7.1f} {achieved:7.1f} {chip:7.1f}")
    return 1 if misses else 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
