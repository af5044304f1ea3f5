#!/usr/bin/env python3
# Earlier trunk against the latency tables of a netlist drop:
#   drop_effect.py EARLIER_PROBLEM NEW_PROBLEM CHANGES RETIMED
# RETIMED is kcts-retime's output for the new problem and the earlier change
# list. Balance is judged as in the latency report, after the median error of
# each mode, corner and edge is taken off; exit status 1 means a row is out.
import bisect
import json
import statistics
import sys


def fail(message):
    sys.exit(f"drop_effect: {message}")


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def mean_latency(table, edge, slew):
    slews = table["slews_ps"]
    means = [triple[1] for triple in table["sinks"][edge]]
    if slew <= slews[0]:
        return means[0]
    if slew >= slews[-1]:
        return means[-1]
    index = bisect.bisect_right(slews, slew)
    low, high = slews[index - 1], slews[index]
    share = (slew - low) / (high - low)
    return means[index - 1] + share * (means[index] - means[index - 1])


if len(sys.argv) != 5:
    fail("usage: drop_effect.py EARLIER_PROBLEM NEW_PROBLEM CHANGES RETIMED")
earlier, new, changes = (load(path) for path in sys.argv[1:4])
tolerance = new["settings"]["tolerance_ps"]
master_of = {item["instance"]: item["master"] for item in new["partitions"]}

retimed = {}
with open(sys.argv[4]) as handle:
    for number, line in enumerate(handle, 1):
        words = line.split()
        if len(words) != 6:
            fail(f"{sys.argv[4]}:{number}: expected 'PIN MODE CORNER EDGE ARRIVAL SLEW'")
        retimed[tuple(words[:4])] = (float(words[4]), float(words[5]))

# Errors of the entry rows against their targets
rows = []
for item in changes["predicted"]:
    instance = item["pin"].split("/")[0]
    if instance not in master_of:
        continue
    key = (item["pin"], item["mode"], item["corner"], item["edge"])
    if key not in retimed:
        fail(f"no retimed arrival for {' '.join(key)}")
    arrival, slew = retimed[key]
    master = master_of[instance]
    before = mean_latency(earlier["masters"][master][item["corner"]], item["edge"], item["slew_ps"])
    after = mean_latency(new["masters"][master][item["corner"]], item["edge"], slew)
    error = arrival + after - (item["target_ps"] + before)
    rows.append([*key, master, after - before, arrival - item["arrival_ps"], error])

# Common offset of each mode, corner and edge
offsets = {}
for group in {tuple(row[1:4]) for row in rows}:
    offsets[group] = statistics.median(row[7] for row in rows if tuple(row[1:4]) == group)

out = 0
print(f"{'pin':26} {'mode':5} {'corner':6} {'edge':5} {'latency':>8} {'trunk':>7} {'balance':>8}")
for row in sorted(rows):
    balance = row[7] - offsets[tuple(row[1:4])]
    mark = ""
    if abs(balance) > tolerance:
        out += 1
        mark = "  out of tolerance"
    print(f"{row[0]:26} {row[1]:5} {row[2]:6} {row[3]:5} {row[5]:+8.2f} {row[6]:+7.2f} {balance:+8.2f}{mark}")
print(f"drop_effect: {out} of {len(rows)} entry rows out of the {tolerance} ps tolerance")
sys.exit(1 if out else 0)
