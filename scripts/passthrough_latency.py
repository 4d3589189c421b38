import argparse
import re
import sys
from collections import defaultdict

LIMIT = 7
BENCH_LATENCY = 6


class CheckError(Exception):
    pass


# liberty: port directions, clocks, sequential cells
def read_liberty(paths, cells):
    group_start = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        with open(path) as stream:
            text = re.sub(r'/\*.*?\*/', '', stream.read(), flags=re.S)
        stack = []
        cell = None
        port = None
        for line in text.splitlines():
            opened = group_start.match(line)
            if opened:
                kind, name = opened.groups()
                stack.append(kind)
                if kind == 'cell' and len(stack) == 2:
                    cell = cells.setdefault(name, {'ports': {}, 'clocks': set(), 'sequential': False, 'constant': None})
                elif cell is not None and kind in ('pin', 'bus') and len(stack) == 3:
                    port = name
                    cell['ports'].setdefault(port, None)
                elif cell is not None and kind in ('ff', 'latch', 'ff_bank', 'latch_bank', 'memory', 'statetable'):
                    cell['sequential'] = True
            else:
                found = attribute.match(line)
                if found and cell is not None and port is not None and len(stack) >= 3:
                    key, value = found.groups()
                    value = value.strip()
                    if key == 'direction' and cell['ports'].get(port) is None:
                        cell['ports'][port] = value
                    elif key == 'clock' and value == 'true':
                        cell['clocks'].add(port)
                    elif key == 'function' and value in ('0', '1') and len(stack) == 3:
                        cell['constant'] = value
                elif found and cell is not None and found.group(1) == 'clock_gating_integrated_cell':
                    cell['sequential'] = True
            for _ in range(line.count('{') - (1 if opened else 0)):
                stack.append('')
            for _ in range(line.count('}')):
                if not stack:
                    break
                kind = stack.pop()
                if len(stack) == 2 and kind in ('pin', 'bus'):
                    port = None
                elif len(stack) == 1 and kind == 'cell':
                    cell = None
                    port = None
    return cells


# sg13g2 naming, where a cell has no Liberty view
def guess_cell(name, pins):
    outputs = {'Q', 'Q_N', 'X', 'Y', 'GCLK', 'L_HI', 'L_LO'}
    ports = {pin: ('output' if pin in outputs else 'input') for pin in pins}
    sequential = bool(re.match(r'sg13g2_(s?dfr|dlh|dll|slgcp)', name))
    constant = {'sg13g2_tiehi': '1', 'sg13g2_tielo': '0'}.get(name)
    return {'ports': ports, 'clocks': {'CLK'} & set(pins), 'sequential': sequential, 'constant': constant}


# verilog: one flat module as written by write_verilog
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}.,;:=]")


