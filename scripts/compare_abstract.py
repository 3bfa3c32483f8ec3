#!/usr/bin/env python3
# =============================================================================
# compare_abstract.py  LEF abstract against a released one
# =============================================================================

import argparse
import re
import sys
from decimal import Decimal


class LefError(Exception):
    pass


# ------------------------------------------------------------------ reader ---

def tokens(path):
    text = re.sub(r'#[^\n]*', '', open(path).read())
    return re.findall(r';|[^\s;]+', text)


def statement(stream):
    words = []
    for word in stream:
        if word == ';':
            return words
        words.append(word)
    raise LefError('file ends inside a statement')


def shapes(stream, end):
    found = []
    layer = None
    for word in stream:
        if word == 'END':
            if end is not None and next(stream) != end:
                raise LefError('END without ' + end)
            return sorted(found)
        words = statement(stream)
        if word == 'LAYER':
            layer = words[0]
        elif word == 'RECT' and layer and len(words) == 4:
            found.append((layer,) + tuple(Decimal(value) for value in words))
        else:
            raise LefError('unparsed %s %s' % (word, ' '.join(words)))
    raise LefError('file ends inside a port')


def read_lef(path):
    macro = {'size': None, 'pins': {}, 'order': [], 'obs': []}
    stream = iter(tokens(path))
    for word in stream:
        if word == 'MACRO':
            name = next(stream)
            break
    else:
        raise LefError('no MACRO in ' + path)
    for word in stream:
        if word == 'END':
            if next(stream) != name:
                raise LefError('END of MACRO without its name')
            return macro
        if word == 'PIN':
            pin_name = next(stream)
            pin = {'direction': None, 'use': None, 'shapes': []}
            for key in stream:
                if key == 'END':
                    if next(stream) != pin_name:
                        raise LefError('END of PIN without ' + pin_name)
                    break
                if key == 'PORT':
                    pin['shapes'] += shapes(stream, None)
                elif key in ('DIRECTION', 'USE'):
                    pin[key.lower()] = statement(stream)[0]
                else:
                    raise LefError('unparsed %s in PIN %s' % (key, pin_name))
            pin['shapes'].sort()
            if pin_name in macro['pins']:
                raise LefError('PIN %s twice' % pin_name)
            macro['pins'][pin_name] = pin
            macro['order'].append(pin_name)
        elif word == 'OBS':
            macro['obs'] = shapes(stream, None)
        elif word == 'SIZE':
            words = statement(stream)
            if len(words) != 3 or words[1] != 'BY':
                raise LefError('unparsed SIZE ' + ' '.join(words))
            macro['size'] = (Decimal(words[0]), Decimal(words[2]))
        elif word in ('CLASS', 'ORIGIN', 'FOREIGN', 'SYMMETRY', 'SITE'):
            statement(stream)
        else:
            raise LefError('unparsed %s in MACRO %s' % (word, name))
    raise LefError('file ends inside MACRO ' + name)


# ------------------------------------------------------------ broken copy ---

def move_pin(source, target, pin_name, dx, dy):
    inside = False
    moved = 0
    with open(source) as lines, open(target, 'w') as out:
        for line in lines:
            if re.match(r'\s*PIN %s\s*$' % re.escape(pin_name), line):
                inside = True
            elif re.match(r'\s*END %s\s*$' % re.escape(pin_name), line):
                inside = False
            match = re.match(r'(\s*RECT)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(.*)', line, re.S)
            if inside and match:
                digits = len(match.group(2).split('.')[-1])
                values = [Decimal(match.group(i)) for i in range(2, 6)]
                values = [values[0] + dx, values[1] + dy, values[2] + dx, values[3] + dy]
                line = '%s %s%s' % (match.group(1), ' '.join('%.*f' % (digits, v) for v in values),
                                    match.group(6))
                moved += 1
            out.write(line)
    if not moved:
        raise LefError('no shape of %s in %s' % (pin_name, source))


