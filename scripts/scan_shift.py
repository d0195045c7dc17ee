#!/usr/bin/env python3
# Scan shift check of a placed level
"""usage: scan_shift.py --level sju_tile|sju_top --netlist PLACE.v --work DIR
                     [--tile-netlist TILE.v] [--chain-report LOG] [--tile-chain-report LOG]
                     [--bits N] [--seed N]
"""

import argparse
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)

PERIOD_NS = 10
KIT_MODELS = ('asap7sc7p5t_AO_RVT_TT_201020.v', 'asap7sc7p5t_INVBUF_RVT_TT_201020.v',
              'asap7sc7p5t_OA_RVT_TT_201020.v', 'asap7sc7p5t_SEQ_RVT_TT_220101.v',
              'asap7sc7p5t_SIMPLE_RVT_TT_201020.v', 'empty.v')
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OWN_MODELS = os.path.join(REPOSITORY, 'tests', 'models', 'asap7_vt_cells.v')


def say(text):
    print(f'scan_shift: {text}', flush=True)


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # names in header order
        self.directions = {}     # name -> input or output
        self.ranges = {}         # name -> (msb, lsb) of ports and wires
        self.instances = []      # (cell, name, {pin: [bit, ...]})
        self.assigns = []        # (target bit, source bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
        return [name]

    def width(self, name):
        return len(self.bits(name))


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != 'space':
            yield kind, match.group(kind)


def read_netlist(path):
    """Structural Verilog as written by the layout tools: modules, ports,
    wires, instances with named connections, and plain assigns."""
    with open(path) as file:
        stream = list(tokens(file.read()))
    modules = {}
    position = 0

    def peek(offset=0):
        return stream[position + offset][1] if position + offset < len(stream) else None

    def take(expected=None):
        nonlocal position
        value = stream[position][1]
        if expected is not None and value != expected:
            raise ValueError(f'{path}: expected {expected!r}, found {value!r} at token {position}')
        position += 1
        return value

    def identifier():
        kind, value = stream[position]
        take()
        return value

    def bit_expression(module):
        # One operand: name, name[i], name[m:l], constant or concatenation
        value = peek()
        if value == '{':
            take('{')
            bits = []
            while True:
                bits += bit_expression(module)
                if peek() == ',':
                    take(',')
                    continue
                take('}')
                return bits
        kind = stream[position][0]
        if kind == 'number':
            literal = take()
            width, _, digits = literal.partition("'")
            if not digits:
                return [f"1'b{int(width) & 1}"]
            base = digits[0].lower()
            number = digits[1:].replace('_', '')
            if base != 'b':
                number = bin(int(number, {'h': 16, 'd': 10, 'o': 8}[base]))[2:]
            size = int(width) if width else len(number)
            number = number.rjust(size, '0')[-size:]
            return [f"1'b{digit}" for digit in number]
        name = identifier()
        if peek() == '[':
            take('[')
            high = int(take())
            low = high
            if peek() == ':':
                take(':')
                low = int(take())
            take(']')
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)]
        return module.bits(name)

    while position < len(stream):
        if take() != 'module':
            continue
        module = Module(identifier())
        modules[module.name] = module
        if peek() == '(':
            take('(')
            while peek() != ')':
                module.ports.append(identifier())
                if peek() == ',':
                    take(',')
            take(')')
        take(';')
        while peek() != 'endmodule':
            keyword = peek()
            if keyword in ('input', 'output', 'inout', 'wire'):
                take()
                width = None
                if peek() == '[':
                    take('[')
                    msb = int(take())
                    take(':')
                    lsb = int(take())
                    take(']')
                    width = (msb, lsb)
                while True:
                    name = identifier()
                    if width:
                        module.ranges[name] = width
                    if keyword != 'wire':
                        module.directions[name] = keyword
                    if peek() == ',':
                        take(',')
                        continue
                    take(';')
                    break
            elif keyword == 'assign':
                take()
                target = bit_expression(module)
                take('=')
                source = bit_expression(module)
                take(';')
                module.assigns += list(zip(target, source))
            else:
                cell = identifier()
                if peek() == '#':
                    raise ValueError(f'{path}: parameters on instance of {cell} are not read')
                name = identifier().lstrip('\\')
                take('(')
                pins = {}
                while peek() != ')':
                    take('.')
                    pin = identifier()
                    take('(')
                    pins[pin] = bit_expression(module) if peek() != ')' else []
                    take(')')
                    if peek() == ',':
                        take(',')
                take(')')
                take(';')
                module.instances.append((cell, name, pins))
        take('endmodule')
    return modules


# Chain tracing

