#!/usr/bin/env python3
"""Compare a level's revised netlist with its start and fail unless the difference is exactly the connection list.

connection_check.py START.v REVISED.v LIST.tsv [--report OUT.tsv]

The netlists are OpenROAD's structural Verilog (write_verilog): one module, port, wire and assign statements and
cell instances with named pin connections. The list is the committed connection list of the level (specification,
section Metal revision (release 1.3)): a header line 'group instance pin old_net new_net', '#' comments, and one
line per rewired pin. Escaped names are written without the backslash and the trailing space, both in the list and
in every message.

A pin connected to a vector or a concatenation is taken bit by bit: bit k of pin P is 'P[k]', counted from the
last element of the concatenation (k = 0) up. A pin that is absent or written '.P()' is unconnected ('-').

The check fails, with a line starting FAIL for each problem and a last line counting them, unless both netlists
have the same module, ports, assign statements, instances and masters, every (instance, pin) connection is the
same in both but the listed ones, each listed pin is on its old net in START and on its new net in REVISED, a spare
group's line names a spare of that group and a line of group '-' names no spare, no list line is repeated, the
list is not empty, and every net that only REVISED has is a listed new net (named eco_...). A problem in reading
either netlist or the list is a failure, never a pass.
"""
import argparse
import os
import re
import sys

HEADER = ['group', 'instance', 'pin', 'old_net', 'new_net']
UNCONNECTED = '-'
SPARE_NAME = re.compile(r'spare_(\d+)_')
NEW_NET_PREFIX = 'eco_'

# lexical pieces of the netlist
ESCAPED = r'\\\S+\s'
SIMPLE = r'[A-Za-z_][A-Za-z0-9_$]*'
IDENT = f'(?:{ESCAPED}|{SIMPLE})'
SELECT = r'\[\s*\d+\s*(?::\s*\d+\s*)?\]'
CONSTANT = r"\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+"
PRIMARY = f'(?:{IDENT}\\s*(?:{SELECT})?|{CONSTANT})'
CONCAT = f'\\{{\\s*{PRIMARY}\\s*(?:,\\s*{PRIMARY}\\s*)*\\}}'
EXPRESSION = f'(?:{CONCAT}|{PRIMARY})'
PIN = f'\\.\\s*({IDENT})\\s*\\(\\s*({EXPRESSION})?\\s*\\)'

FIRST_WORD_RE = re.compile(r'\s*(' + IDENT + ')')
MODULE_RE = re.compile(f'\\s*module\\s+({IDENT})\\s*(?:\\((.*)\\))?\\s*', re.S)
DECLARATION_RE = re.compile(f'\\s*(input|output|inout|wire)\\s+(?:(?:wire|reg)\\s+)?(\\[\\s*\\d+\\s*:\\s*\\d+\\s*\\])?'
                            f'\\s*({IDENT}\\s*(?:,\\s*{IDENT}\\s*)*)', re.S)
ASSIGN_RE = re.compile(f'\\s*assign\\s+({EXPRESSION})\\s*=\\s*({EXPRESSION})\\s*', re.S)
INSTANCE_RE = re.compile(f'\\s*({ESCAPED}|{SIMPLE}\\s)\\s*({IDENT})\\s*\\((.*)\\)\\s*', re.S)
PIN_LIST_RE = re.compile(f'\\s*(?:{PIN}\\s*(?:,\\s*{PIN}\\s*)*)?', re.S)
PIN_RE = re.compile(PIN, re.S)
SCALAR_RE = re.compile(f'({ESCAPED}|{SIMPLE}(?:\\[\\d+\\])?)\\s*')
IDENT_RE = re.compile(IDENT)
PRIMARY_RE = re.compile(f'({IDENT})\\s*({SELECT})?|({CONSTANT})')
RANGE_RE = re.compile(r'\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]')
CONSTANT_RE = re.compile(r"(\d*)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)")
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'parameter', 'supply0',
            'supply1', 'tri', 'defparam', 'always', 'initial', 'function', 'task', 'generate', 'localparam'}


class ParseError(Exception):
    pass


def name(token):
    """Normalise an identifier: an escaped name loses its backslash and trailing white space."""
    token = token.strip()
    return token[1:] if token.startswith('\\') else token


