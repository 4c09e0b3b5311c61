#!/usr/bin/env python3
# Scan chain trace, cell models and shift check
import argparse
import gzip
import json
import random
import re
import sys
from pathlib import Path


class Fail(Exception):
    pass


# Liberty reading

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
GROUP = re.compile(r'^\s*(pin|bus|pg_pin|ff|latch|statetable)\s*\(([^)]*)\)')
ATTRIBUTE = re.compile(r'^\s*(direction|function|next_state|clocked_on|clear|preset|data_in|enable|'
                       r'clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')


def open_text(path):
    if str(path).endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        cell = None
        depth = 0
        cell_depth = 0
        group = None
        group_depth = 0
        with open_text(path) as text:
            for line in text:
                match = CELL.match(line)
                if match and depth == 1:
                    name = match.group(1)
                    cell = None
                    if name in wanted and name not in cells:
                        cell = {'pins': {}, 'ff': None, 'latch': None, 'statetable': False, 'icg': None}
                        cells[name] = cell
                    cell_depth = depth + 1
                elif cell is not None:
                    match = GROUP.match(line)
                    if match and depth == cell_depth:
                        kind = match.group(1)
                        args = [item.strip().strip('"') for item in match.group(2).split(',')]
                        group = (kind, args)
                        group_depth = depth + 1
                        if kind in ('pin', 'bus'):
                            cell['pins'].setdefault(args[0], {'direction': None, 'function': None})
                        elif kind == 'pg_pin':
                            cell['pins'].setdefault(args[0], {'direction': 'supply', 'function': None})
                        elif kind in ('ff', 'latch'):
                            cell[kind] = {'states': args}
                        elif kind == 'statetable':
                            cell['statetable'] = True
                    match = ATTRIBUTE.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        if key == 'clock_gating_integrated_cell' and depth == cell_depth:
                            cell['icg'] = value
                        elif group and depth == group_depth:
                            kind, args = group
                            if kind in ('pin', 'bus') and key in ('direction', 'function'):
                                cell['pins'][args[0]][key] = value
                            elif kind in ('ff', 'latch'):
                                cell[kind][key] = value
                depth += line.count('{') - line.count('}')
                if group and depth < group_depth:
                    group = None
    return cells


# Boolean expressions of Liberty

def tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)


def parse_expression(text):
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == '!':
            node = ('not', primary())
        elif token == '(':
            node = alternation()
            if take() != ')':
                raise Fail(f'unbalanced expression: {text}')
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('var', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def conjunction():
        node = primary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == '^':
            take()
            node = ('xor', node, conjunction())
        return node

    def alternation():
        node = exclusive()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, exclusive())
        return node

    tree = alternation()
    if position != len(items):
        raise Fail(f'cannot read expression: {text}')
    return tree


def verilog(tree, rename=None):
    kind = tree[0]
    if kind == 'const':
        return f"1'b{tree[1]}"
    if kind == 'var':
        return (rename or {}).get(tree[1], tree[1])
    if kind == 'not':
        return f'~{verilog(tree[1], rename)}'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({verilog(tree[1], rename)} {operator} {verilog(tree[2], rename)})'


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'const':
        return tree[1]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {'and': left & right, 'or': left | right, 'xor': left ^ right}[kind]


def variables(tree):
    if tree[0] == 'var':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


# Cell models

def signal_pins(cell, direction):
    return sorted(name for name, pin in cell['pins'].items() if pin['direction'] == direction)


