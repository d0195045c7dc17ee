#!/usr/bin/env python3
# Four-state reset check of a netlist
"""usage: reset_xcheck.py --level sju_tile|sju_top --netlist NETLIST.v --work DIR
                       [--tile-netlist TILE.v] [--after CYCLES]
"""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import KIT_MODELS, OWN_MODELS, read_netlist  # noqa: E402

# Minimum reset lengths in cycles of each clock
CORE_RESET_CYCLES = 96
RING_RESET_CYCLES = 4
CLK_PERIOD_PS = 680
RING_PERIOD_PS = 5000

# Control outputs and the bits of each that are checked
CONTROLS = {
    'sju_top': {'job_ready': None, 'fetch_valid': None, 'out_valid': None, 'ring_out_valid': None},
    'sju_tile': {'n_chunk_valid': None, 'n_job_valid': None, 'n_credit_valid': None,
                 's_result_valid': None, 's_refill': [2, 5, 8, 11], 'n_reset': None},
}
RING_DOMAIN = {'ring_out_valid'}

# Idle values of inputs that are not 0
IDLE = {
    'sju_top': {'rst_n': 0, 'ring_rst_n': 0, 'fetch_ready': -1, 'out_ready': -1},
    'sju_tile': {'s_reset': 1},
}


def say(text):
    print(f'reset_xcheck: {text}', flush=True)


def controls(module, level):
    bits = []
    for port, wanted in CONTROLS[level].items():
        if port not in module.directions:
            raise SystemExit(f'reset_xcheck: {module.name} has no port {port}')
        width = module.width(port)
        indices = wanted if wanted is not None else range(width)
        for index in indices:
            name = f'{port}[{index}]' if port in module.ranges else port
            bits.append((name, port in RING_DOMAIN))
    return bits


