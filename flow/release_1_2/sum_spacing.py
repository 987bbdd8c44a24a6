#!/usr/bin/env python3
"""Arrival of every window sum at the matrix pipeline, enumerated from the RTL over whole frames.

Usage: sum_spacing.py [--design JSON] [--frames N] [--threshold CYCLES] [--shift PARTITION=CYCLES]
                      [--monitor LOG]...
"""

import argparse
import os
import random
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from schedule_rtl import Schedule, read_monitor  # noqa: E402


def enumerate_sums(schedule, frames, shift):
    sums = []
    for window in range(1, frames + 1):
        for partition in range(schedule.partitions):
            for pair in range(schedule.pairs):
                beat = schedule.close_beat(partition, pair, window)
                arrival = beat + schedule.sum_latency(partition) + shift.get(partition, 0)
                sums.append({"partition": partition, "pair": pair, "window": window, "beat": beat,
                             "arrival": arrival})
    sums.sort(key=lambda item: item["beat"])
    return sums


def kind_of(previous, current):
    if previous["pair"] == current["pair"] and previous["window"] == current["window"]:
        return "within a pair index"
    if previous["window"] == current["window"]:
        return "between pair indices"
    return "wrap to the next frame"


def gapped_arrivals(schedule, sums, shift, seed):
    # cycles of the beats under a random pattern of invalid beats and long stops
    generator = random.Random(seed)
    last = max(item["beat"] for item in sums)
    cycle, cycles = 0, []
    for _ in range(last + 1):
        cycle += 1 + (generator.randrange(3) if generator.random() < 0.3 else 0)
        if generator.random() < 0.001:
            cycle += generator.randrange(1, 500)
        cycles.append(cycle)
    return [cycles[item["beat"]] + schedule.sum_latency(item["partition"]) + shift.get(item["partition"], 0)
            for item in sums]


