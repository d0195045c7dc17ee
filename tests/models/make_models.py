#!/usr/bin/env python3
# Cell models of the low and super-low threshold flavours
"""usage: make_models.py OUTPUT.v [LIBERTY ...]

The kit's Verilog covers the RVT cells only. Without Liberty files, the
platform's slow-corner LVT and SLVT libraries are read.
"""

import glob
import gzip
import os
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;\s*$')
KEPT_GROUPS = {'cell', 'pin', 'ff', 'latch', 'statetable'}


def default_libraries():
    platform = os.environ.get('PLATFORM_DIR',
                              os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7'))
    files = []
    for vt in ('LVT', 'SLVT'):
        for family in ('AO', 'INVBUF', 'OA', 'SIMPLE', 'SEQ'):
            files += sorted(glob.glob(f'{platform}/lib/NLDM/asap7sc7p5t_{family}_{vt}_SS_nldm_2*.lib*'))
    return files


def read_cells(path):
    """Cells of one Liberty file, with the groups and attributes that give behaviour."""
    opener = gzip.open if path.endswith('.gz') else open
    cells = []
    stack = []
    with opener(path, 'rt') as text:
        for line in text:
            opened = GROUP.match(line)
            if opened:
                kind, argument = opened.group(1), opened.group(2).strip().strip('"')
                node = None
                if kind in KEPT_GROUPS and (kind == 'cell' or (stack and stack[-1] and stack[-1]['kind'] == 'cell')):
                    node = {'kind': kind, 'name': argument, 'attributes': {}, 'children': []}
                    if kind == 'cell':
                        cells.append(node)
                    else:
                        stack[-1]['children'].append(node)
                stack.append(node)
                line = line[opened.end():]
            attribute = ATTRIBUTE.match(line)
            if attribute and stack and stack[-1] is not None:
                stack[-1]['attributes'][attribute.group(1)] = attribute.group(2).strip('"')
            for _ in range(line.count('}')):
                if stack:
                    stack.pop()
    return cells


def expression(function):
    """Liberty function to a Verilog expression."""
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r"(\w+)'", r'~\1', text)
    text = re.sub(r'\b([01])\b', r"1'b\1", text)
    return ' '.join(text.split())


UDPS = """\
`ifndef SJU_MODEL_PRIMITIVES
`define SJU_MODEL_PRIMITIVES
// Rising-edge state with the usual pessimism: an edge through X keeps the
// state only where the data equals it.
primitive sju_model_rising (q, clock, data);
  output q;
  reg q;
  input clock, data;
  table
    (01) 0 : ? : 0;
    (01) 1 : ? : 1;
    (0x) 0 : 0 : -;
    (0x) 1 : 1 : -;
    (x1) 0 : 0 : -;
    (x1) 1 : 1 : -;
    (?0) ? : ? : -;
    (1x) ? : ? : -;
    b    * : ? : -;
  endtable
endprimitive

// Level-sensitive state, open while enable is 1
primitive sju_model_level (q, enable, data);
  output q;
  reg q;
  input enable, data;
  table
    1 0 : ? : 0;
    1 1 : ? : 1;
    0 ? : ? : -;
    x 0 : 0 : -;
    x 1 : 1 : -;
  endtable
endprimitive
`endif
"""


def module_text(cell):
    pins = [child for child in cell['children'] if child['kind'] == 'pin']
    inputs = [pin['name'] for pin in pins if pin['attributes'].get('direction') == 'input']
    outputs = [pin for pin in pins if pin['attributes'].get('direction') == 'output']
    internals = [pin for pin in pins if pin['attributes'].get('direction') == 'internal']
    states = [child for child in cell['children'] if child['kind'] in ('ff', 'latch')]
    table = [child for child in cell['children'] if child['kind'] == 'statetable']
    ports = [pin['name'] for pin in outputs] + inputs
    body = []

    if table:
        # Integrated clock gate: the cell's own statetable is read as its
        # clock-gating attributes say, a latch open while the clock is low.
        kind = cell['attributes'].get('clock_gating_integrated_cell', '')
        if kind != 'latch_posedge_precontrol':
            return None
        by_role = {}
        for pin in pins:
            for role in ('clock', 'enable', 'test'):
                if pin['attributes'].get(f'clock_gate_{role}_pin') == 'true':
                    by_role[role] = pin['name']
        for internal in internals:
            enable = ' | '.join(by_role[role] for role in ('enable', 'test') if role in by_role)
            body.append(f'  wire {internal["name"]};')
            body.append(f'  wire {internal["name"]}_open = ~{by_role["clock"]};')
            body.append(f'  wire {internal["name"]}_data = {enable};')
            body.append(f'  sju_model_level u_{internal["name"]} ({internal["name"]}, '
                        f'{internal["name"]}_open, {internal["name"]}_data);')
    for state in states:
        attributes = state['attributes']
        if 'clear' in attributes or 'preset' in attributes:
            return None
        names = [name.strip() for name in state['name'].split(',')]
        if state['kind'] == 'ff':
            trigger, data, primitive = attributes['clocked_on'], attributes['next_state'], 'sju_model_rising'
        else:
            trigger, data, primitive = attributes['enable'], attributes['data_in'], 'sju_model_level'
        body.append(f'  wire {names[0]};')
        body.append(f'  wire {names[0]}_trigger = {expression(trigger)};')
        body.append(f'  wire {names[0]}_data = {expression(data)};')
        body.append(f'  {primitive} u_{names[0]} ({names[0]}, {names[0]}_trigger, {names[0]}_data);')
        if len(names) > 1:
            body.append(f'  wire {names[1]} = ~{names[0]};')
    for pin in outputs:
        function = pin['attributes'].get('function') or pin['attributes'].get('state_function')
        if function is None:
            return None
        body.append(f'  assign {pin["name"]} = {expression(function)};')

    declarations = [f'  output {pin["name"]};' for pin in outputs] + [f'  input {name};' for name in inputs]
    return '\n'.join([f'module {cell["name"]} ({", ".join(ports)});'] + declarations + body + ['endmodule'])


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    output = sys.argv[1]
    libraries = sys.argv[2:] or default_libraries()
    if not libraries:
        sys.exit('make_models: no Liberty files found')

    modules = []
    skipped = []
    seen = set()
    for library in libraries:
        print(f'make_models: reading {os.path.basename(library)}')
        for cell in read_cells(library):
            if cell['name'] in seen:
                continue
            seen.add(cell['name'])
            text = module_text(cell)
            if text is None:
                skipped.append(cell['name'])
            else:
                modules.append(text)

    with open(output, 'w') as file:
        file.write('// Behavioural models of the LVT and SLVT cells\n')
        file.write('// Generated by tests/models/make_models.py from the Liberty functions; do not edit.\n')
        if skipped:
            file.write('// Not modelled (asynchronous set or clear): ' + ', '.join(sorted(skipped)) + '\n')
        file.write('`timescale 1ns/10ps\n\n')
        file.write(UDPS)
        file.write('\n`celldefine\n')
        file.write('\n\n'.join(modules))
        file.write('\n`endcelldefine\n')
    print(f'make_models: {len(modules)} models written to {output}, {len(skipped)} cells skipped')


if __name__ == '__main__':
    main()
