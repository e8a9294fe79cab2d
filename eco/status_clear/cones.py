#!/usr/bin/env python3
"""Changed cones of the status clear ECO

Usage: cones.py RELEASE.v ROUTED.v PATCHED.v OUT_DIR LIBERTY...

Every input pin of a register, clock gate, macro or partition, and every
output port, is an endpoint. Its cone is simulated back to register outputs,
ports and constants, through buffers, with registers named as the RTL names
them. An endpoint whose value differs from the routed release's, or that is
new, is changed. The gates of a changed endpoint's cone whose output has no
equal in the routed release are new logic; a net that has an equal there,
proved over all values of its leaves, is taken from the layout by name. The
release's synthesis gives the count of gates that the change leaves without
a load. OUT_DIR receives cones.tcl for the layout steps and cones.txt with
the counts.
"""

import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)


# Read cell pins and kinds from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                char = text[position]
                if char == '{':
                    depth += 1
                elif char == '}':
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = {}
            functions = {}
            texts = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                block = body[pin.end():]
                block = block[:re.search(r'\bpin\s*\(|\Z', block).start()]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', block)
                pins[pin.group(1)] = direction.group(1) if direction else 'input'
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', block)
                if function:
                    functions[pin.group(1)] = compile_function(function.group(1))
                    texts[pin.group(1)] = '(' + function.group(1).replace('!', '~').replace('*', '&').replace('+', '|') + ')'

            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{.*?direction\s*:\s*"?(\w+)"?', body, re.S):
                pins[bus.group(1)] = bus.group(2)
            sequential = bool(re.search(r'\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body)) \
                or 'clock_gating_integrated_cell' in body
            cells[name] = {'pins': pins, 'sequential': sequential, 'functions': functions, 'texts': texts}
    return cells


# Turn a Liberty function into a Python expression on bit words
def compile_function(text):
    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r'\b([A-Za-z_]\w*)\b', lambda m: f"v['{m.group(1)}']", text)
    text = re.sub(r'(?<![\w\]])([01])(?![\w\[])', lambda m: 'MASK' if m.group(1) == '1' else '0', text)
    return compile(text, text, 'eval')


# Random words give each net a value over 448 patterns, in blocks of 64
# whose bits are 1 with the chances below, so that wide compares and
# saturation terms see both values. Equal words only propose a match, and
# each match is proved over its leaves before the patch uses it.
CHANCES = (0.5, 0.5, 0.9, 0.1, 0.99, 0.01, 0.999)
WIDTH = 64 * len(CHANCES)
MASK = (1 << WIDTH) - 1


def leaf_word(name):
    word = 0
    stream = b''
    counter = 0
    while len(stream) < 2 * WIDTH:
        stream += hashlib.sha512(f'{name}/{counter}'.encode()).digest()
        counter += 1
    for bit in range(WIDTH):
        chance = CHANCES[bit // 64]
        sample = int.from_bytes(stream[2 * bit:2 * bit + 2], 'big') / 65536.0
        if sample < chance:
            word |= 1 << bit
    return word


TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    for token in TOKEN.findall(text):
        yield token.strip() if token.startswith('\\') else token


def clean(name):
    return name[1:] if name.startswith('\\') else name


# Read a flat structural netlist
def read_netlist(path):
    stream = tokens(open(path).read())
    ports = {}
    widths = {}
    instances = {}
    token = next(stream)
    while token != 'module':
        token = next(stream)
    module = next(stream)
    while next(stream) != ';':
        pass
    for token in stream:
        if token == 'endmodule':
            break
        if token in ('input', 'output', 'wire', 'inout'):
            kind = token
            rng = None
            names = []
            token = next(stream)
            if token == '[':
                high = int(next(stream))
                next(stream)
                low = int(next(stream))
                next(stream)
                rng = (high, low)
                token = next(stream)
            while token != ';':
                if token != ',':
                    names.append(clean(token))
                token = next(stream)
            for name in names:
                if kind in ('input', 'output'):
                    ports[name] = kind
                widths[name] = rng
            continue
        if token == 'assign':
            raise SystemExit(f'{path}: assign statements are not handled')
        master = token
        name = clean(next(stream))
        if name == '#':
            raise SystemExit(f'{path}: parameters on {master} are not handled')
        assert next(stream) == '('
        connections = {}
        token = next(stream)
        while token != ')':
            if token == '.':
                pin = next(stream)
                assert next(stream) == '('
                bits = []
                token = next(stream)
                depth = 0
                while token != ')' or depth:
                    if token == '{':
                        depth += 1
                    elif token == '}':
                        depth -= 1
                    elif token != ',':
                        bits.append(token)
                    token = next(stream)
                connections[pin] = bits
            token = next(stream)
        assert next(stream) == ';'
        instances[name] = (master, connections)
    return module, ports, widths, instances


# Expand a connection into bit nets, most significant first
def bit_nets(items, widths, index):
    result = []
    position = 0
    while position < len(items):
        item = clean(items[position])
        if position + 1 < len(items) and items[position + 1] == '[':
            bit = items[position + 2]
            result.append(f'{item}[{bit}]')
            position += 4
            continue
        if "'" in item:
            size, value = item.split("'")
            base = {'b': 2, 'h': 16, 'd': 10}[value[0]]
            number = int(value[1:].replace('_', ''), base)
            for bit in reversed(range(int(size))):
                result.append(f"1'b{(number >> bit) & 1}")
        elif widths.get(item):
            high, low = widths[item]
            step = -1 if high >= low else 1
            for bit in range(high, low + step, step):
                result.append(f'{item}[{bit}]')
        else:
            result.append(item)
        position += 1
    return result


class Design:
    def __init__(self, path, cells):
        self.module, self.ports, widths, instances = read_netlist(path)
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in instances.items():
            pins = {}
            for pin, items in connections.items():
                nets = bit_nets(items, widths, name)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    width = len(nets)
                    for offset, net in enumerate(nets):
                        pins[f'{pin}[{width - 1 - offset}]'] = net
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if self.direction(master, pin) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            rng = widths.get(port)
            bits = [port] if not rng else [f'{port}[{bit}]' for bit in range(min(rng), max(rng) + 1)]
            for bit in bits:
                if kind == 'input':
                    self.driver[bit] = ('PORT', bit)
                else:
                    self.loads[bit].append(('PORT', bit))
        self.memo = {}

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            raise SystemExit(f'no view of {master}')
        base = pin.split('[')[0]
        return cell['pins'].get(pin, cell['pins'].get(base, 'input'))

    def kind(self, name):
        master = self.instances[name][0]
        if master.startswith('sg13g2_tie'):
            return 'tie'
        if master not in self.cells or self.cells[master]['sequential'] or not master.startswith('sg13g2_'):
            return 'boundary'
        if re.match(r'sg13g2_(buf|clkbuf)_\d+$', master):
            return 'buffer'
        return 'gate'

    def source(self, name):
        return re.sub(r'\$_[A-Z0-9_]+_$', '', name)

    # Value of a net on random words at the registers, ports and macros
    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        if net.startswith("1'b"):
            result = MASK if net[-1] == '1' else 0
        elif net not in self.driver:
            result = leaf_word('U:' + net)
        else:
            name, pin = self.driver[net]
            if name == 'PORT':
                result = leaf_word('P:' + pin)
            else:
                master, pins = self.instances[name]
                kind = self.kind(name)
                if kind == 'tie':
                    result = MASK if 'hi' in master else 0
                elif kind == 'boundary':
                    result = leaf_word(f'R:{self.source(name)}:{pin}')
                else:
                    values = {p: self.signature(n) for p, n in pins.items()
                              if self.direction(master, p) != 'output'}
                    function = self.cells[master]['functions'][pin]
                    result = eval(function, {'MASK': MASK, 'v': values}) & MASK
        self.memo[net] = result
        return result

    # Leaves that a net's value depends on
    def support(self, net, memo):
        if net in memo:
            return memo[net]
        result = frozenset()
        if net.startswith("1'b"):
            pass
        elif net not in self.driver:
            result = frozenset(['U:' + net])
        else:
            name, pin = self.driver[net]
            if name == 'PORT':
                result = frozenset(['P:' + pin])
            elif self.kind(name) == 'boundary':
                result = frozenset([f'R:{self.source(name)}:{pin}'])
            elif self.kind(name) != 'tie':
                master, pins = self.instances[name]
                parts = [self.support(n, memo) for p, n in pins.items() if self.direction(master, p) != 'output']
                result = frozenset().union(*parts)
        memo[net] = result
        return result

    # Value of a net on given words at its leaves
    def evaluate(self, net, words, mask, memo):
        if net in memo:
            return memo[net]
        if net.startswith("1'b"):
            result = mask if net[-1] == '1' else 0
        elif net not in self.driver:
            result = words['U:' + net]
        else:
            name, pin = self.driver[net]
            if name == 'PORT':
                result = words['P:' + pin]
            else:
                master, pins = self.instances[name]
                kind = self.kind(name)
                if kind == 'tie':
                    result = mask if 'hi' in master else 0
                elif kind == 'boundary':
                    result = words[f'R:{self.source(name)}:{pin}']
                else:
                    values = {p: self.evaluate(n, words, mask, memo) for p, n in pins.items()
                              if self.direction(master, p) != 'output'}
                    result = eval(self.cells[master]['functions'][pin], {'MASK': mask, 'v': values}) & mask
        memo[net] = result
        return result

    def endpoints(self):
        result = {}
        for name, (master, pins) in self.instances.items():
            if self.kind(name) != 'boundary':
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) != 'output':
                    result[(self.source(name), pin)] = (name, net)
        for net, loads in self.loads.items():
            for name, pin in loads:
                if name == 'PORT':
                    result[('PORT', pin)] = ('PORT', net)
        return result

    # Gates of a net's cone, up to the boundary
    def cone(self, net, seen):
        if net in seen or net not in self.driver:
            return
        seen.add(net)
        name, pin = self.driver[net]
        if name == 'PORT' or self.kind(name) == 'boundary':
            return
        master, pins = self.instances[name]
        for p, n in pins.items():
            if self.direction(master, p) != 'output':
                self.cone(n, seen)


# Prove two nets equal over every value of their leaves
# Nets of equal random words are taken as equal only if this holds. The
# truth table is built 2^20 rows at a time, one block for each value of the
# leaves beyond the twentieth, up to EXACT_LEAVES leaves; a wider net is
# built anew from its own cone.
BLOCK_LEAVES = 20
EXACT_LEAVES = 28


def exactly_equal(first, first_net, second, second_net, supports):
    leaves = sorted(first.support(first_net, supports[0]) | second.support(second_net, supports[1]))
    if len(leaves) > EXACT_LEAVES:
        return None
    low = leaves[:BLOCK_LEAVES]
    high = leaves[BLOCK_LEAVES:]
    width = 1 << len(low)
    mask = (1 << width) - 1
    words = {}
    for index, leaf in enumerate(low):
        period = 1 << (index + 1)
        unit = ((1 << (1 << index)) - 1) << (1 << index)
        words[leaf] = unit * (mask // ((1 << period) - 1))
    for block in range(1 << len(high)):
        for index, leaf in enumerate(high):
            words[leaf] = mask if (block >> index) & 1 else 0
        if first.evaluate(first_net, words, mask, {}) != second.evaluate(second_net, words, mask, {}):
            return False
    return True


# Prove wide pairs of nets equal with a SAT solver
# Each pair becomes a module whose output is the XOR of the two cones over
# their shared leaves, and the open synthesis tool's SAT command must find no
# input that sets it. Returns the patched nets of the pairs proved equal.
def sat_proofs(pairs, first, second, folder):
    if not pairs:
        return set()
    lines = []
    names = []
    for index, (first_net, second_net) in enumerate(pairs):
        leaves = sorted(first.support(first_net, {}) | second.support(second_net, {}))
        inputs = {leaf: f'in{number}' for number, leaf in enumerate(leaves)}
        body = []
        for tag, design, net in (('a', first, first_net), ('b', second, second_net)):
            wires = {}
            emit_cone(design, net, tag, inputs, wires, body)
        module = f'pair{index}'
        names.append(module)
        lines.append(f'module {module}({", ".join(f"input {name}" for name in inputs.values())}, output diff);')
        lines.extend(body)
        lines.append(f'  assign diff = {emit_cone(first, first_net, "a", inputs, {}, [])} ^ '
                     f'{emit_cone(second, second_net, "b", inputs, {}, [])};')
        lines.append('endmodule')
    source = f'{folder}/pairs.v'
    with open(source, 'w') as output:
        output.write('\n'.join(lines) + '\n')
    script = f'read_verilog {source}; ' + '; '.join(f'log PAIR {name}; sat -prove diff 0 {name}' for name in names)
    result = subprocess.run(['yosys', '-p', script], capture_output=True, text=True,
                            env=dict(os.environ, TERM='xterm'))
    with open(f'{folder}/pairs.log', 'w') as output:
        output.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f'the SAT proofs did not run, see {folder}/pairs.log')
    verdicts = {}
    current = None
    for line in result.stdout.splitlines():
        if line.startswith('PAIR '):
            current = line.split()[1]
        elif 'SAT proof finished' in line and current:
            verdicts[current] = 'SUCCESS' in line
    if len(verdicts) != len(names):
        raise SystemExit(f'{len(names) - len(verdicts)} SAT proofs left no verdict, see {folder}/pairs.log')
    return {pairs[index][0] for index, name in enumerate(names) if verdicts[name]}


# Write a net's cone as assignments, and return the expression of the net
def emit_cone(design, net, tag, inputs, wires, body):
    if net.startswith("1'b"):
        return "1'b" + net[-1]
    if net in wires:
        return wires[net]
    if net not in design.driver:
        return inputs['U:' + net]
    name, pin = design.driver[net]
    if name == 'PORT':
        return inputs['P:' + pin]
    master, pins = design.instances[name]
    kind = design.kind(name)
    if kind == 'tie':
        return "1'b1" if 'hi' in master else "1'b0"
    if kind == 'boundary':
        return inputs[f'R:{design.source(name)}:{pin}']
    values = {p: emit_cone(design, n, tag, inputs, wires, body) for p, n in pins.items()
              if design.direction(master, p) != 'output'}
    text = design.cells[master]['texts'][pin]
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', lambda m: values[m.group(1)], text)
    wire = f'{tag}{len(wires)}'
    wires[net] = wire
    body.append(f'  wire {wire} = {expression};')
    return wire


def main():
    release_path, routed_path, patched_path, out_dir = sys.argv[1:5]
    cells = read_liberty(sys.argv[5:])
    print(f'cones: reading {release_path}')
    release = Design(release_path, cells)
    print(f'cones: reading {routed_path}')
    routed = Design(routed_path, cells)
    print(f'cones: reading {patched_path}')
    patched = Design(patched_path, cells)

    # Net functions of the routed release, by signature
    # The layout's repairs restructure logic and keep net names, so a net of
    # the release's synthesis may carry another function in the layout. The
    # patch therefore takes release nets from the routed netlist only.
    release_nets = {}
    for net in list(routed.driver):
        signature = routed.signature(net)
        name = routed.driver[net][0]
        if signature in (0, MASK):
            continue
        if name == 'PORT' or routed.kind(name) in ('gate', 'boundary'):
            release_nets.setdefault(signature, net)

    # Values that name a constant, a port or a register pin
    leaves = {}
    patched_leaf_nets = {}
    for design in (routed, patched):
        for net, (name, pin) in design.driver.items():
            if name == 'PORT':
                leaves[design.signature(net)] = ('port', pin)
            elif design.kind(name) == 'boundary':
                leaves[design.signature(net)] = ('register', design.source(name), pin)
            else:
                continue
            if design is patched:
                patched_leaf_nets[design.signature(net)] = net

    # Take a gate's net as a port or register pin only if it is proved to be one.
    # A net such as "pin or rarely true term" has the pin's random word.
    def is_leaf(net, signature):
        name = patched.driver[net][0]
        if name == 'PORT' or patched.kind(name) in ('boundary', 'buffer'):
            return True
        leaf_net = patched_leaf_nets.get(signature)
        if leaf_net is None:
            return False
        return exactly_equal(patched, net, patched, leaf_net, (supports[0], supports[0])) is True

    # Endpoints whose function changed against the routed release
    # The scan pins that the layout added have no partner and are left out,
    # and so are the scan outputs, which the RTL ties low and the chains drive.
    release_ends = release.endpoints()
    routed_ends = routed.endpoints()
    patched_ends = patched.endpoints()
    release_boundary = {routed.source(n): n for n in routed.instances if routed.kind(n) == 'boundary'}
    changed = []
    for key, (name, net) in sorted(patched_ends.items()):
        if key[0] == 'PORT' and key[1].startswith('scan_out'):
            continue
        before = routed_ends.get(key)
        if before is None or routed.signature(before[1]) != patched.signature(net):
            changed.append((key, name, net))
    removed_ends = sorted(key for key in release_ends if key not in patched_ends)
    new_registers = sorted({name for key, name, net in changed
                            if name != 'PORT' and patched.source(name) not in release_boundary})
    modules = defaultdict(int)
    for key, name, net in changed:
        modules[key[0].rsplit('.', 1)[0] if '.' in key[0] else key[0]] += 1
    for module, count in sorted(modules.items(), key=lambda item: -item[1])[:25]:
        print(f'  {count:6d} {module}')
    print(f'cones: {len(changed)} changed endpoints, {len(new_registers)} new registers, '
          f'{len(removed_ends)} endpoints gone')

    # New logic: cone gates whose function the release lacks
    new_nets = set()
    cone_gates = set()

    supports = ({}, {})

    # Prove the wide candidates first, in one SAT run
    wide = []
    seen = set()
    stack = [net for key, name, net in changed]
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("1'b") or net not in patched.driver:
            continue
        seen.add(net)
        name, pin = patched.driver[net]
        if name == 'PORT' or patched.kind(name) in ('tie', 'boundary'):
            continue
        signature = patched.signature(net)
        if signature in leaves:
            continue
        master, pins = patched.instances[name]
        if signature in release_nets and patched.kind(name) != 'buffer':
            both = patched.support(net, supports[0]) | routed.support(release_nets[signature], supports[1])
            if len(both) > EXACT_LEAVES:
                wide.append((net, release_nets[signature]))
        stack.extend(n for p, n in pins.items() if patched.direction(master, p) != 'output')
    proved = sat_proofs(wide, patched, routed, out_dir)
    print(f'cones: {len(proved)} of {len(wide)} nets of over {EXACT_LEAVES} leaves proved equal by SAT')
    reused = {}
    refused = {None: 0, False: 0}

    def collect(net):
        if net in new_nets or net in reused:
            return
        if net.startswith("1'b"):
            return
        signature = patched.signature(net)
        name, pin = patched.driver[net]
        if name == 'PORT' or patched.kind(name) == 'tie':
            return
        if signature in leaves and is_leaf(net, signature):
            return
        master, pins = patched.instances[name]
        # Rebuild a function of one port or register pin, such as its inverse,
        # from the pin itself. The release's copy can sit at the end of a
        # buffer chain that serves far loads (2 ns after the in_data port's
        # buffer on one layout of the top).
        single = len(patched.support(net, supports[0])) == 1
        if signature in release_nets and patched.kind(name) != 'buffer' and not single:
            proof = True if net in proved else exactly_equal(patched, net, routed, release_nets[signature], supports)
            if proof:
                reused[net] = release_nets[signature]
                return
            refused[proof] += 1
        if patched.kind(name) == 'buffer':
            collect(pins['A'])
            return
        new_nets.add(net)
        cone_gates.add(name)
        for p, n in pins.items():
            if patched.direction(master, p) != 'output':
                collect(n)

    for key, name, net in changed:
        collect(net)
    print(f'cones: {len(reused)} release nets taken, proved equal over their leaves; of the nets equal on '
          f'the random words, {refused[False]} differ and {refused[None]} have over {EXACT_LEAVES} leaves')

    # Release logic that the change leaves without a load
    full_cone = set()
    for key, name, net in changed:
        before = release_ends.get(key)
        if before:
            release.cone(before[1], full_cone)
    kept = set()
    for key, (name, net) in release_ends.items():
        if key in {c[0] for c in changed}:
            continue
        release.cone(net, kept)
    dead_nets = sorted(full_cone - kept)
    dead_gates = sorted({release.driver[n][0] for n in dead_nets
                         if release.driver[n][0] != 'PORT' and release.kind(release.driver[n][0]) == 'gate'})

    # Reference to a net of the layout: a new net, a release net, a port or a register pin
    def reference(net):
        if net.startswith("1'b"):
            return ['const', net[-1]]
        if net in new_nets:
            return ['new', 'eco_' + net.strip('_').replace('.', '_')]
        driver = patched.driver.get(net)
        if driver and driver[0] != 'PORT' and patched.kind(driver[0]) == 'buffer':
            return reference(patched.instances[driver[0]][1]['A'])
        if driver and driver[0] != 'PORT' and patched.kind(driver[0]) == 'tie':
            return ['const', '1' if 'hi' in patched.instances[driver[0]][0] else '0']
        signature = patched.signature(net)
        leaf = leaves.get(signature)
        if leaf and driver and not is_leaf(net, signature):
            raise SystemExit(f'net {net} of the patched netlist looks like {leaf[-1]} but is not proved to be it')
        if leaf and leaf[0] == 'port':
            return ['port', leaf[1]]
        if leaf:
            source, pin = leaf[1:]
            if source in release_boundary:
                return ['pin', release_boundary[source], pin]
            owner = [n for n in new_registers if patched.source(n) == source]
            return ['pin', owner[0], pin]
        if net not in reused:
            raise SystemExit(f'net {net} of the patched netlist has no source')
        return ['net', reused[net]]

    # Write the patch as Tcl lists
    def tcl_list(items):
        return '{' + ' '.join(tcl_list(i) if isinstance(i, (list, tuple)) else '{' + str(i) + '}' for i in items) + '}'

    register_lines = []
    for name in new_registers:
        master, pins = patched.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if patched.direction(master, pin) == 'output':
                connections.append([pin, ['new', 'eco_' + re.sub(r'\W+', '_', patched.source(name)) + '_' + pin]])
            else:
                connections.append([pin, reference(net)])
        register_lines.append(tcl_list([name, master, patched.source(name), connections]))
    gate_lines = []
    for name in sorted(cone_gates):
        master, pins = patched.instances[name]
        connections = [[pin, reference(net)] for pin, net in sorted(pins.items())]
        gate_lines.append(tcl_list(['eco' + name.strip('_').replace('.', '_') if name.startswith('_') else 'eco_' + name,
                                    master, connections]))
    endpoint_lines = []
    for key, name, net in changed:
        if name in new_registers:
            continue
        if name == 'PORT':
            raise SystemExit(f'output port {key[1]} changed, which the patch does not handle')
        endpoint_lines.append(tcl_list([release_boundary[patched.source(name)], key[1], reference(net)]))
    with open(f'{out_dir}/cones.tcl', 'w') as output:
        output.write('# Generated by eco/status_clear/cones.py from the release and patched netlists; do not edit\n')
        output.write('set eco_registers {\n  ' + '\n  '.join(register_lines) + '\n}\n')
        output.write('set eco_gates {\n  ' + '\n  '.join(gate_lines) + '\n}\n')
        output.write('set eco_endpoints {\n  ' + '\n  '.join(endpoint_lines) + '\n}\n')
        output.write(f'set eco_dead_gates {len(dead_gates)}\n')

    # Nets of the changed cones: every net on a pin of a new gate or register
    cone_nets = set()
    for name in list(cone_gates) + new_registers:
        cone_nets.update(patched.instances[name][1].values())
    for key, name, net in changed:
        cone_nets.add(net)
    cone_nets = {net for net in cone_nets if not net.startswith("1'b")}

    # Report the counts
    report = [
        f'changed endpoints        {len(changed)}',
        f'new registers            {len(new_registers)}',
        f'new logic gates          {len(cone_gates)}',
        f'release gates left dead  {len(dead_gates)}',
        f'endpoints gone           {len(removed_ends)}',
        f'nets of the changed cones {len(cone_nets)}',
    ]
    report.append('')
    report.append('changed endpoints:')
    for key, name, net in changed:
        report.append(f'  {key[0]} {key[1]}')
    with open(f'{out_dir}/cones.txt', 'w') as output:
        output.write('\n'.join(report) + '\n')
    print('\n'.join(report[:6]))


if __name__ == '__main__':
    main()
