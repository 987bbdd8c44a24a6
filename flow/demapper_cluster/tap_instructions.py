#!/usr/bin/env python3
import argparse
import re

TITLE = "demapper_cluster TAP, IEEE 1149.1, one device on the chip's TDI-TDO chain"
WRITER = "written by flow/demapper_cluster/tap_instructions.py from rtl/top"
TABLE_HEADER = "instruction  code  data register length"
IDCODE_FIELDS = re.compile(r"IDCODE: version (\d+) \[31:28\], part 0x([0-9A-F]{4}) \[27:12\], "
                           r"manufacturer \[11:1\] from (\w+), \[0\] = 1")

# registers that IEEE 1149.1 names, with their fixed lengths, and the BSDL names of the registers behind each instruction
STANDARD_LENGTHS = {"BYPASS": 1, "DEVICE_ID": 32}
BSDL_REGISTER = {"IDCODE": "DEVICE_ID", "BYPASS": "BYPASS"}


def localparams(path):
    values = {}
    for name, width, base, digits in re.findall(r"localparam\s+logic\s*\[(?:\d+):0\]\s*(\w+)\s*=\s*(\d+)'([bh])(\w+)",
                                                open(path).read()):
        values[name] = (int(width), int(digits, 2 if base == "b" else 16))
    return values


def register_length(path, name="shift_value"):
    match = re.search(r"logic\s*\[(\d+):0\]\s*" + name + r"\b", open(path).read())
    return int(match.group(1)) + 1 if match else 1


def from_rtl(top):
    codes = localparams(f"{top}/tap_controller.sv")
    identity = localparams(f"{top}/tap_idcode_register.sv")
    width = codes["IDCODE"][0]
    return {
        "width": width,
        "capture": format(codes["IR_CAPTURE"][1], f"0{width}b"),
        "reset": "IDCODE",
        "default": "BYPASS",
        "registers": [
            ("IDCODE", format(codes["IDCODE"][1], f"0{width}b"), register_length(f"{top}/tap_idcode_register.sv")),
            ("BIST_CTRL", format(codes["BIST_CTRL"][1], f"0{width}b"), 1),
            ("BIST_STATUS", format(codes["BIST_STATUS"][1], f"0{width}b"),
             register_length(f"{top}/tap_bist_status_register.sv")),
            ("BYPASS", "1" * width, 1),
        ],
        "version": identity["VERSION"][1],
        "part": identity["PART_NUMBER"][1],
        "strap": "idcode_manufacturer",
    }


def write_text(description, path):
    width = description["width"]
    lines = [
        TITLE,
        WRITER,
        f"instruction register: {width} bits, captures {description['capture']}, "
        f"reset selects {description['reset']}",
        "",
        TABLE_HEADER,
    ]
    for name, code, length in description["registers"]:
        lines.append(f"{name:<12} {code}  {length}")
    lines += [
        "",
        f"every code not listed selects {description['default']}",
        f"IDCODE: version {description['version']} [31:28], part 0x{description['part']:04X} [27:12], "
        f"manufacturer [11:1] from {description['strap']}, [0] = 1",
        "BIST_CTRL: bit 0 is bist_run to every partition, updated on Update-DR, cleared in Test-Logic-Reset",
        "BIST_STATUS: [7:0] done of partitions 0 to 7, [87:8] fail flags, partition p's flag f at bit 8 + 10 p + f",
        "TDO and tdo_en change on the falling edge of TCK; tdo_en is high in Shift-IR and Shift-DR",
    ]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