def bit_range(text):
    match = RANGE_RE.fullmatch(text.strip())
    msb = int(match.group(1))
    lsb = int(match.group(2)) if match.group(2) is not None else msb
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(text):
    """A constant as a list of one-bit constants, most significant first."""
    match = CONSTANT_RE.fullmatch(text.strip())
    width, base, digits = match.group(1), match.group(2).lower(), match.group(3).replace('_', '').lower()
    bits_per_digit = {'b': 1, 'o': 3, 'h': 4}.get(base)
    if bits_per_digit is None:
        if not digits.isdigit():
            raise ParseError(f'constant {text.strip()} is not a number')
        bits = bin(int(digits))[2:]
    else:
        bits = ''
        for digit in digits:
            if digit in 'xz?':
                bits += ('z' if digit == '?' else digit) * bits_per_digit
            else:
                bits += format(int(digit, 16 if base == 'h' else 8 if base == 'o' else 2), f'0{bits_per_digit}b')
    size = int(width) if width else max(len(bits), 32)
    if len(bits) < size:
        bits = (bits[0] if bits[0] in 'xz' else '0') * (size - len(bits)) + bits
    return [f"1'b{bit}" for bit in bits[len(bits) - size:]]


class Netlist:
    """One structural Verilog module: ports, wires, assigns, and each instance's master and pin to net map."""

    def __init__(self, path):
        self.path = path
        self.module = None
        self.port_order = []
        self.ports = {}          # port name -> (direction, range text or '')
        self.vectors = {}        # declared vector name -> list of bit indices
        self.declared = set()    # declared net bits (ports and wires)
        self.assigns = []        # (lhs bits, rhs bits)
        self.masters = {}        # instance -> master
        self.pins = {}           # instance -> {pin: net}
        self.escaped_selects = set()
        self.read()

    def fail(self, text, offset=None):
        where = ''
        if offset is not None:
            while offset < len(self.text) and self.text[offset].isspace():
                offset += 1
            where = f' (line {self.text.count(chr(10), 0, offset) + 1})'
        raise ParseError(f'{self.path}{where}: {text}')

    def read(self):
        try:
            with open(self.path, encoding='utf-8', errors='strict') as stream:
                self.text = stream.read()
        except (OSError, UnicodeDecodeError) as error:
            raise ParseError(f'{self.path}: cannot read: {error}')
        text = self.text
        if '/*' in text or '//' in text:
            text = re.sub(r'/\*.*?\*/', lambda m: re.sub(r'[^\n]', ' ', m.group(0)), text, flags=re.S)
            text = re.sub(r'//[^\n]*', lambda m: ' ' * len(m.group(0)), text)
        if '`' in text:
            self.fail('compiler directives are not read', text.index('`'))
        # statements end at ';', which no escaped name of OpenROAD's output holds
        escaped_semicolon = re.search(r'\\[^\s;]*;', text)
        if escaped_semicolon:
            self.fail('an escaped name holds a semicolon', escaped_semicolon.start())
        pieces = text.split(';')
        position = 0
        for statement in pieces[:-1]:
            head = statement.lstrip()
            if head.startswith('endmodule') and (len(head) == 9 or not (head[9].isalnum() or head[9] in '_$')):
                self.fail('statement after endmodule', position)
            self.statement(statement, position)
            position += len(statement) + 1
        rest = pieces[-1].strip()
        if rest != 'endmodule':
            self.fail("the module does not end with 'endmodule'" if not rest.startswith('endmodule')
                      else 'text after endmodule', position)
        if self.module is None:
            self.fail('no module')
        for port in self.port_order:
            if port not in self.ports:
                self.fail(f'port {port} has no declaration')
        for port in self.ports:
            if port not in self.port_order:
                self.fail(f'{port} is declared as a port but is not in the port list')
        for escaped in self.escaped_selects:
            if escaped.split('[', 1)[0] in self.vectors:
                self.fail(f'escaped name {escaped} reads like a bit of the vector {escaped.split("[", 1)[0]}')
        del self.text

    def statement(self, statement, offset):
        word = FIRST_WORD_RE.match(statement)
        if not word:
            self.fail(f'cannot read statement {statement.strip()[:80]!r}', offset)
        keyword = word.group(1)
        if keyword == 'module':
            if self.module is not None:
                self.fail('a second module', offset)
            match = MODULE_RE.fullmatch(statement)
            if not match:
                self.fail('cannot read the module header', offset)
            self.module = name(match.group(1))
            if match.group(2) and match.group(2).strip():
                for port in match.group(2).split(','):
                    if not IDENT_RE.fullmatch(port.strip() + (' ' if port.strip().startswith('\\') else '')):
                        self.fail(f'cannot read port {port.strip()!r} of the module header', offset)
                    self.port_order.append(name(port))
            return
        if self.module is None:
            self.fail('statement before the module header', offset)
        if keyword in ('input', 'output', 'inout', 'wire'):
            match = DECLARATION_RE.fullmatch(statement)
            if not match:
                self.fail(f'cannot read declaration {statement.strip()[:80]!r}', offset)
            direction, width = match.group(1), match.group(2)
            for item in IDENT_RE.findall(match.group(3)):
                net = name(item)
                if direction != 'wire':
                    if net in self.ports:
                        self.fail(f'port {net} is declared twice', offset)
                    self.ports[net] = (direction, re.sub(r'\s', '', width) if width else '')
                if width:
                    bits = bit_range(width)
                    if net in self.vectors and self.vectors[net] != bits:
                        self.fail(f'{net} is declared with two ranges', offset)
                    self.vectors[net] = bits
                    self.declared.update(f'{net}[{bit}]' for bit in bits)
                else:
                    self.declared.add(net)
                    if '[' in net and item.startswith('\\'):
                        self.escaped_selects.add(net)
            return
        if keyword == 'assign':
            match = ASSIGN_RE.fullmatch(statement)
            if not match:
                self.fail(f'cannot read assign statement {statement.strip()[:80]!r}', offset)
            self.assigns.append((tuple(self.bits(match.group(1), offset)), tuple(self.bits(match.group(2), offset))))
            return
        if keyword in KEYWORDS:
            self.fail(f'{keyword} statements are not read', offset)
        match = INSTANCE_RE.fullmatch(statement)
        if not match:
            self.fail(f'cannot read statement {statement.strip()[:80]!r}', offset)
        master, instance, body = name(match.group(1)), name(match.group(2)), match.group(3)
        if instance in self.masters:
            self.fail(f'instance {instance} appears twice', offset)
        if not PIN_LIST_RE.fullmatch(body):
            self.fail(f'cannot read the pin connections of instance {instance}', offset)
        pins = {}
        connected = set()
        if body.strip():
            for pin_match in PIN_RE.finditer(body):
                pin, expression = pin_match.group(1), pin_match.group(2)
                if pin[0] == '\\':
                    pin = pin[1:].rstrip()
                if pin in connected:
                    self.fail(f'pin {pin} of instance {instance} is connected twice', offset)
                connected.add(pin)
                if expression is None:
                    continue
                scalar = SCALAR_RE.fullmatch(expression)
                if scalar:
                    # the common case, one net or one bit of a vector
                    net = scalar.group(1)
                    if net[0] == '\\':
                        net = net[1:].rstrip()
                        if '[' in net:
                            self.escaped_selects.add(net)
                    if net not in self.vectors:
                        pins[pin] = net
                        continue
                bits, scalar = self.bits(expression, offset, with_shape=True)
                if scalar:
                    pins[pin] = bits[0]
                else:
                    for index, net in zip(range(len(bits) - 1, -1, -1), bits):
                        pins[f'{pin}[{index}]'] = net
        self.masters[instance] = master
        self.pins[instance] = pins

    def bits(self, expression, offset, with_shape=False):
        """The nets of an expression, most significant first; with_shape also tells if it is one scalar net."""
        expression = expression.strip()
        concatenation = expression.startswith('{')
        if concatenation:
            expression = expression[1:-1]
        expression += ' '  # an escaped name ends in white space
        result = []
        scalar = not concatenation
        position = 0
        for match in PRIMARY_RE.finditer(expression):
            if expression[position:match.start()].strip(' \t\r\n,'):
                self.fail(f'cannot read net expression {expression!r}', offset)
            position = match.end()
            if match.group(3) is not None:
                bits = constant_bits(match.group(3))
                if len(bits) > 1:
                    scalar = False
                result.extend(bits)
                continue
            identifier, select = match.group(1), match.group(2)
            net = name(identifier)
            if select:
                indices = bit_range(select)
                if ':' in select:
                    scalar = False
                result.extend(f'{net}[{index}]' for index in indices)
            elif net in self.vectors:
                scalar = False
                result.extend(f'{net}[{index}]' for index in self.vectors[net])
            else:
                if '[' in net and identifier.startswith('\\'):
                    self.escaped_selects.add(net)
                result.append(net)
        if expression[position:].strip(' \t\r\n,') or not result:
            self.fail(f'cannot read net expression {expression!r}', offset)
        return (result, scalar) if with_shape else result

    def nets(self):
        """Every net bit that the netlist names: declared, on a pin, or in an assign."""
        nets = set(self.declared)
        for pins in self.pins.values():
            nets.update(pins.values())
        for lhs, rhs in self.assigns:
            nets.update(lhs)
            nets.update(rhs)
        return {net for net in nets if not net.startswith("1'b")}


