#!/usr/bin/env python3
import argparse
import re


def localparams(path):
    values = {}
    for name, width, base, digits in re.findall(r"localparam\s+logic\s*\[(?:\d+):0\]\s*(\w+)\s*=\s*(\d+)'([bh])(\w+)",
                                                open(path).read()):
        values[name] = (int(width), int(digits, 2 if base == "b" else 16))
    return values


def register_length(path, name="shift_value"):
    match = re.search(r"logic\s*\[(\d+):0\]\s*" + name + r"\b", open(path).read())
    return int(match.group(1)) + 1 if match else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl_dir")
    parser.add_argument("output")
    arguments = parser.parse_args()
    top = arguments.rtl_dir

    codes = localparams(f"{top}/tap_controller.sv")
    identity = localparams(f"{top}/tap_idcode_register.sv")
    width = codes["IDCODE"][0]
    registers = [
        ("IDCODE", codes["IDCODE"][1], register_length(f"{top}/tap_idcode_register.sv")),
        ("BIST_CTRL", codes["BIST_CTRL"][1], 1),
        ("BIST_STATUS", codes["BIST_STATUS"][1], register_length(f"{top}/tap_bist_status_register.sv")),
        ("BYPASS", (1 << width) - 1, 1),
    ]
    capture = codes["IR_CAPTURE"][1]
    version = identity["VERSION"][1]
    part = identity["PART_NUMBER"][1]

    lines = [
        "demapper_cluster TAP, IEEE 1149.1, one device on the chip's TDI-TDO chain",
        f"instruction register: {width} bits, captures {capture:0{width}b}, reset selects IDCODE",
        "",
        "instruction  code  data register length",
    ]
    for name, code, length in registers:
        lines.append(f"{name:<12} {code:0{width}b}  {length}")
    lines += [
        "",
        "every code not listed selects BYPASS",
        f"IDCODE: version {version} [31:28], part 0x{part:04X} [27:12], manufacturer [11:1] from idcode_manufacturer, "
        "[0] = 1",
        "BIST_CTRL: bit 0 is bist_run to every partition, updated on Update-DR, cleared in Test-Logic-Reset",
        "BIST_STATUS: [7:0] done of partitions 0 to 7, [87:8] fail flags, partition p's flag f at bit 8 + 10 p + f",
        "TDO and tdo_en change on the falling edge of TCK; tdo_en is high in Shift-IR and Shift-DR",
    ]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
