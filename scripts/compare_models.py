#!/usr/bin/env python3
# =============================================================================
# compare_models.py  Liberty timing models against released ones
# =============================================================================

import argparse
import os
import re
import sys

TABLES = ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition',
          'rise_constraint', 'fall_constraint')
TIMING_KEYS = ('related_pin', 'timing_type', 'timing_sense')
PIN_KEYS = ('direction', 'capacitance', 'clock')


class LibertyError(Exception):
    pass


# ------------------------------------------------------------------ reader ---

def tokens(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    return re.findall(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+', text)


def parse(path):
    """Nested groups of a Liberty file. Simple attributes may end without a
    semicolon, as write_timing_model leaves the cell area."""
    words = [word for word in tokens(path) if word != ';']
    root = []
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == '}':
            stack.pop()
            if not stack:
                raise LibertyError('unbalanced braces')
            position += 1
            continue
        if position + 1 >= len(words):
            raise LibertyError('file ends after ' + word)
        following = words[position + 1]
        if following == ':':
            stack[-1].append([word, None, words[position + 2].strip('"'), []])
            position += 3
        elif following == '(':
            end = words.index(')', position)
            args = [a.strip('"') for a in words[position + 2:end] if a != ',']
            entry = [word, args, None, []]
            stack[-1].append(entry)
            position = end + 1
            if position < len(words) and words[position] == '{':
                stack.append(entry[3])
                position += 1
        else:
            raise LibertyError('unparsed statement %s %s' % (word, following))
    if len(stack) != 1:
        raise LibertyError('unbalanced braces')
    return root


def numbers(text):
    return [float(value) for value in text.replace(' ', '').split(',') if value != '']


def read_model(path):
    """{pin: {'attributes': {...}, 'arcs': {(related, type, sense): {table: (index, values)}}}}"""
    root = parse(path)
    libraries = [e for e in root if e[0] == 'library']
    if len(libraries) != 1:
        raise LibertyError('no single library group')
    library = libraries[0][3]
    units = {e[0]: e[2] for e in library if e[2] is not None}
    if units.get('time_unit') != '1ps':
        raise LibertyError('time_unit is %s, not 1ps' % units.get('time_unit'))
    templates = {}
    for entry in library:
        if entry[0] == 'lu_table_template':
            templates[entry[1][0]] = {e[0]: numbers(e[1][0]) for e in entry[3] if e[0].startswith('index_')}
    cells = [e for e in library if e[0] == 'cell']
    if len(cells) != 1:
        raise LibertyError('no single cell group')

    pins = {}

    def read_pin(entry):
        name = entry[1][0]
        pin = {'attributes': {}, 'arcs': {}}
        for item in entry[3]:
            if item[2] is not None and item[0] in PIN_KEYS:
                pin['attributes'][item[0]] = item[2]
            elif item[0] == 'timing':
                fields = {}
                tables = {}
                for part in item[3]:
                    if part[2] is not None and part[0] in TIMING_KEYS:
                        fields[part[0]] = part[2]
                    elif part[0] in TABLES:
                        table = {e[0]: numbers(e[1][0]) for e in part[3] if e[1]}
                        index = table.get('index_1', templates.get(part[1][0], {}).get('index_1', []))
                        if 'values' not in table or len(table['values']) != max(len(index), 1):
                            raise LibertyError('%s: unparsed %s table' % (name, part[0]))
                        tables[part[0]] = (index, table['values'])
                    else:
                        raise LibertyError('%s: unparsed %s in a timing group' % (name, part[0]))
                key = (fields.get('related_pin', '-'), fields.get('timing_type', 'combinational'),
                       fields.get('timing_sense', '-'))
                if key in pin['arcs'] or not tables:
                    raise LibertyError('%s: arc %s twice or without tables' % (name, ' '.join(key)))
                pin['arcs'][key] = tables
            else:
                raise LibertyError('%s: unparsed %s' % (name, item[0]))
        if name in pins:
            raise LibertyError('pin %s twice' % name)
        pins[name] = pin

    for entry in cells[0][3]:
        if entry[0] == 'pin':
            read_pin(entry)
        elif entry[0] == 'bus':
            for item in entry[3]:
                if item[0] == 'pin':
                    read_pin(item)
                elif item[0] not in ('bus_type', 'direction', 'capacitance'):
                    raise LibertyError('bus %s: unparsed %s' % (entry[1][0], item[0]))
        elif entry[0] not in ('area', 'is_macro_cell', 'dont_use', 'interface_timing', 'timing_model_type'):
            raise LibertyError('cell: unparsed %s' % entry[0])
    return pins


# ------------------------------------------------------------ broken copy ---

def shift_arc(source, target, pin_name, timing_type, table_name, delta):
    pin = timing = table = None
    shifted = 0
    with open(source) as lines, open(target, 'w') as out:
        for line in lines:
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
            if re.match(r'\s*timing\(\)', line):
                timing = table = None
            match = re.match(r'\s*timing_type : (\w+)', line)
            if match:
                timing = match.group(1)
            match = re.match(r'\s*(\w+)\(', line)
            if match and match.group(1) in TABLES:
                table = match.group(1)
            match = re.match(r'(\s*values\(")([^"]*)("\);.*)', line, re.S)
            if match and (pin, timing, table) == (pin_name, timing_type, table_name):
                values = ['%.5f' % (value + delta) for value in numbers(match.group(2))]
                line = match.group(1) + ','.join(values) + match.group(3)
                shifted += 1
            out.write(line)
    if shifted != 1:
        raise LibertyError('%d tables %s %s of %s in %s' % (shifted, timing_type, table_name, pin_name, source))


# ---------------------------------------------------------------- compare ---

def compare(reference_path, new_path, tolerance, rows_shown):
    reference = read_model(reference_path)
    new = read_model(new_path)
    name = os.path.basename(new_path)
    misses = []
    rows = []

    for pin in sorted(set(reference) | set(new)):
        if pin not in new or pin not in reference:
            misses.append('pin %s only in the %s model' % (pin, 'reference' if pin in reference else 'new'))
            continue
        if reference[pin]['attributes'].get('direction') != new[pin]['attributes'].get('direction'):
            misses.append('pin %s direction differs' % pin)
        old_arcs = reference[pin]['arcs']
        new_arcs = new[pin]['arcs']
        for key in sorted(set(old_arcs) | set(new_arcs)):
            if key not in old_arcs or key not in new_arcs:
                misses.append('arc %s %s only in the %s model' % (pin, ' '.join(key),
                                                                'reference' if key in old_arcs else 'new'))
                continue
            for table in sorted(set(old_arcs[key]) | set(new_arcs[key])):
                if table not in old_arcs[key] or table not in new_arcs[key]:
                    misses.append('table %s %s %s only in one model' % (pin, ' '.join(key), table))
                    continue
                old_index, old_values = old_arcs[key][table]
                new_index, new_values = new_arcs[key][table]
                if len(old_index) != len(new_index) or any(abs(a - b) > 1e-6 for a, b in zip(old_index, new_index)):
                    misses.append('table %s %s %s has another index' % (pin, ' '.join(key), table))
                    continue
                for point, (old, value) in enumerate(zip(old_values, new_values)):
                    rows.append((abs(value - old), pin, key[0], key[1], table, point, old, value))

    failures = [row for row in rows if row[0] > tolerance]
    rows.sort(key=lambda row: (-row[0], row[1], row[3], row[4], row[5]))
    shown = rows[:rows_shown] + [row for row in rows[rows_shown:] if row[0] > tolerance]

    print('Model %s against %s, tolerance %.1f ps' % (new_path, reference_path, tolerance))
    print()
    print('Largest differences by table kind')
    print('%-16s %7s %10s' % ('table', 'values', 'max ps'))
    for table in TABLES:
        differences = [row[0] for row in rows if row[4] == table]
        if differences:
            print('%-16s %7d %10.3f' % (table, len(differences), max(differences)))
    print()
    print('%-18s %-6s %-20s %-16s %5s %11s %11s %9s  %s' %
          ('pin', 'clock', 'timing_type', 'table', 'point', 'reference', 'new', 'diff ps', 'result'))
    for difference, pin, related, timing_type, table, point, old, value in shown:
        print('%-18s %-6s %-20s %-16s %5d %11.3f %11.3f %9.3f  %s' %
              (pin, related, timing_type, table, point, old, value, value - old,
               'FAIL' if difference > tolerance else 'PASS'))
    for miss in misses:
        print('MISSING %s' % miss)
    print()
    arcs = sum(len(pin['arcs']) for pin in reference.values())
    if failures or misses or not rows:
        print('FAIL compare_models %s: %d of %d values outside %.1f ps, %d pins, arcs or tables unmatched' %
              (name, len(failures), len(rows), tolerance, len(misses)))
        return 1
    print('PASS compare_models %s: %d values of %d arcs on %d pins within %.1f ps' %
          (name, len(rows), arcs, len(reference), tolerance))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--tolerance', type=float, default=10.0, help='ps')
    parser.add_argument('--rows', type=int, default=12, help='largest differences shown')
    parser.add_argument('--shift', nargs=4, metavar=('PIN', 'TIMING_TYPE', 'TABLE', 'PS'),
                        help='write a copy of the first file with one table moved by PS')
    parser.add_argument('reference')
    parser.add_argument('new')
    args = parser.parse_args()
    try:
        if args.shift:
            pin, timing_type, table, delta = args.shift
            shift_arc(args.reference, args.new, pin, timing_type, table, float(delta))
            return 0
        return compare(args.reference, args.new, args.tolerance, args.rows)
    except (LibertyError, OSError, StopIteration, ValueError, IndexError) as error:
        print('FAIL compare_models cannot read the models: %s' % (error or type(error).__name__))
        return 1


if __name__ == '__main__':
    sys.exit(main())