def read_list(path, problems):
    """The list's lines as dictionaries with their line number; problems of form are added to problems."""
    try:
        with open(path, encoding='utf-8') as stream:
            raw = stream.read().split('\n')
    except (OSError, UnicodeDecodeError) as error:
        problems.append(f'{path}: cannot read: {error}')
        return None
    if raw and raw[-1] == '':
        raw.pop()
    lines = []
    header_seen = False
    for number, line in enumerate(raw, 1):
        line = line.rstrip('\r')
        if line.startswith('#'):
            continue
        if not header_seen:
            if line.split('\t') != HEADER:
                problems.append(f'{path} line {number}: the header is not {chr(9).join(HEADER)!r}')
                return None
            header_seen = True
            continue
        fields = line.split('\t')
        entry = {'number': number, 'text': line, 'fields': fields, 'problems': []}
        lines.append(entry)
        if len(fields) != len(HEADER) or any(not field or field != field.strip() for field in fields):
            entry['problems'].append(f'line {number}: not five non-empty tab-separated fields: {line!r}')
            continue
        entry.update(zip(HEADER, fields))
        if entry['group'] != UNCONNECTED and not entry['group'].isdigit():
            entry['problems'].append(f"line {number}: group {entry['group']!r} is neither a number nor '-'")
        if entry['new_net'] == UNCONNECTED:
            entry['problems'].append(f'line {number}: new_net is \'-\': a listed pin must join a net')
    if not header_seen:
        problems.append(f'{path}: no header line')
        return None
    return lines