def tokens_of(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    return TOKEN.findall(text)


class Netlist:
    def __init__(self, path, top):
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.assigns = []
        self.read(tokens_of(path), top)

    def read(self, tokens, top):
        position = 0
        found = False
        while position < len(tokens):
            if tokens[position] == 'module':
                name = tokens[position + 1]
                end = tokens.index('endmodule', position)
                if name == top:
                    self.module(tokens[position:end])
                    found = True
                position = end + 1
            else:
                position += 1
        if not found:
            raise CheckError(f'module {top} is not in the netlist')

    def module(self, tokens):
        position = tokens.index(';') + 1
        while position < len(tokens):
            end = tokens.index(';', position)
            statement = tokens[position:end]
            position = end + 1
            if not statement:
                continue
            head = statement[0]
            if head in ('input', 'output', 'inout', 'wire'):
                self.declare(statement)
            elif head == 'assign':
                equals = statement.index('=')
                left = self.bits(statement[1:equals])
                right = self.bits(statement[equals + 1:])
                if len(left) != len(right):
                    raise CheckError(f'assign of {len(right)} bits to {len(left)}: {" ".join(statement)}')
                self.assigns.extend(zip(left, right))
            else:
                self.instance(statement)

    def declare(self, statement):
        kind = statement[0]
        rest = statement[1:]
        width = None
        if rest and rest[0] == '[':
            close = rest.index(']')
            msb, lsb = int(rest[1]), int(rest[3])
            width = (msb, lsb)
            rest = rest[close + 1:]
        for name in [token for token in rest if token != ',']:
            if width:
                self.buses[name] = width
            if kind != 'wire':
                self.ports[name] = kind

    def bus_bits(self, name):
        msb, lsb = self.buses[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]

    def bits(self, tokens):
        tokens = [token for token in tokens if token not in ('{', '}')]
        result = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == ',':
                position += 1
                continue
            if re.match(r"\d+'", token):
                width, value = token.split("'")
                base = value[0].lower()
                digits = value[1:].replace('_', '')
                number = int(digits, {'b': 2, 'h': 16, 'd': 10}[base])
                for index in reversed(range(int(width))):
                    result.append(f"1'b{(number >> index) & 1}")
                position += 1
                continue
            name = token
            if position + 1 < len(tokens) and tokens[position + 1] == '[':
                if tokens[position + 3] == ':':
                    msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                    step = -1 if msb >= lsb else 1
                    result.extend(f'{name}[{index}]' for index in range(msb, lsb + step, step))
                    position += 6
                else:
                    result.append(f'{name}[{tokens[position + 2]}]')
                    position += 4
                continue
            if name in self.buses:
                result.extend(self.bus_bits(name))
            else:
                result.append(name)
            position += 1
        return result

    def instance(self, statement):
        master, name = statement[0], statement[1]
        connections = {}
        position = 2
        while position < len(statement):
            if statement[position] == '.':
                pin = statement[position + 1]
                depth = 0
                start = position + 3
                cursor = position + 2
                while True:
                    if statement[cursor] == '(':
                        depth += 1
                    elif statement[cursor] == ')':
                        depth -= 1
                        if depth == 0:
                            break
                    cursor += 1
                connections[pin] = self.bits(statement[start:cursor])
                position = cursor + 1
            else:
                position += 1
        self.instances.append((master, name, connections))


# timing graph over net bits: an edge is (source net, weight, register)
def build_graph(netlist, cells):
    predecessors = defaultdict(list)
    constants = {}
    guessed = set()
    registers = {}
    driven = set()
    for master, name, connections in netlist.instances:
        cell = cells.get(master)
        if cell is None:
            cell = guess_cell(master, connections)
            guessed.add(master)
        outputs = [pin for pin in connections if cell['ports'].get(pin) == 'output']
        inputs = [pin for pin in connections if cell['ports'].get(pin) == 'input']
        unknown = [pin for pin in connections if cell['ports'].get(pin) not in ('input', 'output')]
        if unknown:
            raise CheckError(f'{master} {name}: no direction for pins {", ".join(unknown)}')
        driven.update(net for pin in outputs for net in connections[pin])
        if cell['constant'] is not None:
            for pin in outputs:
                for net in connections[pin]:
                    constants[net] = f"{cell['constant']} from {master} {name}"
            continue
        if cell['sequential']:
            # a flop passes only its D input, so scan and reset paths stay out
            if 'D' in connections:
                followed = ['D']
            else:
                followed = [pin for pin in inputs if pin not in cell['clocks']]
            weight = 1
            registers[name] = master
        else:
            followed = inputs
            weight = 0
        sources = [net for pin in followed for net in connections[pin]]
        for pin in outputs:
            for net in connections[pin]:
                for source in sources:
                    predecessors[net].append((source, weight, name if weight else None))
    for left, right in netlist.assigns:
        driven.add(left)
        if right.startswith("1'b"):
            constants[left] = f'{right[-1]} by assign'
        else:
            predecessors[left].append((right, 0, None))
    return predecessors, constants, guessed, registers, driven


def plain(name):
    return name.lstrip('\\')


def reachable_from(starts, successors):
    seen = set(starts)
    work = list(starts)
    while work:
        net = work.pop()
        for following in successors.get(net, ()):
            if following not in seen:
                seen.add(following)
                work.append(following)
    return seen


def cone_of(net, predecessors, inside):
    seen = {net}
    work = [net]
    while work:
        current = work.pop()
        for source, _, _ in predecessors.get(current, ()):
            if source in inside and source not in seen:
                seen.add(source)
                work.append(source)
    return seen


def strongly_connected(nodes, successors):
    index = {}
    low = {}
    on_stack = set()
    stack = []
    components = []
    counter = 0
    for root in nodes:
        if root in index:
            continue
        work = [(root, iter(successors.get(root, ())))]
        index[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, children = work[-1]
            advanced = False
            for child in children:
                if child not in nodes:
                    continue
                if child not in index:
                    index[child] = low[child] = counter
                    counter += 1
                    stack.append(child)
                    on_stack.add(child)
                    work.append((child, iter(successors.get(child, ()))))
                    advanced = True
                    break
                if child in on_stack:
                    low[node] = min(low[node], index[child])
            if advanced:
                continue
            work.pop()
            if work:
                parent = work[-1][0]
                low[parent] = min(low[parent], low[node])
            if low[node] == index[node]:
                component = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component.append(member)
                    if member == node:
                        break
                components.append(component)
    return components


def main():
    parser = argparse.ArgumentParser(description='Flops on every path from the west inputs to each east output bit.')
    parser.add_argument('netlist')
    parser.add_argument('--liberty', action='append', default=[])
    parser.add_argument('--top', default='nalanda_cpl')
    parser.add_argument('--inputs', default='west_')
    parser.add_argument('--outputs', default='east_')
    parser.add_argument('--report')
    arguments = parser.parse_args()

    lines = []
    failures = []

    def say(text=''):
        lines.append(text)
        print(text)

    try:
        cells = {}
        read_liberty(arguments.liberty, cells)
        if not cells:
            raise CheckError('no cell read from Liberty')
        netlist = Netlist(arguments.netlist, arguments.top)
        predecessors, constants, guessed, registers, driven = build_graph(netlist, cells)
    except (OSError, CheckError, ValueError, IndexError) as error:
        print(f'FAIL pass-through latency: cannot read the design: {error}')
        return 1

    inputs = [net for name, kind in netlist.ports.items() if kind == 'input' and name.startswith(arguments.inputs)
              for net in (netlist.bus_bits(name) if name in netlist.buses else [name])]
    outputs = [net for name, kind in netlist.ports.items() if kind == 'output' and name.startswith(arguments.outputs)
               for net in (netlist.bus_bits(name) if name in netlist.buses else [name])]
    say(f'netlist {arguments.netlist}: {len(netlist.instances)} instances, {len(registers)} registers')
    if guessed:
        say(f'pin directions by name for {", ".join(sorted(guessed))}')
    if not inputs or not outputs:
        print(f'FAIL pass-through latency: {len(inputs)} {arguments.inputs}* inputs and {len(outputs)} {arguments.outputs}* outputs')
        return 1

    successors = defaultdict(list)
    for net, edges in predecessors.items():
        for source, _, _ in edges:
            successors[source].append(net)
    forward = reachable_from(inputs, successors)

    # register loops: their paths have no fixed count
    looped = set()
    for component in strongly_connected(forward, successors):
        if len(component) > 1 or any(source == component[0] for source, _, _ in predecessors.get(component[0], ())):
            looped.update(component)

    order = []
    state = {}
    open_nets = forward - looped
    for root in open_nets:
        if root in state:
            continue
        work = [(root, iter(predecessors.get(root, ())))]
        state[root] = 1
        while work:
            node, edges = work[-1]
            for source, _, _ in edges:
                if source in open_nets and source not in state:
                    state[source] = 1
                    work.append((source, iter(predecessors.get(source, ()))))
                    break
            else:
                work.pop()
                order.append(node)

    counts = {}
    for net in order:
        found = {0: ()} if net in inputs else {}
        for source, weight, register in predecessors.get(net, ()):
            if source not in counts:
                continue
            for count, path in counts[source].items():
                total = count + weight
                if total not in found:
                    found[total] = path + ((register,) if register else ())
        counts[net] = found

    # the bench counts from the edge at which the first flop takes the pair, so a
    # path of n flops is n - 1 cycles
    say()
    say(f'{"bit":<18} {"flops":>6} {"cycles":>6} {"west bits":>9}  note')
    measured = {}
    per_bit = {}
    state_bits = {}
    for bit in outputs:
        cone = cone_of(bit, predecessors, forward | {bit})
        sources = sorted(net for net in cone if net in inputs)
        bit_counts = counts.get(bit, {})
        notes = []
        if bit in constants:
            notes.append(f'constant {constants[bit]}')
        elif bit not in driven:
            notes.append('undriven')
        if not sources:
            notes.append(f'reached from no {arguments.inputs}* input')
        elif not bit_counts:
            notes.append('every path passes a register loop')
        loop_registers = {register for net in cone & looped for _, _, register in predecessors.get(net, ()) if register}
        if loop_registers:
            state_bits[bit] = loop_registers
            notes.append(f'also through {len(loop_registers)} registers in loops')
        for count, path in bit_counts.items():
            measured.setdefault(count, (bit, path))
        per_bit[bit] = set(bit_counts)
        flops = ','.join(str(count) for count in sorted(bit_counts)) or '-'
        cycles = ','.join(str(count - 1) for count in sorted(bit_counts)) or '-'
        say(f'{bit:<18} {flops:>6} {cycles:>6} {len(sources):>9}  {"; ".join(notes)}')
        if bit in constants or not sources or not bit_counts:
            failures.append(f'{bit}: {"; ".join(notes)}')

    say()
    for count, (bit, path) in sorted(measured.items()):
        say(f'{count} flops, as on {bit}: {" -> ".join(plain(name) for name in path)}')
    if state_bits:
        shared = set.union(*state_bits.values())
        say(f'{len(state_bits)} bits also depend on {len(shared)} registers that feed themselves (configuration, '
            f'counters, tables); such paths have no fixed count and are left out, e.g. '
            f'{", ".join(sorted(plain(name) for name in shared)[:3])}')
    if len(measured) > 1:
        usual = max(measured, key=lambda count: sum(1 for found in per_bit.values() if found == {count}))
        usual_bits = sum(1 for found in per_bit.values() if found == {usual})
        for bit, found in per_bit.items():
            if found and found != {usual}:
                failures.append(f'{bit}: {",".join(str(count) for count in sorted(found))} flops, where {usual_bits} bits have {usual}')
        failures.append(f'flop counts differ between bits: {", ".join(str(count) for count in sorted(measured))}')
    if measured and max(measured) - 1 > LIMIT:
        failures.append(f'{max(measured) - 1} cycles on a path, above {LIMIT}')
    if len(measured) == 1:
        only = min(measured)
        say(f'every loop-free path: {only} flops, {only - 1} cycles (bench {BENCH_LATENCY}, limit {LIMIT})')
    for failure in failures:
        say(f'  {failure}')
    if failures:
        say(f'FAIL pass-through latency: {failures[0]}')
    else:
        say(f'PASS pass-through latency: {min(measured) - 1} cycles ({min(measured)} flops) on every loop-free path of '
            f'{len(outputs)} {arguments.outputs}* bits, limit {LIMIT}')
    if arguments.report:
        with open(arguments.report, 'w') as stream:
            stream.write('\n'.join(lines) + '\n')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
