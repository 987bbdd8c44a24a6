import re

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            raise ValueError(f'line {line}: cannot read {text[position:position + 20]!r}')
        token = match.group()
        if not (token.isspace() or token.startswith('/*') or token == '\\\n'):
            yield token, position
        position = match.end()


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    """The library group, with every group's attributes, subgroups and character span; anything unreadable raises."""
    stream = list(tokens(text))
    index = 0

    def line(at):
        return text.count('\n', 0, stream[min(at, len(stream) - 1)][1]) + 1

    def expect(value):
        nonlocal index
        if index >= len(stream) or stream[index][0] != value:
            found = stream[index][0] if index < len(stream) else 'the end'
            raise ValueError(f'line {line(index)}: expected {value!r}, found {found!r}')
        index += 1

    def statements(group):
        nonlocal index
        while index < len(stream) and stream[index][0] != '}':
            name, start = stream[index]
            index += 1
            if index < len(stream) and stream[index][0] == ':':
                index += 1
                value = []
                while index < len(stream) and stream[index][0] != ';':
                    value.append(unquote(stream[index][0]))
                    index += 1
                expect(';')
                group.attributes[name] = ' '.join(value)
                continue
            expect('(')
            args = []
            while index < len(stream) and stream[index][0] != ')':
                if stream[index][0] != ',':
                    args.append(unquote(stream[index][0]))
                index += 1
            expect(')')
            if index < len(stream) and stream[index][0] == '{':
                index += 1
                child = Group(name, args, start)
                statements(child)
                child.end = stream[index][1] + 1 if index < len(stream) else None
                expect('}')
                group.groups.append(child)
            else:
                expect(';')
                group.attributes.setdefault(name, args)

    root = Group('file', [], 0)
    statements(root)
    if index != len(stream):
        raise ValueError(f'line {line(index)}: unexpected {stream[index][0]!r}')
    libraries = root.find('library')
    if len(libraries) != 1:
        raise ValueError(f'{len(libraries)} library groups, not one')
    return libraries[0]


def pins(cell):
    """Every pin of a cell, the bits of a bus included."""
    found = []
    for group in cell.groups:
        if group.kind == 'pin':
            found.append(group)
        elif group.kind == 'bus':
            found.extend(group.find('pin'))
    return found
