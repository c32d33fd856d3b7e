#!/usr/bin/env python3
# usage: eco_cones.py NETLIST REGISTERS.tsv ADDED.txt PATCH.txt
# The added registers' fan-in cones, and those of the output ports that they reach, as a list of cells
# and connections for the ECO stage. The cones stop at registers, clock gates, macros, ports and
# constants, whose names the routed database shares with the netlist.
import re
import sys

netlist_path, registers_path, added_path, patch_path = sys.argv[1:5]
OUTPUTS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'L', 'H', 'rd_out'}
STOPS = ('DFF', 'SDF', 'ICG', 'fakeram')

text = open(netlist_path).read()
header = re.search(r'^module\s+\w+\s*\(.*?\);(.*?)^\s+wire\b', text, re.S | re.M)
if not header:
    sys.exit('eco cones: no module header in ' + netlist_path)
outputs = set()
inputs = set()
for direction, width, names in re.findall(r'^\s+(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', header.group(1), re.M):
    for name in names.split(','):
        name = name.strip()
        if width:
            high, low = map(int, width[1:-1].split(':'))
            bits = [f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [name]
        (outputs if direction == 'output' else inputs).update(bits)

cells = {}
driver = {}
for cell, name, body in re.findall(r'^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);', text, re.S | re.M):
    if cell in ('module', 'input', 'output', 'wire', 'assign'):
        continue
    name = name.lstrip('\\')
    pins = {pin: net.strip().lstrip('\\').strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
    cells[name] = (cell, pins)
    for pin, net in pins.items():
        if pin in OUTPUTS:
            driver[net] = (name, pin)
if not cells:
    sys.exit('eco cones: no cell in ' + netlist_path)

gate_of = {}
for line in open(registers_path):
    if line.startswith('#') or not line.strip():
        continue
    fields = line.rstrip('\n').split('\t')
    found = re.search(r'behind the clock gate (\S+)', fields[-1])
    gate_of[fields[2]] = found.group(1) if found else ''

added = [line.strip() for line in open(added_path) if line.strip()]
for name in added:
    if name not in cells:
        sys.exit(f'eco cones: added register {name} is not in the netlist')
    if not gate_of.get(name):
        sys.exit(f'eco cones: added register {name} has no clock gate in {registers_path}')

# cones, walked from each data input back to the stops
copied = {}
boundary = {}
order = []


def walk(net):
    stack = [net]
    while stack:
        net = stack.pop()
        if net in boundary or net in copied:
            continue
        if net in ("1'b0", "1'h0"):
            boundary[net] = ('constant', '0')
            continue
        if net in ("1'b1", "1'h1"):
            boundary[net] = ('constant', '1')
            continue
        if net in inputs:
            boundary[net] = ('input', net)
            continue
        if net not in driver:
            sys.exit(f'eco cones: net {net} has no driver')
        name, pin = driver[net]
        cell, pins = cells[name]
        if name in added:
            copied[net] = name
            continue
        if cell.startswith(STOPS):
            boundary[net] = ('driver', f'{name} {pin}')
            continue
        copied[net] = name
        if name not in order:
            order.append(name)
        stack.extend(other for pin_name, other in pins.items() if pin_name not in OUTPUTS)


for name in added:
    cell, pins = cells[name]
    walk(pins['D'])
    for pin, net in pins.items():
        if pin in OUTPUTS:
            copied[net] = name

# output ports whose cone reaches an added register
ports = []
for port in sorted(outputs):
    if port not in driver:
        continue
    seen = set()
    stack = [port]
    reached = False
    while stack and not reached:
        net = stack.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        name, pin = driver[net]
        if name in added:
            reached = True
            break
        cell, pins = cells[name]
        if cell.startswith(STOPS):
            continue
        stack.extend(other for pin_name, other in pins.items() if pin_name not in OUTPUTS)
    if reached:
        ports.append(port)
        walk(port)

# net keys and the patch
keys = {}


def key(net):
    if net not in keys:
        keys[net] = f'eco_net_{len(keys)}'
    return keys[net]


lines = []
names = {}
for index, name in enumerate(order):
    names[name] = f'eco_cell_{index}'
for name in added:
    names[name] = name
for name in added:
    lines.append(f'register {name} {cells[name][0]} {gate_of[name]}')
for name in order:
    lines.append(f'gate {names[name]} {cells[name][0]}')
for name in added + order:
    cell, pins = cells[name]
    for pin, net in sorted(pins.items()):
        if name in added and pin == 'CLK':
            continue
        if net == '':
            continue
        lines.append(f'connect {names[name]} {pin} {key(net)}')
for net, netkey in sorted(keys.items(), key=lambda item: item[1]):
    if net in boundary:
        kind, detail = boundary[net]
        lines.append(f'net {netkey} {kind} {detail}')
    elif net in copied:
        lines.append(f'net {netkey} new')
    else:
        sys.exit(f'eco cones: net {net} is neither copied nor a boundary')
for port in ports:
    lines.append(f'port {port} {key(port)}')

with open(patch_path, 'w') as handle:
    handle.write('\n'.join(lines) + '\n')
print(f'eco cones: {len(added)} registers, {len(order)} gates, {len(ports)} output ports, '
      f'{sum(1 for kind, _ in boundary.values() if kind == "driver")} boundary drivers')