def testbench(module, level, after):
    bits = controls(module, level)
    ring = level == 'sju_top'
    lines = ['`timescale 1ps/1ps', 'module tb;']
    for port in module.ports:
        width = module.width(port)
        declared = f'[{width - 1}:0] ' if port in module.ranges else ''
        if module.directions[port] == 'input':
            value = IDLE[level].get(port, 0)
            literal = f"{{{width}{{1'b1}}}}" if value == -1 else f"{width}'d{value}"
            lines.append(f'  reg {declared}{port} = {literal};')
        else:
            lines.append(f'  wire {declared}{port};')
    connections = ',\n    '.join(f'.{port}({port})' for port in module.ports)
    lines.append(f'  {module.name} dut (\n    {connections});')
    lines.append('')
    lines.append(f'  localparam integer BITS = {len(bits)};')
    lines.append('  integer clk_edges = 0, ring_edges = 0, released = 0, index, failed = 0;')
    lines.append('  reg [BITS-1:0] value, at_release, ever_unknown, ring_bit;')
    lines.append('  integer last_unknown [0:BITS-1];')
    lines.append('  time first_unknown [0:BITS-1];')
    lines.append('')

    # Clocks
    lines.append(f'  always #{CLK_PERIOD_PS // 2} clk = ~clk;')
    lines.append('  always @(posedge clk) clk_edges = clk_edges + 1;')
    if ring:
        lines.append(f'  always #{RING_PERIOD_PS // 2} ring_clk = ~ring_clk;')
        lines.append('  always @(posedge ring_clk) ring_edges = ring_edges + 1;')
    lines.append('')

    # Control outputs as one vector
    lines.append('  task sample;')
    lines.append('    begin')
    for index, (name, _ring_domain) in enumerate(bits):
        lines.append(f'      value[{index}] = {name};')
    lines.append('    end')
    lines.append('  endtask')
    lines.append('')

    # Resets for their minimum lengths
    lines.append('  initial begin')
    for index, (_name, ring_domain) in enumerate(bits):
        lines.append(f'    ring_bit[{index}] = 1\'b{int(ring_domain)}; last_unknown[{index}] = -1; first_unknown[{index}] = 0;')
    lines.append('    ever_unknown = 0;')
    lines.append('    #1 sample;')
    lines.append('    for (index = 0; index < BITS; index = index + 1)')
    lines.append('      if (value[index] !== 1\'b0 && value[index] !== 1\'b1) last_unknown[index] = 0;')
    if ring:
        lines.append('    $display("reset_xcheck: rst_n and ring_rst_n low from time 0, every other input idle");')
        lines.append(f'    wait (ring_edges == {RING_RESET_CYCLES} && clk_edges >= {RING_RESET_CYCLES});')
        lines.append('    @(negedge ring_clk);')
        lines.append('    ring_rst_n = 1\'b1;')
        lines.append('    $display("reset_xcheck: ring_rst_n released at %0t ps after %0d ring_clk and %0d clk edges", $time, ring_edges, clk_edges);')
        lines.append(f'    wait (clk_edges == {CORE_RESET_CYCLES} && ring_edges >= {RING_RESET_CYCLES});')
        lines.append('    @(negedge clk);')
        lines.append('    sample;')
        lines.append('    at_release = value;')
        lines.append('    rst_n = 1\'b1;')
        lines.append('    $display("reset_xcheck: rst_n released at %0t ps after %0d clk and %0d ring_clk edges", $time, clk_edges, ring_edges);')
    else:
        lines.append('    $display("reset_xcheck: s_reset high from time 0, every other input idle");')
        lines.append(f'    wait (clk_edges == {CORE_RESET_CYCLES});')
        lines.append('    @(negedge clk);')
        lines.append('    sample;')
        lines.append('    at_release = value;')
        lines.append('    s_reset = 1\'b0;')
        lines.append('    $display("reset_xcheck: s_reset released at %0t ps after %0d clk edges", $time, clk_edges);')
    lines.append('    released = clk_edges;')
    lines.append('  end')
    lines.append('')

    # Watch every bit from time 0, judge from the end of the minimum reset
    for clock, counter, domain in (('clk', 'clk_edges', '!'), ('ring_clk', 'ring_edges', ''))[:2 if ring else 1]:
        lines.append(f'  always @(negedge {clock}) begin')
        lines.append('    sample;')
        lines.append('    for (index = 0; index < BITS; index = index + 1)')
        lines.append(f'      if ({domain}ring_bit[index] && value[index] !== 1\'b0 && value[index] !== 1\'b1) begin')
        lines.append(f'        last_unknown[index] = {counter};')
        lines.append('        if (released && !ever_unknown[index]) first_unknown[index] = $time;')
        lines.append('        if (released) ever_unknown[index] = 1\'b1;')
        lines.append('      end')
        lines.append('  end')
        lines.append('')

    lines.append('  always @(negedge clk) if (released && clk_edges == released + %d) begin' % after)
    lines.append('    sample;')
    for index, (name, ring_domain) in enumerate(bits):
        clock = 'ring_clk' if ring_domain else 'clk'
        lines.append(f'    $display("reset_xcheck: {name}: %0s, %b at release, %b {after} clk cycles on: %0s",')
        lines.append(f'             last_unknown[{index}] < 0 ? "known from the start" : value[{index}] !== 1\'b0 && value[{index}] !== 1\'b1 ? "still X" :')
        lines.append(f'             $sformatf("known from {clock} edge %0d", last_unknown[{index}] + 1),')
        lines.append(f'             at_release[{index}], value[{index}], ever_unknown[{index}] ? "MISS" : "pass");')
    for index, (name, _ring_domain) in enumerate(bits):
        lines.append(f'    if (ever_unknown[{index}]) begin')
        lines.append('      failed = failed + 1;')
        lines.append(f'      $display("reset_xcheck: MISS {name} is X after reset, first at %0t ps", first_unknown[{index}]);')
        lines.append('    end')
    lines.append('    if (failed == 0)')
    lines.append('      $display("reset_xcheck: %0d passed, 0 failed", BITS);')
    lines.append('    else')
    lines.append('      $error("reset_xcheck: %0d passed, %0d failed", BITS - failed, failed);')
    lines.append('    $finish;')
    lines.append('  end')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n', bits


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument('--level', required=True, choices=('sju_tile', 'sju_top'))
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--tile-netlist')
    parser.add_argument('--work', required=True)
    parser.add_argument('--after', type=int, default=128)
    args = parser.parse_args()
    if args.level == 'sju_top' and not args.tile_netlist:
        parser.error('the top needs --tile-netlist')
    for path in (args.netlist, args.tile_netlist):
        if path and not os.path.exists(path):
            say(f'missing netlist {path}')
            sys.exit(1)

    modules = read_netlist(args.netlist)
    module = modules[args.level]
    say(f'read {args.netlist}: {args.level} ({len(module.instances)} instances)')
    text, bits = testbench(module, args.level, args.after)
    say(f'{len(bits)} control output bits watched: {", ".join(CONTROLS[args.level])}')

    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, 'tb.v'), 'w') as file:
        file.write(text)
    kit = os.path.join(os.environ.get('PLATFORM_DIR', os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                                   'platforms/asap7')), 'verilog', 'stdcell')
    with open(os.path.join(args.work, 'files.f'), 'w') as file:
        for name in KIT_MODELS:
            file.write(os.path.join(kit, name) + '\n')
        file.write(OWN_MODELS + '\n')
        for path in ([args.tile_netlist] if args.tile_netlist else []) + [args.netlist]:
            file.write(os.path.abspath(path) + '\n')
        file.write(os.path.join(os.path.abspath(args.work), 'tb.v') + '\n')
    say(f'testbench and file list written to {args.work}')


if __name__ == '__main__':
    main()
