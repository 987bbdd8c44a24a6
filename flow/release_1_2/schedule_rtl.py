"""Terms of the window schedule and register stages of the sum and coefficient paths, read from the RTL of a
design description. Each stage is looked up in its module's text, so that RTL that moves a stage stops the
scripts rather than leaving a stale count."""

import json
import re
import sys


class Design:
    def __init__(self, description):
        with open(description) as source:
            self.files = json.load(source)["files"]
        self.texts = {}
        for path in self.files:
            with open(path) as source:
                self.texts[path] = strip_comments(source.read())

    def module_text(self, module):
        owners = [path for path, text in self.texts.items() if re.search(rf"^\s*module\s+{module}\b", text, re.M)]
        if len(owners) != 1:
            sys.exit(f"FAIL module {module} is defined in {len(owners)} files of the design, expected one")
        return owners[0], self.texts[owners[0]]

    def require(self, module, pattern, what):
        path, text = self.module_text(module)
        match = re.search(pattern, text, re.S)
        if not match:
            sys.exit(f"FAIL {what}: no match for /{pattern}/ in {path}")
        return path, match


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def python_expression(expression):
    # integer arithmetic, comparisons and one conditional, as the package's functions use them
    expression = expression.strip().rstrip(";")
    conditional = re.fullmatch(r"\((.+?)\)\s*\?\s*(.+?)\s*:\s*(.+)", expression)
    if conditional:
        test, yes, no = conditional.groups()
        return f"(({python_expression(yes)}) if ({python_expression(test)}) else ({python_expression(no)}))"
    if not re.fullmatch(r"[\w\s+\-*/()<>=!]+", expression):
        sys.exit(f"FAIL unparsed expression in the package: {expression}")
    return expression.replace("/", "//")


def package_text(design):
    owners = [path for path, text in design.texts.items() if re.search(r"^\s*package\s+demapper_pkg\b", text, re.M)]
    if len(owners) != 1:
        sys.exit(f"FAIL package demapper_pkg is defined in {len(owners)} files, expected one")
    return owners[0], design.texts[owners[0]]


def package_function(design, name, arguments):
    path, text = package_text(design)
    found = re.search(rf"function\s+automatic\s+int\s+{name}\s*\(([^)]*)\);\s*return\s+([^;]+);\s*endfunction", text)
    if not found:
        sys.exit(f"FAIL function {name} not found in {path}")
    declared = re.findall(r"input\s+int\s+(\w+)", found.group(1))
    if declared != arguments:
        sys.exit(f"FAIL function {name} in {path} takes {declared}, expected {arguments}")
    body = python_expression(found.group(2))
    source = f"{found.group(2).strip()} ({path})"
    return (lambda *values: eval(body, {"__builtins__": {}}, dict(zip(arguments, values)))), source


def package_constant(design, name):
    path, text = package_text(design)
    found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not found:
        sys.exit(f"FAIL localparam {name} not found in {path}")
    return int(found.group(1))