# ---------------------------------------------------------------- compare ---

def describe(shape_list):
    return ' '.join('%s(%s)' % (s[0], ' '.join(str(v) for v in s[1:])) for s in shape_list) or 'none'


def compare(reference_path, new_path):
    reference = read_lef(reference_path)
    new = read_lef(new_path)
    differences = []

    if reference['size'] != new['size']:
        differences.append(('size', 'outline', '%s x %s' % reference['size'], '%s x %s' % new['size']))
    if reference['order'] != new['order']:
        missing = [p for p in reference['order'] if p not in new['pins']]
        extra = [p for p in new['order'] if p not in reference['pins']]
        detail = 'missing %s, extra %s' % (' '.join(missing) or 'none', ' '.join(extra) or 'none')
        differences.append(('order', 'pins', '%d pins' % len(reference['order']),
                            '%d pins, %s' % (len(new['order']), detail)))
    for name in reference['order']:
        if name not in new['pins']:
            continue
        for field in ('direction', 'use', 'shapes'):
            old_value = reference['pins'][name][field]
            new_value = new['pins'][name][field]
            if old_value != new_value:
                if field == 'shapes':
                    old_value = describe(sorted(set(old_value) - set(new_value)))
                    new_value = describe(sorted(set(new_value) - set(old_value)))
                differences.append(('pin', name, '%s %s' % (field, old_value), '%s %s' % (field, new_value)))
    if reference['obs'] != new['obs']:
        differences.append(('obs', 'obstructions', '%d shapes' % len(reference['obs']),
                            '%d shapes' % len(new['obs'])))

    # Summary
    supplies = [p for p in reference['order'] if reference['pins'][p]['use'] in ('POWER', 'GROUND')]
    signals = [p for p in reference['order'] if p not in supplies]
    misses = [d[0] if d[0] != 'pin' else ('supply' if d[1] in supplies else 'signal') for d in differences]
    count = {group: sum(len(reference['pins'][p]['shapes']) for p in pins)
             for group, pins in (('signal', signals), ('supply', supplies))}
    rows = [('size', '%s x %s um' % reference['size'], 'size'),
            ('pin order and set', '%d pins' % len(reference['order']), 'order'),
            ('signal pins', '%d pins, %d shapes' % (len(signals), count['signal']), 'signal'),
            ('supply pins', '%d pins, %d shapes' % (len(supplies), count['supply']), 'supply'),
            ('obstructions', '%d shapes' % len(reference['obs']), 'obs')]
    print('Abstract %s against %s, every value exact' % (new_path, reference_path))
    print()
    print('%-20s %-26s %s' % ('item', 'reference', 'result'))
    for item, figure, kind in rows:
        bad = misses.count(kind)
        print('%-20s %-26s %s' % (item, figure, 'FAIL (%d)' % bad if bad else 'PASS'))
    if differences:
        print()
        for kind, name, old_value, new_value in differences:
            print('%s %s reference %s' % (kind, name, old_value))
            print('%s %s new       %s' % (kind, name, new_value))
    print()
    checks = 3 + len(reference['order'])
    if differences:
        print('FAIL compare_abstract %d of %d checks differ' % (len(differences), checks))
        return 1
    print('PASS compare_abstract %d checks equal: size, pin order, every pin, obstructions' % checks)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--move', nargs=3, metavar=('PIN', 'DX', 'DY'),
                        help='write a copy of the first file with the pin moved by DX, DY um')
    parser.add_argument('reference')
    parser.add_argument('new')
    args = parser.parse_args()
    try:
        if args.move:
            move_pin(args.reference, args.new, args.move[0], Decimal(args.move[1]), Decimal(args.move[2]))
            return 0
        return compare(args.reference, args.new)
    except (LefError, OSError, StopIteration, ValueError, ArithmeticError) as error:
        print('FAIL compare_abstract cannot read the abstracts: %s' % (error or type(error).__name__))
        return 1


if __name__ == '__main__':
    sys.exit(main())
