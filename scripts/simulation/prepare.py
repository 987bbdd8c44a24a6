#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "flow" / "demapper_cluster"))
import netlist_chains  # noqa: E402
import tap_instructions  # noqa: E402

CHAINS = 8
PARTITIONS = 8
TOP = PARTITIONS
CHAIN_TABLE_COLUMNS = ["chain", "scan_in", "scan_out", "flip_flops", "lockup_latches", "segments"]

parser = argparse.ArgumentParser()
parser.add_argument("--check", required=True)
parser.add_argument("--out", required=True, help="the file list to write")
parser.add_argument("--sources", nargs="+", required=True, help="benches, netlists and models, in order")
parser.add_argument("--cells", required=True, help="the file list of the cell models")
parser.add_argument("--chains", nargs="*", default=[], metavar="PREFIX=TSV",
                    help="chain lengths of a scan description as +PREFIXi=length")
parser.add_argument("--chain-table", metavar="TSV", help="the hand-off's chain table, as scan_chain_table_pkg")
parser.add_argument("--chain-netlists", nargs=2, metavar=("TOP", "PARTITION"),
                    help="the netlists whose chains give the lockup latches that the table must match")
parser.add_argument("--tap-table", metavar="TXT", help="the hand-off's TAP instructions, as tap_description_pkg")
arguments = parser.parse_args()
out_dir = pathlib.Path(arguments.out).parent


def fail(message):
    raise SystemExit(f"FAIL {arguments.check}: {message}")


def require(path):
    if not pathlib.Path(path).is_file():
        fail(f"{path} is missing")


