#!/usr/bin/env python3
"""Compare the hand-off views of two builds of the block.

Liberty views are compared arc by arc: for every pin, every timing group
(related pin, timing type, with or without a condition) and every table, the
largest change of value, with the second table read at the first table's
index points by linear interpolation. Pin attributes (capacitance and
limits) are compared as numbers. Every other view file is compared byte for
byte. This is a report, not a check with a bar: it exits 1 only when a file
is missing or a Liberty file cannot be read in full.
"""
import argparse
import bisect
import filecmp
import os
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class LibertyError(Exception):
    pass


def tokens(text):
    pos = 0
    end = len(text.rstrip())
    while pos < end:
        m = TOKEN.match(text, pos)
        if not m or m.end() == pos:
            raise LibertyError(f'unreadable text at offset {pos}: {text[pos:pos + 40]!r}')
        pos = m.end()
        comment, string, punct, _, word = m.groups()
        if comment:
            continue
        if string is not None:
            yield ('str', string[1:-1])
        elif punct:
            yield ('p', punct)
        elif word:
            yield ('w', word)


def parse(text):
    """Return the top group as (name, args, attributes, groups)."""
    toks = list(tokens(text))
    pos = 0

    def value(t):
        return t[1]

    def group_body(name, args):
        nonlocal pos
        attrs, groups = {}, []
        while True:
            if pos >= len(toks):
                raise LibertyError(f'group {name} not closed')
            t = toks[pos]
            if t == ('p', '}'):
                pos += 1
                return (name, args, attrs, groups)
            if t[0] not in ('w', 'str'):
                raise LibertyError(f'unexpected {t} in group {name}')
            key = value(t)
            pos += 1
            t = toks[pos]
            if t == ('p', ':'):
                pos += 1
                attrs[key] = value(toks[pos])
                pos += 1
                if pos < len(toks) and toks[pos] == ('p', ';'):
                    pos += 1
            elif t == ('p', '('):
                pos += 1
                items = []
                while toks[pos] != ('p', ')'):
                    if toks[pos] != ('p', ','):
                        items.append(value(toks[pos]))
                    pos += 1
                pos += 1
                if pos < len(toks) and toks[pos] == ('p', '{'):
                    pos += 1
                    groups.append(group_body(key, items))
                else:
                    if pos < len(toks) and toks[pos] == ('p', ';'):
                        pos += 1
                    attrs.setdefault(key, items)
            else:
                raise LibertyError(f'unexpected {t} after {key} in group {name}')

    if toks[:1] != [('w', 'library')]:
        raise LibertyError('no library group')
    pos = 1
    if toks[pos] != ('p', '('):
        raise LibertyError('library has no name')
    name = value(toks[pos + 1])
    pos += 3
    if toks[pos] != ('p', '{'):
        raise LibertyError('library has no body')
    pos += 1
    lib = group_body('library', [name])
    if pos != len(toks):
        raise LibertyError(f'{len(toks) - pos} tokens after the library group')
    return lib


def numbers(items):
    out = []
    for item in items:
        out.append([float(v) for v in item.split(',') if v.strip()])
    return out


TABLES = ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition',
          'rise_constraint', 'fall_constraint')
PIN_NUMBERS = ('capacitance', 'rise_capacitance', 'fall_capacitance',
               'max_capacitance', 'max_transition')


def arcs(lib):
    """Map (pin, arc, table) to (index_1, index_2, values), and (pin, attribute) to a number."""
    templates = {}
    for g in lib[3]:
        if g[0] == 'lu_table_template':
            templates[g[1][0]] = g[2]
    cells = [g for g in lib[3] if g[0] == 'cell']
    if len(cells) != 1:
        raise LibertyError(f'{len(cells)} cells in the library, one expected')
    out = {}
    pins = []
    for g in cells[0][3]:
        if g[0] == 'pin':
            pins.append(g)
        elif g[0] == 'bus':
            pins += [p for p in g[3] if p[0] == 'pin']
    for pin in pins:
        pname = pin[1][0]
        for attr in PIN_NUMBERS:
            if attr in pin[2]:
                out[(pname, attr)] = float(pin[2][attr])
        seen = {}
        for timing in pin[3]:
            if timing[0] != 'timing':
                continue
            a = timing[2]
            arc = (a.get('related_pin', ''), a.get('timing_type', ''),
                   'conditional' if 'sdf_cond' in a else 'plain')
            n = seen[arc] = seen.get(arc, 0) + 1
            if n > 1:
                arc = arc + (str(n),)
            for table in timing[3]:
                if table[0] not in TABLES:
                    continue
                tmpl = templates.get(table[1][0], {})
                idx1 = table[2].get('index_1', tmpl.get('index_1'))
                idx2 = table[2].get('index_2', tmpl.get('index_2'))
                if 'values' not in table[2]:
                    raise LibertyError(f'{pname} {arc} {table[0]} has no values')
                vals = numbers(table[2]['values'])
                i1 = numbers(idx1)[0] if idx1 else [0.0]
                i2 = numbers(idx2)[0] if idx2 else None
                if i2 is None and len(vals) == 1 and len(vals[0]) == len(i1):
                    vals = [[v] for v in vals[0]]
                if len(vals) != len(i1) or any(len(r) != (len(i2) if i2 else 1) for r in vals):
                    raise LibertyError(f'{pname} {arc} {table[0]}: values do not fit the index')
                out[(pname, arc, table[0])] = (i1, i2, vals)
    return out


