#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys

SLEW = 10.0  # ps, clock and data
LOAD = 4.0  # fF, outside the block
LOSS = 10.0  # ps
CORNERS = ('ss', 'ff')
SDCS = ('cistus_func.sdc', 'cistus_shift.sdc')
TABLES = (('delay', 'cell_rise', 'cell_fall'), ('transition', 'rise_transition', 'fall_transition'),
          ('constraint', 'rise_constraint', 'fall_constraint'))
KINDS = {'rising_edge': 'clock-to-output', 'falling_edge': 'clock-to-output', 'setup_rising': 'setup',
         'recovery_rising': 'setup', 'hold_rising': 'hold', 'removal_rising': 'hold',
         'min_clock_tree_path': 'clock tree', 'max_clock_tree_path': 'clock tree'}


class Fail(Exception):
    pass


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', text)]


def ps(value, signed=False, digits=2):
    if value is None:
        return ''
    return f'{round(value, digits) + 0.0:{"+" if signed else ""}.{digits}f}'


def change(old, new):
    return None if old is None or new is None else new - old


# RESTRUCTUREDTEXT OUTPUT
def heading(text, mark):
    print(f'{text}\n{mark * len(text)}\n')


def table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    print(rule)
    for row in [header, None] + rows:
        print(rule if row is None else '  '.join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule + '\n')


# LEF
def read_lef(path):
    macro, size, pins, obs, target, layer = None, None, {}, {'shapes': []}, None, ''
    for number, raw in enumerate(open(path), 1):
        words = raw.split('#')[0].replace(';', ' ').split()
        if not words:
            continue
        try:
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'SIZE' and macro:
                size = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                target = pins[words[1]] = {'direction': '', 'use': '', 'shapes': []}
            elif words[0] in ('DIRECTION', 'USE') and target:
                target[words[0].lower()] = words[1]
            elif words[0] == 'OBS':
                target = obs
            elif words[0] == 'LAYER' and target:
                layer = words[1]
            elif words[0] == 'RECT' and target:
                coords = words[3:7] if words[1] == 'MASK' else words[1:5]
                target['shapes'].append((layer, tuple(float(c) for c in coords)))
            elif words[0] == 'END' and (len(words) == 1 and target is obs or len(words) > 1 and words[1] in pins):
                target = None
        except (IndexError, ValueError):
            raise Fail(f'{path}:{number}: cannot read {raw.strip()!r}')
    if not macro or not size or not pins:
        raise Fail(f'{path}: no MACRO with a SIZE and pins')
    return {'size': size, 'pins': pins, 'obs': sorted(obs['shapes'])}


def shapes(pin):
    if not pin:
        return 'missing'
    if len(pin['shapes']) == 1:
        layer, rect = pin['shapes'][0]
        return f'{layer} ' + ' '.join(f'{c:g}' for c in rect)
    layers = '/'.join(sorted({layer for layer, _ in pin['shapes']}))
    return f"{len(pin['shapes'])} rects on {layers}"


# LIBERTY
TOKEN = re.compile(r'\s+|\\[ \t]*\r?\n|/\*.*?\*/|("(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\/]+|/(?!\*))|(.)', re.S)


def parse_liberty(path):
    text = open(path).read()
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(2) is not None:
            raise Fail(f"{path}:{text.count(chr(10), 0, match.start()) + 1}: cannot read {match.group(2)!r}")
        if match.group(1) is not None:
            tokens.append((match.group(1), match.start()))
    tokens.append((None, len(text)))
    position = 0

    def take(expect=None):
        nonlocal position
        token, start = tokens[position]
        if token is None or expect and token != expect or not expect and token in '(){}:;,':
            found = 'the end of the file' if token is None else repr(token)
            raise Fail(f"{path}:{text.count(chr(10), 0, start) + 1}: expected {expect or 'a name'}, found {found}")
        position += 1
        return token.strip('"')

    def group(kind, args):
        body = {'type': kind, 'args': args, 'attr': {}, 'sub': []}
        while tokens[position][0] != '}':
            name = take()
            if tokens[position][0] == ':':
                take(':')
                value = []
                while tokens[position][0] != ';':
                    value.append(take())
                take(';')
                body['attr'][name] = ' '.join(value)
                continue
            take('(')
            args = []
            while tokens[position][0] != ')':
                args.append(take())
                if tokens[position][0] == ',':
                    take(',')
            take(')')
            if tokens[position][0] == '{':
                take('{')
                body['sub'].append(group(name, args))
            else:
                if tokens[position][0] == ';':
                    take(';')
                body['attr'][name] = args
        take('}')
        return body

    take('library')
    take('(')
    name = take()
    take(')')
    take('{')
    library = group('library', [name])
    if tokens[position][0] is not None:
        take('end of file')
    return library


