#!/usr/bin/env python3
"""Find nets of a routed netlist that carry a given function of its registers.

Register outputs, ports and macro outputs are set from random patterns, the
combinational cells are evaluated from their Liberty functions, and every net
whose values equal a target function (or its complement) over all patterns is
printed. A target is a Python expression over register values, each written
as r['NAME'] with NAME a register instance without its mapping suffix, and
ports as p['NAME']. Registers in a target get the bias given with --bias, so
that rare decodes are still seen often.
"""

import argparse
import gzip
import random
import re
import sys


def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = match.group(1)
            start = match.end()
            end = text.find("\n  cell", start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                segment = body[pin.end():pin.end() + 3000]
                direction = re.search(r"direction\s*:\s*(\w+)", segment)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", segment.split("pin (")[0])
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = function.group(1)
            sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
            functions[name] = (pins, sequential)
    return functions


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Z][A-Za-z0-9_]*)\b", r"v['\1']", expression).strip()


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    body = text[text.find(");") + 2:]
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((left.strip(), right.strip()))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"unparsed statement: {statement[:120]}")
        master, name, pins = match.groups()
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            if pin.group(2).strip():
                connections[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances.append((master, name.lstrip("\\"), connections))
    return instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--target", action="append", required=True, help="NAME=EXPRESSION")
    parser.add_argument("--bias", action="append", default=[], help="REGISTER_PATTERN=PROBABILITY_OF_1")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    functions = read_liberty(arguments.liberty)
    instances, assigns = read_netlist(arguments.netlist)
    width = arguments.patterns
    mask = (1 << width) - 1
    generator = random.Random(arguments.seed)
    biases = [(re.compile(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*")), float(probability))
              for pattern, probability in (bias.split("=") for bias in arguments.bias)]

    def random_word(name):
        probability = 0.5
        for pattern, value in biases:
            if pattern.fullmatch(name):
                probability = value
        word = 0
        for bit in range(width):
            if generator.random() < probability:
                word |= 1 << bit
        return word

    values = {"1'b0": 0, "1'b1": mask}
    registers = {}
    ports = {}
    gates = []
    for master, name, connections in instances:
        pins, sequential = functions.get(master, ({}, True))
        if master.startswith("TIELO"):
            for pin, net in connections.items():
                values[net] = 0
        elif master.startswith("TIEHI"):
            for pin, net in connections.items():
                values[net] = mask
        elif sequential or not pins:
            state = random_word(re.sub(r"\$.*$", "", name))
            registers[re.sub(r"\$.*$", "", name)] = state
            for pin, net in connections.items():
                if pin in ("QN",):
                    values[net] = ~state & mask
                elif pin in ("Q",):
                    values[net] = state
                elif pin not in ("D", "SI", "SE", "CLK", "RESETN", "SETN", "ENA", "GCLK") and master.startswith("fake"):
                    values.setdefault(net, random_word(net))
        else:
            gates.append((master, name, connections, pins))

    driven = {net for _, _, connections, pins in gates for pin, net in connections.items() if pin in pins}

    def value_of(net):
        if net not in values and net not in driven:
            values[net] = random_word(net)
            ports[net] = values[net]
        return values.get(net)

    for left, right in assigns:
        driven.add(left)

    compiled = {}
    pending = gates
    while pending:
        remaining = []
        for gate in pending:
            master, name, connections, pins = gate
            inputs = {pin: value_of(net) for pin, net in connections.items() if pin not in pins}
            if any(value is None for value in inputs.values()):
                remaining.append(gate)
                continue
            for pin, function in pins.items():
                if pin in connections:
                    code = compiled.setdefault((master, pin), compile(python_expression(function), master, "eval"))
                    values[connections[pin]] = eval(code, {}, {"v": inputs}) & mask
        for left, right in assigns:
            if left not in values and value_of(right) is not None:
                values[left] = values[right]
        if len(remaining) == len(pending):
            raise SystemExit(f"{len(remaining)} gates never evaluated (loop or undriven input), e.g. {remaining[0][1]}")
        pending = remaining

    for target in arguments.target:
        label, expression = target.split("=", 1)
        word = eval(expression, {}, {"r": registers, "p": ports, "mask": mask}) & mask
        ones = bin(word).count("1")
        print(f"target {label}: {ones} of {width} patterns are 1")
        if ones in (0, width):
            print(f"target {label} is constant over the patterns; adjust the bias")
            sys.exit(1)
        for net, value in sorted(values.items()):
            if value == word:
                print(f"  {label} = {net}")
            elif value == ~word & mask:
                print(f"  {label} = ~{net}")


if __name__ == "__main__":
    main()