def describe(port):
    return 'no port' if port is None else ' '.join(part for part in port if part)


def check(start_path, revised_path, list_path):
    """Returns (problems, list entries, summary counts)."""
    problems = []
    entries = read_list(list_path, problems)
    netlists = []
    for path in (start_path, revised_path):
        try:
            netlists.append(Netlist(path))
        except ParseError as error:
            problems.append(str(error))
    if entries is None or len(netlists) != 2:
        return problems, entries or [], None
    start, revised = netlists

    # the whole module apart from the pin connections
    if start.module != revised.module:
        problems.append(f'module {revised.module} is not the start\'s {start.module}')
    if start.port_order != revised.port_order:
        problems.append('the port list of the module header differs')
    for port in sorted(set(start.ports) | set(revised.ports)):
        if start.ports.get(port) != revised.ports.get(port):
            problems.append(f'port {port} is {describe(start.ports.get(port))} in START and '
                            f'{describe(revised.ports.get(port))} in REVISED')
    if sorted(start.assigns) != sorted(revised.assigns):
        only_start = set(start.assigns) - set(revised.assigns)
        only_revised = set(revised.assigns) - set(start.assigns)
        for lhs, rhs in sorted(only_start):
            problems.append(f"assign {' '.join(lhs)} = {' '.join(rhs)} is only in START")
        for lhs, rhs in sorted(only_revised):
            problems.append(f"assign {' '.join(lhs)} = {' '.join(rhs)} is only in REVISED")
        if not only_start and not only_revised:
            problems.append('the assign statements differ in number')
    for instance in sorted(set(start.masters) - set(revised.masters)):
        problems.append(f'instance {instance} ({start.masters[instance]}) is removed')
    for instance in sorted(set(revised.masters) - set(start.masters)):
        problems.append(f'instance {instance} ({revised.masters[instance]}) is added')
    for instance in sorted(set(start.masters) & set(revised.masters)):
        if start.masters[instance] != revised.masters[instance]:
            problems.append(f'instance {instance} changes master from {start.masters[instance]} '
                            f'to {revised.masters[instance]}')

    # the list's own lines
    if not entries:
        problems.append(f'{list_path}: the list has no connection')
    seen_lines = {}
    seen_pins = {}
    listed = {}
    for entry in entries:
        if entry['text'] in seen_lines:
            entry['problems'].append(f"line {entry['number']}: repeats line {seen_lines[entry['text']]}")
        seen_lines.setdefault(entry['text'], entry['number'])
        if entry['problems']:
            continue
        instance, pin, group = entry['instance'], entry['pin'], entry['group']
        key = (instance, pin)
        if key in seen_pins:
            entry['problems'].append(f"line {entry['number']}: {instance} pin {pin} is listed again "
                                     f"(line {seen_pins[key]})")
            continue
        seen_pins[key] = entry['number']
        listed[key] = entry
        spare = SPARE_NAME.match(instance)
        if group == UNCONNECTED:
            if instance.startswith('spare_'):
                entry['problems'].append(f"line {entry['number']}: {instance} is a spare cell but its group is '-'")
        elif not spare or spare.group(1) != str(int(group)) or not instance.startswith(f'spare_{group}_'):
            entry['problems'].append(f"line {entry['number']}: {instance} is not a spare cell of group {group} "
                                     f"(spare_{group}_...)")
        for netlist, label in ((start, 'START'), (revised, 'REVISED')):
            if instance not in netlist.masters:
                entry['problems'].append(f"line {entry['number']}: no instance {instance} in {label}")
        if any('no instance' in problem for problem in entry['problems']):
            continue
        was = start.pins[instance].get(pin, UNCONNECTED)
        now = revised.pins[instance].get(pin, UNCONNECTED)
        if was != entry['old_net']:
            entry['problems'].append(f"line {entry['number']}: {instance} pin {pin} is on {was} in START, "
                                     f"not on {entry['old_net']}")
        if now != entry['new_net']:
            entry['problems'].append(f"line {entry['number']}: {instance} pin {pin} is on {now} in REVISED, "
                                     f"not on {entry['new_net']}")
        if entry['old_net'] == entry['new_net']:
            entry['problems'].append(f"line {entry['number']}: {instance} pin {pin} has the same old and new net")
    for entry in entries:
        problems.extend(entry['problems'])

    # every connection but the listed ones is unchanged
    for instance in sorted(set(start.masters) & set(revised.masters)):
        before, after = start.pins[instance], revised.pins[instance]
        if before == after:
            continue
        for pin in sorted(set(before) | set(after)):
            was, now = before.get(pin, UNCONNECTED), after.get(pin, UNCONNECTED)
            if was != now and (instance, pin) not in listed:
                problems.append(f'{instance} pin {pin} moves from {was} to {now} but is not listed')

    # every net on a pin is declared, so that no new net is an implicit wire
    for netlist, label in ((start, 'START'), (revised, 'REVISED')):
        for net in sorted(netlist.nets() - netlist.declared):
            problems.append(f'net {net} is used in {label} but not declared')

    # a net that only the revised netlist has is a listed new net, named eco_...
    new_nets = {entry['new_net'] for entry in listed.values()}
    start_nets = start.nets()
    for net in sorted(revised.nets() - start_nets):
        if net not in new_nets:
            problems.append(f'net {net} is only in REVISED and is no listed new net')
        elif not net.startswith(NEW_NET_PREFIX):
            problems.append(f'new net {net} is not named {NEW_NET_PREFIX}...')
    spares = {entry['instance'] for entry in listed.values() if entry['group'] != UNCONNECTED}
    groups = {int(entry['group']) for entry in listed.values() if entry['group'] != UNCONNECTED}
    others = sum(1 for entry in listed.values() if entry['group'] == UNCONNECTED)
    return problems, entries, (len(entries), len(spares), len(groups), others)


