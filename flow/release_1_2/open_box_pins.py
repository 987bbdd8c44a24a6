#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some pins of instances left open and some modules left out.

usage: open_box_pins.py SOURCE COPY [--drop-module NAME]... INSTANCE/PIN...
"""
import argparse
import re


def instance_span(text, instance, source):
    name = re.escape(instance) if re.fullmatch(r"[A-Za-z_][\w$]*", instance) else r"\\" + re.escape(instance) + r"\s"
    match = re.search(r"^\s*[A-Za-z_][\w$]*\s+%s\s*\(" % name, text, re.MULTILINE)
    if not match:
        raise SystemExit("no instance %s in %s" % (instance, source))
    return match.end(), text.index(");", match.end())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("pins", nargs="*", metavar="INSTANCE/PIN")
    parser.add_argument("--drop-module", action="append", default=[])
    arguments = parser.parse_intermixed_args()
    text = open(arguments.source).read()

    # a module left out may be an empty black-box stub, with or without its attribute
    for module in arguments.drop_module:
        text = re.sub(r"(\(\*[^*]*\*\)\s*)?^module\s+%s\b.*?^endmodule\n?" % re.escape(module), "", text,
                      flags=re.MULTILINE | re.DOTALL)

    for item in arguments.pins:
        instance, _, pin = item.rpartition("/")
        start, end = instance_span(text, instance, arguments.source)
        body, count = re.subn(r"\.%s\s*\((?:[^(){}]|\{[^}]*\})*\)" % re.escape(pin), ".%s()" % pin,
                              text[start:end], count=1)
        if not count:
            raise SystemExit("instance %s has no pin %s in %s" % (instance, pin, arguments.source))
        text = text[:start] + body + text[end:]

    open(arguments.copy, "w").write(text)


if __name__ == "__main__":
    main()
