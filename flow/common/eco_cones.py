#!/usr/bin/env python3
"""Netlist edits of a functional ECO, found by comparing the routed netlist with the resynthesized one.

Both netlists are evaluated on the same random values at their cut points (register outputs, macro
outputs and input ports, matched by name). Every endpoint (register D input, clock-gate enable, macro
input, output port) whose value differs gets the new netlist's logic cone, and inside that cone a net
whose values equal those of a routed net, or their inverse, is taken from the routed netlist once ABC
has proved the two equal, so only the logic that is really new is added. Old gates left without loads
are removed, registers that only the new netlist has are added, and registers that only the routed
netlist has are removed. The edits are written as Tcl calls to the ECO's netlist procedures.
"""

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict

SEQUENTIAL = re.compile(r'^(SDF|DFF|ICG)')
MACRO_OUTPUT = re.compile(r'^(rd_out|dn_out_|up_out_|scan_out)')
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[{},]")


def read_liberty(paths):
    """Output pins and their functions of every cell in the libraries."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    cells[cell][pin] = match.group(1)
    return cells


def plain(name):
    return name.lstrip('\\').replace('\\', '')


def register_name(name):
    return re.sub(r'\$.*$', '', plain(name))


def read_netlist(path):
    """Cells with their pin connections; a bus pin is split into bits, most significant first."""
    text = open(path).read()
    start = text.index(';', text.index('module'))
    body = text[start + 1:text.rindex('endmodule')]
    ports = {}
    for kind, width, names in re.findall(r'\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', body):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(low, high + 1):
                    ports[f'{name}[{bit}]'] = kind
            else:
                ports[name] = kind
    cells = {}
    for match in re.finditer(r'(?:^|(?<=;))\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', body, re.S):
        master, name, pins = match.groups()
        if master in ('wire', 'input', 'output', 'assign'):
            continue
        connections = {}
        for pin, expression in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', pins):
            tokens = [token for token in TOKEN.findall(expression) if token not in '{},']
            if not tokens:
                continue
            if len(tokens) == 1 and '{' not in expression:
                connections[pin] = plain(tokens[0])
            else:
                for index, token in enumerate(reversed(tokens)):
                    connections[f'{pin}[{index}]'] = plain(token)
        cells[plain(name)] = (master, connections)
    return ports, cells


class Netlist:
    def __init__(self, path, library):
        self.ports, self.cells = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = {}
        self.registers = {}
        for name, (master, connections) in self.cells.items():
            functions = library.get(master)
            sequential = bool(SEQUENTIAL.match(master))
            if functions is None and not sequential:
                macro = True
            else:
                macro = False
            if sequential and master.startswith(('SDF', 'DFF')):
                self.registers[register_name(name)] = name
            for pin, net in connections.items():
                if re.match(r"^\d+'", net):
                    continue
                if macro:
                    output = bool(MACRO_OUTPUT.match(pin))
                elif sequential:
                    output = pin in ('QN', 'Q', 'GCLK')
                else:
                    output = pin in functions
                if output:
                    self.driver[net] = (name, pin)
                    if macro:
                        self.sources[net] = f'M:{name}/{pin}'
                    elif sequential and pin in ('QN', 'Q'):
                        self.sources[net] = f'R:{register_name(name)}/{pin}'
                    elif sequential:
                        self.sources[net] = f'G:{name}'
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            if kind == 'input':
                self.sources[port] = f'P:{port}'

    def master(self, name):
        return self.cells[name][0]


# Each cut point draws its values in passes of different bias, so that wide AND and equality terms,
# which uniform draws seldom make true, are exercised: ones with probability 1/2, 1/8, 7/8, 1/32,
# 31/32, 1/256 and 255/256.
BIASES = [(1, False), (3, False), (3, True), (5, False), (5, True), (8, False), (8, True)]


def draw(width):
    step = width // len(BIASES)
    total = 0
    for index, (words, ones) in enumerate(BIASES):
        if ones:
            bits = 0
            for _ in range(words):
                bits |= random.getrandbits(step)
        else:
            bits = (1 << step) - 1
            for _ in range(words):
                bits &= random.getrandbits(step)
        total |= bits << (index * step)
    return total


def evaluate(netlist, library, values, width):
    """Values of every net; cut points take values[key] or a random draw kept in values."""
    mask = (1 << width) - 1
    net_values = {}

    def source_value(key):
        if key not in values:
            values[key] = draw(width)
        return values[key]

    for net, key in netlist.sources.items():
        net_values[net] = source_value(key)
    order = []
    pending = {}
    for name, (master, connections) in netlist.cells.items():
        if master not in library or SEQUENTIAL.match(master):
            continue
        inputs = [net for pin, net in connections.items() if pin not in library[master]]
        pending[name] = inputs
    resolved = set(net_values)
    waiting = defaultdict(list)
    ready = []
    for name, inputs in pending.items():
        missing = [net for net in inputs if net not in resolved and not re.match(r"^\d+'", net)]
        if missing:
            for net in missing:
                waiting[net].append(name)
            pending[name] = set(missing)
        else:
            ready.append(name)
    while ready:
        name = ready.pop()
        master, connections = netlist.cells[name]
        env = {}
        for pin, net in connections.items():
            if pin in library[master]:
                continue
            if re.match(r"^\d+'b1", net):
                env[pin] = mask
            elif re.match(r"^\d+'", net):
                env[pin] = 0
            else:
                env[pin] = net_values.get(net, 0)
        for pin, function in library[master].items():
            net = connections.get(pin)
            if net is None:
                continue
            net_values[net] = apply(function, env, mask)
            order.append(net)
            for follower in waiting.pop(net, []):
                remaining = pending[follower]
                remaining.discard(net)
                if not remaining:
                    ready.append(follower)
    return net_values


COMPILED = {}


def apply(function, env, mask):
    """A Liberty function (!, *, +, ^ and parentheses) on the pins' values."""
    if function not in COMPILED:
        expression = function.replace('!', '~').replace('*', '&').replace('+', '|') or '0'
        expression = re.sub(r'\b([A-Za-z_]\w*)\b', lambda match: f'env["{match.group(1)}"]', expression)
        COMPILED[function] = compile(expression.strip(), function, 'eval')
    return eval(COMPILED[function], {'env': env}) & mask