def interp(xs, ys, x):
    if len(xs) == 1:
        return ys[0]
    i = min(max(bisect.bisect_right(xs, x) - 1, 0), len(xs) - 2)
    t = (x - xs[i]) / (xs[i + 1] - xs[i])
    return ys[i] + t * (ys[i + 1] - ys[i])


def lookup(table, x, y):
    i1, i2, vals = table
    rows = [interp(i2, row, y) if i2 else row[0] for row in vals]
    return interp(i1, rows, x)


def table_change(a, b):
    i1, i2, vals = a
    worst = 0.0
    for r, x in enumerate(i1):
        for c, y in enumerate(i2 if i2 else [0.0]):
            worst = max(worst, abs(vals[r][c] - lookup(b, x, y)))
    return worst


def compare_liberty(path_a, path_b, report):
    lib_a = parse(open(path_a).read())
    lib_b = parse(open(path_b).read())
    units = [(lib[2].get('time_unit'), lib[2].get('capacitive_load_unit')) for lib in (lib_a, lib_b)]
    if units[0] != units[1]:
        raise LibertyError(f'units differ: {units[0]} and {units[1]}')
    cap = units[0][1]
    cap = ' '.join(cap) if isinstance(cap, list) else cap
    report.append(f'  units: time {units[0][0]}, capacitance {cap}')
    a = arcs(lib_a)
    b = arcs(lib_b)
    only_a = sorted(set(a) - set(b), key=str)
    only_b = sorted(set(b) - set(a), key=str)
    report.append(f'  entries: {len(a)} and {len(b)}; only in the first: {len(only_a)}; '
                  f'only in the second: {len(only_b)}')
    for k in only_a[:10]:
        report.append(f'    only in the first: {k}')
    for k in only_b[:10]:
        report.append(f'    only in the second: {k}')
    worst = {}
    steps = (0.005, 0.1, 1.0)
    changed = [0] * len(steps)
    for k in sorted(set(a) & set(b), key=str):
        if isinstance(a[k], float):
            d = abs(a[k] - b[k])
            kind = ('pin', k[1])
        else:
            d = max(table_change(a[k], b[k]), table_change(b[k], a[k]))
            kind = (k[1][1], k[2])
        for i, step in enumerate(steps):
            changed[i] += d > step
        if d > worst.get(kind, (-1.0, None))[0]:
            worst[kind] = (d, k[0])
    report.append(f'  entries changed, of {len(set(a) & set(b))}: ' +
                  ', '.join(f'{n} by more than {step:g}' for n, step in zip(changed, steps)))
    report.append(f'  {"largest change":>16}  {"kind":<40} pin')
    for kind, (d, pin) in sorted(worst.items(), key=lambda t: (-t[1][0], t[0])):
        report.append(f'  {d:16.3f}  {" ".join(kind):<40} {pin}')
    return not only_a and not only_b


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument('--first', required=True, help='hand-off folder of the earlier build')
    ap.add_argument('--second', required=True, help='hand-off folder of the later build')
    ap.add_argument('--liberty', nargs='+', required=True, help='Liberty files to compare by arc')
    ap.add_argument('--files', nargs='*', default=[], help='files to compare byte for byte')
    ap.add_argument('--out', required=True)
    args = ap.parse_args()
    report = [f'views of {args.second} against {args.first}']
    status = 0
    for name in args.files + args.liberty:
        for folder in (args.first, args.second):
            if not os.path.isfile(os.path.join(folder, name)):
                print(f'compare_views: missing {os.path.join(folder, name)}', file=sys.stderr)
                status = 1
    if status:
        return status
    for name in args.files:
        same = filecmp.cmp(os.path.join(args.first, name), os.path.join(args.second, name), shallow=False)
        report.append(f'{name:<24} {"unchanged" if same else "differs"}')
    for name in args.liberty:
        report.append(f'{name}: arcs')
        try:
            compare_liberty(os.path.join(args.first, name), os.path.join(args.second, name), report)
        except LibertyError as err:
            print(f'compare_views: {name}: {err}', file=sys.stderr)
            return 1
    with open(args.out, 'w') as f:
        f.write('\n'.join(report) + '\n')
    print('\n'.join(report))
    return 0


if __name__ == '__main__':
    sys.exit(main())
