#!/usr/bin/env python3
# usage: compare_registers.py BASE.tsv CHANGED.tsv --added ADDED.txt
# Each register of the base synthesis must stand in the changed one with the same source, fate and
# instance name. The instances that only the changed synthesis keeps are written to ADDED.txt.
import argparse
import sys


def registers(path):
    rows = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) < 3:
                sys.exit(f'compare registers: unparsed line in {path}: {line.rstrip()}')
            rows.add(tuple(fields[:3]))
    if not rows:
        sys.exit(f'compare registers: no register in {path}')
    return rows


parser = argparse.ArgumentParser()
parser.add_argument('base')
parser.add_argument('changed')
parser.add_argument('--added', required=True)
options = parser.parse_args()

base = registers(options.base)
changed = registers(options.changed)
missing = sorted(base - changed)
added = sorted(row for row in changed - base if row[1] == 'kept')
dropped = sorted(row for row in changed - base if row[1] != 'kept')

for row in missing[:20]:
    print('missing ' + ' '.join(row))
for row in dropped[:20]:
    print('not kept ' + ' '.join(row))
with open(options.added, 'w') as handle:
    handle.writelines(row[2] + '\n' for row in added)
kept = sum(1 for row in base if row[1] == 'kept')
print(f'registers: {len(base)} before ({kept} kept), {len(changed)} after, {len(missing)} missing or renamed, '
      f'{len(added)} added, {len(dropped)} new ones not kept')
if missing or dropped:
    print(f'FAIL registers {len(missing)} registers of the base synthesis are missing or renamed, '
          f'{len(dropped)} new ones are not kept')
    sys.exit(1)
if not added:
    print('FAIL registers the changed synthesis adds no register')
    sys.exit(1)
print(f'PASS registers the base list stands whole and {len(added)} registers are added')