def write_report(path, entries, problems):
    with open(path, 'w', encoding='utf-8') as stream:
        stream.write('\t'.join(HEADER + ['verdict']) + '\n')
        for entry in entries:
            fields = (entry['fields'] + [''] * len(HEADER))[:len(HEADER)]
            verdict = 'PASS' if not entry['problems'] else 'FAIL ' + '; '.join(entry['problems'])
            stream.write('\t'.join(fields + [verdict]) + '\n')
        listed_problems = {problem for entry in entries for problem in entry['problems']}
        for problem in problems:
            if problem not in listed_problems:
                stream.write(f'# FAIL {problem}\n')


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f'FAIL {message}')
        print('FAIL connection list: bad arguments')
        sys.exit(1)


def main():
    parser = Arguments(description=__doc__.split('\n')[0])
    parser.add_argument('start')
    parser.add_argument('revised')
    parser.add_argument('connections')
    parser.add_argument('--report')
    arguments = parser.parse_args()
    problems, entries, counts = check(arguments.start, arguments.revised, arguments.connections)
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        write_report(arguments.report, entries, problems)
    if problems or counts is None:
        for problem in problems:
            print(f'FAIL {problem}')
        print(f'FAIL connection list: {len(problems)} problem{"s" if len(problems) != 1 else ""} '
              f'({arguments.connections}, {arguments.start} to {arguments.revised})')
        return 1
    connections, spares, groups, others = counts
    print(f'PASS connection list: {connections} connections, {spares} spare cells in {groups} groups, '
          f'{others} pins of other cells')
    return 0


if __name__ == '__main__':
    sys.exit(main())
