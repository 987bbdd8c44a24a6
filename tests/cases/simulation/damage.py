#!/usr/bin/env python3
import argparse
import os
import re

OUTPUT_PINS = {"QN", "Q", "Y", "GCLK", "H", "L", "CON", "SN"}
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV)")
STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)", re.S)


# cells of a flat netlist module, with the span of each pin's net
def parse_instances(text):
    instances = {}
    for match in STATEMENT.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin in PIN.finditer(match.group(3)):
            start = match.start(3) + pin.start(2)
            end = match.start(3) + pin.end(2)
            pins[pin.group(1)] = (start, end, pin.group(2).strip())
        instances[name] = (cell, pins)
    return instances


def bits(net):
    # a concatenation lists its bits from the highest down
    if not net.startswith("{"):
        return [net]
    return [bit.strip() for bit in net.strip("{}").split(",")][::-1]


def drivers(instances):
    driven = {}
    for name, (cell, pins) in instances.items():
        for pin, (_, _, net) in pins.items():
            if pin in OUTPUT_PINS:
                driven[net] = (name, pin)
            elif pin == "scan_out":
                for index, bit in enumerate(bits(net)):
                    driven[bit] = (name, f"scan_out[{index}]")
    return driven


def source_flop(instances, driven, net):
    # the flip-flop behind a net, through buffers and inverters
    while net in driven:
        name, _ = driven[net]
        cell, pins = instances[name]
        if cell.startswith(("SDF", "DFF")):
            return name
        if not PASS_THROUGH.match(cell):
            break
        net = pins["A"][2]
    raise SystemExit(f"no flip-flop found behind {net}")


def chain_segments(instances, driven, chain):
    # the scan flip-flops of one chain in shift order, cut where the chain passes through a hardened block
    segments = [[]]
    net = f"scan_out[{chain}]"
    while net in driven:
        name, pin = driven[net]
        cell, pins = instances[name]
        if cell.startswith("SDF"):
            segments[-1].append(name)
            net = pins["SI"][2]
        elif cell.startswith("DLL"):
            net = pins["D"][2]
        elif PASS_THROUGH.match(cell):
            net = pins["A"][2]
        elif pin.startswith("scan_out["):
            segments.append([])
            net = bits(pins["scan_in"][2])[int(pin[len("scan_out["):-1])]
        else:
            break
    if net != f"scan_in[{chain}]":
        raise SystemExit(f"chain {chain} does not reach scan_in[{chain}], it stops at {net}")
    return [segment[::-1] for segment in segments[::-1]]


def splice(text, span, value):
    start, end, _ = span
    return text[:start] + value + text[end:]


def scan_skip(arguments):
    text = open(arguments.netlist).read()
    instances = parse_instances(text)
    flops = max(chain_segments(instances, drivers(instances), arguments.chain), key=len)
    position = len(flops) // 2
    skipped, follower = flops[position], flops[position + 1]
    skipped_input = instances[skipped][1]["SI"][2]
    text = splice(text, instances[follower][1]["SI"], skipped_input)
    open(arguments.out, "w").write(text)
    print(f"chain {arguments.chain}: flop {position + 1} of {len(flops)} in this netlist ({skipped}) is left out")


def lockup_bypass(arguments):
    text = open(arguments.netlist).read()
    instances = parse_instances(text)
    if instances.get(arguments.latch, ("",))[0][:3] != "DLL":
        raise SystemExit(f"no lockup latch {arguments.latch} in {arguments.netlist}")
    pins = instances[arguments.latch][1]

    # the scan flip-flop that the latch feeds, through any buffers that the layout added
    driven = drivers(instances)
    followers = []
    for name, (cell, follower_pins) in instances.items():
        if "SI" not in follower_pins:
            continue
        net = follower_pins["SI"][2]
        while net in driven and PASS_THROUGH.match(instances[driven[net][0]][0]):
            net = instances[driven[net][0]][1]["A"][2]
        if net == pins["Q"][2]:
            followers.append(name)
    if len(followers) != 1:
        raise SystemExit(f"{arguments.latch} feeds {len(followers)} scan inputs, not one")
    text = splice(text, instances[followers[0]][1]["SI"], pins["D"][2])
    open(arguments.out, "w").write(text)
    print(f"lockup latch {arguments.latch} is bypassed: {followers[0]} takes its scan input from the flop before it")


def hold_flop(arguments):
    text = open(arguments.netlist).read()
    instances = parse_instances(text)
    flop = source_flop(instances, drivers(instances), arguments.port)
    pins = instances[flop][1]
    text = splice(text, pins["D"], pins["QN"][2])
    open(arguments.out, "w").write(text)
    print(f"{arguments.port}: flop {flop} takes its own output, so no reset reaches it")


