#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into inner wires.

usage: drop_outputs.py NETLIST COPY PORT...
"""
import re
import sys


def main():
    source, copy, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header = re.sub(r"\s*\b%s\b,?" % re.escape(port), "", header, count=1)
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body,
                              count=1, flags=re.MULTILINE)
        if not count:
            sys.exit("no output port %s in %s" % (port, source))
    header = re.sub(r",(\s*)\)", r"\1)", header)
    open(copy, "w").write(header + body)


if __name__ == "__main__":
    main()
