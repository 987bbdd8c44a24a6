#!/usr/bin/env python3
"""Margin of the coefficient deadline at every hop, from the register stages of the RTL.

Usage: deadline_margin.py [--design JSON] [--latency L] [--latencies L...] [--minimum CYCLES] [--monitor LOG]...

Cycles count from T, the cycle in which the window's last vector stands in the lane register of its partition.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from schedule_rtl import Schedule, read_monitor  # noqa: E402

PORT_SCHEDULE = "tests/unit/memory/port_schedule.py"


class Deadline:
    def __init__(self, schedule, latency):
        design = schedule.design
        self.schedule = schedule
        self.sources = []

        # the sum's first beat at the matrix pipeline, counted from the lane register: the head's input register
        # and the h lane registers come before T
        if [cycles for _, cycles, _ in schedule.sum_stages[:2]] != [1, "h"]:
            sys.exit("FAIL the sum path does not begin with the head's input register and the lane registers")
        self.sum_fixed = schedule.sum_fixed - 1
        self.sum_hops = schedule.sum_hops - 1

        # first coefficient beat: out_valid is registered from step[i], and step[i] is the start i cycles later;
        # a pipeline built otherwise needs its latency given
        path, text = design.module_text("matrix_pipeline")
        found = re.search(r"assign step = \{step_delay, start\};.*step_delay <= step\[LAST_STEP-1:0\];.*"
                          r"out_valid <= step\[(\d+)\]", text, re.S)
        self.derived = int(found.group(1)) + 1 if found else None
        if self.derived is None and latency is None:
            sys.exit(f"FAIL {path}: no step vector to read the latency from, give it with --latency")
        if self.derived is not None:
            self.sources.append((f"matrix_pipeline ({path})", f"first coefficient beat {self.derived} cycles after "
                                 "cycle 0"))
        self.latency = self.derived if latency is None else latency

        self.coefficient_stages = [
            self.stage(design, "spine_head", r"coef_west_valid <= matrix_coef_west_valid", 1,
                       "coefficient register of the head"),
            self.stage(design, "spine_stage", r"coef_out_valid <= coef_in_valid & reset_in_n", "h",
                       "coefficient register of each partition out to hop h"),
            self.stage(design, "demapper_partition", r"\.coef_valid\s*\(coef_out_valid\)", 0,
                       "the memory captures from the partition's own register"),
        ]

        # the packet's four beats, then the write in the first cycle without a read
        self.note(design, "coefficient_memory", r"else if \(capture && beat == 2'd3\) begin\s*pending <= 1'b1;",
                  "the write is pending after the fourth beat")
        self.note(design, "coefficient_memory", r"assign coef_write = pending && !read_en;",
                  "a pending write takes the first cycle without a read")
        self.packet = 4
        with open(PORT_SCHEDULE) as source:
            found = re.search(r"^RUN_LIMIT = (\d+)$", source.read(), re.M)
        if not found:
            sys.exit(f"FAIL {PORT_SCHEDULE}: no RUN_LIMIT")
        self.read_run = int(found.group(1))
        self.sources.append((PORT_SCHEDULE, f"at most {self.read_run} read cycles in a row, by enumeration"))

        # the watch: elapsed counts n in cycle T + n, expires at 96 - h, and the report follows the write by one
        self.note(design, "frame_schedule", r"if \(window_valid && window_close\) begin\s*watch_elapsed <= 7'd3;",
                  "the watch counts from 3 in T + 3, the close seen in T + 2")
        self.note(design, "frame_schedule", r"assign watch_limit = 7'\(WINDOW_VECTORS\) - 7'\(hop\);",
                  "the watch's limit is 96 - h")
        self.note(design, "frame_schedule",
                  r"assign watch_expired = watch_armed & ~watch_written & \(watch_elapsed == watch_limit\);",
                  "late when the count reaches 96 - h with no report")
        self.note(design, "coefficient_memory", r"coef_written <= coef_write && !bist_active;",
                  "the write is reported one cycle after it")
        self.window = schedule.window

    def note(self, design, module, pattern, what):
        path, _ = design.require(module, pattern, what)
        self.sources.append((f"{module} ({path})", what))

    def stage(self, design, module, pattern, cycles, what):
        path, _ = design.require(module, pattern, what)
        return (f"{module} ({path})", cycles, what)

    def fixed(self, stages):
        return sum(cycles for _, cycles, _ in stages if cycles != "h"), sum(1 for _, cycles, _ in stages if cycles == "h")

    def path(self, hop, latency=None):
        latency = self.latency if latency is None else latency
        fixed, hops = self.fixed(self.coefficient_stages)
        sum_first = self.sum_fixed + self.sum_hops * hop
        packet_first = sum_first + latency + fixed + hops * hop
        earliest = packet_first + self.packet
        latest = earliest + self.read_run
        deadline = self.window - hop - 1
        return {"sum": sum_first, "first": packet_first, "last": packet_first + self.packet - 1,
                "earliest": earliest, "latest": latest, "deadline": deadline, "margin": deadline - latest}


def check_monitor(deadline, path):
    schedule = deadline.schedule
    closes, packets, writes, failures = {}, {}, {}, []
    results = {}
    for kind, values in read_monitor(path):
        # the partitions leave their last writes in the cycles after the head's reset, so only a new alignment
        # clears the closes
        if kind == "align":
            closes, packets, writes = {}, {}, {}
        elif kind == "close":
            row = 2 * values["pair"] + values["parity"]
            closes[(values["partition"], row)] = values
        elif kind == "packet":
            packets[(values["partition"], values["row"])] = values["first"]
        elif kind == "write":
            writes[(values["partition"], values["row"])] = values["cycle"]
        elif kind == "written":
            key = (values["partition"], values["row"])
            close = closes.pop(key, None)
            if close is None or key not in packets or key not in writes:
                failures.append(f"partition {key[0]} row {key[1]}: a write report without its close, packet or write")
                continue
            hop = close["hop"]
            expected = deadline.path(hop)
            first = packets.pop(key) - close["T"]
            write = writes.pop(key) - close["T"]
            slack = values["limit"] - values["elapsed"]
            if first != expected["first"]:
                failures.append(f"partition {key[0]} row {key[1]}: first beat in T + {first}, "
                                f"derived T + {expected['first']}")
            if not expected["earliest"] <= write <= expected["latest"]:
                failures.append(f"partition {key[0]} row {key[1]}: write in T + {write}, derived T + "
                                f"{expected['earliest']} to {expected['latest']}")
            if slack != expected["deadline"] - write:
                failures.append(f"partition {key[0]} row {key[1]}: watch slack {slack}, derived "
                                f"{expected['deadline'] - write}")
            entry = results.setdefault(hop, {"writes": 0, "slack": None, "wait": 0})
            entry["writes"] += 1
            entry["slack"] = slack if entry["slack"] is None else min(entry["slack"], slack)
            entry["wait"] = max(entry["wait"], write - expected["earliest"])
    if not results:
        sys.exit(f"FAIL {path}: no coefficient writes")
    for line in failures[:10]:
        print(f"  {line}")
    summary = ", ".join(f"hop {hop} {entry['writes']} writes, least slack {entry['slack']}, longest wait "
                        f"{entry['wait']}" for hop, entry in sorted(results.items()))
    print(f"monitor {path}: {len(failures)} off the derivation; {summary}")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/demapper_cluster_1_1.json")
    parser.add_argument("--latency", type=int, help="the matrix pipeline's latency, else read from the RTL")
    parser.add_argument("--latencies", type=int, nargs="+", default=[47, 48, 49, 50, 51])
    parser.add_argument("--minimum", type=int, default=2)
    parser.add_argument("--monitor", action="append", default=[], help="a bench run under the schedule monitor")
    arguments = parser.parse_args()

    schedule = Schedule(arguments.design)
    deadline = Deadline(schedule, arguments.latency)
    hops = sorted({schedule.hop_count(partition) for partition in range(schedule.partitions)})
    sides = {hop: [partition for partition in range(schedule.partitions) if schedule.hop_count(partition) == hop]
             for hop in hops}

    print(f"design {arguments.design}")
    print(f"matrix pipeline latency L = {deadline.latency}"
          + (" (from the RTL)" if arguments.latency is None else f" (given; the RTL gives {deadline.derived})"
             if deadline.derived is not None else " (given)"))
    print(f"sum's first beat at the matrix pipeline in T + {deadline.sum_fixed} + {deadline.sum_hops} h "
          "(stages of sum_spacing.py after the lane register)")
    for source, cycles, what in deadline.coefficient_stages:
        print(f"  {cycles!s:>2}  {what}: {source}")
    for source, what in deadline.sources:
        print(f"      {what}: {source}")
    print()
    print(f"path at L = {deadline.latency}, cycles after T")
    print("  hop  partitions  sum  first beat  last beat  write, earliest  write, latest  deadline  margin")
    for hop in hops:
        values = deadline.path(hop)
        print(f"  {hop:>3}  {','.join(map(str, sides[hop])):>10}  {values['sum']:>3}  {values['first']:>10}  "
              f"{values['last']:>9}  {values['earliest']:>15}  {values['latest']:>13}  {values['deadline']:>8}  "
              f"{values['margin']:>6}")

    print()
    print("margin in cycles at each hop for each L")
    print("  L   " + "  ".join(f"hop {hop}" for hop in hops))
    for latency in arguments.latencies:
        print(f"  {latency:<3} " + "  ".join(f"{deadline.path(hop, latency)['margin']:>5}" for hop in hops))
    worst = min(hops, key=lambda hop: deadline.path(hop, 0)["margin"])
    largest = deadline.path(worst, 0)["margin"] - arguments.minimum
    slope = deadline.path(hops[0], 0)["margin"] - deadline.path(hops[1], 0)["margin"]
    print(f"margin = {deadline.path(hops[0], 0)['margin'] + slope * hops[0]} - {slope} h - L; the largest L that "
          f"leaves {arguments.minimum} cycles at every hop is {largest}, set by hop {worst}")

    passed = all(deadline.path(hop)["margin"] >= arguments.minimum for hop in hops)
    for path in arguments.monitor:
        passed &= check_monitor(deadline, path)
    least = min(deadline.path(hop)["margin"] for hop in hops)
    print(f"{'PASS' if passed else 'FAIL'} coefficient deadline: least margin {least} cycles at L = {deadline.latency}, "
          f"at least {arguments.minimum} required")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