class Schedule:
    """Terms of the window schedule and the register stages from a beat on eq_data to the matrix pipeline."""

    def __init__(self, description):
        design = Design(description)
        self.design = design
        self.partitions = package_constant(design, "PARTITIONS")
        self.pairs = package_constant(design, "PAIRS")
        self.window = package_constant(design, "WINDOW_VECTORS")
        self.close_offset, self.close_source = package_function(design, "close_offset", ["partition", "pair"])
        self.hop_count, self.hop_source = package_function(design, "hop_count", ["partition"])
        self.sources = []

        # slot geometry: a partition takes the beats whose count modulo 4 is partition_id[1:0], pair beat[4:2]
        self.note("frame_schedule", r"slot_next <= beat\[1:0\] \+ 2'd1 == partition_id\[1:0\]",
                  "slot c = partition_id[1:0]: the beat whose count modulo 4 is c")
        self.note("frame_schedule", r"slot_pair <= beat\[4:2\]", "pair k = beat[4:2]")
        self.note("frame_schedule", r"beat_count == 5'd31", "vector index m = beats / 32, one rotation of 32 beats")
        self.note("frame_schedule",
                  r"slot_close <= \(current_count >= 8'\(WINDOW_VECTORS\)\) & \(current_phase == current_offset\)",
                  "close on m mod 96 = d once 96 rotations have passed, so window 0 sends no sum")
        self.rotation = 32
        self.slots = 4

        # the lanes leave the head at partitions 3 and 4 and run outward, one partition a hop
        self.note("demapper_cluster", r"if \(i == 3\) begin : gen_inner\s*assign lane_in_valid\[i\] = lane_west_valid",
                  "lane 0 enters at partition 3")
        self.note("demapper_cluster", r"end else if \(i == 4\) begin : gen_inner\s*assign lane_in_valid\[i\] = lane_east_valid",
                  "lane 1 enters at partition 4")
        self.note("demapper_cluster", r"localparam int INNER = \(i < 4\) \? i \+ 1 : i - 1;",
                  "every other partition takes the lane of its inner neighbor")

        def walk(partition):
            return 1 if partition in (3, 4) else walk(partition + 1 if partition < 4 else partition - 1) + 1

        for partition in range(self.partitions):
            walked = walk(partition)
            if walked != self.hop_count(partition):
                sys.exit(f"FAIL partition {partition}: {walked} hops along the lanes, hop_count gives "
                         f"{self.hop_count(partition)}")

        # beat on eq_data in cycle t to the first beat of its window's sum at the matrix pipeline
        self.sum_stages = [
            self.stage("spine_head", r"input_valid <= eq_valid", 1, "input register of the head"),
            self.stage("spine_stage", r"lane_out_valid <= lane_in_valid & reset_in_n", "h",
                       "lane register of each partition out to hop h (cycle T = t + 1 + h)"),
            self.stage("frame_schedule", r"slot_valid <= slot_take", 1, "slot register"),
            self.stage("frame_schedule", r"window_valid <= slot_valid", 1, "window register, the close seen"),
            self.stage("covariance_accumulator", r"add_valid <= accept", 1, "held residual and close"),
            self.stage("covariance_accumulator", r"else if \(add_valid && add_close\) begin\s*sum_valid <= 1'b1",
                       1, "slice register, first beat of the sum"),
            self.stage("demapper_partition", r"assign own_sum_valid = sum_valid;", 0, "own sum into the spine stage"),
            self.stage("spine_stage", r"sum_out_valid <= sum_in_valid \| own_sum_valid", "h",
                       "sum register of the partition and of each partition inward"),
            self.stage("demapper_cluster", r"\.sum_west_valid\s*\(sum_out_valid\[3\]\)", 0, "partition 3 to the head"),
            self.stage("spine_head", r"matrix_sum_west_valid <= sum_west_valid", 1, "sum register of the head"),
            self.stage("matrix_pipeline", r"assign start = beat_valid && !receiving;", 0,
                       "cycle 0 of the matrix pipeline"),
        ]
        self.sum_fixed = sum(cycles for _, cycles, _ in self.sum_stages if cycles != "h")
        self.sum_hops = sum(1 for _, cycles, _ in self.sum_stages if cycles == "h")

    def note(self, module, pattern, what):
        path, _ = self.design.require(module, pattern, what)
        self.sources.append((f"{module} ({path})", what))

    def stage(self, module, pattern, cycles, what):
        path, _ = self.design.require(module, pattern, what)
        return (f"{module} ({path})", cycles, what)

    def c(self, partition):
        return partition % self.slots

    def frame(self):
        return self.rotation * self.window

    def close_beat(self, partition, pair, window):
        return self.rotation * (self.close_offset(partition, pair) + self.window * window) + self.slots * pair \
            + self.c(partition)

    def sum_latency(self, partition):
        # eq_data cycle of the close beat to cycle 0 of the matrix pipeline
        return self.sum_fixed + self.sum_hops * self.hop_count(partition)


def read_monitor(path):
    events = []
    with open(path) as log:
        for line in log:
            if not line.startswith("schedule: "):
                continue
            fields = line.split()
            values = {}
            for field in fields[2:]:
                if "=" not in field:
                    sys.exit(f"FAIL {path}: unparsed monitor line {line.rstrip()}")
                key, value = field.split("=", 1)
                values[key] = int(value)
            events.append((fields[1], values))
    if not events:
        sys.exit(f"FAIL {path}: no monitor lines")
    return events