def common_prefix(first, second):
    length = 0
    while length < min(len(first), len(second)) and first[length] == second[length]:
        length += 1
    return first[:length]


def truth_rows(function, pins):
    """Input rows (strings of 0 and 1) on which a Liberty function is one."""
    rows = []
    for index in range(1 << len(pins)):
        env = {pin: (index >> (len(pins) - 1 - place)) & 1 for place, pin in enumerate(pins)}
        if apply(function, env, 1):
            rows.append(''.join(str(env[pin]) for pin in pins))
    return rows


def prove_equal(pairs, library, workdir):
    """Indices of the pairs (netlist, net, netlist, net, inverted) proved equal as functions of the cut
    points, which the two netlists share by name. The cones go into one miter for ABC's SAT sweeping,
    and a pair counts as proved only when its miter output becomes the constant zero."""
    names = {}
    lines = []
    inputs = []

    def node(netlist, tag, net):
        if re.match(r"^\d+'b1", net):
            return 'const1'
        if re.match(r"^\d+'", net):
            return 'const0'
        key = (tag, net)
        if key in names:
            return names[key]
        source = netlist.sources.get(net)
        if source is not None or net not in netlist.driver:
            name = 'p_' + re.sub(r'\W', '_', source or f'U:{tag}:{net}') + f'_{len(names)}'
            source_key = ('source', source or f'U:{tag}:{net}')
            if source_key in names:
                names[key] = names[source_key]
                return names[key]
            names[source_key] = name
            names[key] = name
            inputs.append(name)
            return name
        cell, output = netlist.driver[net]
        master, connections = netlist.cells[cell]
        name = f'n_{len(names)}'
        names[key] = name
        functions = library[master]
        pins = [pin for pin in connections if pin not in functions]
        operands = [node(netlist, tag, connections[pin]) for pin in pins]
        rows = truth_rows(functions[output], pins)
        lines.append('.names ' + ' '.join(operands + [name]))
        lines.extend(f'{row} 1' if pins else '1' for row in rows)
        return name

    outputs = []
    for index, (first, first_net, second, second_net, inverted) in enumerate(pairs):
        left = node(first, id(first), first_net)
        right = node(second, id(second), second_net)
        output = f'd_{index}'
        outputs.append(output)
        lines.append(f'.names {left} {right} {output}')
        lines.extend(['10 1', '01 1'] if not inverted else ['11 1', '00 1'])
    miter = os.path.join(workdir, 'miter.blif')
    result = os.path.join(workdir, 'proved.blif')
    with open(miter, 'w') as handle:
        handle.write('.model miter\n.inputs ' + ' '.join(inputs) + '\n.outputs ' + ' '.join(outputs) + '\n')
        handle.write('.names const0\n.names const1\n1\n' + '\n'.join(lines) + '\n.end\n')
    subprocess.run(['yosys-abc', '-c', f'read_blif {miter}; strash; dc2; fraig -C 5000; write_blif {result}'],
                   check=True, stdout=subprocess.DEVNULL)
    # A constant output is a .names line without inputs, whose only row, if any, is 0
    rows = {}
    block = None
    for line in open(result):
        if line.startswith('.names'):
            fields = line.split()
            block = fields[-1] if len(fields) == 2 else None
            if block:
                rows[block] = []
        elif line.startswith('.'):
            block = None
        elif block and line.strip():
            rows[block].append(line.strip())
    constant = {index for index, output in enumerate(outputs) if output in rows and set(rows[output]) <= {'0'}}
    return constant


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--routed', required=True, help='netlist of the routed start database')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--lib', action='append', required=True, help='Liberty of the standard cells')
    parser.add_argument('--prefix', required=True, help='name prefix of new cells and nets')
    parser.add_argument('--width', type=int, default=14336, help='random values per net, a multiple of 7')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--endpoint', action='append', default=[],
                        help='endpoint key (R:register, G:clock gate, M:macro/pin, P:port) to rebuild whatever the draws give')
    parser.add_argument('--out', required=True, help='Tcl file of the edits')
    options = parser.parse_args()
    random.seed(options.seed)
    if options.width % len(BIASES):
        sys.exit('--width must be a multiple of 7')

    library = read_liberty(options.lib)
    routed = Netlist(options.routed, library)
    new = Netlist(options.new, library)
    values = {}
    routed_values = evaluate(routed, library, values, options.width)
    new_values = evaluate(new, library, values, options.width)
    mask = (1 << options.width) - 1

    # Endpoints: register D inputs, clock-gate enables, macro inputs and output ports
    def endpoints(netlist):
        points = {}
        for name, (master, connections) in netlist.cells.items():
            if master.startswith(('SDF', 'DFF')):
                points[f'R:{register_name(name)}'] = (name, 'D', connections.get('D'))
            elif master.startswith('ICG'):
                points[f'G:{name}'] = (name, 'ENA', connections.get('ENA'))
            elif master not in library:
                for pin, net in connections.items():
                    if not MACRO_OUTPUT.match(pin) and pin != 'clk' and not pin.startswith('clk'):
                        points[f'M:{name}/{pin}'] = (name, pin, net)
        for port, kind in netlist.ports.items():
            if kind == 'output' and not port.startswith('scan_out'):
                points[f'P:{port}'] = (None, port, port)
        return points

    routed_points = endpoints(routed)
    new_points = endpoints(new)

    def value(table, net):
        if net is None:
            return None
        if re.match(r"^\d+'b1", net):
            return mask
        if re.match(r"^\d+'", net):
            return 0
        return table.get(net)

    # Routed nets by value, for reuse; a net driven by a buffer is a second choice
    by_value = {}
    for net, net_value in routed_values.items():
        driver = routed.driver.get(net)
        buffered = driver is not None and re.match(r'^(BUF|HB)', routed.master(driver[0]))
        known = by_value.get(net_value)
        if known is None or (known[1] and not buffered):
            by_value[net_value] = (net, bool(buffered))

    # A net of the new netlist is fresh when no routed net carries its values or their inverse, or when
    # a fresh net feeds it. A difference that a condition masks on every draw still shows as a fresh
    # net below it, so fresh logic is never taken from the routed netlist.
    fresh = {}

    def is_fresh(net):
        if net in fresh:
            return fresh[net]
        fresh[net] = False
        if re.match(r"^\d+'", net) or net in new.sources:
            return False
        net_value = new_values[net]
        result = net_value not in by_value and (~net_value & mask) not in by_value
        name, _ = new.driver[net]
        for pin, input_net in new.cells[name][1].items():
            if pin not in library[new.master(name)] and is_fresh(input_net):
                result = True
        fresh[net] = result
        return result

    sys.setrecursionlimit(100000)
    changed = []
    for key, (name, pin, net) in sorted(new_points.items()):
        if key not in routed_points:
            if key.startswith('R:'):
                changed.append(key)
                continue
            sys.exit(f'endpoint {key} of the new netlist has no counterpart in the routed one')
        routed_value = value(routed_values, routed_points[key][2])
        new_value = value(new_values, net)
        if routed_value is None or new_value is None:
            sys.exit(f'endpoint {key} has no value in one netlist')
        if routed_value != new_value or key in options.endpoint:
            changed.append(key)
    dropped = [key for key in routed_points if key.startswith('R:') and key not in new_points]

    # Endpoints that the draws find unchanged are proved so, since a change on a rare condition passes them
    workdir = tempfile.mkdtemp(prefix='eco_cones_')
    kept = [key for key in sorted(new_points) if key in routed_points and key not in changed]
    equal = prove_equal([(routed, routed_points[key][2], new, new_points[key][2], False) for key in kept],
                        library, workdir)
    hidden = [kept[index] for index in range(len(kept)) if index not in equal]
    print(f'unchanged endpoints: {len(kept)} checked, {len(hidden)} not proved')
    changed += hidden

    same_value = defaultdict(list)
    for net, net_value in routed_values.items():
        if net in routed.driver:
            same_value[net_value].append(net)
    # An input port is taken behind its input buffer, as the rest of the layout takes it
    routed_by_source = {}
    for net, key in routed.sources.items():
        loads = routed.loads.get(net, [])
        if key.startswith('P:') and len(loads) == 1 and re.match(r'^(BUF|HB)', routed.master(loads[0][0])):
            buffer_name = loads[0][0]
            net = next(output for pin, output in routed.cells[buffer_name][1].items()
                       if pin in library[routed.master(buffer_name)])
        routed_by_source[key] = net
    counter = [0]

    def new_net():
        counter[0] += 1
        return f'{options.prefix}_{counter[0]}'

    def edits(barred):
        """Edit lines for the changed endpoints, with the reuse of routed nets that they assume."""
        reused = {}
        lines = []
        added = {}
        new_flops = {}
        counter[0] = 0

        def resolve(net):
            """A routed net that carries the new netlist's net, built if need be."""
            if re.match(r"^\d+'", net):
                sys.exit(f'constant {net} inside a cone is not supported')
            source = new.sources.get(net)
            if source and source.startswith('R:') and source.split('/')[0][2:] in new_flops:
                return new_flops[source.split('/')[0][2:]]
            if source and source in routed_by_source:
                return routed_by_source[source]
            net_value = new_values[net]
            inverse = ~net_value & mask
            if is_fresh(net) or net in barred:
                pass
            elif net_value in by_value:
                reused[net] = (by_value[net_value][0], False)
                return by_value[net_value][0]
            elif inverse in by_value:
                key = ('inv', by_value[inverse][0])
                reused[net] = (by_value[inverse][0], True)
                if key not in added:
                    output = new_net()
                    lines.append(f'eco_cell INVx1_ASAP7_75t_R {{A {{{by_value[inverse][0]}}} Y {output}}}')
                    added[key] = output
                return added[key]
            if net in added:
                return added[net]
            if source:
                sys.exit(f'cut point {source} of the new netlist has no equal in the routed netlist')
            name, pin = new.driver[net]
            master, connections = new.cells[name]
            functions = library[master]
            outputs = {output: new_net() for output in functions if output in connections}
            for output, routed_net in outputs.items():
                added[connections[output]] = routed_net
            pins = []
            for cell_pin, cell_net in connections.items():
                if cell_pin in functions:
                    pins += [cell_pin, outputs[cell_pin]]
                else:
                    pins += [cell_pin, '{' + resolve(cell_net) + '}']
            lines.append(f'eco_cell {master} {{{" ".join(pins)}}}')
            return added[net]

        # Registers that only the new netlist has: a scan flop beside a register of the same clock
        for key in changed:
            if not key.startswith('R:') or key[2:] in routed.registers:
                continue
            name = new.registers[key[2:]]
            clock = new.cells[name][1]['CLK']
            neighbours = sorted((other for other, (master, connections) in new.cells.items()
                                 if master.startswith('DFF') and connections.get('CLK') == clock
                                 and register_name(other) in routed.registers),
                                key=lambda other: -len(common_prefix(other, name)))
            if not neighbours:
                sys.exit(f'new register {name} has no neighbour on its clock')
            new_flops[key[2:]] = new_net()
            lines.append(f'eco_flop {{{name}}} {{{register_name(neighbours[0])}}} {new_flops[key[2:]]}')

        moves = []
        for key in changed:
            name, pin, net = new_points[key]
            target = resolve(net)
            if key[2:] in new_flops:
                moves.append(f'eco_flop_d {{{key[2:]}}} {{{target}}}')
            elif key.startswith('P:'):
                moves.append(f'eco_port {{{pin}}} {{{target}}}')
            else:
                routed_name, routed_pin, _ = routed_points[key]
                moves.append(f'eco_move {{{routed_name}}} {routed_pin} {{{target}}}')
        for key in dropped:
            moves.append(f'eco_remove {{{routed_points[key][0]}}}')
        return lines, moves, reused

    # Reuse proved by SAT
    # Equal values on the random draws only suggest that a routed net can stand in for a new one: a net
    # that differs on a rare condition passes them. Every reuse is proved on the two cones, and a new net
    # whose reuse fails is rebuilt from its own cone in the next round.
    barred = set()
    proved = set()
    for round_number in range(1, 21):
        lines, moves, reused = edits(barred)
        pending = [(net, routed_net, inverted) for net, (routed_net, inverted) in sorted(reused.items())
                   if (net, routed_net, inverted) not in proved]
        if not pending:
            break
        equal = prove_equal([(new, net, routed, routed_net, inverted) for net, routed_net, inverted in pending],
                            library, workdir)
        failed = [pending[index][0] for index in range(len(pending)) if index not in equal]
        proved.update(pending[index] for index in equal)
        print(f'round {round_number}: {len(pending)} reused nets checked, {len(failed)} not proved')
        if not failed:
            break
        barred.update(failed)
    else:
        sys.exit('the reuse of routed nets did not settle in 20 rounds')
    reused_nets = {routed_net for routed_net, _ in reused.values()}

    # Drive strength by fanout
    # Synthesis leaves fanout to the placement's repair, which the ECO does not run, so a copied gate that
    # drives many inputs takes a stronger size of its own function: the next size up from five inputs,
    # and the strongest from eleven.
    uses = defaultdict(int)
    for line in lines + moves:
        for name in re.findall(r'\{(' + options.prefix + r'_\d+)\}', line):
            uses[name] += 1
    sized = []
    for line in lines:
        match = re.match(r'eco_cell (\S+) \{(.*)\}$', line)
        if match:
            master = match.group(1)
            outputs = [net for pin, net in re.findall(r'(\w+) (\S+)', match.group(2))
                       if pin in library.get(master, {}) and net.startswith(options.prefix)]
            fanout = max([uses[net] for net in outputs] or [0])
            family = re.match(r'^(.*?)x(\d+)(f?)_(ASAP7_75t_\w+)$', master)
            if family and fanout > 4:
                stem, size, _, corner = family.groups()
                choices = sorted((int(re.match(r'^.*?x(\d+)', cell).group(1)), cell) for cell in library
                                 if re.match(rf'^{stem}x\d+f?_{corner}$', cell))
                stronger = [cell for drive, cell in choices if drive > int(size)]
                if stronger:
                    line = line.replace(master, stronger[0] if fanout <= 10 else stronger[-1], 1)
        sized.append(line)
    lines = sized

    # Fanout buffers
    # A copied net with more than twelve inputs is split into groups of ten, in the order in which the
    # cones were built, which keeps the bits of one register together; each group gets a buffer that the
    # placement puts among its loads.
    def load_positions(text, net):
        match = re.match(r'eco_cell (\S+) \{(.*)\}$', text)
        if not match:
            return [m.start() for m in re.finditer(re.escape('{' + net + '}'), text)]
        master = match.group(1)
        positions = []
        for pin_match in re.finditer(r'(\w+) \{([^{}]*)\}', text):
            if pin_match.group(2) == net and pin_match.group(1) not in library.get(master, {}):
                positions.append(pin_match.start(2) - 1)
        return positions

    buffered = lines + moves
    for net in sorted(uses, key=lambda name: int(name.rsplit('_', 1)[1])):
        if uses[net] <= 12:
            continue
        loads = len([1 for text in buffered for _ in load_positions(text, net)])
        branches = []
        for _ in range((loads + 9) // 10):
            branch = new_net()
            branches.append(branch)
            moved = 0
            for index, text in enumerate(buffered):
                while moved < 10 and load_positions(text, net):
                    position = load_positions(text, net)[0]
                    text = text[:position] + '{' + branch + '}' + text[position + len(net) + 2:]
                    moved += 1
                buffered[index] = text
        buffered += [f'eco_cell BUFx4_ASAP7_75t_R {{A {{{net}}} Y {branch}}}' for branch in branches]
    lines = [text for text in buffered if not text.startswith(('eco_move', 'eco_port', 'eco_flop_d', 'eco_remove'))]
    moves = [text for text in buffered if text.startswith(('eco_move', 'eco_port', 'eco_flop_d', 'eco_remove'))]

    # Routed nets that carry the same values as a reused net, each proved; the ECO script takes the nearest
    candidates = [(net, other) for net in sorted(reused_nets)
                  for other in sorted(set(same_value[routed_values[net]]) - {net})]
    equal = prove_equal([(routed, net, routed, other, False) for net, other in candidates], library, workdir)
    copies = defaultdict(list)
    for index, (net, other) in enumerate(candidates):
        if index in equal:
            copies[net].append(other)
    print(f'copies of reused nets: {len(candidates)} checked, {len(candidates) - len(equal)} not proved')
    aliases = [f'eco_alias {{{net}}} {{{" ".join("{" + other + "}" for other in others)}}}'
               for net, others in sorted(copies.items())]
    shutil.rmtree(workdir)

    with open(options.out, 'w') as handle:
        handle.write(f'# Edits found by flow/common/eco_cones.py from {options.routed} and {options.new}\n')
        handle.write(f'# changed endpoints: {len(changed)}; removed registers: {len(dropped)}\n')
        for key in changed:
            handle.write(f'#   {key}\n')
        handle.write('\n'.join(lines + moves + aliases) + '\n')
    print(f'changed endpoints {len(changed)}, removed registers {len(dropped)}, '
          f'new cells {sum(1 for line in lines if line.startswith("eco_cell"))}, new registers {sum(1 for line in lines if line.startswith("eco_flop "))}')


if __name__ == '__main__':
    main()