def lookup(path, pin, table, templates, capacitance):
    template = table['args'][0] if table['args'] else ''
    if template != 'scalar' and template not in templates:
        raise Fail(f'{path}: pin {pin} has a table on an unknown template {template!r}')
    axes = []
    for number in (1, 2, 3):
        variable = templates.get(template, {}).get(f'variable_{number}')
        if not variable:
            break
        points = table['attr'].get(f'index_{number}') or templates[template].get(f'index_{number}')

        # Every load index starts at the pin's own capacitance, so the outside load is added to it.
        point = {'total_output_net_capacitance': capacitance + LOAD, 'input_net_transition': SLEW,
                 'related_pin_transition': SLEW, 'constrained_pin_transition': SLEW}.get(variable)
        if point is None:
            raise Fail(f'{path}: pin {pin} has a table over {variable}, not read here')
        axes.append(([float(x) for x in points[0].split(',')], point))
    values = [[float(x) for x in row.split(',')] for row in table['attr'].get('values', [])]
    shape = [len(values), len(values[0]) if values else 0]
    wanted = [len(axes[0][0]), len(axes[1][0])] if len(axes) == 2 else [1, len(axes[0][0]) if axes else 1]
    if len(axes) > 2 or shape != wanted or any(len(row) != shape[1] for row in values):
        raise Fail(f"{path}: pin {pin} has a {table['type']} table of {shape} values on {wanted} indexes")
    if len(axes) == 2:
        column = [interpolate(axes[1][0], row, axes[1][1]) for row in values]
        return interpolate(axes[0][0], column, axes[0][1])
    return interpolate(axes[0][0], values[0], axes[0][1]) if axes else values[0][0]


# Past either end of an index the nearest segment is extended, as a timer does.
def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    i = min(max(bisect.bisect_right(points, x) - 1, 0), len(points) - 2)
    return values[i] + (values[i + 1] - values[i]) * (x - points[i]) / (points[i + 1] - points[i])


def read_liberty(path):
    library = parse_liberty(path)
    if library['attr'].get('time_unit') != '1ps' or [u.lower() for u in library['attr'].get('capacitive_load_unit', [])] != ['1', 'ff']:
        raise Fail(f'{path}: units are not 1ps and 1fF')
    templates = {g['args'][0]: g['attr'] for g in library['sub'] if g['type'] == 'lu_table_template'}
    cells = [g for g in library['sub'] if g['type'] == 'cell']
    if len(cells) != 1:
        raise Fail(f'{path}: {len(cells)} cells, expected one')
    groups = [g for g in cells[0]['sub'] if g['type'] == 'pin']
    for bus in (g for g in cells[0]['sub'] if g['type'] == 'bus'):
        groups += [g for g in bus['sub'] if g['type'] == 'pin']
    pins, arcs = {}, {}
    for pin in groups:
        name = pin['args'][0]
        try:
            capacitance = float(pin['attr']['capacitance'])
        except (KeyError, ValueError):
            raise Fail(f'{path}: pin {name} has no capacitance')
        pins[name] = {'direction': pin['attr'].get('direction', ''), 'capacitance': capacitance,
                      'clock': pin['attr'].get('clock') == 'true'}
        for timing in (g for g in pin['sub'] if g['type'] == 'timing'):
            kind = timing['attr'].get('timing_type', 'combinational')

            # The early clock-to-output times stand in the groups with an sdf_cond, the late ones in those without.
            phase = 'early' if 'sdf_cond' in timing['attr'] else 'late' if KINDS.get(kind) == 'clock-to-output' else ''
            label = ' '.join(filter(None, (timing['attr'].get('related_pin'), kind, timing['attr'].get('timing_sense'), phase)))
            if (name, label) in arcs:
                raise Fail(f'{path}: pin {name} has two arcs {label}')
            arcs[name, label] = {'kind': KINDS.get(kind, 'clock checks')}
            for table in timing['sub']:
                if any(table['type'] in pair for pair in TABLES):
                    try:
                        arcs[name, label][table['type']] = lookup(path, name, table, templates, capacitance)
                    except (IndexError, TypeError, ValueError, ZeroDivisionError):
                        raise Fail(f"{path}: pin {name} has an unreadable {table['type']} table")
    return {'pins': pins, 'arcs': arcs}


