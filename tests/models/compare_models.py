#!/usr/bin/env python3
# Comparison of the cell models with the kit's RVT models
"""usage: compare_models.py --work DIR"""

import argparse
import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))
MODELS = os.path.join(HERE, 'asap7_vt_cells.v')
KIT_MODELS = ('asap7sc7p5t_AO_RVT_TT_201020.v', 'asap7sc7p5t_INVBUF_RVT_TT_201020.v',
              'asap7sc7p5t_OA_RVT_TT_201020.v', 'asap7sc7p5t_SEQ_RVT_TT_220101.v',
              'asap7sc7p5t_SIMPLE_RVT_TT_201020.v', 'empty.v')
STEPS = 400


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument('--work', required=True)
    args = parser.parse_args()
    kit = os.path.join(os.environ.get('PLATFORM_DIR', os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                                   'platforms/asap7')), 'verilog', 'stdcell')
    kit_cells = set()
    for name in KIT_MODELS:
        with open(os.path.join(kit, name)) as file:
            kit_cells.update(re.findall(r'^\s*module\s+(\w+)', file.read(), re.M))
    with open(MODELS) as file:
        models = re.findall(r'^module (\w+) \([^)]*\);(.*?)^endmodule', file.read(), re.S | re.M)

    lines = ['`timescale 1ns/10ps', 'module tb;', '  integer errors = 0, step, held;']
    tests = []
    compared = 0
    for name, body in models:
        reference = re.sub(r'_(L|SL)$', '_R', name)
        outputs = re.findall(r'^\s*output (\w+);', body, re.M)
        inputs = re.findall(r'^\s*input (\w+);', body, re.M)
        if reference not in kit_cells or not outputs or not inputs:
            continue
        compared += 1
        tag = f'cell{compared}'
        lines.append(f'  reg [{len(inputs) - 1}:0] {tag}_in, {tag}_next;')
        for output in outputs:
            lines.append(f'  wire {tag}_{output}_model, {tag}_{output}_kit;')
        for suffix, cell in (('model', name), ('kit', reference)):
            pins = [f'.{output}({tag}_{output}_{suffix})' for output in outputs]
            pins += [f'.{pin}({tag}_in[{index}])' for index, pin in enumerate(inputs)]
            lines.append(f'  {cell} {tag}_{suffix} ({", ".join(pins)});')
        differ = ' || '.join(f'{tag}_{output}_model !== {tag}_{output}_kit' for output in outputs)
        if 'CLK' in inputs:
            # Sequential cells: random data with the clock held, then a clock
            # edge, in one assignment each so that no glitch reaches the clock.
            clock = inputs.index('CLK')
            tests.append(f'    {tag}_in = 0;')
            tests.append(f'    for (step = 0; step < {STEPS}; step = step + 1) begin')
            tests.append(f'      held = {tag}_in[{clock}]; {tag}_next = $random; {tag}_next[{clock}] = held; {tag}_in = {tag}_next;')
            tests.append(f'      #1 {tag}_in[{clock}] = ~held;')
            tests.append(f'      #1 if (step > 2 && ({differ})) begin')
        else:
            tests.append(f'    for (step = 0; step < {2 ** len(inputs)}; step = step + 1) begin')
            tests.append(f'      {tag}_in = step;')
            tests.append(f'      #1 if ({differ}) begin')
        tests.append('        errors = errors + 1;')
        tests.append(f'        if (errors <= 20) $display("compare_models: {name} differs from {reference} at inputs %b", {tag}_in);')
        tests.append('      end')
        tests.append('    end')
    lines.append('  initial begin')
    lines.append(f'    $display("compare_models: {compared} cells against the kit\'s RVT models");')
    lines += tests
    lines.append('    if (errors == 0)')
    lines.append(f'      $display("compare_models: {compared} passed, 0 failed");')
    lines.append('    else')
    lines.append(f'      $error("compare_models: %0d input steps differ", errors);')
    lines.append('    $finish;')
    lines.append('  end')
    lines.append('endmodule')

    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, 'tb.v'), 'w') as file:
        file.write('\n'.join(lines) + '\n')
    with open(os.path.join(args.work, 'files.f'), 'w') as file:
        for name in KIT_MODELS:
            file.write(os.path.join(kit, name) + '\n')
        file.write(MODELS + '\n')
        file.write(os.path.join(os.path.abspath(args.work), 'tb.v') + '\n')
    print(f'compare_models: {compared} models of {len(models)} compared, testbench in {args.work}')


if __name__ == '__main__':
    main()
