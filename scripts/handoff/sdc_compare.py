#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROLES = ("signoff", "handoff", "rereferenced")
ROW = re.compile(r"^(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
HEADER = re.compile(r"^(max_delay/setup|min_delay/hold) group \S.*$|^Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$|^-+$")
REFERENCE = re.compile(r"(-clock \[get_clocks \{([^}]+)\}\][^\n]*?-reference_pin \[get_pins \{)([^}]+)(\}\])")


class Unreadable(Exception):
    pass


def read_result(path):
    result = {"references": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] in ("setup", "hold"):
                result[words[0]] = float(words[1])
            elif len(words) == 5 and words[0] == "reference":
                clock, pin = words[1], words[2].strip("{}")
                if clock in result["references"]:
                    raise Unreadable(f"{path}: {clock} counts from more than one register")
                result["references"][clock] = pin
            else:
                raise Unreadable(f"{path}: a line that can't be read: {line.strip()}")
    if "setup" not in result or "hold" not in result:
        raise Unreadable(f"{path} gives no worst slack")
    return result


def read_endpoints(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or HEADER.match(text) or text == "No paths found.":
                continue
            row = ROW.match(text)
            if not row:
                raise Unreadable(f"{path}: a line that can't be read: {text}")
            name, slack = row.group(1), float(row.group(5))
            slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def read_run(path):
    run = read_result(os.path.join(path, "result.txt"))
    for side in ("setup", "hold"):
        run[f"{side}_endpoints"] = read_endpoints(os.path.join(path, f"{side}_endpoints.txt"))
    return run


def rereference(arguments):
    pins = read_result(arguments.reference)["references"]
    with open(arguments.handoff) as handle:
        text = handle.read()
    unknown = set()

    def swap(match):
        if match.group(2) not in pins:
            unknown.add(match.group(2))
            return match.group(0)
        return match.group(1) + pins[match.group(2)] + match.group(4)

    text, count = REFERENCE.subn(swap, text)
    if unknown or not count:
        sys.exit(f"the sign-off's constraints name no reference register of {', '.join(sorted(unknown)) or 'any clock'}")
    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


def compare(arguments):
    lines = []

    def figure(name, value, limit, passed):
        lines.append(f"{'handoff sdc ' + name:<32} {value:<70} {limit:<30} {'PASS' if passed else 'FAIL'}")

    for mode in arguments.modes:
        for corner in arguments.corners:
            run_dir = os.path.join(arguments.dir, f"{mode}_{corner}")
            try:
                runs = {role: read_run(os.path.join(run_dir, role)) for role in ROLES}
            except (Unreadable, OSError, ValueError) as error:
                figure(f"{mode} {corner}", f"could not be compared: {error}"[:70], "", False)
                continue
            signoff, handoff, rereferenced = (runs[role] for role in ROLES)

            # worst slack, with a wider allowance where the hand-off counts port budgets from other registers
            moved = sorted(clock for clock in set(signoff["references"]) | set(handoff["references"])
                           if signoff["references"].get(clock) != handoff["references"].get(clock))
            tolerance = arguments.reference_tolerance if moved else arguments.tolerance
            limit = f"within {tolerance} ps" + (f", other registers" if moved else "")
            for side in ("setup", "hold"):
                difference = handoff[side] - signoff[side]
                value = f"sign-off {signoff[side]:.3f} ps, hand-off {handoff[side]:.3f} ps ({difference:+.3f})"
                figure(f"{mode} {corner} {side}", value, limit, abs(difference) <= tolerance)

            # every endpoint, with the port budgets counted from the sign-off's own registers
            faults = []
            counts = []
            worst = (0.0, "")
            for side in ("setup", "hold"):
                expected = signoff[f"{side}_endpoints"]
                plain = handoff[f"{side}_endpoints"]
                swapped = rereferenced[f"{side}_endpoints"]
                counts.append(f"{len(expected)} {side}")
                if len(plain) != len(expected) or set(swapped) != set(expected):
                    faults.append(f"{side} {len(plain)} against {len(expected)}")
                for name in set(swapped) & set(expected):
                    difference = abs(swapped[name] - expected[name])
                    if difference > worst[0]:
                        worst = (difference, f"{side} {name}")
            if worst[0] > arguments.tolerance:
                faults.append(f"{worst[1]} differs by {worst[0]:.3f} ps")
            value = f"{' and '.join(counts)} endpoints, " + ("; ".join(faults) if faults else
                                                              f"slack within {worst[0]:.3f} ps")
            figure(f"{mode} {corner} endpoints", value, f"same set, within {arguments.tolerance} ps", not faults)

            for clock in moved:
                lines.append(f"note: {mode} {corner} {clock} budgets count from {signoff['references'].get(clock)} "
                             f"in the sign-off's constraints and from {handoff['references'].get(clock)} in the hand-off's")

    failed = sum(line.endswith("FAIL") for line in lines)
    figures = sum(line.endswith(("PASS", "FAIL")) for line in lines)
    lines.append(f"handoff sdc: {failed} of {figures} figures failed")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    swap = commands.add_parser("rereference")
    swap.add_argument("--handoff", required=True)
    swap.add_argument("--reference", required=True)
    swap.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--dir", required=True)
    check.add_argument("--modes", nargs="+", required=True)
    check.add_argument("--corners", nargs="+", required=True)
    check.add_argument("--tolerance", type=float, required=True)
    check.add_argument("--reference-tolerance", type=float, required=True)
    check.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return rereference(arguments) if arguments.command == "rereference" else compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