# PORT CHECKS
SUMMARY = re.compile(r'VIEW ports_\w+\s+(PASS|FAIL) \w+, reference clock arrival (\S+) early and (\S+) late; (\d+) ports; '
                     r'worst setup (\S+) (\S+) ps \(netlist \S+\), worst hold (\S+) (\S+) ps \(netlist \S+\); '
                     r'model minus netlist (\S+) to (\S+) ps')
RECORD = re.compile(r'(reference|port) (\{[^}]*\}|\S+) (\S+) (\S+)')


def read_ports(folder, corner):
    log = os.path.join(folder, f'check_ports_{corner}.log')
    found = [SUMMARY.match(line) for line in open(log) if line.startswith('VIEW ')]
    if len(found) != 1 or not found[0]:
        raise Fail(f'{log}: no readable VIEW ports_{corner} line')
    verdict, early, late, count, setup_port, setup, hold_port, hold, low, high = found[0].groups()
    ports = {'verdict': verdict, 'setup': (float(setup), setup_port), 'hold': (float(hold), hold_port),
             'gap': f'{low} to {high}', 'slacks': {}}
    record = os.path.join(folder, 'check', f'ports_{corner}.txt')
    for number, line in enumerate(open(record), 1):
        match = RECORD.fullmatch(line.strip())
        if not match and line.strip():
            raise Fail(f'{record}:{number}: cannot read {line.strip()!r}')
        if match:
            kind, name, first, second = match.groups()
            if kind == 'reference':
                ports.update(register=name.strip('{}'), early=float(first), late=float(second))
            else:
                ports['slacks'][name.strip('{}')] = (float(first), float(second))
    if 'early' not in ports or abs(ports['early'] - float(early)) > 0.051 or abs(ports['late'] - float(late)) > 0.051:
        raise Fail(f'{record}: reference arrival missing or not the one in {log}')
    if len(ports['slacks']) != int(count):
        raise Fail(f"{record}: {len(ports['slacks'])} ports against {count} in {log}")
    return ports


# NETLIST AND REPORT
INSTANCE = re.compile(r'\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')


def read_release(folder):
    files = ['cistus.lef', 'cistus.v', 'views.rpt', *SDCS]
    files += [f'cistus_{c}.lib' for c in CORNERS] + [f'check_ports_{c}.log' for c in CORNERS]
    files += [f'check/ports_{c}.txt' for c in CORNERS]
    for name in files:
        if not os.path.isfile(os.path.join(folder, name)):
            raise Fail(f'{os.path.join(folder, name)} is missing')
    release = {'folder': folder, 'lef': read_lef(os.path.join(folder, 'cistus.lef')), 'cells': 0, 'types': set(), 'report': {}}
    for corner in CORNERS:
        release[corner] = read_liberty(os.path.join(folder, f'cistus_{corner}.lib'))
        release['ports_' + corner] = read_ports(folder, corner)
    for line in open(os.path.join(folder, 'cistus.v')):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            release['cells'] += 1
            release['types'].add(match.group(1))
    for number, line in enumerate(open(os.path.join(folder, 'views.rpt')), 1):
        match = re.fullmatch(r'(\S+)\s+(PASS|FAIL)\s+(.*)', line.strip())
        if not match and line.strip():
            raise Fail(f'{folder}/views.rpt:{number}: cannot read {line.strip()!r}')
        if match:
            release['report'][match.group(1)] = match.groups()[1:]
    return release


def group_of(pin):
    return next((prefix + '*' for prefix in ('syn_', 'cor_', 'scan_') if pin.startswith(prefix)), pin)


def same_bytes(old, new, name):
    return open(os.path.join(old['folder'], name), 'rb').read() == open(os.path.join(new['folder'], name), 'rb').read()


# TABLES OF CHANGES
def union(first, second, key=natural):
    return sorted(set(first) | set(second), key=key)


