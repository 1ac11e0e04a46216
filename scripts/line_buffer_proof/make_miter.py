#!/usr/bin/env python3
"""Writes line_buffer_miter.sv from reference.json and candidate.json: both line buffers on shared
inputs, and one output that is high in any cycle where they differ where it matters.

Line-buffer outputs are compared in every cycle. A memory's enable is compared in every cycle,
its write enable and address while it is enabled, and its write data while it is written. A
set port of the pending-poison vector is compared while it is valid. Release 1.2's line buffer
has no scan_en, so against it the other side must pass its scan_en to every memory unchanged.
"""
import json
import re
import sys

sides = ('reference', 'candidate')
ports = {side: json.load(open(f'{side}.json'))['modules'][side]['ports'] for side in sides}

# A line buffer without scan_en leaves the memories' scan_en open, which elaboration ties low
for side in sides:
    if 'scan_en' not in ports[side]:
        ports[side] = {n: p for n, p in ports[side].items() if not re.fullmatch(r'u_mem\d_scan_en', n)}


def shape(side):
    return {name: (port['direction'], len(port['bits'])) for name, port in ports[side].items()}


def scan_port(name):
    return name == 'scan_en' or re.fullmatch(r'u_mem\d_scan_en', name)


reference, candidate = shape('reference'), shape('candidate')
mismatch = sorted(n for n in set(reference) ^ set(candidate) if not scan_port(n))
mismatch += sorted(n for n in set(reference) & set(candidate) if reference[n] != candidate[n])
if mismatch:
    sys.exit('the two line buffers differ in ports ' + ', '.join(mismatch))

merged = {**reference, **candidate}
inputs = [(n, w) for n, (d, w) in merged.items() if d == 'input']
outputs = [(n, w) for n, (d, w) in merged.items() if d == 'output']


def decl(width):
    return f'[{width - 1}:0] ' if width > 1 else ''


lines = ['module line_buffer_miter (']
lines += [f'  input  logic {decl(w)}{n},' for n, w in inputs]
lines += ['  output logic differ', ');', '']
for side in sides:
    lines += [f'  logic {decl(w)}{side}_{n};' for n, w in outputs if n in ports[side]]
lines.append('')
for side in sides:
    connections = [f'    .{n} ({n})' for n, _ in inputs if n in ports[side]]
    connections += [f'    .{n} ({side}_{n})' for n, _ in outputs if n in ports[side]]
    lines += [f'  {side} u_{side} (', ',\n'.join(connections), '  );', '']

terms = []
for n, w in outputs:
    mem = n.split('_')[1] if n.startswith('u_mem') else None
    if n not in reference or n not in candidate:
        side = 'reference' if n in reference else 'candidate'
        terms.append(f'({side}_{n} != scan_en)')
    elif mem and n.endswith(('_we', '_addr')):
        terms.append(f'(reference_u_{mem}_ce && (reference_{n} != candidate_{n}))')
    elif mem and n.endswith('_wdata'):
        terms.append(f'(reference_u_{mem}_ce && reference_u_{mem}_we && (reference_{n} != candidate_{n}))')
    elif n in ('u_poison_set_tag', 'u_poison_set_cause'):
        size = w // 4
        for p in range(4):
            bits = f'[{size * p + size - 1}:{size * p}]'
            terms.append(f'(reference_u_poison_set_valid[{p}] && (reference_{n}{bits} != candidate_{n}{bits}))')
    else:
        terms.append(f'(reference_{n} != candidate_{n})')
lines += ['  assign differ =', '    ' + ' ||\n    '.join(terms) + ';', '', 'endmodule', '']
open('line_buffer_miter.sv', 'w').write('\n'.join(lines))
print(f'{len(inputs)} inputs, {len(terms)} comparisons')
