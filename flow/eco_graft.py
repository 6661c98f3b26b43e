"""Puts the released logic of chosen registers back into the ECO's netlist.

The patched RTL adds loads to signals that the released netlist computes
already. Synthesis of the patched RTL builds the logic in front of such
registers again, in another structure, and the ECO stage would then replace
released, placed and repaired cells with new ones in series. For each
register named by a pattern, this script takes the combinational fan-in of
its data input from the released final netlist, with the released cell and
net names, masters and repair buffers, and puts it in place of the new
netlist's own fan-in. The cone starts at registers, macros and ports, which
both netlists name alike.

Each new register of a MATCH pattern then takes its data from the released
net that computes the same function. The function is found by simulating the
two cones on the same random values at their starts, 4,096 patterns at once,
and the match must be unique among the released cone's nets; its complement
is taken through one inverter where no net matches as is. The ECO's
equivalence check proves the resulting netlist against the patched RTL.

Usage: eco_graft.py NEW_NETLIST RELEASED_NETLIST OUT LIBERTY_FILES... \
         --keep PATTERN... --match PATTERN...

PATTERN is a register name up to its first '[' (u_upd.in_stress). Gates of
the new netlist that served only the grafted registers are dropped.
"""
import argparse
import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def fail(message):
    sys.exit(f'eco_graft: {message}')


# LIBERTY

def read_liberty(paths):
    """Output pins and their functions of each cell, and the sequential cells."""
    functions = {}
    outputs = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    outputs.setdefault(cell, set())
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r'\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', line):
                    sequential.add(cell)
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                if pin is not None and re.match(r'\s*direction\s*:\s*"?output', line):
                    outputs[cell].add(pin)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin is not None:
                    functions[cell][pin] = match.group(1)
    return functions, outputs, sequential


def compile_function(text):
    if '!(' in text:
        fail(f'function {text!r} negates a group, which this reader does not parse')
    if re.search(r'[^\w\s()!*+]', text):
        fail(f'function {text!r} has an operator this reader does not parse')
    expression = re.sub(r'!(\w+)', r'(MASK ^ \1)', text)
    expression = expression.replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b0\b', '0', expression)
    expression = re.sub(r'\b1\b', 'MASK', expression)
    names = sorted(set(re.findall(r'\b[A-Za-z_]\w*\b', expression)) - {'MASK'})
    code = compile(expression, text, 'eval')
    return names, code


# NETLIST

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)')


def read_netlist(path):
    text = open(path).read()
    start = text.index('module ')
    end = text.index('endmodule', start)
    body = text[start:end]
    header_end = body.index(';') + 1
    header = body[:header_end]
    ports = {}
    for kind, width, names in re.findall(r'^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([^;]*);', body, re.M):
        for name in names.split(','):
            name = name.strip()
            if not name:
                continue
            if width:
                msb, lsb = (int(value) for value in re.findall(r'-?\d+', width))
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    ports[f'{name}[{bit}]'] = kind
            else:
                ports[name] = kind
    declarations = [line for line in body[header_end:].splitlines()
                    if re.match(r'\s*(input|output|inout)\b', line)]
    assigns = [(left.strip(), right.strip()) for left, right in
               re.findall(r'^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;', body, re.M)]
    instances = {}
    texts = {}
    order = []
    for found in INSTANCE.finditer(body[header_end:]):
        master, name, pins = found.groups()
        if master in ('input', 'output', 'inout', 'wire', 'assign', 'module'):
            continue
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}]*?)\s*\)', pins):
            net = net.strip()
            if net.startswith('{'):
                bits = [bit.strip() for bit in net[1:-1].split(',')]
                for index, bit in enumerate(bits):
                    connections[f'{pin}[{len(bits) - 1 - index}]'] = bit
            elif net:
                connections[pin] = net
        key = name.strip()
        if key in instances:
            fail(f'{path}: instance {key} twice')
        instances[key] = [master, connections]
        texts[key] = found.group(0)
        order.append(key)
    return {'header': header, 'ports': ports, 'declarations': declarations, 'assigns': assigns,
            'instances': instances, 'texts': texts, 'order': order}


def plain(name):
    """Instance or net name without the escape and its closing space."""
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def is_constant(net):
    return re.fullmatch(r"\d+'[bh][01xzXZ]+", net.strip()) is not None