BUFFER = re.compile(r'^(BUFx|HB\d)')
INVERTER = re.compile(r'^(INVx|CKINVDCx)')
SCAN_FLOP = re.compile(r'^SDF[HL]x')


class Level:
    """Sinks of every net bit of one module, for tracing."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks      # block cell name -> {input pin bit: (output pin bit, flops, inversions, parts)}
        self.sinks = {}
        self.pin_nets = {}
        self.flops = set()
        for cell, name, pins in module.instances:
            bit_pins = {}
            if cell in blocks:
                widths = blocks[cell]['module']
                for pin, nets in pins.items():
                    for pin_bit, net in zip(widths.bits(pin), nets):
                        bit_pins[pin_bit] = net
            else:
                for pin, nets in pins.items():
                    if nets:
                        bit_pins[pin] = nets[0]
            self.pin_nets[name] = bit_pins
            for pin, net in bit_pins.items():
                self.sinks.setdefault(net, []).append((cell, name, pin))
            if SCAN_FLOP.match(cell):
                self.flops.add(name)
        for target, source in module.assigns:
            self.sinks.setdefault(source, []).append(('assign', target, None))

    def terminals(self, net, scan_outputs):
        """Scan sinks reached from a net through buffers, inverters and assigns,
        each with the inversions on its way."""
        found = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            net, inversions, depth = stack.pop()
            if net in seen or depth > 64:
                continue
            seen.add(net)
            if net in scan_outputs:
                found.append(('port', net, None, inversions))
            for cell, name, pin in self.sinks.get(net, []):
                if cell == 'assign':
                    stack.append((name, inversions, depth + 1))
                elif SCAN_FLOP.match(cell) and pin == 'SI':
                    found.append(('flop', name, cell, inversions))
                elif cell in self.blocks and pin in self.blocks[cell]['paths']:
                    found.append(('block', name, pin, inversions))
                elif pin == 'A' and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = self.pin_nets[name].get('Y')
                    if output:
                        stack.append((output, inversions + (1 if INVERTER.match(cell) else 0), depth + 1))
        return found

    def trace(self, start, scan_outputs, label):
        """Follow one chain from an input port bit or block output pin net to a
        scan output. Gives the flops, inversions, end and the parts on the way."""
        net = start
        flops = 0
        inversions = 0
        parts = []
        visited = []
        run = 0
        while True:
            found = self.terminals(net, scan_outputs)
            if len(found) != 1:
                where = f'after {flops} flops' if flops else 'at its start'
                what = 'no scan sink' if not found else f'{len(found)} scan sinks'
                return {'error': f'{label}: {what} {where} (net {net})', 'flops': flops, 'visited': visited}
            kind, name, detail, path_inversions = found[0]
            inversions += path_inversions
            if kind == 'flop':
                flops += 1
                run += 1
                inversions += 1
                visited.append(name)
                net = self.pin_nets[name]['QN']
                continue
            if run:
                parts.append(('flops', run))
                run = 0
            if kind == 'port':
                return {'flops': flops, 'inversions': inversions, 'end': name, 'parts': parts, 'visited': visited}
            cell = next(cell for cell, instance, _ in self.module.instances if instance == name)
            output, block_flops, block_inversions, block_parts = self.blocks[cell]['paths'][detail]
            flops += block_flops
            inversions += block_inversions
            parts.append(('block', name, detail, block_flops))
            net = self.pin_nets[name][output]


def chain_report(path):
    """Chain lengths that the stitching step printed in the layout log."""
    lengths = {}
    if path and os.path.exists(path):
        with open(path) as file:
            for line in file:
                match = re.match(r'scan: chain scan(\d+) holds (\d+) flops', line)
                if match:
                    lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def chain_order(bit):
    return (not bit.startswith('s_scan_in'), int(bit[bit.index('[') + 1:-1]))


def tile_paths(module):
    """Pin-to-pin scan paths of the tile: each chain and each return."""
    level = Level(module, {})
    paths = {}
    misses = []
    outputs = set(module.bits('n_scan_out') + module.bits('s_scan_ret_out'))
    for start_port, end_port in (('s_scan_in', 'n_scan_out'), ('n_scan_ret_in', 's_scan_ret_out')):
        for bit in module.bits(start_port):
            result = level.trace(bit, outputs, f'{start_port} chain {bit[bit.index("[") + 1:-1]}')
            index = bit[bit.index('['):]
            expected = f'{end_port}{index}'
            if 'error' in result:
                misses.append(result['error'])
            elif result['end'] != expected:
                misses.append(f'{bit} ends at {result["end"]}, not at {expected}')
            else:
                paths[bit] = (result['end'], result['flops'], result['inversions'], result['parts'])
    return level, paths, misses


def trace_level(args):
    """Chains of the level as (input bit, output bit, flops, inversions, description)."""
    modules = read_netlist(args.netlist)
    say(f'read {args.netlist}: {", ".join(f"{name} ({len(module.instances)} instances)" for name, module in modules.items())}')
    misses = []
    chains = []
    extra_files = []

    if args.level == 'sju_tile':
        module = modules['sju_tile']
        level, paths, misses = tile_paths(module)
        report = chain_report(args.chain_report)
        for bit in module.bits('s_scan_in') + module.bits('n_scan_ret_in'):
            index = int(bit[bit.index('[') + 1:-1])
            if bit in paths:
                continue
            if bit.startswith('n_scan_ret_in'):
                paths[bit] = (f's_scan_ret_out[{index}]', 0, 0, [])
            elif index in report:
                say(f'chain {index}: trace broken, the simulation takes the layout log\'s {report[index]} flops')
                paths[bit] = (f'n_scan_out[{index}]', report[index], report[index], [])
        for bit, (end, flops, inversions, parts) in sorted(paths.items(), key=lambda item: chain_order(item[0])):
            index = int(bit[bit.index('[') + 1:-1])
            name = f'chain {index}' if bit.startswith('s_scan_in') else f'return {index}'
            if bit.startswith('s_scan_in') and index in report and report[index] != flops:
                misses.append(f'{name}: {flops} flops traced, the layout log gives {report[index]}')
            chains.append((bit, end, flops, inversions, name, f'{bit} -> {end}'))
        on_chains = sum(len(level.trace(bit, set(module.bits('n_scan_out')), bit).get('visited', []))
                        for bit in module.bits('s_scan_in'))
        return module, chains, misses, level, on_chains, extra_files

    module = modules['sju_top']
    tile_modules = read_netlist(args.tile_netlist)
    tile = tile_modules['sju_tile']
    say(f'read {args.tile_netlist}: sju_tile ({len(tile.instances)} instances)')
    extra_files.append(args.tile_netlist)
    tile_level, paths, tile_misses = tile_paths(tile)
    misses += [f'tile: {miss}' for miss in tile_misses]
    tile_on_chains = sum(flops for bit, (_end, flops, _inversions, _parts) in paths.items() if bit.startswith('s_scan_in'))
    say(f'{tile_on_chains} of {len(tile_level.flops)} scan flops of sju_tile lie on its chains')
    if tile_on_chains != len(tile_level.flops):
        misses.append(f'tile: {len(tile_level.flops) - tile_on_chains} scan flops lie on no chain')
    level = Level(module, {'sju_tile': {'module': tile, 'paths': paths}})
    report = chain_report(args.chain_report)
    tile_report = chain_report(args.tile_chain_report)
    outputs = set(module.bits('scan_out'))
    columns = {}
    for cell, name, _pins in module.instances:
        match = re.match(r'g_column\[(\d+)\]\.g_tile\[(\d+)\]', name)
        if cell == 'sju_tile' and match:
            columns.setdefault(match.group(1), set()).add(match.group(2))
    tiles_per_column = max((len(tiles) for tiles in columns.values()), default=0)
    say(f'{len(columns)} columns of {tiles_per_column} tiles')
    on_chains = 0
    for bit in module.bits('scan_in')[::-1]:
        index = int(bit[bit.index('[') + 1:-1])
        result = level.trace(bit, outputs, f'chain {index}')
        on_chains += len(result.get('visited', []))
        if 'error' in result:
            misses.append(result['error'])
            tile_flops = 0 if index == 16 else tile_report.get(index % 4)
            if index in report and tile_flops is not None:
                flops = report[index] + tiles_per_column * tile_flops
                say(f'chain {index}: trace broken, the simulation takes the layout logs\' {flops} flops')
                chains.append((bit, f'scan_out[{index}]', flops, flops, f'chain {index}', 'from the layout logs'))
            continue
        if result['end'] != f'scan_out[{index}]':
            misses.append(f'chain {index} ends at {result["end"]}, not at scan_out[{index}]')
            continue
        words = []
        up = []
        down = []
        for part in result['parts']:
            if part[0] == 'flops':
                words.append(f'{part[1]} top flops')
                continue
            tile_name = re.sub(r'g_column\[(\d+)\]\.g_tile\[(\d+)\]\.u_tile', r'(\1,\2)', part[1])
            (up if part[2].startswith('s_scan_in') else down).append((tile_name, part[3]))
        if up:
            counts = sorted({flops for _name, flops in up})
            words.append(f'up tiles {" ".join(name for name, _flops in up)} with {"/".join(map(str, counts))} each')
        if down:
            words.append(f'back through {" ".join(name for name, _flops in down)}')
        top_flops = sum(part[1] for part in result['parts'] if part[0] == 'flops')
        if index in report and report[index] != top_flops:
            misses.append(f'chain {index}: {top_flops} top flops traced, the layout log gives {report[index]}')
        for part in result['parts']:
            if part[0] == 'block' and part[2].startswith('s_scan_in'):
                chain = int(part[2][part[2].index('[') + 1:-1])
                if chain in tile_report and tile_report[chain] != part[3]:
                    misses.append(f'chain {index}: tile chain {chain} has {part[3]} flops, the tile log gives {tile_report[chain]}')
        chains.append((bit, result['end'], result['flops'], result['inversions'], f'chain {index}',
                       f'{bit} -> ' + ', '.join(words) + f' -> {result["end"]}'))
    return module, chains, misses, level, on_chains, extra_files


# Testbench

def idle_value(port, level):
    """Port values during shift: scan enable and test mode high, resets released."""
    if level == 'sju_tile':
        return {'s_scan_en': 1, 's_test_mode': 1}.get(port, 0)
    return {'scan_en': 1, 'test_mode': 1, 'rst_n': 1, 'ring_rst_n': 1}.get(port, 0)


def testbench(module, chains, level, bits, seed):
    clocks = ('clk', 'ring_clk')
    longest = max(chain[2] for chain in chains)
    cycles = longest + bits
    lines = ['`timescale 1ns/10ps', 'module tb;']
    for port in module.ports:
        width = module.width(port)
        declared = f'[{width - 1}:0] ' if port in module.ranges else ''
        if module.directions[port] == 'input':
            value = idle_value(port, level)
            lines.append(f'  reg {declared}{port} = {width}\'d{value};' if port not in clocks else f'  reg {port} = 1\'b0;')
        else:
            lines.append(f'  wire {declared}{port};')
    connections = ',\n    '.join(f'.{port}({port})' for port in module.ports)
    lines.append(f'  {module.name} dut (\n    {connections});')
    lines.append('')
    lines.append(f'  localparam integer CHAINS = {len(chains)};')
    lines.append(f'  localparam integer CYCLES = {cycles};')
    lines.append('  reg pattern [0:CHAINS-1][0:CYCLES];')
    lines.append('  integer length [0:CHAINS-1];')
    lines.append('  reg flip [0:CHAINS-1];')
    lines.append('  integer checked [0:CHAINS-1];')
    lines.append('  integer wrong [0:CHAINS-1];')
    lines.append('  integer unknown [0:CHAINS-1];')
    lines.append('  integer filling [0:CHAINS-1];')
    lines.append('  integer chain, cycle, failed, seed;')
    lines.append('  reg observed, expected;')
    lines.append('')

    # Drive and sample tasks, one case per chain
    lines.append('  task apply(input integer at);')
    lines.append('    begin')
    for index, (start, *_rest) in enumerate(chains):
        lines.append(f'      {start} = pattern[{index}][at];')
    lines.append('    end')
    lines.append('  endtask')
    lines.append('')
    lines.append('  task sample(input integer which, output reg value);')
    lines.append('    case (which)')
    for index, (_start, end, *_rest) in enumerate(chains):
        lines.append(f'      {index}: value = {end};')
    lines.append('    endcase')
    lines.append('  endtask')
    lines.append('')
    lines.append('  initial begin')
    lines.append(f'    seed = {seed};')
    lines.append('    failed = 0;')
    for index, (_start, _end, flops, inversions, name, _description) in enumerate(chains):
        lines.append(f'    length[{index}] = {flops}; flip[{index}] = {inversions % 2};')
    lines.append('    for (chain = 0; chain < CHAINS; chain = chain + 1) begin')
    lines.append('      checked[chain] = 0; wrong[chain] = 0; unknown[chain] = 0; filling[chain] = 0;')
    lines.append('      for (cycle = 0; cycle <= CYCLES; cycle = cycle + 1) pattern[chain][cycle] = $random(seed);')
    lines.append('    end')
    lines.append(f'    $display("scan_shift: shifting %0d cycles at {PERIOD_NS} ns through %0d paths", CYCLES, CHAINS);')
    lines.append('    apply(0);')
    lines.append('    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin')
    lines.append('      #1;')
    lines.append('      for (chain = 0; chain < CHAINS; chain = chain + 1) begin')
    lines.append('        sample(chain, observed);')
    lines.append('        if (cycle < length[chain] && observed !== 1\'b0 && observed !== 1\'b1)')
    lines.append('          filling[chain] = filling[chain] + 1;')
    lines.append('        if (cycle >= length[chain]) begin')
    lines.append('          expected = pattern[chain][cycle - length[chain]] ^ flip[chain];')
    lines.append('          checked[chain] = checked[chain] + 1;')
    lines.append('          if (observed !== expected) begin')
    lines.append('            if (observed !== 1\'b0 && observed !== 1\'b1) unknown[chain] = unknown[chain] + 1;')
    lines.append('            wrong[chain] = wrong[chain] + 1;')
    lines.append('            if (wrong[chain] <= 3)')
    lines.append('              $display("scan_shift: path %0d cycle %0d: out %b, expected %b", chain, cycle, observed, expected);')
    lines.append('          end')
    lines.append('        end')
    lines.append('      end')
    lines.append(f'      #{PERIOD_NS // 2 - 1} clk = 1\'b1; ring_clk = 1\'b1;' if level == 'sju_top'
                 else f'      #{PERIOD_NS // 2 - 1} clk = 1\'b1;')
    lines.append(f'      #{PERIOD_NS // 2} clk = 1\'b0;' + (" ring_clk = 1'b0;" if level == 'sju_top' else ''))
    lines.append('      apply(cycle + 1);')
    lines.append('      if ((cycle + 1) % 1000 == 0) $display("scan_shift: %0d of %0d cycles", cycle + 1, CYCLES);')
    lines.append('    end')
    for index, (_start, _end, flops, inversions, name, description) in enumerate(chains):
        polarity = 'inverted' if inversions % 2 else 'true'
        lines.append(f'    $display("scan_shift: {name}: {flops} flops, {polarity}, X on %0d of {flops} cycles while filling, '
                     f'%0d bits checked, %0d wrong (%0d X): %s",')
        lines.append(f'             filling[{index}], checked[{index}], wrong[{index}], unknown[{index}],')
        lines.append(f'             (wrong[{index}] == 0 && checked[{index}] > 0) ? "pass" : "FAIL");')
        lines.append(f'    if (wrong[{index}] != 0 || checked[{index}] == 0) failed = failed + 1;')
    lines.append('    if (failed == 0)')
    lines.append('      $display("scan_shift: %0d passed, 0 failed", CHAINS);')
    lines.append('    else')
    lines.append('      $error("scan_shift: %0d passed, %0d failed", CHAINS - failed, failed);')
    lines.append('    $finish;')
    lines.append('  end')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument('--level', required=True, choices=('sju_tile', 'sju_top'))
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--tile-netlist')
    parser.add_argument('--chain-report')
    parser.add_argument('--tile-chain-report')
    parser.add_argument('--work', required=True)
    parser.add_argument('--bits', type=int, default=256)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    if args.level == 'sju_top' and not args.tile_netlist:
        parser.error('the top needs --tile-netlist')
    for path in (args.netlist, args.tile_netlist):
        if path and not os.path.exists(path):
            say(f'missing netlist {path}')
            sys.exit(1)

    module, chains, misses, level, on_chains, extra_files = trace_level(args)
    for _start, _end, flops, inversions, name, description in chains:
        say(f'{name}: {description}, {flops} flops, {"inverted" if inversions % 2 else "true"}')
    total = len(level.flops)
    say(f'{on_chains} of {total} scan flops of {args.level} lie on a chain')
    if on_chains != total:
        misses.append(f'{total - on_chains} scan flops lie on no chain')
    for miss in misses:
        say(f'MISS {miss}')
    if not chains:
        say('no chain could be traced')
        sys.exit(1)

    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, 'tb.v'), 'w') as file:
        file.write(testbench(module, chains, args.level, args.bits, args.seed))
    kit = os.path.join(os.environ.get('PLATFORM_DIR', os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                                   'platforms/asap7')), 'verilog', 'stdcell')
    with open(os.path.join(args.work, 'files.f'), 'w') as file:
        for name in KIT_MODELS:
            file.write(os.path.join(kit, name) + '\n')
        file.write(OWN_MODELS + '\n')
        for path in extra_files + [args.netlist]:
            file.write(os.path.abspath(path) + '\n')
        file.write(os.path.join(os.path.abspath(args.work), 'tb.v') + '\n')
    with open(os.path.join(args.work, 'trace_misses.txt'), 'w') as file:
        file.write(''.join(f'{miss}\n' for miss in misses))
    say(f'testbench and file list written to {args.work}')
    sys.exit(1 if misses else 0)


if __name__ == '__main__':
    main()
