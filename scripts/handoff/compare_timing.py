#!/usr/bin/env python3
"""Compares a timing view of the cluster with its routed netlist, arc by arc, and writes a report and a verdict line."""
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

LIMIT_PS = 2.0
LIMIT_SHARE = 0.01

CHECKS = {
    'setup_rising': [('setup', 'rise')], 'setup_falling': [('setup', 'fall')],
    'recovery_rising': [('setup', 'rise')], 'recovery_falling': [('setup', 'fall')],
    'hold_rising': [('hold', 'rise')], 'hold_falling': [('hold', 'fall')],
    'removal_rising': [('hold', 'rise')], 'removal_falling': [('hold', 'fall')],
    'rising_edge': [('late', 'rise'), ('early', 'rise')], 'falling_edge': [('late', 'fall'), ('early', 'fall')],
}
CLOCK_GROUPS = {'min_pulse_width', 'minimum_period', 'min_clock_tree_path', 'max_clock_tree_path'}


def limit(value):
    return max(LIMIT_PS, LIMIT_SHARE * abs(value))


def table(path, columns):
    if not os.path.isfile(path):
        raise FileNotFoundError(f'{path} is missing')
    with open(path) as handle:
        rows = [line.rstrip('\n').split('\t') for line in handle if line.strip()]
    for row in rows:
        if len(row) != columns:
            raise ValueError(f'{path}: cannot read {row}')
    return rows


def arcs(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f'{path} is missing')
    found = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            key = (row['port'], row['check'], row['clock'], row['edge'])
            found[key] = (float(row['slack_ps']), float(row['value_ps']))
    return found


def name(key):
    return ' '.join(key)