class View:
    """Drivers and loads of one netlist."""

    def __init__(self, netlist, functions, output_pins, sequential):
        self.netlist = netlist
        self.functions = functions
        self.output_pins = output_pins
        self.sequential = sequential
        self.alias = {}
        for left, right in netlist['assigns']:
            self.alias[plain(left)] = plain(right)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in netlist['instances'].items():
            if master not in output_pins and not pins:
                continue
            for pin, net in pins.items():
                net = plain(net)
                if self.is_output(master, pin):
                    if net in self.driver:
                        fail(f'net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in self.alias.items():
            self.loads.setdefault(right, []).append(('assign', left))

    def outputs(self, master):
        if master not in self.output_pins:
            fail(f'no Liberty cell {master}')
        return self.output_pins[master]

    def is_output(self, master, pin):
        return pin.split('[')[0] in self.outputs(master)

    def combinational(self, name):
        master = self.netlist['instances'][name][0]
        return master not in self.sequential and bool(self.outputs(master)) \
            and all(pin in self.functions[master] for pin in self.outputs(master))

    def resolve(self, net):
        net = plain(net)
        seen = set()
        while net in self.alias and net not in self.driver:
            if net in seen:
                fail(f'assign loop at {net}')
            seen.add(net)
            net = self.alias[net]
        return net

    def start_of(self, net):
        """The register, macro or port pin that starts a cone at net, or None inside a cone."""
        net = self.resolve(net)
        if is_constant(net):
            return ('constant', net)
        if net in self.driver:
            name, pin = self.driver[net]
            if self.combinational(name):
                return None
            return (name, pin)
        if self.netlist['ports'].get(net) == 'input':
            return ('port', net)
        fail(f'net {net} has no driver')

    def cone(self, nets):
        """Combinational gates in the fan-in of nets, and the starts at its edge."""
        gates = set()
        starts = {}
        stack = [self.resolve(net) for net in nets]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            start = self.start_of(net)
            if start is not None:
                starts[net] = start
                continue
            name, _ = self.driver[net]
            if name in gates:
                continue
            gates.add(name)
            master, pins = self.netlist['instances'][name]
            for pin, input_net in pins.items():
                if not self.is_output(master, pin):
                    stack.append(self.resolve(input_net))
        return gates, starts

    def simulate(self, gates, starts, values):
        """Values of every net of the cone, from values of its starts."""
        result = {}
        for net, start in starts.items():
            if start[0] == 'constant':
                result[net] = MASK if start[1].endswith('1') else 0
            else:
                result[net] = values[start]
        pending = sorted(gates)
        compiled = {}
        while pending:
            progress = []
            for name in pending:
                master, pins = self.netlist['instances'][name]
                outputs = self.outputs(master)
                inputs = {pin: self.resolve(net) for pin, net in pins.items() if pin not in outputs}
                if not all(net in result for net in inputs.values()):
                    continue
                for pin in outputs:
                    if pin not in pins:
                        continue
                    key = (master, pin)
                    if key not in compiled:
                        compiled[key] = compile_function(self.functions[master][pin])
                    names, code = compiled[key]
                    environment = {'MASK': MASK}
                    for variable in names:
                        if variable not in inputs:
                            fail(f'{name} ({master}) leaves input {variable} open')
                        environment[variable] = result[inputs[variable]]
                    result[self.resolve(pins[pin])] = eval(code, {}, environment) & MASK
                progress.append(name)
            if not progress:
                fail(f'{len(pending)} gates of the cone form a loop')
            pending = [name for name in pending if name not in set(progress)]
        return result


def registers(netlist, pattern):
    """Register instances whose name without the escape starts with pattern and '['."""
    found = [name for name in netlist['instances'] if plain(name).startswith(pattern + '[')]
    if not found:
        fail(f'no register matches {pattern}')
    return found


def bit_key(name):
    match = re.match(r'\\?[^\[]*\[(\d+)\]', name)
    return int(match.group(1)) if match else -1


def cone_module(name, view, gates, starts, key_of, inputs, outputs, extra):
    """One cone as a Verilog module of assigns: inputs by start, outputs by register."""
    nets = {}

    def net_name(net):
        net = view.resolve(net)
        if is_constant(net):
            return "1'b1" if net.endswith('1') else "1'b0"
        if net in starts:
            start = key_of(net)
            if start[0] == 'constant':
                return "1'b1" if start[1].endswith('1') else "1'b0"
            return f's_{inputs[start]}'
        if net not in nets:
            nets[net] = f'n_{len(nets)}'
        return nets[net]

    body = []
    for gate in sorted(gates):
        master, pins = view.netlist['instances'][gate]
        for pin in view.outputs(master):
            if pin not in pins:
                continue
            expression = view.functions[master][pin]
            def operand(match):
                return net_name(pins[match.group(0)])
            expression = re.sub(r'\b[A-Za-z_]\w*\b', operand, expression)
            expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
            body.append(f'  assign {net_name(pins[pin])} = {expression};')
    for index, (net, invert) in enumerate(outputs):
        body.append(f'  assign o_{index} = {"~" if invert else ""}{net_name(net)};')
    body += extra
    ports = [f's_{index}' for index in range(len(inputs))] + [f'o_{index}' for index in range(len(outputs))]
    lines = [f'module {name} ({", ".join(ports)});']
    lines += [f'  input s_{index};' for index in range(len(inputs))]
    lines += [f'  output o_{index};' for index in range(len(outputs))]
    lines += [f'  wire {wire};' for wire in sorted(nets.values())]
    return '\n'.join(lines + body + ['endmodule', ''])


def write_cones(folder, new_view, new_gates, new_starts, new_roots, released_view, released_gates, released_starts,
                released_roots, start_net, kept, matched, connections, inverted):
    """The new netlist's cone and the grafted one, with the same ports, for a combinational proof."""
    import os
    os.makedirs(folder, exist_ok=True)

    def new_key(net):
        return new_starts[new_view.resolve(net)]

    def released_key(net):
        mapped = start_net[released_view.resolve(net)]
        if is_constant(mapped):
            return ('constant', mapped)
        return new_view.start_of(mapped)

    keys = {new_key(net) for net in new_starts} | {released_key(net) for net in released_starts}
    keys = sorted(key for key in keys if key[0] != 'constant')
    inputs = {key: index for index, key in enumerate(keys)}
    registers = kept + matched
    new_outputs = [(new_roots[name], False) for name in registers]
    released_outputs = [(released_roots[name], False) for name in kept]
    released_outputs += [(connections[name], name in inverted) for name in matched]
    with open(os.path.join(folder, 'new_cone.v'), 'w') as handle:
        handle.write(cone_module('cone_new', new_view, new_gates, new_starts, new_key, inputs, new_outputs, []))
    with open(os.path.join(folder, 'released_cone.v'), 'w') as handle:
        handle.write(cone_module('cone_released', released_view, released_gates, released_starts, released_key,
                                 inputs, released_outputs, []))
    with open(os.path.join(folder, 'outputs.txt'), 'w') as handle:
        for index, name in enumerate(registers):
            handle.write(f'o_{index} {plain(name)}\n')


def main():
    parser = argparse.ArgumentParser(description='Puts the released logic of chosen registers into the ECO netlist.')
    parser.add_argument('new_netlist')
    parser.add_argument('released_netlist')
    parser.add_argument('out')
    parser.add_argument('liberty', nargs='+')
    parser.add_argument('--keep', nargs='+', required=True)
    parser.add_argument('--match', nargs='+', required=True)
    parser.add_argument('--cones', help='folder for the two cones as Verilog modules, for a proof')
    options = parser.parse_args()
    new_path, released_path, out_path = options.new_netlist, options.released_netlist, options.out
    liberty, keep_patterns, match_patterns = options.liberty, options.keep, options.match

    functions, output_pins, sequential = read_liberty(liberty)
    new = read_netlist(new_path)
    released = read_netlist(released_path)
    new_view = View(new, functions, output_pins, sequential)
    released_view = View(released, functions, output_pins, sequential)

    kept = sorted((name for pattern in keep_patterns for name in registers(new, pattern)), key=bit_key)
    matched = sorted((name for pattern in match_patterns for name in registers(new, pattern)), key=bit_key)

    # Each kept register's released data net, by the register's name
    released_by_name = {plain(name): name for name in released['instances']}
    released_roots = {}
    for name in kept:
        if plain(name) not in released_by_name:
            fail(f'kept register {plain(name)} is not in the released netlist')
        released_name = released_by_name[plain(name)]
        released_roots[name] = released_view.resolve(released['instances'][released_name][1]['D'])
    released_gates, released_starts = released_view.cone(released_roots.values())

    # The new netlist's net at each start of the released cone
    start_net = {}
    for net, start in released_starts.items():
        if start[0] == 'constant':
            start_net[net] = net
        elif start[0] == 'port':
            if new['ports'].get(start[1]) != 'input':
                fail(f'port {start[1]} is not an input of the new netlist')
            start_net[net] = start[1]
        else:
            instance, pin = start
            candidates = [name for name in new['instances'] if plain(name) == plain(instance)]
            if len(candidates) != 1 or pin not in new['instances'][candidates[0]][1]:
                fail(f'start {plain(instance)}.{pin} of the released cone is not in the new netlist')
            start_net[net] = new_view.resolve(new['instances'][candidates[0]][1][pin])

    # Both cones simulated from the same random values at the starts, keyed by
    # the new netlist's start
    new_roots = {name: new_view.resolve(new['instances'][name][1]['D']) for name in kept + matched}
    new_gates, new_starts = new_view.cone(new_roots.values())
    generator = random.Random(1)
    values = {}
    for start in set(new_starts.values()) | {('released', net) for net in start_net}:
        values[start] = generator.getrandbits(WIDTH)
    released_values = {}
    for net, start in released_starts.items():
        new_net = start_net[net]
        new_start = new_view.start_of(new_net) if not is_constant(new_net) else ('constant', new_net)
        released_values[start] = values.get(new_start, values[('released', net)])
    released_result = released_view.simulate(released_gates, released_starts, released_values)
    new_values = {start: values[start] for start in new_starts.values() if start[0] != 'constant'}
    new_result = new_view.simulate(new_gates, new_starts, new_values)

    # The kept registers must compute the same functions in both cones
    for name in kept:
        if new_result[new_roots[name]] != released_result[released_roots[name]]:
            fail(f'{plain(name)}: the new and released cones differ on random inputs')

    # Each matched register's data among the released cone's nets
    signatures = {}
    for net, value in released_result.items():
        if net in released_starts:
            continue
        signatures.setdefault(value, []).append(net)
    connections = {}
    inverted = []
    for name in matched:
        value = new_result[new_roots[name]]
        same = signatures.get(value, [])
        complement = signatures.get(MASK ^ value, [])
        if len(same) > 1 or (not same and len(complement) > 1):
            # A buffer chain carries one function on several nets: take the
            # one nearest the cone's start, the driver of the others.
            candidates = same or complement
            drivers = [net for net in candidates
                       if all(released_view.resolve(input_net) not in candidates
                              for pin, input_net in released['instances'][released_view.driver[net][0]][1].items()
                              if not released_view.is_output(released['instances'][released_view.driver[net][0]][0], pin))]
            if not drivers:
                fail(f'{plain(name)}: {len(candidates)} released nets carry its function, none at the start')
            # Where the released netlist computes the function twice, the
            # copy with the fewest loads takes the new one.
            drivers.sort(key=lambda net: (len(released_view.loads.get(net, [])), net))
            if same:
                same = drivers[:1]
            else:
                complement = drivers[:1]
        if same:
            connections[name] = same[0]
        elif complement:
            connections[name] = complement[0]
            inverted.append(name)
        else:
            fail(f'{plain(name)}: no released net of the cone carries its function')

    # Gates of the new netlist that serve only the grafted registers go
    grafted_pins = {(name, 'D') for name in kept + matched}
    dropped = set()
    changed = True
    while changed:
        changed = False
        for gate in new_gates - dropped:
            master, pins = new['instances'][gate]
            loads = []
            for pin, net in pins.items():
                if new_view.is_output(master, pin):
                    net = plain(net)
                    loads += new_view.loads.get(net, [])
                    if net in new['ports']:
                        loads.append(('port', net))
            if all(load in grafted_pins or load[0] in dropped for load in loads):
                dropped.add(gate)
                changed = True

    # Released net names keep their names; a new net of the same name is renamed
    released_nets = set()
    for gate in released_gates:
        for net in released['instances'][gate][1].values():
            if not is_constant(net):
                released_nets.add(plain(net))
    internal = released_nets - set(released_starts)
    new_nets = set()
    for gate, (master, pins) in new['instances'].items():
        if gate in dropped:
            continue
        for net in pins.values():
            new_nets.add(plain(net))
    renamed = {net: f'eco_net_{index}' for index, net in enumerate(sorted(internal & new_nets))}
    clashing = {gate for gate in released_gates if gate in new['instances'] and gate not in dropped}
    if clashing:
        fail(f'released gates {sorted(clashing)[:5]} have names that the new netlist uses')

    def escape(net):
        net = plain(net)
        if re.fullmatch(r'[A-Za-z_]\w*(\[\d+\])?', net) and (net in new['ports'] or '[' not in net):
            return net
        if is_constant(net):
            return net
        return '\\' + net + ' '

    def released_net(net):
        net = released_view.resolve(net)
        if is_constant(net):
            return net
        if net in start_net:
            return plain(start_net[net])
        return net

    # OUTPUT
    # Instances that the graft leaves alone keep their text; the others are
    # written again, with bus pins joined as they were.
    def instance_text(master, gate, pins):
        buses = {}
        single = []
        for pin, net in pins.items():
            match = re.fullmatch(r'(\w+)\[(\d+)\]', pin)
            if match:
                buses.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                single.append((pin, escape(net)))
        for bus, bits in buses.items():
            if sorted(bits) != list(range(len(bits))):
                fail(f'{gate}: bus pin {bus} has gaps')
            single.append((bus, '{ ' + ', '.join(escape(bits[index]) for index in reversed(range(len(bits)))) + ' }'))
        body = ',\n'.join(f'    .{pin}({net})' for pin, net in single)
        name = gate.strip()
        return f'  {master} {name}{" " if name.startswith(chr(92)) else ""} (\n{body}\n  );'

    declared = set()
    for line in open(new_path):
        match = re.match(r'\s*wire\s+(\\\S+|\w+)\s*;', line)
        if match:
            declared.add(plain(match.group(1)))
    lines = [new['header']]
    lines += new['declarations']
    body = []
    wires = {renamed.get(net, net) for net in declared}
    for gate in new['order']:
        if gate in dropped:
            continue
        master, pins = new['instances'][gate]
        changed = gate in released_roots or gate in connections or any(plain(net) in renamed for net in pins.values())
        if not changed:
            body.append(new['texts'][gate].rstrip() if new['texts'][gate].startswith('  ') else '  ' + new['texts'][gate].strip())
            continue
        pins = {pin: renamed.get(plain(net), plain(net)) for pin, net in pins.items()}
        if gate in released_roots:
            pins['D'] = released_roots[gate]
        if gate in connections:
            pins['D'] = connections[gate] if gate not in inverted else f'eco_graft_inv_{bit_key(gate)}_net'
        body.append(instance_text(master, gate, pins))
    for name in inverted:
        net = f'eco_graft_inv_{bit_key(name)}_net'
        wires.add(net)
        body.append(instance_text('INVx1_ASAP7_75t_R', f'eco_graft_inv_{bit_key(name)}',
                                  {'A': connections[name], 'Y': net}))
    for gate in released['order']:
        if gate not in released_gates:
            continue
        master, pins = released['instances'][gate]
        pins = {pin: released_net(net) for pin, net in pins.items()}
        for net in pins.values():
            if not is_constant(net) and net not in new['ports']:
                wires.add(net)
        body.append(instance_text(master, gate, pins))
    for net in sorted(wires):
        lines.append(f'  wire {escape(net)};')
    for left, right in new['assigns']:
        left, right = plain(left), plain(right)
        lines.append(f'  assign {escape(renamed.get(left, left))} = {escape(renamed.get(right, right))};')
    lines += body
    lines.append('endmodule')
    with open(out_path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    if options.cones:
        write_cones(options.cones, new_view, new_gates, new_starts, new_roots, released_view, released_gates,
                    released_starts, released_roots, start_net, kept, matched, connections, inverted)

    print(f'eco_graft: {len(kept)} registers keep the released cone of {len(released_gates)} gates; '
          f'{len(dropped)} new gates dropped, {len(renamed)} new nets renamed')
    for name in matched:
        way = 'inverted' if name in inverted else 'as is'
        print(f'eco_graft: {plain(name)} takes released net {connections[name]} ({way})')


if __name__ == '__main__':
    main()
