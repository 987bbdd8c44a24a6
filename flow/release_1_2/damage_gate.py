#!/usr/bin/env python3
"""Copy a flat netlist with the full adder in front of one register made a half adder, its carry input left open.

usage: damage_gate.py NETLIST COPY PATTERN

The register is the first by name that matches PATTERN (fnmatch, on the instance name) and whose data pin a full
adder drives alone.
"""
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
FULL_ADDER = re.compile(r"^FAx1(_ASAP7_75t_[A-Z]+)$")


def main():
    source, copy, pattern = sys.argv[1:4]
    text = open(source).read()
    instances = []
    for match in INSTANCE.finditer(text):
        if match.group(2) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances.append((match, dict(PIN.findall(match.group(4)))))

    full_adders = {}
    connections = {}
    for match, pins in instances:
        if FULL_ADDER.match(match.group(2)):
            full_adders[pins.get("SN")] = (match, pins)
        for net in pins.values():
            connections[net] = connections.get(net, 0) + 1

    registers = sorted((match.group(3).lstrip("\\"), pins["D"]) for match, pins in instances
                       if "D" in pins and fnmatch.fnmatchcase(match.group(3).lstrip("\\"), pattern))
    for register, net in registers:
        if net not in full_adders or connections[net] != 2:
            continue
        gate, pins = full_adders[net]
        vt = FULL_ADDER.match(gate.group(2)).group(1)
        body = ", ".join(".%s(%s)" % (pin, wire) for pin, wire in pins.items() if pin != "CI")
        damaged = "%sHAxp5%s %s (%s);" % (gate.group(1), vt, gate.group(3), body)
        open(copy, "w").write(text[:gate.start()] + damaged + text[gate.end():])
        print("damaged: %s (%s) made HAxp5%s, the full adder in front of %s" % (gate.group(3), gate.group(2), vt,
                                                                             register))
        return
    sys.exit("no register matching %s in %s has a full adder alone on its data pin" % (pattern, source))


if __name__ == "__main__":
    main()
