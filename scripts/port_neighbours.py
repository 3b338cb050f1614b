#!/usr/bin/env python3
"""port_neighbours.py: wires beside the input port nets, before and after a change.

Reads two DEF files of the same block (routed), and for every input port net
sums the length over which another net's wire runs parallel to it on the same
layer one track away and two tracks away. Prints the nets whose neighbours
grew most, with the nets that came beside them.

Usage: port_neighbours.py BEFORE.def AFTER.def [--top N]
"""
import argparse
import collections
import re
import sys

PITCH = {'M2': 36, 'M3': 36, 'M4': 48, 'M5': 48, 'M6': 64, 'M7': 64, 'M8': 80, 'M9': 80}
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')


def read_def(path):
    """Segments by net and the names of the input port nets."""
    segments = collections.defaultdict(list)
    inputs = set()
    section = None
    name = None
    pin_net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith('PINS '):
                section = 'pins'
                continue
            if text.startswith('NETS '):
                section = 'nets'
                continue
            if text.startswith('END PINS') or text.startswith('END NETS'):
                section = None
                continue
            if section == 'pins':
                match = re.match(r'- \S+ \+ NET (\S+)', text)
                if match:
                    pin_net = match.group(1)
                if pin_net and '+ DIRECTION INPUT' in text and '+ USE SIGNAL' in text:
                    inputs.add(pin_net)
            elif section == 'nets':
                if text.startswith('- '):
                    name = text.split()[1]
                    continue
                match = re.match(r'(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)', text)
                if not match or match.group(1) not in PITCH:
                    continue
                rest = match.group(2)
                points = POINT.findall(rest)
                if len(points) < 2 or 'RECT' in rest:
                    continue
                (ax, ay), (bx, by) = points[0], points[1]
                ax, ay = int(ax), int(ay)
                bx = ax if bx == '*' else int(bx)
                by = ay if by == '*' else int(by)
                if (ax, ay) == (bx, by):
                    continue
                segments[name].append((match.group(1), min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
    if not segments or not inputs:
        sys.exit(f'port_neighbours: no routed nets or no input pins in {path}')
    return segments, inputs


def neighbours(segments, inputs):
    """Per input net: {(track distance, other net): parallel length in DEF units}."""
    index = collections.defaultdict(list)
    for net, items in segments.items():
        for layer, x1, y1, x2, y2 in items:
            if y1 == y2:
                index[(layer, 'h', y1)].append((x1, x2, net))
            elif x1 == x2:
                index[(layer, 'v', x1)].append((y1, y2, net))
    result = {}
    for net in inputs:
        found = collections.Counter()
        for layer, x1, y1, x2, y2 in segments.get(net, []):
            if y1 == y2:
                side, across, low, high = 'h', y1, x1, x2
            else:
                side, across, low, high = 'v', x1, y1, y2
            for tracks in (1, 2):
                for sign in (-1, 1):
                    for a, b, other in index.get((layer, side, across + sign * tracks * PITCH[layer]), []):
                        if other != net:
                            run = min(b, high) - max(a, low)
                            if run > 0:
                                found[(tracks, other)] += run
        result[net] = found
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--top', type=int, default=10)
    parser.add_argument('--units', type=float, default=1000.0, help='DEF units per micron')
    args = parser.parse_args()
    before = neighbours(*read_def(args.before))
    after = neighbours(*read_def(args.after))

    def total(found, tracks):
        return sum(run for (t, _), run in found.items() if t == tracks) / args.units

    rows = []
    for net in sorted(set(before) | set(after)):
        b, a = before.get(net, collections.Counter()), after.get(net, collections.Counter())
        rows.append((total(a, 1) - total(b, 1), net, total(b, 1), total(a, 1), total(b, 2), total(a, 2), a, b))
    rows.sort(key=lambda row: (-row[0], row[1]))
    print(f'# {len(rows)} input port nets; parallel length (um) of other nets one and two tracks away')
    print(f'{"net":28s} {"1 track before":>15s} {"after":>8s} {"2 tracks before":>16s} {"after":>8s}  new neighbours one track away')
    for grow, net, b1, a1, b2, a2, a, b in rows[:args.top]:
        new = [f'{other} {run / args.units:.1f}' for (t, other), run in a.most_common() if t == 1 and run > b.get((t, other), 0)]
        print(f'{net:28s} {b1:15.1f} {a1:8.1f} {b2:16.1f} {a2:8.1f}  {", ".join(new[:3])}')
    grown = sum(1 for row in rows if row[0] > 0.5)
    print(f'# {grown} input port nets gained more than 0.5 um of neighbour one track away')


if __name__ == '__main__':
    main()