def compare_abstracts(old, new, names):
    heading('Abstract and constraints', '-')
    lefs = old['lef'], new['lef']
    identical = same_bytes(old, new, 'cistus.lef')
    print(f"cistus.lef is {'byte-identical' if identical else 'changed'}.\n")
    power = [sum(p['use'] in ('POWER', 'GROUND') for p in lef['pins'].values()) for lef in lefs]
    table(['item', names[0], names[1]], [
        ['SIZE (um)'] + ['%g x %g' % lef['size'] for lef in lefs],
        ['signal pins'] + [len(lef['pins']) - count for lef, count in zip(lefs, power)],
        ['power pins'] + power,
        ['OBS rects'] + [len(lef['obs']) for lef in lefs],
        ['OBS layers'] + [' '.join(sorted({layer for layer, _ in lef['obs']}, key=natural)) for lef in lefs]])
    differences = [f"SIZE {lefs[0]['size']} against {lefs[1]['size']}"] if lefs[0]['size'] != lefs[1]['size'] else []
    differences += ['OBS shapes'] if lefs[0]['obs'] != lefs[1]['obs'] else []
    rows = []
    for pin in union(lefs[0]['pins'], lefs[1]['pins']):
        pair = [lef['pins'].get(pin) for lef in lefs]
        rows.append([pin] + [p['direction'] if p else 'missing' for p in pair] + [shapes(p) for p in pair])
        if pair[0] != pair[1]:
            differences.append(f'pin {pin}: ' + ' against '.join(f"{p['direction']} {shapes(p)}" if p else 'missing' for p in pair))
    if differences:
        table(['pin', f'direction {names[0]}', f'direction {names[1]}', f'shapes {names[0]}', f'shapes {names[1]}'], rows)
        print('Differences:\n\n' + ''.join(f'- {text}\n' for text in differences))
    elif not identical:
        print('The abstracts differ in bytes only. Every pin and the OBS are the same.\n')
    table(['constraints', f'bytes {names[0]}', f'bytes {names[1]}', 'identical'],
          [[name] + [os.path.getsize(os.path.join(r['folder'], name)) for r in (old, new)]
           + ['yes' if same_bytes(old, new, name) else 'no'] for name in SDCS])


def compare_models(models, names, corner, notes):
    heading(f'Timing models at {corner.upper()}', '-')
    print(f'Every table is read at {SLEW:g} ps of clock and data slew and, on outputs, at {LOAD:g} fF over the '
          "pin's own capacitance, where each load index starts. The value is interpolated between the "
          'indexes, because they differ from pin to pin and from release to release. Times are in ps.\n')
    rows, changes = [], {}
    for pin, arc in union(models[0]['arcs'], models[1]['arcs'], key=lambda k: (natural(k[0]), k[1])):
        pair = [model['arcs'].get((pin, arc), {}) for model in models]
        if {} in pair:
            notes.append(f'NOTE {corner.upper()} arc {pin} {arc} only in {names[not pair[0]]}')
        for quantity, rise, fall in TABLES:
            values = [[arcs.get(name) for arcs in pair] for name in (rise, fall)]
            if values == [[None, None]] * 2:
                continue
            rows.append([pin, arc, quantity] + [ps(v) for v in values[0]] + [ps(change(*values[0]), True)]
                        + [ps(v) for v in values[1]] + [ps(change(*values[1]), True)])
            kind = 'output transition' if quantity == 'transition' else (pair[0] or pair[1])['kind']
            for name, (first, second) in zip((rise, fall), values):
                if None not in (first, second):
                    changes.setdefault((group_of(pin), kind), []).append((second - first, f'{pin} {name} {arc}'))
    table(['pin', 'arc', 'table', f'rise {names[0]}', f'rise {names[1]}', 'rise diff',
           f'fall {names[0]}', f'fall {names[1]}', 'fall diff'], rows)

    for clock in union(*[[pin for pin, info in m['pins'].items() if info['clock']] for m in models]):
        caps = [m['pins'].get(clock, {}).get('capacitance') for m in models]
        rows = [[f'{clock} capacitance (fF)'] + [ps(c, digits=4) for c in caps] + [ps(change(*caps), True, 4)]]
        for path in ('min_clock_tree_path', 'max_clock_tree_path'):
            for name in ('cell_rise', 'cell_fall'):
                values = [next((v.get(name) for (p, a), v in m['arcs'].items() if p == clock and path in a.split()), None)
                          for m in models]
                if values != [None, None]:
                    rows.append([f'{path} {name}'] + [ps(v) for v in values] + [ps(change(*values), True)])
        table(['clock pin', names[0], names[1], 'diff'], rows)

    rows = []
    for pin in union(models[0]['pins'], models[1]['pins']):
        caps = [m['pins'][pin]['capacitance'] if pin in m['pins'] else None for m in models]
        direction = (models[0]['pins'].get(pin) or models[1]['pins'][pin])['direction']
        rows.append([pin, direction] + [ps(c, digits=4) for c in caps] + [ps(change(*caps), True, 4)])
    table(['pin', 'direction', f'fF {names[0]}', f'fF {names[1]}', 'diff'], rows)

    rows = []
    for (group, kind), found in sorted(changes.items()):
        up, down = max(found), min(found)
        rows.append([group, kind, f'{ps(up[0], True)} {up[1]}' if up[0] >= 0.005 else 'none',
                     f'{ps(down[0], True)} {down[1]}' if down[0] <= -0.005 else 'none'])
    table(['ports', 'kind', 'largest increase (ps)', 'largest decrease (ps)'], rows)
    ports = [c for (group, kind), found in changes.items() if group != 'core_clk' for c in found]
    if ports:
        largest = max(ports, key=lambda c: abs(c[0]))
        print(f'The largest change on a port arc at {corner.upper()} is {ps(largest[0], True)} ps ({largest[1]}).\n')