def cell_model(name, cell, connected):
    inputs = signal_pins(cell, 'input')
    outputs = signal_pins(cell, 'output')
    supplies = sorted(pin for pin in signal_pins(cell, 'supply') if pin in connected)
    lines = [f"module {name} ({', '.join(outputs + inputs + supplies)});"]
    lines += [f'  input {pin};' for pin in inputs + supplies]
    lines += [f'  output {pin};' for pin in outputs]

    # Model a clock gate as a latch open while the clock is low, then an AND
    if cell['icg']:
        if cell['icg'] != 'latch_posedge_precontrol' or set(inputs) != {'CLK', 'ENA', 'SE'} or outputs != ['GCLK']:
            raise Fail(f'{name}: clock gate of kind {cell["icg"]} has no model')
        lines += ['  reg enable_latched;',
                  '  always @*',
                  '    if (!CLK)',
                  '      enable_latched = ENA | SE;',
                  '  assign GCLK = CLK & enable_latched;',
                  'endmodule']
        return '\n'.join(lines)
    if cell['statetable']:
        raise Fail(f'{name}: state table cell has no model')

    # Flop or latch state
    rename = {}
    state = cell['ff'] or cell['latch']
    if state:
        true_state, inverse_state = state['states'][0], state['states'][1]
        lines.append(f'  reg {true_state};')
        rename[inverse_state] = f'(~{true_state})'
        if state.get('clear') or state.get('preset'):
            raise Fail(f'{name}: asynchronous clear or preset has no model')
        if cell['ff']:
            clock = parse_expression(state['clocked_on'])
            edge = 'posedge' if clock[0] == 'var' else 'negedge'
            clock_pin = clock[1] if clock[0] == 'var' else clock[1][1]
            lines += [f'  always @({edge} {clock_pin})',
                      f"    {true_state} <= {verilog(parse_expression(state['next_state']))};"]
        else:
            lines += ['  always @*',
                      f"    if ({verilog(parse_expression(state['enable']))})",
                      f"      {true_state} = {verilog(parse_expression(state['data_in']))};"]

    # Output functions
    for pin in outputs:
        function = cell['pins'][pin]['function']
        if not function:
            raise Fail(f'{name}: output {pin} has no function')
        lines.append(f'  assign {pin} = {verilog(parse_expression(function), rename)};')
    lines.append('endmodule')
    return '\n'.join(lines)


def write_models(arguments):
    netlists = [json.load(open(path)) for path in arguments.json]
    defined = set()
    used = {}
    for netlist in netlists:
        defined |= set(netlist['modules'])
        for module in netlist['modules'].values():
            for cell in module['cells'].values():
                used.setdefault(cell['type'], set()).update(cell['connections'])
    wanted = {name for name in used if name not in defined and not name.startswith('$')}
    wanted -= set(arguments.skip)
    flavours = {'L': 'LVT', 'SL': 'SLVT', 'R': 'RVT', 'SRAM': 'SRAM'}
    wanted_flavours = {flavours.get(name.rsplit('_', 1)[-1]) for name in wanted}
    libraries = sorted(str(path) for path in Path(arguments.liberty_dir).glob('asap7sc7p5t_*_TT_*.lib*')
                       if path.name.split('_')[2] in wanted_flavours)
    cells = read_liberty(libraries, wanted)
    models = ['// Cell models from the kit Liberty']
    empty = []
    for name in sorted(wanted):
        if name in cells:
            models.append(cell_model(name, cells[name], used[name]))
        elif used[name]:
            raise Fail(f'{name} is connected in the netlist but is not in the Liberty')
        else:
            empty.append(name)
            models.append(f'module {name} ();\nendmodule')
    Path(arguments.out).write_text('\n\n'.join(models) + '\n')
    json.dump({name: cells[name] for name in cells}, open(arguments.cells, 'w'))
    print(f'scan_shift: {len(cells)} cell models from {len(libraries)} Liberty files, '
          f'{len(empty)} physical cells left empty ({", ".join(sorted(set(re.sub(r"x.*", "", n) for n in empty)))})')


# Netlist graph of one module

