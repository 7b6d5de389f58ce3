#!/usr/bin/env python3
# ============================================================================
# scan_chains.py: scan chains traced through final netlists
# ============================================================================

import argparse
import json
import re
import sys

MAX_FLOPS = 1000


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(path):
    """Pin directions and functions of each cell, with its kind."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match and cell_depth is None:
                cell = {'name': match.group(1), 'pins': {}, 'kind': 'logic'}
                cells[cell['name']] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'\s*pin\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match and pin_depth is None:
                    pin = {'direction': None, 'function': None}
                    cell['pins'][match.group(1)] = pin
                    pin_depth = depth
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?\s*;', line)
                if match and pin is not None:
                    pin['direction'] = match.group(1)
                match = re.match(r'\s*(?:state_)?function\s*:\s*"([^"]*)"', line)
                if match and pin is not None:
                    pin['function'] = match.group(1).replace(' ', '')
                if re.match(r'\s*ff\s*\(', line):
                    cell['kind'] = 'flop'
                if re.match(r'\s*latch\s*\(', line):
                    cell['kind'] = 'latch'
                if 'clock_gating_integrated_cell' in line:
                    cell['kind'] = 'clock_gate'
            depth += line.count('{') - line.count('}')
            if pin_depth is not None and depth <= pin_depth:
                pin = None
                pin_depth = None
            if cell_depth is not None and depth <= cell_depth:
                cell = None
                cell_depth = None
    for cell in cells.values():
        inputs = [name for name, pin in cell['pins'].items() if pin['direction'] == 'input']
        outputs = [name for name, pin in cell['pins'].items() if pin['direction'] == 'output']
        cell['inputs'] = inputs
        cell['outputs'] = outputs
        if cell['kind'] == 'logic' and len(inputs) == 1 and len(outputs) == 1:
            function = cell['pins'][outputs[0]]['function']
            if function == inputs[0]:
                cell['kind'] = 'buffer'
            elif function in ('!' + inputs[0], inputs[0] + "'"):
                cell['kind'] = 'inverter'
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*|\d+\'[bBhHdD][0-9a-fA-F_xzXZ]+|\d+|\[|\]|[(){},;.:=]|"[^"]*"')


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith('\\') else token


def read_netlist(paths):
    """Modules with their port directions and widths, nets and instances."""
    modules = {}
    for path in paths:
        stream = list(tokens(path))
        index = 0

        def take():
            nonlocal index
            index += 1
            return stream[index - 1]

        def signal():
            # name, name[bit], or a constant
            name = take()
            if index < len(stream) and stream[index] == '[':
                take()
                bit = take()
                if stream[index] == ':':
                    raise ChainError(f'{path}: part-select of {name} in a connection')
                take()
                return f'{name}[{bit}]'
            return name

        def expression():
            if stream[index] == '{':
                take()
                items = []
                while True:
                    items.extend(expression())
                    separator = take()
                    if separator == '}':
                        return items
            if stream[index] == ')':
                return []
            return [signal()]

        while index < len(stream):
            if take() != 'module':
                continue
            module = {'name': take(), 'ports': {}, 'order': [], 'instances': []}
            modules[module['name']] = module
            while take() != ';':
                pass
            while True:
                word = take()
                if word == 'endmodule':
                    break
                if word in ('input', 'output', 'inout', 'wire'):
                    width = None
                    if stream[index] == '[':
                        take()
                        high = int(take())
                        take()
                        low = int(take())
                        take()
                        width = (high, low)
                    while True:
                        name = take()
                        if word != 'wire':
                            module['ports'][name] = (word, width)
                            module['order'].append(name)
                        if take() == ';':
                            break
                    continue
                if word == 'assign':
                    left = signal()
                    take()
                    right = signal()
                    take()
                    module['instances'].append({'cell': '=', 'name': f'assign {left}',
                                                'pins': {'Y': [left], 'A': [right]}})
                    continue
                cell = word
                name = take()
                take()
                pins = {}
                while stream[index] != ')':
                    if take() == '.':
                        pin = take()
                        take()
                        pins[pin] = expression()
                        take()
                take()
                take()
                module['instances'].append({'cell': cell, 'name': name, 'pins': pins})
    return modules


def port_bits(module, name):
    direction, width = module['ports'][name]
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f'{name}[{bit}]' for bit in range(high, low + step, step)]


class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.drivers = {}
        self.loads = {}
        for module in modules.values():
            drivers = {}
            loads = {}
            for instance in module['instances']:
                for pin, nets in instance['pins'].items():
                    for bit, net in enumerate(nets):
                        direction, label = self.pin_direction(instance, pin, bit, len(nets))
                        if direction == 'output':
                            drivers[net] = (instance, label)
                        elif direction == 'input':
                            loads.setdefault(net, []).append((instance, label))
            self.drivers[module['name']] = drivers
            self.loads[module['name']] = loads

    def pin_direction(self, instance, pin, bit, count):
        if instance['cell'] == '=':
            return ('output' if pin == 'Y' else 'input'), pin
        if instance['cell'] in self.modules:
            child = self.modules[instance['cell']]
            if pin not in child['ports']:
                raise ChainError(f"{instance['name']}: {instance['cell']} has no port {pin}")
            bits = port_bits(child, pin)
            if len(bits) != count:
                raise ChainError(f"{instance['name']}.{pin}: {count} nets for {len(bits)} bits")
            return child['ports'][pin][0], bits[bit]
        cell = self.cells.get(instance['cell'])
        if cell is None:
            return None, pin
        if pin in cell['inputs']:
            return 'input', pin
        if pin in cell['outputs']:
            return 'output', pin
        return None, pin

    def connection(self, instance, port_bit):
        """The parent's net on one bit of a hierarchical instance's port."""
        child = self.modules[instance['cell']]
        name = port_bit.split('[')[0]
        bits = port_bits(child, name)
        return instance['pins'][name][bits.index(port_bit)]

    # Backwards through buffers, inverters and hierarchy to the next scan
    # flip-flop or to an input port of the top; returns the stop, the path
    # of instances and the inversion parity on the way. A clock is also
    # followed through clock gates.
    def source(self, stack, net, clock=False):
        inverted = 0
        while True:
            module = self.modules[stack[-1][0]]
            prefix = stack[-1][1]
            if net in module['ports'] and module['ports'][net][0] == 'input' or \
               net.split('[')[0] in module['ports'] and module['ports'][net.split('[')[0]][0] == 'input':
                if len(stack) == 1:
                    return ('port', net), stack, inverted
                parent_instance = stack[-1][2]
                stack = stack[:-1]
                net = self.connection(parent_instance, net)
                continue
            driver = self.drivers[module['name']].get(net)
            if driver is None:
                raise ChainError(f'{prefix}{net} has no driver')
            instance, pin = driver
            if instance['cell'] == '=':
                net = instance['pins']['A'][0]
                continue
            if instance['cell'] in self.modules:
                child = self.modules[instance['cell']]
                stack = stack + [(child['name'], f"{prefix}{instance['name']}/", instance)]
                net = pin
                continue
            cell = self.cells.get(instance['cell'])
            kind = cell['kind'] if cell else 'unknown'
            if kind in ('buffer', 'inverter'):
                inverted ^= kind == 'inverter'
                net = instance['pins'][cell['inputs'][0]][0]
                continue
            if kind == 'clock_gate' and clock:
                net = instance['pins']['CLK'][0]
                continue
            if kind == 'flop' and 'SCD' in instance['pins'] and not clock:
                if pin != 'Q':
                    raise ChainError(f"{prefix}{instance['name']} drives the chain from {pin}")
                return ('flop', prefix + instance['name'], instance), stack, inverted
            raise ChainError(f"{prefix}{net} is driven by {prefix}{instance['name']} ({instance['cell']}), "
                             'which is neither a scan flip-flop nor a buffer')

    # Clock port of a flip-flop, through the tree, clock gates and hierarchy
    def clock_root(self, stack, net):
        stop, _, _ = self.source(stack, net, clock=True)
        return stop[1]


def trace(design, port):
    stack = [(design.top, '', None)]
    net = port
    flops = []
    domains = {}
    inversions = 0
    while True:
        stop, stack, inverted = design.source(stack, net)
        inversions ^= inverted
        if stop[0] == 'port':
            break
        _, name, instance = stop
        flops.append(name)
        if len(flops) > 100000:
            raise ChainError(f'{port}: the chain loops')
        clock = design.clock_root(stack, instance['pins']['CLK'][0])
        domains[clock] = domains.get(clock, 0) + 1
        net = instance['pins']['SCD'][0]
    return {'scan_out': port, 'scan_in': stop[1], 'length': len(flops), 'domains': domains,
            'inverted': inversions, 'first': flops[-1] if flops else None, 'last': flops[0] if flops else None}


SPARE_FLOP = re.compile(r'\\?spare_g\d+_sdfrbpq_\d+$')


def count_flops(design, name):
    """Scan, plain and spare flip-flops of a module, its hierarchy included.

    A spare (specification, section 8.4) is a flip-flop of a spare group
    whose output is open; one with a load counts as any other."""
    scan = plain = spare = 0
    for instance in design.modules[name]['instances']:
        if instance['cell'] in design.modules:
            inner_scan, inner_plain, inner_spare = count_flops(design, instance['cell'])
            scan += inner_scan
            plain += inner_plain
            spare += inner_spare
            continue
        cell = design.cells.get(instance['cell'])
        if cell and cell['kind'] == 'flop':
            if SPARE_FLOP.match(instance['name']) and not instance['pins'].get('Q'):
                spare += 1
            elif 'SCD' in cell['pins']:
                scan += 1
            else:
                plain += 1
    return scan, plain, spare


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--chains', type=int, required=True, help='expected number of chains')
    parser.add_argument('--json', required=True, help='chain table for the testbench')
    parser.add_argument('--svh', required=True, help='testbench parameters and DUT instance')
    parser.add_argument('netlists', nargs='+')
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    modules = read_netlist(args.netlists)
    if args.top not in modules:
        raise ChainError(f'no module {args.top} in {" ".join(args.netlists)}')
    design = Design(modules, cells, args.top)
    top = modules[args.top]
    if 'scan_out' not in top['ports'] or 'scan_in' not in top['ports']:
        raise ChainError(f'{args.top} has no scan_in or scan_out port')
    outputs = list(reversed(port_bits(top, 'scan_out')))
    inputs = list(reversed(port_bits(top, 'scan_in')))
    if len(outputs) != args.chains:
        raise ChainError(f'{args.top} has {len(outputs)} scan outputs, expected {args.chains}')

    chains = []
    failures = 0
    for port in outputs:
        try:
            chains.append(trace(design, port))
        except ChainError as error:
            print(f'FAIL  {error}')
            failures += 1
    print(f"{'chain':<14} {'from':<14} {'flops':>6} {'inv':>4}  domain")
    for chain in chains:
        domain = ', '.join(f'{clock} ({count})' for clock, count in sorted(chain['domains'].items()))
        print(f"{chain['scan_out']:<14} {chain['scan_in']:<14} {chain['length']:>6} {chain['inverted']:>4}  {domain}")
    for chain in chains:
        expected = inputs[outputs.index(chain['scan_out'])]
        if chain['scan_in'] != expected:
            print(f"FAIL  {chain['scan_out']} starts at {chain['scan_in']}, expected {expected}")
            failures += 1
        if chain['length'] == 0:
            print(f"FAIL  {chain['scan_out']} holds no flip-flop")
            failures += 1
        if chain['length'] > MAX_FLOPS:
            print(f"FAIL  {chain['scan_out']} holds {chain['length']} flip-flops, at most {MAX_FLOPS}")
            failures += 1
        if len(chain['domains']) > 1:
            print(f"FAIL  {chain['scan_out']} mixes clock domains")
            failures += 1
    scan, plain, spare = count_flops(design, args.top)
    stitched = sum(chain['length'] for chain in chains)
    print(f'{len(chains)} chains traced, {stitched} of {scan} scan flip-flops on them, {plain} plain flip-flops, '
          f'{spare} spare flip-flops with open outputs off the chains')
    if failures or stitched != scan or plain:
        if stitched != scan or plain:
            print(f'FAIL  {scan - stitched} scan and {plain} plain flip-flops are on no chain')
        return 1

    with open(args.json, 'w') as handle:
        json.dump(chains, handle, indent=1)

    # Every input but the clocks, resets and scan pins is held at 0.
    held = {'clk_core': 'clk', 'clk_axi': 'clk', 'rst_n': "1'b1", 's_axi_aresetn': "1'b1",
            'scan_en': "1'b1", 'scan_mode': "1'b1", 'scan_in': 'scan_in', 'scan_out': 'scan_out'}
    connections = []
    for name in top['order']:
        direction, width = top['ports'][name]
        if name in held:
            connections.append(f'    .{name}({held[name]})')
        elif direction == 'input':
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f'    .{name}()')
    with open(args.svh, 'w') as handle:
        lengths = ', '.join(str(chain['length']) for chain in chains)
        inverted = ''.join(str(chain['inverted']) for chain in reversed(chains))
        handle.write(f'localparam int CHAINS = {len(chains)};\n')
        handle.write(f'localparam int LONGEST = {max(chain["length"] for chain in chains)};\n')
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam logic [CHAINS-1:0] INVERTED = {len(chains)}'b{inverted};\n")
        handle.write('logic [CHAINS-1:0] scan_in;\n')
        handle.write('wire  [CHAINS-1:0] scan_out;\n')
        handle.write(f'{args.top} dut (\n' + ',\n'.join(connections) + '\n);\n')
    return 1 if failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (ChainError, OSError) as error:
        print(f'scan_chains: {error}', file=sys.stderr)
        sys.exit(2)
