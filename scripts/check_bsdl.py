#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "flow" / "demapper_cluster"))
import tap_instructions  # noqa: E402

REQUIRED = ("INSTRUCTION_LENGTH", "INSTRUCTION_OPCODE", "INSTRUCTION_CAPTURE", "IDCODE_REGISTER", "REGISTER_ACCESS")
STANDARD_LENGTHS = tap_instructions.STANDARD_LENGTHS


def strip_comments(text):
    lines = []
    for line in text.split("\n"):
        quoted = False
        for index, character in enumerate(line):
            if character == '"':
                quoted = not quoted
            elif not quoted and line.startswith("--", index):
                line = line[:index]
                break
        lines.append(line)
    return "\n".join(lines)


def attributes(text, failures):
    found = {}
    entities = set()
    for statement in strip_comments(text).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.fullmatch(r"attribute (\w+) of (\w+) ?: ?entity is (.+)", statement, re.I)
        if not match:
            failures.append(f"not understood: {statement[:80]}")
            continue
        name, entity, value = match.group(1).upper(), match.group(2), match.group(3)
        entities.add(entity)
        if re.fullmatch(r"\d+", value):
            found.setdefault(name, []).append(int(value))
        elif re.fullmatch(r'"[^"]*"( ?& ?"[^"]*")*', value):
            found.setdefault(name, []).append("".join(re.findall(r'"([^"]*)"', value)))
        else:
            failures.append(f"{name}: the value is neither an integer nor a string: {value[:60]}")
    if len(entities) > 1:
        failures.append(f"the attributes name {len(entities)} entities: {', '.join(sorted(entities))}")
    for name in REQUIRED:
        if len(found.get(name, [])) != 1:
            failures.append(f"{name} stands {len(found.get(name, []))} times, not once")
    return {name: values[0] for name, values in found.items() if len(values) == 1}


# "NAME (a, b), NAME (c)" into [(NAME, [a, b]), ...], every character taken
ITEM = re.compile(r"\s*(\w+(?:\[\d+\])?)\s*\(([^()]*)\)\s*(?:,|$)")


def groups(value, what, failures):
    items = []
    position = 0
    while position < len(value):
        match = ITEM.match(value, position)
        if not match or match.end() == position:
            failures.append(f"{what}: not understood from: {value[position:position + 40]}")
            break
        items.append((match.group(1), [item.strip() for item in match.group(2).split(",")]))
        position = match.end()
    return items


def check(path, instructions_path):
    failures = []
    values = attributes(open(path).read(), failures)
    width = values.get("INSTRUCTION_LENGTH")
    if not isinstance(width, int) or width < 2:
        failures.append(f"INSTRUCTION_LENGTH is {width}, not an integer of 2 or more")
        width = None

    opcodes = {}
    for name, codes in groups(values.get("INSTRUCTION_OPCODE", ""), "INSTRUCTION_OPCODE", failures):
        if name in opcodes:
            failures.append(f"INSTRUCTION_OPCODE: {name} stands twice")
        opcodes[name] = codes
        for code in codes:
            if not re.fullmatch(r"[01]+", code) or (width and len(code) != width):
                failures.append(f"INSTRUCTION_OPCODE: {name} has opcode {code}, not {width} bits of 0 and 1")
    every_code = [code for codes in opcodes.values() for code in codes]
    if len(set(every_code)) != len(every_code):
        failures.append("INSTRUCTION_OPCODE: an opcode selects two instructions")
    if width and "1" * width not in opcodes.get("BYPASS", []):
        failures.append(f"INSTRUCTION_OPCODE: BYPASS has no opcode {'1' * width}")

    capture = values.get("INSTRUCTION_CAPTURE", "")
    if not re.fullmatch(r"[01X]*01", capture) or (width and len(capture) != width):
        failures.append(f"INSTRUCTION_CAPTURE is {capture}, not {width} bits ending in 01")

    identity = values.get("IDCODE_REGISTER", "")
    if not re.fullmatch(r"[01X]{31}1", identity):
        failures.append(f"IDCODE_REGISTER is {identity}, not 32 bits of 0, 1 or X ending in 1")

    lengths = {}
    for register, names in groups(values.get("REGISTER_ACCESS", ""), "REGISTER_ACCESS", failures):
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", register)
        base, length = match.group(1), match.group(2)
        if length is None and base not in STANDARD_LENGTHS:
            failures.append(f"REGISTER_ACCESS: register {base} has no length")
        length = int(length) if length else STANDARD_LENGTHS.get(base)
        if base in STANDARD_LENGTHS and length != STANDARD_LENGTHS[base]:
            failures.append(f"REGISTER_ACCESS: {base} has length {length}, not {STANDARD_LENGTHS[base]}")
        for name in names:
            if name not in opcodes:
                failures.append(f"REGISTER_ACCESS: instruction {name} has no opcode")
            lengths[name] = length
    for name in opcodes:
        if name not in lengths:
            failures.append(f"REGISTER_ACCESS: instruction {name} has no register")

    # the fragment must say what the instruction description says, which the TAP simulation reads
    if instructions_path:
        description = tap_instructions.read_text(instructions_path)
        expected = {name: (code, length) for name, code, length in description["registers"]}
        for name in sorted(set(expected) | set(opcodes)):
            if name not in expected or name not in opcodes:
                failures.append(f"{name} stands in only one of the fragment and {instructions_path}")
                continue
            if opcodes[name][0] != expected[name][0] or lengths.get(name) != expected[name][1]:
                failures.append(f"{name}: opcode {opcodes[name][0]} and length {lengths.get(name)} in the fragment, "
                                f"{expected[name][0]} and {expected[name][1]} in {instructions_path}")
        unlisted = tap_instructions.unlisted_codes(description)
        if sorted(opcodes.get(description["default"], [])[1:]) != unlisted:
            failures.append(f"{description['default']} does not hold every unlisted opcode")
        if width != description["width"] or capture != description["capture"]:
            failures.append(f"instruction length {width} and capture {capture}, {description['width']} and "
                            f"{description['capture']} in {instructions_path}")
        fields = f"{description['version']:04b}{description['part']:016b}{'X' * 11}1"
        if identity != fields:
            failures.append(f"IDCODE_REGISTER is {identity}, {fields} from {instructions_path}")

    for failure in failures:
        print(f"FAIL bsdl: {failure}")
    if failures:
        return 1
    print(f"bsdl: {path} holds {len(values)} attributes, {len(opcodes)} instructions of {width} bits, "
          f"{len(every_code)} opcodes, every register with a length"
          + (f", as {instructions_path} describes" if instructions_path else ""))
    return 0


parser = argparse.ArgumentParser()
parser.add_argument("fragment", help="the BSDL fragment")
parser.add_argument("--instructions", help="tap_instructions.txt, which the fragment must agree with")
arguments = parser.parse_args()
for path in (arguments.fragment, arguments.instructions):
    if path and not pathlib.Path(path).is_file():
        print(f"FAIL bsdl: {path} is missing")
        sys.exit(1)
try:
    sys.exit(check(arguments.fragment, arguments.instructions))
except ValueError as error:
    print(f"FAIL bsdl: {error}")
    sys.exit(1)
