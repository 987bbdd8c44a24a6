#!/usr/bin/env python3
"""Writes a copy of a timing view with one pin's arcs of one type scaled or removed, for the check's failing cases."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

NUMBER = re.compile(r'-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?')
DELAY_TABLES = {'cell_rise', 'cell_fall', 'rise_constraint', 'fall_constraint'}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('view')
    parser.add_argument('damaged')
    parser.add_argument('--pin', required=True)
    parser.add_argument('--type', required=True, help='timing_type of the arcs')
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument('--scale', type=float)
    action.add_argument('--remove', action='store_true')
    args = parser.parse_args()

    text = open(args.view).read()
    library = liberty.parse(text)
    pins = [pin for cell in library.find('cell') for pin in liberty.pins(cell) if pin.args == [args.pin]]
    if len(pins) != 1:
        sys.exit(f'{len(pins)} pins named {args.pin}')
    arcs = [group for group in pins[0].find('timing') if group.attributes.get('timing_type') == args.type]
    if not arcs:
        sys.exit(f'{args.pin} has no {args.type} arc')

    # edits from the end of the file, so that the earlier spans stay valid
    edits = []
    for arc in arcs:
        if args.remove:
            edits.append((arc.start, arc.end, ''))
            continue
        for table in arc.groups:
            if table.kind not in DELAY_TABLES:
                continue
            span = text[table.start:table.end]
            head = span.index('values')
            scaled = span[:head] + NUMBER.sub(lambda match: f'{float(match.group()) * args.scale:.4f}', span[head:])
            edits.append((table.start, table.end, scaled))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    with open(args.damaged, 'w') as handle:
        handle.write(text)
    done = 'removed' if args.remove else f'scaled by {args.scale}'
    print(f'damaged: {len(arcs)} {args.type} arcs of {args.pin} {done} in {args.damaged}')


if __name__ == '__main__':
    main()