def array(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def chain_table_package(path, netlists):
    require(path)
    with open(path) as handle:
        table = csv.DictReader(handle, delimiter="\t")
        if table.fieldnames != CHAIN_TABLE_COLUMNS:
            fail(f"{path} has the columns {table.fieldnames}, not {CHAIN_TABLE_COLUMNS}")
        rows = list(table)
    if sorted(int(row["chain"]) for row in rows) != list(range(CHAINS)):
        fail(f"{path} describes chains {[row['chain'] for row in rows]}, not 0 to {CHAINS - 1}")
    rows.sort(key=lambda row: int(row["chain"]))

    scan_in, scan_out, flip_flops, latches, places, lengths = [], [], [], [], [], []
    for row in rows:
        chain = row["chain"]
        ports = [re.fullmatch(rf"{name}\[(\d+)\]", row[name]) for name in ("scan_in", "scan_out")]
        if not all(ports):
            fail(f"{path}, chain {chain}: ports {row['scan_in']} and {row['scan_out']} are not bits of scan_in and scan_out")
        scan_in.append(int(ports[0].group(1)))
        scan_out.append(int(ports[1].group(1)))
        flip_flops.append(int(row["flip_flops"]))
        latches.append(int(row["lockup_latches"]))

        # each partition and the top's share exactly once, and chain i of a partition in cluster chain i
        chain_places, chain_lengths = [], []
        for segment in row["segments"].split():
            match = re.fullmatch(r"(?:gen_partition\[(\d)\]\.u_partition|(top)):(\d+)", segment)
            if not match:
                fail(f"{path}, chain {chain}: segment {segment} not understood")
            chain_places.append(TOP if match.group(2) else int(match.group(1)))
            chain_lengths.append(int(match.group(3)))
        if sorted(chain_places) != list(range(PARTITIONS + 1)):
            fail(f"{path}, chain {chain}: the segments do not pass every partition and the top once")
        places.append(array(chain_places))
        lengths.append(array(chain_lengths))
    if sorted(scan_in) != list(range(CHAINS)) or sorted(scan_out) != list(range(CHAINS)):
        fail(f"{path}: the chains do not take every scan_in and scan_out bit once")

    # a lockup latch adds no depth, so the shift can't count them; they are counted on the netlists' chains instead
    if not netlists:
        fail("no netlists to count the lockup latches on")
    for netlist in netlists:
        require(netlist)
    try:
        found = netlist_chains.cluster_lockup_latches(*netlists, CHAINS)
    except ValueError as error:
        fail(str(error))

    text = f"""// written by scripts/simulation/prepare.py from {path}
package scan_chain_table_pkg;

  localparam int CHAINS = {CHAINS};
  localparam int SEGMENTS = {PARTITIONS + 1};
  localparam int TOP = {TOP};

  localparam int SCAN_IN_BIT [CHAINS] = {array(scan_in)};
  localparam int SCAN_OUT_BIT [CHAINS] = {array(scan_out)};
  localparam int FLIP_FLOPS [CHAINS] = {array(flip_flops)};
  localparam int LOCKUP_LATCHES [CHAINS] = {array(latches)};
  // counted by prepare.py on the chains of {' and '.join(netlists)}
  localparam int LOCKUP_LATCHES_FOUND [CHAINS] = {array(found)};
  localparam int SEGMENT_PLACE [CHAINS][SEGMENTS] = '{{
    {(',' + chr(10) + '    ').join(places)}
  }};
  localparam int SEGMENT_LENGTH [CHAINS][SEGMENTS] = '{{
    {(',' + chr(10) + '    ').join(lengths)}
  }};

endpackage
"""
    package = out_dir / "scan_chain_table_pkg.sv"
    package.write_text(text)
    return package


def tap_description_package(path):
    require(path)
    try:
        description = tap_instructions.read_text(path)
    except ValueError as error:
        fail(str(error))
    width = description["width"]
    registers = {name: (code, length) for name, code, length in description["registers"]}
    for name in ("IDCODE", "BIST_CTRL", "BIST_STATUS", "BYPASS"):
        if name not in registers:
            fail(f"{path} lists no {name}, which the bench uses")
    names = [name for name, _, _ in description["registers"]]

    def code(value):
        return f"{width}'b{value}"

    lines = [
        f"// written by scripts/simulation/prepare.py from {path}",
        "package tap_description_pkg;",
        "",
        f"  localparam int IR_LENGTH = {width};",
        f"  localparam logic [IR_LENGTH-1:0] IR_CAPTURE = {code(description['capture'])};",
        f"  localparam logic [IR_LENGTH-1:0] RESET_INSTRUCTION = {code(registers[description['reset']][0])};",
        f"  localparam logic [3:0] VERSION = 4'd{description['version']};",
        f"  localparam logic [15:0] PART_NUMBER = 16'h{description['part']:04X};",
        "",
    ]
    for name in ("IDCODE", "BIST_CTRL", "BIST_STATUS", "BYPASS"):
        lines.append(f"  localparam logic [IR_LENGTH-1:0] {name} = {code(registers[name][0])};")
        lines.append(f"  localparam int {name}_LENGTH = {registers[name][1]};")
    lines += [
        "",
        f"  localparam int REGISTERS = {len(names)};",
        f"  localparam string REGISTER_NAME [REGISTERS] = {array(chr(34) + name + chr(34) for name in names)};",
        f"  localparam logic [IR_LENGTH-1:0] REGISTER_CODE [REGISTERS] = "
        f"{array(code(registers[name][0]) for name in names)};",
        f"  localparam int REGISTER_LENGTH [REGISTERS] = {array(registers[name][1] for name in names)};",
        "",
        "endpackage",
    ]
    package = out_dir / "tap_description_pkg.sv"
    package.write_text("\n".join(lines) + "\n")
    return package


out_dir.mkdir(parents=True, exist_ok=True)

# the chain lengths of each scan description as plusargs, the descriptions' packages, then the sources
lines = []
for item in arguments.chains:
    prefix, path = item.split("=", 1)
    require(path)
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    lengths = {int(row["chain"]): int(row["length"]) for row in rows}
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} describes chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    lines += [f"+{prefix}{chain}={lengths[chain]}" for chain in range(CHAINS)]

if arguments.chain_table:
    lines.append(str(chain_table_package(arguments.chain_table, arguments.chain_netlists).resolve()))
if arguments.tap_table:
    lines.append(str(tap_description_package(arguments.tap_table).resolve()))

for source in arguments.sources:
    require(source)
    lines.append(str(pathlib.Path(source).resolve()))
lines += ["-f", str(pathlib.Path(arguments.cells).resolve())]

pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
