#!/usr/bin/env python3
# ============================================================================
# compare_views.py : timing arcs of two Liberty views compared
# ============================================================================
"""Compare the timing arcs of a partition's Liberty view with a reference view.

Every arc of the reference must be in the view, with every table value within
the tolerance. Arcs that only the view has are listed, and may be limited to
a set of pins. Exit 0 on a match, 1 on a difference, 2 on a file that can't be
read or parsed.
"""

import argparse
import fnmatch
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(pin|bus|timing|cell_rise|cell_fall|rise_transition|fall_transition|'
                   r'rise_constraint|fall_constraint)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type|timing_sense|sdf_cond|when)\s*:\s*"?([^";]*)"?\s*;')
VALUES = re.compile(r'^\s*values\s*\(')


class ParseError(Exception):
    pass


def read_arcs(path):
    """Return {(pin, related_pin, timing_type, timing_sense, condition, table): [values]}."""
    opener = gzip.open if path.endswith('.gz') else open
    try:
        with opener(path, 'rt') as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ParseError(f'{path}: {error}')

    arcs = {}
    stack = []
    pin = None
    timing = None
    table = None
    values_text = None
    for number, line in enumerate(lines, 1):
        if values_text is not None:
            values_text += line
            if ');' in line:
                arcs[table] = parse_values(values_text, path, number)
                values_text = None
            continue

        match = GROUP.match(line)
        if match:
            kind, name = match.groups()
            if kind == 'pin':
                pin = name
            elif kind == 'timing':
                timing = {'related_pin': '', 'timing_type': 'combinational', 'timing_sense': '',
                          'sdf_cond': '', 'when': ''}
            elif timing is not None:
                table = (pin, timing['related_pin'], timing['timing_type'], timing['timing_sense'],
                         timing['sdf_cond'] or timing['when'], kind)
                if table in arcs:
                    raise ParseError(f'{path}:{number}: arc {table} given twice')
            stack.append(kind)
            continue

        match = ATTRIBUTE.match(line)
        if match and timing is not None:
            timing[match.group(1)] = match.group(2).strip()
            continue

        if VALUES.match(line) and table is not None:
            values_text = line
            if ');' in line:
                arcs[table] = parse_values(values_text, path, number)
                values_text = None
            continue

        if re.match(r'^\s*\}\s*$', line):
            kind = stack.pop() if stack else None
            if kind == 'timing':
                timing = None
            elif kind in ('pin',):
                pin = None
            elif kind not in (None, 'bus'):
                table = None
    if values_text is not None:
        raise ParseError(f'{path}: values not closed at the end of the file')
    if not arcs:
        raise ParseError(f'{path}: no timing arc found')
    return arcs


def parse_values(text, path, number):
    body = text[text.index('(') + 1:text.rindex(')')]
    numbers = []
    for item in re.split(r'[",\\\s]+', body):
        if not item:
            continue
        try:
            numbers.append(float(item))
        except ValueError:
            raise ParseError(f'{path}:{number}: value "{item}" is not a number')
    return numbers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('reference', help='Liberty view that the arcs must match')
    parser.add_argument('view', help='Liberty view under test')
    parser.add_argument('--tolerance', type=float, required=True, help='largest difference of a table value (ps)')
    parser.add_argument('--new-pins', default='*', help='glob patterns, comma separated, of pins that may gain arcs')
    args = parser.parse_args()

    try:
        reference = read_arcs(args.reference)
        view = read_arcs(args.view)
    except ParseError as error:
        print(f'compare_views: {error}')
        return 2

    patterns = args.new_pins.split(',')
    missing = sorted(set(reference) - set(view))
    added = sorted(set(view) - set(reference))
    stray = [arc for arc in added if not any(fnmatch.fnmatchcase(arc[0], p) for p in patterns)]

    worst = (0.0, None)
    shape = []
    for arc in sorted(set(reference) & set(view)):
        old, new = reference[arc], view[arc]
        if len(old) != len(new):
            shape.append(arc)
            continue
        difference = max(abs(a - b) for a, b in zip(old, new))
        if difference > worst[0]:
            worst = (difference, arc)

    common = len(set(reference) & set(view))
    print(f'compare_views: {args.view} against {args.reference}')
    print(f'  common tables  {common}')
    print(f'  largest change {worst[0]:.2f} ps' + (f' at {worst[1]}' if worst[1] else ''))
    print(f'  new tables     {len(added)} on pins {sorted({arc[0] for arc in added})[:6]}'
          + (' ...' if len({arc[0] for arc in added}) > 6 else ''))
    failed = False
    if missing:
        print(f'  FAIL: {len(missing)} tables of the reference missing, first {missing[:3]}')
        failed = True
    if shape:
        print(f'  FAIL: {len(shape)} tables change shape, first {shape[:3]}')
        failed = True
    if stray:
        print(f'  FAIL: {len(stray)} new tables on pins outside {args.new_pins}, first {stray[:3]}')
        failed = True
    if worst[0] > args.tolerance:
        print(f'  FAIL: a table value moves by {worst[0]:.2f} ps, over {args.tolerance} ps')
        failed = True
    print('compare_views: ' + ('FAILED' if failed else 'passed'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