def check_monitor(schedule, path, threshold):
    events = read_monitor(path)
    closes, arrivals, segment, failures = {}, [], 0, []
    for kind, values in events:
        if kind == "align":
            segment += 1
        elif kind == "close":
            key = (segment, values["partition"], values["pair"], values["parity"])
            closes.setdefault(key, []).append(values)
        elif kind == "sum":
            tag = values["tag"]
            partition, pair, parity = tag >> 4, (tag >> 1) & 7, tag & 1
            key = (segment, partition, pair, parity)
            if not closes.get(key):
                failures.append(f"sum of tag {tag} at {values['arrival']} has no close before it")
                continue
            close = closes[key].pop(0)
            latency = values["arrival"] - close["t"]
            if latency != schedule.sum_latency(partition):
                failures.append(f"partition {partition} pair {pair}: sum {latency} cycles after its beat, "
                                f"expected {schedule.sum_latency(partition)}")
            window = (close["beat"] // schedule.rotation - schedule.close_offset(partition, pair)) // schedule.window
            if close["beat"] != schedule.close_beat(partition, pair, window):
                failures.append(f"partition {partition} pair {pair}: close in beat {close['beat']}, not a close beat")
            arrivals.append((segment, values["arrival"], close["beat"], partition, pair))
    if not arrivals:
        sys.exit(f"FAIL {path}: no sums")

    gaps, order = [], True
    for before, after in zip(arrivals, arrivals[1:]):
        if before[0] != after[0]:
            continue
        gaps.append(after[1] - before[1])
        order &= after[2] > before[2]
    smallest = min(gaps) if gaps else None
    for line in failures[:10]:
        print(f"  {line}")
    print(f"monitor {path}: {len(arrivals)} sums in {segment} alignments, {len(failures)} off the enumeration, "
          f"arrivals {'in' if order else 'not in'} the order of their beats, least gap {smallest} cycles")
    return not failures and order and (smallest is None or smallest >= threshold)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/demapper_cluster_1_1.json")
    parser.add_argument("--frames", type=int, default=3)
    parser.add_argument("--threshold", type=int, default=31)
    parser.add_argument("--shift", action="append", default=[], help="a damaged input: one partition's sums later")
    parser.add_argument("--monitor", action="append", default=[], help="a bench run under the schedule monitor")
    arguments = parser.parse_args()

    shift = {}
    for item in arguments.shift:
        partition, cycles = item.split("=")
        shift[int(partition)] = int(cycles)

    schedule = Schedule(arguments.design)
    print(f"design {arguments.design}")
    print(f"close offset d(p, k) = {schedule.close_source}")
    print(f"hop h(p) = {schedule.hop_source}, the same as walking the lanes outward from partitions 3 and 4")
    for source, what in schedule.sources:
        print(f"  {what}: {source}")
    print(f"stages from the close beat on eq_data to cycle 0 of the matrix pipeline: "
          f"{schedule.sum_fixed} + {schedule.sum_hops} h cycles")
    for source, cycles, what in schedule.sum_stages:
        print(f"  {cycles!s:>2}  {what}: {source}")
    for partition, cycles in sorted(shift.items()):
        print(f"damaged input: the sums of partition {partition} {cycles:+d} cycles")

    sums = enumerate_sums(schedule, arguments.frames, shift)
    frame = schedule.frame()
    print()
    print(f"first frame after the alignment (beat 0 in cycle 0), {schedule.partitions * schedule.pairs} sums")
    print("  arrival  mod frame  partition  pair  close beat  gap")
    previous = None
    for item in sums[:schedule.partitions * schedule.pairs + 1]:
        gap = "" if previous is None else f"{item['arrival'] - previous['arrival']:>4}"
        print(f"  {item['arrival']:>7}  {item['arrival'] % frame:>9}  {item['partition']:>9}  {item['pair']:>4}  "
              f"{item['beat']:>10}  {gap}")
        previous = item

    gaps = Counter()
    smallest = None
    order = True
    for before, after in zip(sums, sums[1:]):
        gap = after["arrival"] - before["arrival"]
        order &= gap > 0
        gaps[(kind_of(before, after), gap)] += 1
        if smallest is None or gap < smallest[0]:
            smallest = (gap, before, after)
    print()
    print(f"gaps over {arguments.frames} frames ({len(sums)} sums, {len(sums) - 1} gaps)")
    for (kind, gap), count in sorted(gaps.items(), key=lambda item: (item[0][0], item[0][1])):
        print(f"  {gap:>4} cycles  {count:>4}  {kind}")
    gap, before, after = smallest
    print(f"arrivals in the order of their close beats: {'yes' if order else 'no'}")

    # a later beat never overtakes: the hop term differs by at most 2 (max h - min h) cycles
    hops = [schedule.hop_count(partition) for partition in range(schedule.partitions)]
    overtake = schedule.sum_hops * (max(hops) - min(hops)) + max(shift.values(), default=0) - min(shift.values(), default=0)
    beat_gap = min(after["beat"] - before["beat"] for before, after in zip(sums, sums[1:]))
    print(f"closes at least {beat_gap} beats apart, and the path terms of two partitions differ by at most {overtake} "
          f"cycles, so no sum overtakes another under any pattern of invalid beats")
    order &= beat_gap > overtake

    worst_gapped = None
    for seed in range(20):
        arrivals = gapped_arrivals(schedule, sums, shift, seed)
        least = min(later - earlier for earlier, later in zip(arrivals, arrivals[1:]))
        worst_gapped = least if worst_gapped is None else min(worst_gapped, least)
    print(f"least gap under 20 random patterns of invalid beats and stops: {worst_gapped} cycles")

    passed = order and gap >= arguments.threshold
    for path in arguments.monitor:
        passed &= check_monitor(schedule, path, arguments.threshold)

    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict} sum spacing: minimum {gap} cycles (partition {before['partition']} pair {before['pair']} to "
          f"partition {after['partition']} pair {after['pair']}), at least {arguments.threshold} required")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
