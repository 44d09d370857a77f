#!/usr/bin/env python3
"""Compare the timing tables of two Liberty views of one block: liberty_diff.py OLD NEW"""
import re
import sys
from collections import defaultdict

GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')
VALUES = re.compile(r'values\s*\((.*?)\)\s*;', re.S)


def tables(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S).replace('\\\n', ' ')
    found = {}
    stack = []
    position = 0
    while position < len(text):
        group = GROUP.match(text, position)
        values = VALUES.match(text, position)
        attribute = ATTRIBUTE.match(text, position)
        if values:
            numbers = [float(x) for x in re.findall(r'[-+0-9.eE]+', values.group(1))]
            context = [frame for frame in stack]
            pin = next((f['arg'] for f in reversed(context) if f['name'] in ('pin', 'bus')), '')
            timing = next((f for f in reversed(context) if f['name'] == 'timing'), None)
            table = context[-1]['name'] if context else ''
            if timing is not None:
                key = (pin, timing.get('related_pin', ''), timing.get('timing_type', ''),
                       timing.get('timing_sense', ''), table)
                found.setdefault(key, []).extend(numbers)
            position = values.end()
        elif group:
            stack.append({'name': group.group(1), 'arg': group.group(2).strip().strip('"')})
            position = group.end()
        elif attribute:
            if stack:
                stack[-1][attribute.group(1)] = attribute.group(2).strip()
            position = attribute.end()
        elif text[position] == '}':
            if not stack:
                sys.exit(f'FAIL {path}: unbalanced braces at {position}')
            stack.pop()
            position += 1
        else:
            position += 1
    if stack:
        sys.exit(f'FAIL {path}: {len(stack)} groups left open')
    if not found:
        sys.exit(f'FAIL {path}: no timing tables')
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: liberty_diff.py OLD NEW')
    old, new = tables(sys.argv[1]), tables(sys.argv[2])
    missing = sorted(set(old) ^ set(new))
    by_table = defaultdict(list)
    worst = []
    for key in sorted(set(old) & set(new)):
        before, after = old[key], new[key]
        if len(before) != len(after):
            missing.append(key)
            continue
        for a, b in zip(before, after):
            by_table[key[4]].append(b - a)
            worst.append((b - a, key))
    print(f'arcs compared: {len(set(old) & set(new))}, only in one view: {len(missing)}')
    print(f'{"table":24s} {"values":>8s} {"mean (ns)":>10s} {"min (ns)":>10s} {"max (ns)":>10s}')
    for table, deltas in sorted(by_table.items()):
        print(f'{table:24s} {len(deltas):8d} {sum(deltas) / len(deltas):10.4f} {min(deltas):10.4f} {max(deltas):10.4f}')
    worst.sort(key=lambda item: -abs(item[0]))
    for delta, key in worst[:5]:
        print(f'largest change {delta:+.4f} ns: pin {key[0]} from {key[1]} {key[2]} {key[4]}')
    for key in missing[:10]:
        print(f'only in one view: {key}')


if __name__ == '__main__':
    main()