# the reader takes every line or stops, so that a description the benches read is never half understood
def read_text(path):
    description = {"registers": []}
    lines = open(path).read().split("\n")
    if lines[-1] == "":
        lines.pop()
    in_table = False
    for number, line in enumerate(lines, 1):
        if number == 1 and line == TITLE or line == WRITER:
            continue
        if line == "":
            in_table = False
            continue
        if line == TABLE_HEADER:
            in_table = True
            continue
        match = re.fullmatch(r"(\w+)\s+([01]+)\s+(\d+)", line)
        if in_table and match:
            description["registers"].append((match.group(1), match.group(2), int(match.group(3))))
            continue
        match = re.fullmatch(r"instruction register: (\d+) bits, captures ([01]+), reset selects (\w+)", line)
        if match:
            description.update(width=int(match.group(1)), capture=match.group(2), reset=match.group(3))
            continue
        match = re.fullmatch(r"every code not listed selects (\w+)", line)
        if match:
            description["default"] = match.group(1)
            continue
        match = IDCODE_FIELDS.fullmatch(line)
        if match:
            description.update(version=int(match.group(1)), part=int(match.group(2), 16), strap=match.group(3))
            continue
        match = re.fullmatch(r"(\w+): .+", line)
        if match and match.group(1) in {name for name, _, _ in description["registers"]}:
            continue
        if line.startswith("TDO and tdo_en "):
            continue
        raise ValueError(f"{path}, line {number}: not understood: {line}")

    for key in ("width", "capture", "reset", "default", "version", "part"):
        if key not in description:
            raise ValueError(f"{path}: no {key}")
    width = description["width"]
    names = [name for name, _, _ in description["registers"]]
    codes = [code for _, code, _ in description["registers"]]
    if len(description["capture"]) != width:
        raise ValueError(f"{path}: the capture value {description['capture']} is not {width} bits")
    for name, code, length in description["registers"]:
        if len(code) != width:
            raise ValueError(f"{path}: {name} has code {code}, not {width} bits")
        if length < 1:
            raise ValueError(f"{path}: {name} has length {length}")
    if len(set(names)) != len(names) or len(set(codes)) != len(codes):
        raise ValueError(f"{path}: an instruction or a code is listed twice")
    for name in (description["reset"], description["default"], "IDCODE", "BYPASS"):
        if name not in names:
            raise ValueError(f"{path}: {name} is not listed")
    return description


def unlisted_codes(description):
    listed = {code for _, code, _ in description["registers"]}
    width = description["width"]
    return [format(value, f"0{width}b") for value in range(1 << width) if format(value, f"0{width}b") not in listed]


def bsdl_string(items, indent="  "):
    return " &\n".join(f'{indent}"{item}"' for item in items)


def write_bsdl(description, path, entity="demapper_cluster"):
    width = description["width"]
    registers = description["registers"]
    name_width = max(len(name) for name, _, _ in registers)
    opcodes = []
    for name, code, _ in registers:
        codes = [code] + (unlisted_codes(description) if name == description["default"] else [])
        opcodes.append(f"{name:<{name_width}} ({', '.join(codes)})")
    accesses = []
    for name, _, length in registers:
        register = BSDL_REGISTER.get(name, name)
        sized = register if register in STANDARD_LENGTHS else f"{register}[{length}]"
        accesses.append(f"{sized:<{name_width + 5}} ({name})")
    part = format(description["part"], "016b")
    version = format(description["version"], "04b")
    fields = [(f'"{version}" &', "version"), (f'"{part}" &', f"part number 0x{description['part']:04X}"),
              (f'"{"X" * 11}" &', f"manufacturer, from {description['strap']}"), ('"1";', "always 1")]
    identity = "\n".join(f"  {value:<22}-- {comment}" for value, comment in fields)

    text = f"""-- {entity} TAP: a fragment of IEEE 1149.1 attributes for the chip's BSDL, not a whole description
-- {WRITER}
-- the chip's description gives the entity, its ports, package and boundary register, and puts the chip's
-- entity name in place of {entity}
-- the manufacturer field of the IDCODE register comes from the strap {description['strap']} and is
-- shown as X, because the chip sets it

attribute INSTRUCTION_LENGTH of {entity} : entity is {width};

attribute INSTRUCTION_OPCODE of {entity} : entity is
{bsdl_string([item + ', ' for item in opcodes[:-1]] + opcodes[-1:])};

attribute INSTRUCTION_CAPTURE of {entity} : entity is "{description['capture']}";

attribute IDCODE_REGISTER of {entity} : entity is
{identity}

attribute REGISTER_ACCESS of {entity} : entity is
{bsdl_string([item + ', ' for item in accesses[:-1]] + accesses[-1:])};
"""
    with open(path, "w") as output:
        output.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl_dir")
    parser.add_argument("output", nargs="?", help="the instruction description as text")
    parser.add_argument("--bsdl", help="the same as a BSDL fragment")
    arguments = parser.parse_args()
    if not arguments.output and not arguments.bsdl:
        parser.error("nothing to write")

    description = from_rtl(arguments.rtl_dir)
    if arguments.output:
        write_text(description, arguments.output)
        if read_text(arguments.output) != description:
            raise SystemExit(f"{arguments.output} does not read back as written")
    if arguments.bsdl:
        write_bsdl(description, arguments.bsdl)


if __name__ == "__main__":
    main()