class Module:
    def __init__(self, netlist, name, cells):
        self.name = name
        self.netlist = netlist
        self.cells = cells
        module = netlist['modules'][name]
        self.ports = module['ports']
        self.instances = module['cells']
        self.loads = {}
        self.driver = {}
        self.port_bits = {}
        for port, data in self.ports.items():
            for index, bit in enumerate(data['bits']):
                label = f'{port}[{index}]' if len(data['bits']) > 1 else port
                self.port_bits.setdefault(bit, []).append((data['direction'], label))
                if data['direction'] == 'input':
                    self.driver[bit] = ('port', label)
        for instance, data in self.instances.items():
            for pin, bits in data['connections'].items():
                direction = self.pin_direction(data['type'], pin)
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == 'input':
                        self.loads.setdefault(bit, []).append((instance, pin, index))
                    elif direction == 'output':
                        self.driver[bit] = ('cell', instance, pin, index)

    def pin_direction(self, cell_type, pin):
        if cell_type in self.netlist['modules']:
            return self.netlist['modules'][cell_type]['ports'][pin]['direction']
        if cell_type in self.cells:
            return self.cells[cell_type]['pins'][pin]['direction']
        if cell_type.startswith('fakeram'):
            return 'output' if pin == 'rd_out' else 'input'
        raise Fail(f'{self.name}: no direction for pin {pin} of {cell_type}')

    def port_bit(self, port, index=0):
        return self.ports[port]['bits'][index]

    def repeater(self, cell_type):
        # Match a buffer or inverter, whose one output is its one input or the inverse
        cell = self.cells.get(cell_type)
        if not cell or cell['ff'] or cell['latch'] or cell['icg'] or cell['statetable']:
            return None
        inputs = signal_pins(cell, 'input')
        outputs = signal_pins(cell, 'output')
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        tree = parse_expression(cell['pins'][outputs[0]]['function'])
        if tree == ('var', inputs[0]):
            return inputs[0], outputs[0], 0
        if tree == ('not', ('var', inputs[0])):
            return inputs[0], outputs[0], 1
        return None

    def scan_flop(self, cell_type):
        # Match a flop with SI and SE, and tell whether its output inverts the shifted bit
        cell = self.cells.get(cell_type)
        if not cell or not cell['ff'] or 'SI' not in cell['pins'] or 'SE' not in cell['pins']:
            return None
        state = cell['ff']
        next_state = parse_expression(state['next_state'])
        outputs = signal_pins(cell, 'output')
        if len(outputs) != 1:
            raise Fail(f'{cell_type}: scan flop with {len(outputs)} outputs')
        output = parse_expression(cell['pins'][outputs[0]]['function'])
        shifted = []
        for value in (0, 1):
            inputs = {name: 0 for name in variables(next_state)}
            inputs.update({'SE': 1, 'SI': value})
            stored = evaluate(next_state, inputs)
            shifted.append(evaluate(output, {state['states'][0]: stored, state['states'][1]: 1 - stored}))
        if shifted[0] == shifted[1]:
            raise Fail(f'{cell_type}: output does not follow SI in shift')
        return outputs[0], shifted[0]

    def ends(self, bit, parity=0, seen=None):
        # Find the chain ends reached from a bit through buffers and inverters
        seen = seen if seen is not None else set()
        if bit in seen:
            return []
        seen.add(bit)
        found = []
        for direction, label in self.port_bits.get(bit, []):
            if direction == 'output' and label.startswith('scan_out'):
                found.append(('port', label, parity))
        for instance, pin, index in self.loads.get(bit, []):
            cell_type = self.instances[instance]['type']
            if cell_type in self.netlist['modules']:
                ports = self.netlist['modules'][cell_type]['ports']
                label = f'{pin}[{index}]' if len(ports[pin]['bits']) > 1 else pin
                if pin.startswith('scan_in'):
                    found.append(('block', (instance, label), parity))
                continue
            repeater = self.repeater(cell_type)
            if repeater:
                output_bits = self.instances[instance]['connections'][repeater[1]]
                found += self.ends(output_bits[0], parity ^ repeater[2], seen)
            elif pin == 'SI' and self.scan_flop(cell_type):
                found.append(('flop', instance, parity))
            elif self.lockup(cell_type, pin):
                output, inverting = self.lockup(cell_type, pin)
                found += self.ends(self.instances[instance]['connections'][output][0], parity ^ inverting, seen)
        return found

    def lockup(self, cell_type, pin):
        # A latch on the chain adds half a cycle and no stage
        cell = self.cells.get(cell_type)
        if not cell or not cell['latch'] or cell['latch'].get('data_in') != pin:
            return None
        outputs = signal_pins(cell, 'output')
        if len(outputs) != 1:
            return None
        function = parse_expression(cell['pins'][outputs[0]]['function'])
        states = cell['latch']['states']
        if function == ('var', states[0]):
            return outputs[0], 0
        if function in (('var', states[1]), ('not', ('var', states[0]))):
            return outputs[0], 1
        return None

    def source(self, bit, parity=0):
        # Walk back from a bit through buffers and inverters to its source
        for _ in range(1000):
            driver = self.driver.get(bit)
            if driver is None:
                return ('undriven', None, parity)
            if driver[0] == 'port':
                return ('port', driver[1], parity)
            instance = driver[1]
            repeater = self.repeater(self.instances[instance]['type'])
            if not repeater:
                return ('cell', instance, parity)
            parity ^= repeater[2]
            bit = self.instances[instance]['connections'][repeater[0]][0]
        return ('loop', None, parity)