def compare(args):
    failures = []
    notes = []

    with open(args.view) as handle:
        library = liberty.parse(handle.read())
    if library.args != [args.library]:
        failures.append(f'the library is named {library.args}, not {args.library}')
    cells = library.find('cell')
    if [cell.args for cell in cells] != [['demapper_cluster']]:
        raise ValueError(f'the view holds the cells {[cell.args for cell in cells]}, not demapper_cluster alone')
    pins = liberty.pins(cells[0])

    # ports
    view_ports = {pin.args[0]: pin.attributes.get('direction') for pin in pins}
    netlist_ports = dict(table(os.path.join(args.netlist, 'ports.tsv'), 2))
    wrapper_ports = dict(table(os.path.join(args.wrapper, 'ports.tsv'), 2))
    for port in sorted(set(netlist_ports) | set(view_ports)):
        if port not in view_ports:
            failures.append(f'port {port} is missing from the view')
        elif port not in netlist_ports:
            failures.append(f'port {port} of the view is not in the netlist')
        elif view_ports[port] != netlist_ports[port]:
            failures.append(f'port {port} is an {netlist_ports[port]} of the netlist and an {view_ports[port]} of the view')
    if wrapper_ports != view_ports:
        failures.append('the wrapper of the view does not have the view\'s pins')

    # clocks; each one's least period is shown beside the timer's own and not judged, because the two come from
    # different searches over the half-cycle paths of the falling-edge registers and latches
    netlist_clocks = {port: (clock, float(least)) for clock, port, least in
                      table(os.path.join(args.netlist, 'clocks.tsv'), 3)}
    wrapper_clocks = {port: clock for clock, port, least in table(os.path.join(args.wrapper, 'clocks.tsv'), 3)}
    view_clocks = {pin.args[0] for pin in pins if pin.attributes.get('clock') == 'true'}
    if set(netlist_clocks) != view_clocks:
        failures.append(f'clock pins of the view {sorted(view_clocks)}, clock ports of the netlist {sorted(netlist_clocks)}')
    if wrapper_clocks != {port: clock for port, (clock, least) in netlist_clocks.items()}:
        failures.append('the constraints give the wrapper other clocks than the netlist')
    periods = []
    for pin in pins:
        port = pin.args[0]
        for group in pin.find('timing'):
            if group.attributes.get('timing_type') != 'minimum_period' or port not in netlist_clocks:
                continue
            values = {float(value) for table_group in group.groups for value in table_group.attributes['values']}
            if len(values) != 1:
                failures.append(f'the least period of {port} has several values {sorted(values)}')
                continue
            view_least = values.pop()
            netlist_least = netlist_clocks[port][1]
            periods.append((port, netlist_least, view_least))
    for port in netlist_clocks:
        if port not in {period[0] for period in periods}:
            failures.append(f'the view gives no least period for {port}')

    # the arcs that the view states
    stated = set()
    for pin in pins:
        port = pin.args[0]
        for group in pin.find('timing'):
            kind = group.attributes.get('timing_type', 'combinational')
            related = group.attributes.get('related_pin')
            if kind in CLOCK_GROUPS:
                if port not in netlist_clocks or related not in (None, port):
                    failures.append(f'{kind} of {port} is not on a clock pin of its own')
                continue
            if kind not in CHECKS:
                failures.append(f'{port} has an arc of type {kind} from {related}, which this check does not compare')
                continue
            if related not in netlist_clocks:
                failures.append(f'{port} has a {kind} arc from {related}, which is no clock port')
                continue
            for check, edge in CHECKS[kind]:
                stated.add((port, check, netlist_clocks[related][0], edge))

    # the arcs as timed on the netlist and on the wrapper
    netlist = arcs(os.path.join(args.netlist, 'arcs.tsv'))
    wrapper = arcs(os.path.join(args.wrapper, 'arcs.tsv'))
    for key in sorted(set(netlist) - stated):
        failures.append(f'arc missing from the view: {name(key)}')
    for key in sorted(stated - set(netlist)):
        failures.append(f'arc of the view that the netlist lacks: {name(key)}')
    for key in sorted(set(netlist) - set(wrapper)):
        if key in stated:
            failures.append(f'arc of the view that its timing did not reach: {name(key)}')
    for key in sorted(set(wrapper) - set(netlist)):
        failures.append(f'arc timed on the view alone: {name(key)}')

    compared = []
    for key in sorted(set(netlist) & set(wrapper)):
        netlist_slack, value = netlist[key]
        difference = wrapper[key][0] - netlist_slack
        compared.append((abs(difference), key, netlist_slack, wrapper[key][0], value, limit(value)))
        if abs(difference) > limit(value):
            failures.append(f'{name(key)} differs by {difference:+.1f} ps (limit {limit(value):.1f} ps): '
                            f'slack {netlist_slack:.1f} ps on the netlist, {wrapper[key][0]:.1f} ps on the view')

    # constraints that only the netlist can hold, and bounds counted from the clock's edge
    dropped = open(os.path.join(args.wrapper, 'constraints.txt')).read().split('\n')
    dropped = [line for line in dropped if line.strip()]
    latency = table(os.path.join(args.netlist, 'latency_added.tsv'), 2)
    held = table(os.path.join(args.netlist, 'held_ends.tsv'), 2)
    if dropped:
        notes.append(f'{len(dropped)} messages of constraints on inner pins and instances, which the view holds, '
                     'dropped on the wrapper:')
        notes.extend(f'  {line}' for line in dropped)
    if latency:
        notes.append('bounds that ignore clock latency, compared with the capture clock\'s latency counted (ps):')
        notes.extend(f'  {port} {added}' for port, added in latency)
    if held:
        notes.append(f'{len(held)} bound ends held constant by case analysis, which reach no register:')
        notes.extend(f'  {port} to {pin}' for port, pin in held)
    return failures, notes, compared, periods, len(netlist_ports)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--view', required=True)
    parser.add_argument('--library', required=True)
    parser.add_argument('--netlist', required=True, help='folder of the netlist\'s port timing')
    parser.add_argument('--wrapper', required=True, help='folder of the view\'s port timing')
    parser.add_argument('--label', required=True, help='mode and corner')
    parser.add_argument('--report', required=True)
    parser.add_argument('--result', required=True)
    args = parser.parse_args()

    try:
        failures, notes, compared, periods, ports = compare(args)
    except (OSError, ValueError, KeyError, IndexError) as error:
        failures, notes, compared, periods, ports = [f'the comparison stopped: {error}'], [], [], [], 0

    lines = [f'Timing view {os.path.basename(args.view)} against the routed netlist, {args.label}', '']
    if compared:
        worst = max(compared)
        share = max(compared, key=lambda row: row[0] / row[5])
        by_check = {}
        for row in compared:
            by_check.setdefault(row[1][1], []).append(row)
        lines.append(f'{ports} ports, {len(compared)} arcs compared')
        lines.append('')
        lines.append(f'{"check":<8} {"arcs":>5} {"worst difference":>17}  arc')
        for check in ('setup', 'hold', 'late', 'early'):
            rows = by_check.get(check, [])
            if rows:
                row = max(rows)
                lines.append(f'{check:<8} {len(rows):>5} {row[0]:>14.3f} ps  {name(row[1])}')
        lines.append('')
        lines.append(f'worst difference {worst[0]:.3f} ps at {name(worst[1])} (limit {worst[5]:.1f} ps); '
                     f'largest share of its limit {share[0] / share[5]:.0%} at {name(share[1])}')
    for port, netlist_least, view_least in periods:
        lines.append(f'least period of {port}, not judged: netlist {netlist_least:.1f} ps, view {view_least:.1f} ps')
    lines.append('not compared: the clock pins\' pulse width and insertion delay groups')
    lines.append('')
    lines.extend(notes)
    lines.append('')
    lines.append(f'{len(failures)} failures')
    lines.extend(failures)

    with open(args.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    if failures:
        verdict = f'view {args.label}: {failures[0]}; {len(failures)} failures, see {args.report} FAIL'
    else:
        worst = max(compared)
        verdict = (f'view {args.label}: {ports} ports, {len(compared)} arcs, worst difference {worst[0]:.1f} ps '
                   f'at {name(worst[1])} PASS')
    with open(args.result, 'w') as handle:
        handle.write(verdict + '\n')
    print(verdict)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
