#!/usr/bin/env python3
# ============================================================================
# check_models.py
# Port slacks of a Liberty model against the routed macro
# ============================================================================

import argparse
import math
import sys

COLUMNS = ('max_rise', 'max_fall', 'min_rise', 'min_fall')


def read_table(path):
    ports = {}
    with open(path) as table:
        header = table.readline().split()
        if header[:4] != ['port', 'direction', 'clock', 'note'] or tuple(header[4:]) != COLUMNS:
            sys.exit(f'{path}: not a port slack table')
        for line in table:
            fields = line.split()
            if len(fields) != len(header):
                sys.exit(f'{path}: bad line: {line.strip()}')
            name, direction, clock, note = fields[:4]
            slacks = [math.inf if value == 'INF' else float(value) for value in fields[4:]]
            ports[name] = {'direction': direction, 'clock': clock, 'note': note, 'slacks': slacks}
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--macro', required=True, help='port slacks of the routed macro')
    parser.add_argument('--model', required=True, help='port slacks of the model in its wrapper')
    parser.add_argument('--corner', required=True)
    parser.add_argument('--limit', type=float, default=10.0, help='largest difference in ps')
    parser.add_argument('--report', help='file for the difference of every port')
    args = parser.parse_args()

    macro = read_table(args.macro)
    model = read_table(args.model)
    problems = []
    rows = []
    worst = (0.0, '-', '-')
    pathless = []

    for name in sorted(set(macro) | set(model)):
        if name not in macro or name not in model:
            problems.append(f'{name}: only in the {"macro" if name in macro else "model"} table')
            continue
        ours, theirs = macro[name], model[name]
        if (ours['direction'], ours['clock']) != (theirs['direction'], theirs['clock']):
            problems.append(f'{name}: direction or clock differ')
            continue

        # A port with no path on either side is compared only where the
        # macro shows why it has none.
        if all(math.isinf(value) for value in ours['slacks'] + theirs['slacks']):
            if ours['note'] in ('constant', 'unread'):
                pathless.append(name)
            else:
                problems.append(f'{name}: no path on either side, and the port is neither constant nor unread')
            continue

        for column, mine, other in zip(COLUMNS, ours['slacks'], theirs['slacks']):
            if math.isinf(mine) != math.isinf(other):
                problems.append(f'{name} {column}: a path on one side only (macro {mine}, model {other})')
            elif not math.isinf(mine):
                difference = other - mine
                rows.append((name, column, mine, other, difference))
                if abs(difference) > abs(worst[0]):
                    worst = (difference, name, column)

    over = [row for row in rows if abs(row[4]) > args.limit]
    for name, column, mine, other, difference in over:
        problems.append(f'{name} {column}: macro {mine:.2f} ps, model {other:.2f} ps, difference {difference:+.2f} ps')

    if args.report:
        with open(args.report, 'w') as report:
            report.write(f'{"port":20} {"path":9} {"macro":>10} {"model":>10} {"difference":>10}\n')
            for name, column, mine, other, difference in sorted(rows, key=lambda row: -abs(row[4])):
                report.write(f'{name:20} {column:9} {mine:10.2f} {other:10.2f} {difference:+10.2f}\n')
            for name in pathless:
                report.write(f'{name:20} no path on either side ({macro[name]["note"]})\n')

    for problem in problems:
        print(f'{args.corner}: {problem}')
    compared = len({row[0] for row in rows})
    verdict = 'FAIL' if problems else 'PASS'
    print(f'{args.corner}  ports {len(macro)}  compared {compared}  without path {len(pathless)}  '
          f'paths {len(rows)}  worst difference {worst[0]:+.2f} ps ({worst[1]} {worst[2]})  '
          f'limit {args.limit:g} ps  {verdict}')
    sys.exit(1 if problems else 0)


if __name__ == '__main__':
    main()