def block_pin_bit(module, instance, label):
    match = re.match(r'(\w+)(?:\[(\d+)\])?$', label)
    return module.instances[instance]['connections'][match.group(1)][int(match.group(2) or 0)]


def trace_chain(modules, name, start, problems, visited):
    module = modules[name]
    bit = module.port_bit('scan_in', start) if len(module.ports['scan_in']['bits']) > 1 else module.port_bit('scan_in')
    flops = 0
    inversions = 0
    blocks = []
    while True:
        ends = module.ends(bit)
        if len(ends) != 1:
            where = 'nothing' if not ends else ', '.join(f'{kind} {ref}' for kind, ref, _ in ends)
            problems.append(f'{name} scan_in[{start}]: after {flops} flops the chain reaches {where}')
            return None
        kind, reference, parity = ends[0]
        inversions += parity
        if kind == 'port':
            return {'flops': flops, 'inversions': inversions, 'scan_out': reference, 'blocks': blocks}
        if kind == 'flop':
            if (name, reference) in visited:
                problems.append(f'{name} scan_in[{start}]: flop {reference} is on the chain twice')
                return None
            visited.add((name, reference))
            instance = module.instances[reference]
            output, inverting = module.scan_flop(instance['type'])
            source = module.source(instance['connections']['SE'][0])
            if source[:2] != ('port', 'scan_enable') or source[2]:
                problems.append(f'{name}: SE of {reference} comes from {source[0]} {source[1]}, not scan_enable')
            flops += 1
            inversions += inverting
            bit = instance['connections'][output][0]
            continue
        instance, label = reference
        block_type = module.instances[instance]['type']
        block = modules[block_type]
        index = int(re.search(r'(\d+)', label).group(1)) if '[' in label else 0
        inner = block.chains[index]
        if inner is None:
            problems.append(f'{name} scan_in[{start}]: enters the broken chain {index} of {instance}')
            return None
        source = module.source(block_pin_bit(module, instance, 'scan_enable'))
        if source[:2] != ('port', 'scan_enable') or source[2]:
            problems.append(f'{name}: scan_enable of {instance} comes from {source[0]} {source[1]}')
        flops += inner['flops']
        inversions += inner['inversions']
        blocks.append(f'{instance} chain {index}')
        bit = block_pin_bit(module, instance, inner['scan_out'])


def trace_module(modules, name, problems):
    module = modules[name]
    visited = set()
    chains = []
    for index in range(len(module.ports['scan_in']['bits'])):
        chain = trace_chain(modules, name, index, problems, visited)
        if chain and chain['scan_out'] != (f'scan_out[{index}]' if len(module.ports['scan_out']['bits']) > 1 else 'scan_out'):
            problems.append(f'{name} scan_in[{index}] comes out at {chain["scan_out"]}')
            chain = None
        chains.append(chain)
    flop_count = sum(1 for data in module.instances.values() if module.scan_flop(data['type']))
    unchained = flop_count - len(visited)
    if unchained:
        problems.append(f'{name}: {unchained} of {flop_count} scan flops are on no chain')
    module.chains = chains
    module.flop_count = flop_count
    return chains


def trace(arguments):
    netlist = json.load(open(arguments.json))
    cells = json.load(open(arguments.cells))
    modules = {}
    problems = []
    order = [name for name in netlist['modules'] if name != arguments.top] + [arguments.top]
    for name in order:
        if 'scan_in' not in netlist['modules'][name]['ports']:
            continue
        modules[name] = Module(netlist, name, cells)
        chains = trace_module(modules, name, problems)
        print(f'scan_shift: {name} has {modules[name].flop_count} scan flops and {len(chains)} chains')

    # Note every other flop, which will not shift
    top = modules[arguments.top]
    for name, module in modules.items():
        others = [instance for instance, data in module.instances.items()
                  if data['type'] in cells and cells[data['type']]['ff'] and not module.scan_flop(data['type'])]
        if others:
            problems.append(f'{name}: {len(others)} flops without scan, such as {others[0]}')

    result = []
    for index, chain in enumerate(top.chains):
        if chain:
            result.append({'chain': index, 'length': chain['flops'], 'inverted': chain['inversions'] % 2,
                           'inversions': chain['inversions'], 'through': chain['blocks']})
        else:
            result.append({'chain': index, 'length': None, 'inverted': None, 'inversions': None, 'through': []})
    json.dump({'top': arguments.top, 'chains': result, 'problems': problems}, open(arguments.out, 'w'), indent=1)
    for problem in problems[:20]:
        print(f'scan_shift: trace: {problem}')
    if len(problems) > 20:
        print(f'scan_shift: trace: {len(problems) - 20} more problems')


