#!/usr/bin/env python3
# usage: compare_handoff.py BEFORE_DIR AFTER_DIR [--changed PIN,PIN]
# Two releases' hand-off views, as the chip sees them: the abstract's size and pins, and in each Liberty
# view the pins and which of them have timing arcs. Only the pins named by --changed may differ in their
# arcs.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('before')
parser.add_argument('after')
parser.add_argument('--changed', default='')
options = parser.parse_args()
changed = {name for name in options.changed.split(',') if name}
results = []


def verdict(item, ok, detail):
    results.append((item, ok))
    print(f'{"PASS" if ok else "FAIL"} {item:<12} {detail}')


def abstract(folder):
    text = open(f'{folder}/iprs.lef').read()
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', text, re.M)
    pins = {}
    for name, body in re.findall(r'^\s*PIN (\S+)\n(.*?)^\s*END \1\n', text, re.M | re.S):
        pins[name] = ' '.join(body.split())
    obstruction = re.search(r'^\s*OBS\n(.*?)^\s*END\n', text, re.M | re.S)
    shapes = len(re.findall(r'RECT', obstruction.group(1))) if obstruction else 0
    if not size or not pins:
        sys.exit(f'compare handoff: no size or no pins in {folder}/iprs.lef')
    return size.groups(), pins, shapes


def timing(folder, corner):
    text = open(f'{folder}/iprs_{corner}.lib').read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*pin\("([^"]+)"\)', text, re.M)]
    if not starts:
        sys.exit(f'compare handoff: no pins in {folder}/iprs_{corner}.lib')
    arcs = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        arcs[name] = tuple(sorted(re.findall(r'timing_type\s*:\s*(\w+)', body)))
    leakage = re.search(r'cell_leakage_power\s*:\s*([-\d.eE+]+)', text)
    return arcs, float(leakage.group(1)) if leakage else None


size_before, pins_before, shapes_before = abstract(options.before)
size_after, pins_after, shapes_after = abstract(options.after)
verdict('size', size_before == size_after, f'{size_before[0]} x {size_before[1]} um, then {size_after[0]} x {size_after[1]} um')
moved = sorted(name for name in set(pins_before) & set(pins_after) if pins_before[name] != pins_after[name])
names = set(pins_before) ^ set(pins_after)
verdict('pins', not moved and not names,
        f'{len(pins_before)} and {len(pins_after)} pins, {len(names)} only in one, {len(moved)} with other shapes'
        + (f' ({", ".join(moved[:5])})' if moved else ''))
print(f'note         obstruction shapes {shapes_before}, then {shapes_after}')

for corner in ('ss', 'tt', 'ff'):
    arcs_before, leakage_before = timing(options.before, corner)
    arcs_after, leakage_after = timing(options.after, corner)
    names = set(arcs_before) ^ set(arcs_after)
    differ = sorted(name for name in set(arcs_before) & set(arcs_after) if arcs_before[name] != arcs_after[name])
    unexpected = [name for name in differ if name not in changed]
    missing = [name for name in changed if name not in differ]
    verdict(f'arcs/{corner}', not names and not unexpected and not missing,
            f'{len(arcs_after)} pins, {len(names)} only in one, arcs changed on {", ".join(differ) or "none"}'
            + (f', unexpected {", ".join(unexpected[:5])}' if unexpected else '')
            + (f', unchanged though named {", ".join(missing)}' if missing else ''))
    if leakage_before is not None and leakage_after is not None:
        print(f'note         leakage/{corner} {leakage_before:g}, then {leakage_after:g} (library units)')

failed = sum(1 for _, ok in results if not ok)
if failed:
    print(f'FAIL: {failed} of {len(results)} items')
else:
    print(f'PASS: all {len(results)} items')
sys.exit(1 if failed else 0)
