import re

OUTPUT_PINS = {"QN", "Q", "Y", "GCLK", "H", "L", "CON", "SN"}
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV)")
STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def bits(net):
    # a concatenation lists its bits from the highest down
    if not net.startswith("{"):
        return [net]
    return [bit.strip() for bit in net.strip("{}").split(",")][::-1]


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.driver = {}
        for match in STATEMENT.finditer(open(path).read()):
            cell, name = match.group(1), match.group(2).strip()
            if cell in KEYWORDS:
                continue
            pins = {pin.group(1): pin.group(2).strip() for pin in PIN.finditer(match.group(3))}
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin, 0)
                elif pin == "scan_out":
                    for index, bit in enumerate(bits(net)):
                        self.driver[bit] = (name, pin, index)

    # the chain from scan_out[chain] back to scan_in[chain]: flip-flops, lockup latches and the hardened blocks it
    # passes, with the block's chain, in shift order
    def chain(self, chain):
        stages = []
        net = f"scan_out[{chain}]"
        while net in self.driver:
            name, pin, index = self.driver[net]
            cell, pins = self.instances[name]
            if cell.startswith("SDF"):
                stages.append(("flop", name))
                net = pins["SI"]
            elif cell.startswith("DLL"):
                stages.append(("latch", name))
                net = pins["D"]
            elif PASS_THROUGH.match(cell):
                net = pins["A"]
            elif pin == "scan_out":
                stages.append(("block", f"{name}:{index}"))
                net = bits(pins["scan_in"])[index]
            else:
                break
        if net != f"scan_in[{chain}]":
            raise ValueError(f"chain {chain} does not reach scan_in[{chain}], it stops at {net}")
        return stages[::-1]


# lockup latches of each cluster chain, the top's own and those of the partition chains that it passes
def cluster_lockup_latches(top_path, partition_path, chains):
    top = Netlist(top_path)
    partition = Netlist(partition_path)
    partition_latches = {}
    counts = []
    for chain in range(chains):
        count = 0
        for kind, name in top.chain(chain):
            if kind == "latch":
                count += 1
            elif kind == "block":
                index = int(name.rsplit(":", 1)[1])
                if index not in partition_latches:
                    partition_latches[index] = sum(kind == "latch" for kind, _ in partition.chain(index))
                count += partition_latches[index]
        counts.append(count)
    return counts