# Bench wrapper and stimulus

def wrapper(arguments):
    netlist = json.load(open(arguments.json))
    ports = netlist['modules'][arguments.top]['ports']
    scan = {'clk', 'scan_enable', 'scan_in', 'scan_out'}
    inputs = [(name, len(data['bits'])) for name, data in sorted(ports.items())
              if data['direction'] == 'input' and name not in scan]
    outputs = [(name, len(data['bits'])) for name, data in sorted(ports.items())
               if data['direction'] == 'output' and name not in scan]
    chains = len(ports['scan_in']['bits'])
    input_width = sum(width for _, width in inputs)
    output_width = sum(width for _, width in outputs)
    lines = ['// Scan bench wrapper',
             'module scan_dut (clk, scan_enable, scan_in, scan_out, functional_in, functional_out);',
             '  input clk;',
             '  input scan_enable;',
             f'  input [{chains - 1}:0] scan_in;',
             f'  output [{chains - 1}:0] scan_out;',
             f'  input [{input_width - 1}:0] functional_in;',
             f'  output [{output_width - 1}:0] functional_out;',
             '']
    connections = ['.clk(clk)', '.scan_enable(scan_enable)', '.scan_in(scan_in)', '.scan_out(scan_out)']
    offset = 0
    for name, width in inputs:
        connections.append(f'.{name}(functional_in[{offset + width - 1}:{offset}])')
        offset += width
    offset = 0
    for name, width in outputs:
        connections.append(f'.{name}(functional_out[{offset + width - 1}:{offset}])')
        offset += width
    lines.append(f'  {arguments.top} dut (')
    lines.append(',\n'.join(f'    {item}' for item in connections))
    lines += ['  );', 'endmodule']
    Path(arguments.out).write_text('\n'.join(lines) + '\n')
    Path(arguments.parameters).write_text(f'-GCHAINS={chains} -GINPUTS={input_width} -GOUTPUTS={output_width}\n')


def stimulus(arguments):
    chains = json.load(open(arguments.trace))['chains']
    longest = max(chain['length'] or 0 for chain in chains)
    pattern_length = longest + arguments.margin
    cycles = 2 * pattern_length + longest + arguments.margin
    generator = random.Random(arguments.seed)

    # Make pattern 1 pseudo-random and pattern 2 a single zero every 7 to 11 bits, by chain
    streams = []
    for chain in chains:
        first = [generator.getrandbits(1) for _ in range(pattern_length)]
        step = 7 + chain['chain'] % 5
        second = [0 if cycle % step == 0 else 1 for cycle in range(pattern_length)]
        tail = [generator.getrandbits(1) for _ in range(cycles - 2 * pattern_length)]
        streams.append(first + second + tail)
    with open(arguments.out, 'w') as out:
        for cycle in range(cycles):
            out.write(''.join(str(streams[index][cycle]) for index in reversed(range(len(chains)))) + '\n')
    Path(arguments.out + '.cycles').write_text(f'{cycles} {pattern_length}\n')
    print(f'scan_shift: stimulus of {cycles} cycles, two patterns of {pattern_length} bits '
          f'(longest chain {longest} flops)')


# Shift check

