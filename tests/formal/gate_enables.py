import re
import sys

if len(sys.argv) != 3:
    sys.exit('usage: gate_enables.py IN.il OUT.il (flattened design with one sg13g2_slgcp_1 cell)')

# A flop behind the kit's latch gate takes its data at exactly the core clock edges at which the
# enable, held by the latch while the clock is low, is high. Each such flop becomes a flop on the core
# clock with that enable, and each memory write port on the gated clock has its enables masked, so
# that the solver needs a single clock.
ENABLED = {'$dff': '$dffe', '$adff': '$adffe', '$aldff': '$aldffe', '$dffsr': '$dffsre', '$sdff': '$sdffe'}

lines = open(sys.argv[1]).read().split('\n')

# GATE CELL
gate_start = [i for i, line in enumerate(lines) if re.match(r'\s*cell \\sg13g2_slgcp_1 ', line)]
if len(gate_start) != 1:
    sys.exit(f'expected one sg13g2_slgcp_1 cell, found {len(gate_start)}')
gate_end = gate_start[0]
while lines[gate_end].strip() != 'end':
    gate_end += 1
pins = {}
for line in lines[gate_start[0] + 1:gate_end]:
    match = re.match(r'\s*connect \\(\w+) (.+)$', line)
    if match:
        pins[match.group(1)] = match.group(2).strip()
for pin in ('CLK', 'GATE', 'SCE', 'GCLK'):
    if pin not in pins:
        sys.exit(f'the gate cell has no {pin} connection')
gated = pins['GCLK']
start = gate_start[0]
while start > 0 and lines[start - 1].strip().startswith('attribute'):
    start -= 1
del lines[start:gate_end + 1]

top_name = next(line for line in reversed(lines[:start]) if line.startswith('module '))
wires = ['  wire \\gate_open']
added = [
    '  cell $or \\gate_open_or',
    '    parameter \\A_SIGNED 0',
    '    parameter \\B_SIGNED 0',
    '    parameter \\A_WIDTH 1',
    '    parameter \\B_WIDTH 1',
    '    parameter \\Y_WIDTH 1',
    f'    connect \\A {pins["GATE"]}',
    f'    connect \\B {pins["SCE"]}',
    '    connect \\Y \\gate_open',
    '  end',
]

# GATED CELLS
flops = 0
writes = 0
i = 0
output = []
while i < len(lines):
    match = re.match(r'(\s*)cell (\S+) (\S+)$', lines[i])
    if not match:
        output.append(lines[i])
        i += 1
        continue
    end = i
    while lines[end].strip() != 'end':
        end += 1
    body = lines[i:end + 1]
    if f'    connect \\CLK {gated}' not in [line.rstrip() for line in body]:
        output.extend(body)
        i = end + 1
        continue
    kind = match.group(2)
    if kind in ENABLED:
        body[0] = body[0].replace(f'cell {kind} ', f'cell {ENABLED[kind]} ', 1)
        body.insert(1, '    parameter \\EN_POLARITY 1')
        body.insert(len(body) - 1, '    connect \\EN \\gate_open')
        flops += 1
    elif kind == '$memwr_v2':
        width = None
        for line in body:
            found = re.match(r'\s*parameter \\WIDTH (\d+)', line)
            if found:
                width = int(found.group(1))
        enable_index = [k for k, line in enumerate(body) if re.match(r'\s*connect \\EN ', line)]
        if width is None or len(enable_index) != 1:
            sys.exit(f'write port {match.group(3)} has no width or enable')
        enable = body[enable_index[0]].split('connect \\EN ', 1)[1].strip()
        masked = f'\\gate_write_enable_{writes}'
        body[enable_index[0]] = f'    connect \\EN {masked}'
        wires.append(f'  wire width {width} {masked}')
        added += [
            f'  cell $and \\gate_write_and_{writes}',
            '    parameter \\A_SIGNED 0',
            '    parameter \\B_SIGNED 0',
            f'    parameter \\A_WIDTH {width}',
            f'    parameter \\B_WIDTH {width}',
            f'    parameter \\Y_WIDTH {width}',
            f'    connect \\A {enable}',
            '    connect \\B { ' + ' '.join(['\\gate_open'] * width) + ' }',
            f'    connect \\Y {masked}',
            '  end',
        ]
        writes += 1
    else:
        sys.exit(f'cell {match.group(3)} of type {kind} is clocked by the gate and has no enabled form')
    body = [line.replace(f'connect \\CLK {gated}', f'connect \\CLK {pins["CLK"]}') for line in body]
    output.extend(body)
    i = end + 1

top_start = output.index(top_name)
module_end = next(k for k in range(top_start, len(output)) if output[k] == 'end')
output[module_end:module_end] = added
output[top_start + 1:top_start + 1] = wires

# No cell pin may still name the gated clock, which is left without a driver
left = [line for line in output if re.search(re.escape(gated) + r'(\s|$|\[)', line)
        and re.match(r'    connect ', line)]
if left:
    sys.exit(f'the gated clock {gated} is still used: {left[0].strip()}')
if flops == 0:
    sys.exit('no flop on the gated clock')

open(sys.argv[2], 'w').write('\n'.join(output))
print(f'gate_enables: {flops} flops and {writes} write ports moved to {pins["CLK"]} with enable {pins["GATE"]}')