def stuck_bit(arguments):
    text = open(arguments.model).read()
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    module = header.group(1)
    ports = re.findall(r"(input|output)\s+(?:wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)", header.group(2))
    widths = {name: width for _, width, name in ports}
    if arguments.port not in widths:
        raise SystemExit(f"{module} has no port {arguments.port}")
    declarations = ",\n".join(f"  {direction} wire {width + ' ' if width else ''}{name}" for direction, width, name in ports)
    connections = ",\n".join(f"    .{name} ({'intact' if name == arguments.port else name})" for _, _, name in ports)
    target = arguments.instance
    wrapper = f"""
module {module} (
{declarations}
);

  string path;
  string name;
  logic stuck;
  logic {widths[arguments.port]} intact;

  // only the instance whose hierarchical name ends in the target is damaged; the escapes and spaces of a flat
  // netlist's names are dropped first
  initial begin
    path = $sformatf("%m");
    name = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] != "\\\\" && path[index] != " ") begin
        name = {{name, path.substr(index, index)}};
      end
    end
    stuck = name.len() >= {len(target)} && name.substr(name.len() - {len(target)}, name.len() - 1) == "{target}";
    if (stuck) begin
      $display("damage: bit {arguments.bit} of {arguments.port} stuck at 1 in %s", name);
    end
  end

  {module}_intact u_intact (
{connections}
  );

  assign {arguments.port} = intact | ({{{{($bits(intact) - 1){{1'b0}}}}, stuck}} << {arguments.bit});

endmodule
"""
    renamed = re.sub(rf"\bmodule\s+{module}\b", f"module {module}_intact", text, count=1)
    open(arguments.out, "w").write(renamed + wrapper)
    print(f"{module}: bit {arguments.bit} of {arguments.port} reads 1 in {target}")


def chain_table(arguments):
    lines = open(arguments.table).read().split("\n")
    header = lines[0].split("\t")
    for number, line in enumerate(lines[1:], 1):
        row = dict(zip(header, line.split("\t")))
        if row.get("chain") != str(arguments.chain):
            continue
        if arguments.lockups:
            row["lockup_latches"] = str(int(row["lockup_latches"]) + arguments.lockups)
            change = f"{row['lockup_latches']} lockup latches"
        else:
            segments = row["segments"].split()
            places = [segment.rsplit(":", 1)[0] for segment in segments]
            if arguments.segment not in places:
                break
            index = places.index(arguments.segment)
            length = int(segments[index].rsplit(":", 1)[1]) + arguments.add
            segments[index] = f"{arguments.segment}:{length}"
            row["segments"] = " ".join(segments)
            row["flip_flops"] = str(int(row["flip_flops"]) + arguments.add)
            change = f"{length} flip-flops in {arguments.segment}"
        lines[number] = "\t".join(row[column] for column in header)
        open(arguments.out, "w").write("\n".join(lines))
        print(f"chain {arguments.chain}: described with {change}")
        return
    raise SystemExit(f"no chain {arguments.chain} or segment {arguments.segment} in {arguments.table}")


def tap_table(arguments):
    text = open(arguments.table).read()
    row = re.compile(rf"^({arguments.register}\s+[01]+\s+)(\d+)$", re.M)
    match = row.search(text)
    if not match:
        raise SystemExit(f"no row for {arguments.register} in {arguments.table}")
    open(arguments.out, "w").write(row.sub(rf"\g<1>{arguments.length}", text, count=1))
    print(f"{arguments.register}: described with length {arguments.length}, not {match.group(2)}")


# damaged copies of a netlist, memory model or hand-off description, made at run time from the current ones
parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("scan-skip", help="leave one flip-flop out of a chain")
command.add_argument("netlist")
command.add_argument("out")
command.add_argument("--chain", type=int, required=True)
command.set_defaults(run=scan_skip)
command = commands.add_parser("lockup-bypass", help="take one lockup latch out of its chain")
command.add_argument("netlist")
command.add_argument("out")
command.add_argument("--latch", required=True)
command.set_defaults(run=lockup_bypass)
command = commands.add_parser("hold-flop", help="feed the flip-flop behind an output from its own output")
command.add_argument("netlist")
command.add_argument("out")
command.add_argument("--port", required=True)
command.set_defaults(run=hold_flop)
command = commands.add_parser("stuck-bit", help="a memory model with one read bit stuck at 1 in one instance")
command.add_argument("model")
command.add_argument("out")
command.add_argument("--instance", required=True)
command.add_argument("--port", required=True)
command.add_argument("--bit", type=int, required=True)
command.set_defaults(run=stuck_bit)
command = commands.add_parser("chain-table", help="a chain table with one segment longer than it is, or more lockup latches")
command.add_argument("table")
command.add_argument("out")
command.add_argument("--chain", type=int, required=True)
command.add_argument("--segment", help="the segment to lengthen")
command.add_argument("--add", type=int, default=1)
command.add_argument("--lockups", type=int, default=0, help="lockup latches to add instead")
command.set_defaults(run=chain_table)
command = commands.add_parser("tap-table", help="a TAP description with one wrong register length")
command.add_argument("table")
command.add_argument("out")
command.add_argument("--register", required=True)
command.add_argument("--length", type=int, required=True)
command.set_defaults(run=tap_table)
arguments = parser.parse_args()
source = getattr(arguments, "netlist", None) or getattr(arguments, "model", None) or arguments.table
if not os.path.isfile(source):
    raise SystemExit(f"{source} is missing")
arguments.run(arguments)