def check(arguments):
    traced = json.load(open(arguments.trace))
    chains = traced['chains']
    cycles, pattern_length = map(int, Path(arguments.stimulus + '.cycles').read_text().split())
    driven = [line.strip() for line in open(arguments.stimulus)]
    observed = []
    for line in open(arguments.dump):
        fields = line.split()
        if len(fields) == 3 and fields[0] == 'cycle':
            continue
        if len(fields) == 2:
            observed.append(fields)
    failures = len(traced['problems'])
    if len(observed) != cycles:
        print(f'scan_shift: the simulation recorded {len(observed)} of {cycles} cycles')
        failures += 1
    count = len(chains)
    print(f'{"chain":>5}  {"flops":>5}  {"inverters":>9}  {"output":>8}  {"pattern 1":>9}  {"pattern 2":>9}  result')
    for chain in chains:
        index = chain['chain']
        column = count - 1 - index
        sent = [int(row[column]) for row in driven]
        seen = [row[1][column] if len(row[1]) == count else 'x' for row in observed]
        length = chain['length']
        through = f'  (through {", ".join(chain["through"])})' if chain['through'] else ''
        if length is None or len(seen) != cycles:
            simulated = best_match(sent, seen) if len(seen) == cycles else 'not simulated'
            print(f'{index:>5}  {"?":>5}  {"?":>9}  {"?":>8}  {"":>9}  {"":>9}  FAIL: no chain traced, '
                  f'simulation: {simulated}')
            failures += 1
            continue
        inverted = chain['inverted']
        errors = [0, 0]
        unknown = 0
        for cycle in range(length, cycles):
            expected = str(sent[cycle - length] ^ inverted)
            source = cycle - length
            pattern = 0 if source < pattern_length else 1 if source < 2 * pattern_length else None
            if seen[cycle] not in '01':
                unknown += 1
            if seen[cycle] != expected and pattern is not None:
                errors[pattern] += 1
        verdict = 'PASS'
        if errors != [0, 0] or unknown:
            failures += 1
            verdict = f'FAIL: {unknown} unknown bits, {best_match(sent, seen)}'
        output = 'inverted' if inverted else 'true'
        print(f'{index:>5}  {length:>5}  {chain["inversions"] - length:>9}  {output:>8}  {errors[0]:>3} wrong  '
              f'{errors[1]:>3} wrong  {verdict}{through}')
    return failures


def best_match(sent, seen):
    # Find the delay and polarity that fit the observed bits best, over at least half of the run
    length = len(seen)
    driven = int(''.join(str(bit) for bit in reversed(sent)), 2)
    ones = int(''.join('1' if bit == '1' else '0' for bit in reversed(seen)), 2)
    unknown = int(''.join('0' if bit in '01' else '1' for bit in reversed(seen)), 2)
    best = None
    for delay in range(length // 2 + 1):
        window = ((1 << length) - 1) ^ ((1 << delay) - 1)
        shifted = (driven << delay) & window
        for inverted in (0, 1):
            expected = shifted ^ window if inverted else shifted
            wrong = (((ones ^ expected) | unknown) & window).bit_count()
            fraction = wrong / (length - delay)
            if best is None or fraction < best[0]:
                best = (fraction, delay, inverted, wrong)
    if best[0] > 0.01:
        return 'no delay fits the observed bits'
    return f'best fit is {best[1]} cycles {"inverted" if best[2] else "true"} with {best[3]} wrong'


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('models')
    command.add_argument('--json', nargs='+', required=True)
    command.add_argument('--liberty-dir', required=True)
    command.add_argument('--skip', nargs='*', default=[])
    command.add_argument('--out', required=True)
    command.add_argument('--cells', required=True)
    command = commands.add_parser('trace')
    command.add_argument('--json', required=True)
    command.add_argument('--cells', required=True)
    command.add_argument('--top', required=True)
    command.add_argument('--out', required=True)
    command = commands.add_parser('wrapper')
    command.add_argument('--json', required=True)
    command.add_argument('--top', required=True)
    command.add_argument('--out', required=True)
    command.add_argument('--parameters', required=True)
    command = commands.add_parser('stimulus')
    command.add_argument('--trace', required=True)
    command.add_argument('--seed', type=int, default=1)
    command.add_argument('--margin', type=int, default=64)
    command.add_argument('--out', required=True)
    command = commands.add_parser('check')
    command.add_argument('--trace', required=True)
    command.add_argument('--stimulus', required=True)
    command.add_argument('--dump', required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == 'models':
            write_models(arguments)
        elif arguments.command == 'trace':
            trace(arguments)
        elif arguments.command == 'wrapper':
            wrapper(arguments)
        elif arguments.command == 'stimulus':
            stimulus(arguments)
        elif arguments.command == 'check':
            return 1 if check(arguments) else 0
    except Fail as error:
        print(f'scan_shift: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
