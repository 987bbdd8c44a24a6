#!/usr/bin/env python3
import argparse
import re
import sys


def read_feeds(path):
    feeds = {"VDD": [], "VSS": []}
    with open(path) as table:
        for line in table:
            net, layer, x, y = line.split()
            feeds[net].append((layer, float(x), float(y)))
    return feeds


def format_sources(feeds):
    lines = []
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        points = [f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in feeds[net]]
        for start in range(0, len(points), 4):
            lines.append("  " + ", ".join(points[start:start + 4]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("feeds")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true", help="fail on a difference instead of rewriting")
    arguments = parser.parse_args()

    with open(arguments.config) as config:
        text = config.read()
    pattern = re.compile(r"^sources\.VDD = \[\n.*?^sources\.VSS = \[\n.*?^\]\n", re.S | re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"{arguments.config} has no sources.VDD and sources.VSS lists under [power]")
    sources = format_sources(read_feeds(arguments.feeds))
    if match.group(0) == sources:
        return
    if arguments.check:
        sys.exit(f"the power sources in {arguments.config} differ from {arguments.feeds}: "
                 "run make cluster-power-sources")
    with open(arguments.config, "w") as config:
        config.write(text[:match.start()] + sources + text[match.end():])
    print(f"rewrote the power sources in {arguments.config}")


if __name__ == "__main__":
    main()