def compare_ports(checks, names, corner, notes):
    heading(f'Port timing at {corner.upper()}', '-')
    rows = [['reference register'] + [c['register'] for c in checks] + ['']]
    midway = [(c['early'] + c['late']) / 2 for c in checks]
    for name, values in (('early', [c['early'] for c in checks]), ('late', [c['late'] for c in checks]), ('midway', midway)):
        rows.append([f'clock arrival {name}'] + [ps(v) for v in values] + [ps(change(*values), True)])
    if abs(change(*midway)) > LOSS:
        notes.append(f'NOTE {corner.upper()} midway clock arrival moves by {ps(change(*midway), True)} ps')
    for check in ('setup', 'hold'):
        values = [c[check][0] for c in checks]
        rows.append([f'model worst {check}'] + [f'{c[check][0]:.1f} ({c[check][1]})' for c in checks]
                    + [ps(change(*values), True, 1)])
        if change(*values) < -LOSS:
            notes.append(f'NOTE {corner.upper()} model worst {check} loses {-change(*values):.1f} ps')
    rows.append(['model minus netlist'] + [c['gap'] for c in checks] + [''])
    rows.append(['verdict'] + [c['verdict'] for c in checks] + [''])
    table(['item', names[0], names[1], 'diff'], rows)

    print("The slacks of each port below are the routed netlist's own, against the same budgets, in ps. "
          'The check writes the model only as its worst port and its range against the netlist, above.\n')
    groups = {}
    for port in union(checks[0]['slacks'], checks[1]['slacks']):
        pair = [c['slacks'].get(port) for c in checks]
        if None in pair:
            notes.append(f'NOTE {corner.upper()} port {port} timed only in {names[pair[0] is None]}')
            continue
        for index, check in enumerate(('setup', 'hold')):
            if pair[1][index] - pair[0][index] < -LOSS:
                notes.append(f'NOTE {corner.upper()} port {port} loses {pair[0][index] - pair[1][index]:.1f} ps of {check}')
        groups.setdefault(port.split('[')[0], []).append((port, pair))
    rows = []
    for group, members in groups.items():
        row = [group + ('[*]' if len(members) > 1 else '')]
        for index in (0, 1):
            sides = [min((pair[side][index], port) for port, pair in members) for side in (0, 1)]
            row += [f'{value:.1f} {port[len(group):]}'.strip() for value, port in sides]
            row.append(ps(sides[1][0] - sides[0][0], True))
        rows.append(row)
    table(['ports', f'setup {names[0]}', f'setup {names[1]}', 'diff', f'hold {names[0]}', f'hold {names[1]}', 'diff'], rows)


def compare_netlists(old, new, names):
    heading('Netlist and checks', '-')
    table(['cistus.v', names[0], names[1], 'diff'],
          [['cells', old['cells'], new['cells'], f"{new['cells'] - old['cells']:+d}"],
           ['cell types', len(old['types']), len(new['types']), f"{len(new['types']) - len(old['types']):+d}"]])
    rows = []
    for view in list(old['report']) + [v for v in new['report'] if v not in old['report']]:
        for name, release in zip(names, (old, new)):
            rows.append([view, name, *release['report'].get(view, ('', 'missing'))])
    table(['view', 'release', 'verdict', 'report'], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--old-name', default='old')
    parser.add_argument('--new-name', default='new')
    args = parser.parse_args()
    try:
        releases = [read_release(folder) for folder in (args.old, args.new)]
    except (Fail, OSError, UnicodeDecodeError) as error:
        print(f'FAIL {error}')
        return 1
    old, new = releases
    names = args.old_name, args.new_name
    notes = []
    heading(f'Views {names[0]} against {names[1]}', '=')
    compare_abstracts(old, new, names)
    for corner in CORNERS:
        compare_models((old[corner], new[corner]), names, corner, notes)
    for corner in CORNERS:
        compare_ports((old['ports_' + corner], new['ports_' + corner]), names, corner, notes)
    compare_netlists(old, new, names)
    heading('Notes', '-')
    print('\n\n'.join(notes) + '\n' if notes else f'No port loses more than {LOSS:g} ps and no midway moves by more than {LOSS:g} ps.\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
