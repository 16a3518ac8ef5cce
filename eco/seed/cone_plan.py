#!/usr/bin/env python3
"""Functional ECO planning between two flattened gate netlists.

usage:
  cone_plan.py plan OLD.json NEW.json PLAN.tcl REPORT.txt LIBERTY...
  cone_plan.py compare OLD.json NEW.json REPORT.txt LIBERTY...

plan: registers are matched by name (yosys's cell-type suffix dropped). Every
register whose next state differs in NEW, and every new register, is given
the function of NEW. Where one net of the old logic, driven from NEW's cone,
gives every register that it feeds its new function, only that net is driven
anew (a rectification point); other changed registers get their D pin from a
copy of NEW's cone. A net of a copied cone that computes exactly the function
of a net of the old netlist is taken from the old one instead.

compare: every register of NEW must exist in OLD with the same next state.
Exit 1 on any difference.

z3 decides every equivalence and difference; random patterns, with the
counterexamples that z3 returns, only propose pairs to try.
"""

import gzip
import hashlib
import json
import random
import re
import subprocess
import sys

RANDOM_PATTERNS = 2048


# Gate functions
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            depth = 1
            position = cell.end()
            brace = re.compile(r'[{}]')
            while depth:
                found = brace.search(text, position)
                depth += 1 if found.group(0) == '{' else -1
                position = found.end()
            body = text[cell.end():position]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(\w+)', chunk)
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', chunk)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            functions[cell.group(1)] = pins
    return functions


def parse_function(expression):
    """Liberty function to ('var', pin), ('const', 0|1), ('not', x) or ('and'|'or'|'xor', [x, ...])."""
    items = re.findall(r'\w+|[!()*+^&|~\']', expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token in ('!', '~'):
            return ('not', primary())
        if token == '(':
            node = alternatives()
            if take() != ')':
                raise ValueError(expression)
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('var', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def product():
        nodes = [primary()]
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            nodes.append(primary())
        return nodes[0] if len(nodes) == 1 else ('and', nodes)

    def exclusive():
        nodes = [product()]
        while peek() == '^':
            take()
            nodes.append(product())
        return nodes[0] if len(nodes) == 1 else ('xor', nodes)

    def alternatives():
        nodes = [exclusive()]
        while peek() in ('+', '|'):
            take()
            nodes.append(exclusive())
        return nodes[0] if len(nodes) == 1 else ('or', nodes)

    tree = alternatives()
    if position != len(items):
        raise ValueError(expression)
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return mask if tree[1] else 0
    if kind == 'not':
        return mask ^ evaluate(tree[1], values, mask)
    results = [evaluate(node, values, mask) for node in tree[1]]
    total = results[0]
    for value in results[1:]:
        if kind == 'and':
            total &= value
        elif kind == 'or':
            total |= value
        else:
            total ^= value
    return total


def smt(tree, values):
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return 'true' if tree[1] else 'false'
    if kind == 'not':
        return f'(not {smt(tree[1], values)})'
    return f'({kind} {" ".join(smt(node, values) for node in tree[1])})'


def plain_name(name):
    """A hierarchical name as yosys's flatten writes it, from a database's too."""
    return name.replace('\\[', '[').replace('\\]', ']').replace('/', '.')


def register_key(name):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', plain_name(name))


REGISTER_CELLS = ('DFFHQN', 'SDFH')


# Netlists
class Netlist:
    def __init__(self, path, functions, tag):
        module = json.load(open(path))['modules']
        module = module['lpm_top']
        self.tag = tag
        self.functions = functions
        self.trees = {}
        self.names = {}
        for name, entry in module['netnames'].items():
            for index, bit in enumerate(entry['bits']):
                if not isinstance(bit, int):
                    continue
                label = name if len(entry['bits']) == 1 else f'{name}[{index}]'
                if bit not in self.names or (self.names[bit].startswith('_') and not label.startswith('_')):
                    self.names[bit] = label
        self.ports = {}
        for name, entry in module['ports'].items():
            for index, bit in enumerate(entry['bits']):
                self.ports[bit] = name if len(entry['bits']) == 1 else f'{name}[{index}]'
        self.cells = module['cells']
        self.driver = {}
        self.loads = {}
        self.gates = set()
        self.registers = {}
        for name, cell in self.cells.items():
            kind = cell['type']
            if kind == '$scopeinfo':
                continue
            directions = cell.get('port_directions', {})
            for pin, bits in cell['connections'].items():
                for bit in bits:
                    if directions.get(pin) == 'output':
                        self.driver[bit] = (name, pin)
                    elif isinstance(bit, int):
                        self.loads.setdefault(bit, []).append((name, pin))
            if kind.startswith(REGISTER_CELLS):
                key = register_key(name)
                if key in self.registers:
                    raise SystemExit(f'cone_plan: two registers named {key}')
                self.registers[key] = name
            elif kind in functions and not kind.startswith(('ICG', 'TIE')) \
                    and any(f for d, f in functions[kind].values() if d == 'output'):
                self.gates.add(name)

    def db_name(self, name):
        """The instance's name in an OpenROAD database read from the hierarchical netlist."""
        path = self.cells[name].get('attributes', {}).get('hdlname')
        path = '/'.join(path.split(' ')) if path else name
        return path.replace('[', '\\[').replace(']', '\\]')

    def tree(self, kind, pin):
        if (kind, pin) not in self.trees:
            self.trees[(kind, pin)] = parse_function(self.functions[kind][pin][1])
        return self.trees[(kind, pin)]

    def inputs(self, name):
        cell = self.cells[name]
        return {p: b[0] for p, b in cell['connections'].items() if cell['port_directions'].get(p) == 'input'}

    def gate_of(self, bit):
        driver = self.driver.get(bit)
        if driver is not None and driver[0] in self.gates:
            return driver
        return None

    def leaf(self, bit):
        if bit in ('0', '1'):
            return f'const:{bit}'
        if bit in self.ports:
            return f'port:{self.ports[bit]}'
        driver = self.driver.get(bit)
        if driver is not None:
            name, pin = driver
            kind = self.cells[name]['type']
            if kind.startswith(REGISTER_CELLS):
                return f'reg:{register_key(name)}'
            if kind.startswith('TIEHI'):
                return 'const:1'
            if kind.startswith('TIELO'):
                return 'const:0'
            return f'pin:{plain_name(name)}/{pin}'
        return f'net:{self.names.get(bit, bit)}'

    def d_bit(self, register):
        return self.cells[self.registers[register]]['connections']['D'][0]

    def fanin(self, bit, stop=()):
        """Gate-driven nets of a cone."""
        seen = set()
        stack = [bit]
        while stack:
            top = stack.pop()
            if top in seen or top in stop or self.gate_of(top) is None:
                continue
            seen.add(top)
            stack.extend(self.inputs(self.gate_of(top)[0]).values())
        return seen

    def fanout_registers(self, bit):
        """Registers whose D cone holds the net, and the gate-driven nets in between."""
        registers = set()
        nets = set()
        stack = [bit]
        while stack:
            top = stack.pop()
            for name, pin in self.loads.get(top, []):
                if name in self.gates:
                    out = [b[0] for p, b in self.cells[name]['connections'].items()
                           if self.cells[name]['port_directions'].get(p) == 'output'][0]
                    if out not in nets:
                        nets.add(out)
                        stack.append(out)
                elif self.cells[name]['type'].startswith(REGISTER_CELLS) and pin == 'D':
                    registers.add(register_key(name))
        return registers, nets


# Patterns and simulation
class Patterns:
    def __init__(self, random_width=RANDOM_PATTERNS):
        self.random_width = random_width
        self.extra = []

    def width(self):
        return self.random_width + len(self.extra)

    def mask(self):
        return (1 << self.width()) - 1

    def value(self, leaf):
        if leaf == 'const:0':
            return 0
        if leaf == 'const:1':
            return self.mask()
        seed = int.from_bytes(hashlib.sha256(leaf.encode()).digest()[:8], 'big')
        generator = random.Random(seed)
        value = generator.getrandbits(self.random_width)
        for index, model in enumerate(self.extra):
            bit = model.get(leaf)
            if bit is None:
                bit = generator.getrandbits(1)
            value |= bit << (self.random_width + index)
        return value


class Simulator:
    """Values of nets under the patterns; a register's leaf is its Q, so QN is its inverse.
    substitute maps an old net to a net of another simulator (a rectification)."""

    def __init__(self, netlist, patterns, substitute=None):
        self.netlist = netlist
        self.patterns = patterns
        self.mask = patterns.mask()
        self.values = {}
        self.substitute = substitute or {}

    def value(self, bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top in self.substitute:
                other, other_bit = self.substitute[top]
                self.values[top] = other.value(other_bit)
                stack.pop()
                continue
            gate = self.netlist.gate_of(top)
            if gate is None:
                leaf = self.netlist.leaf(top)
                value = self.patterns.value(leaf)
                self.values[top] = self.mask ^ value if leaf.startswith('reg:') else value
                stack.pop()
                continue
            inputs = self.netlist.inputs(gate[0])
            missing = [b for b in inputs.values() if b not in self.values]
            if missing:
                stack.extend(missing)
                continue
            tree = self.netlist.tree(self.netlist.cells[gate[0]]['type'], gate[1])
            self.values[top] = evaluate(tree, {p: self.values[b] for p, b in inputs.items()}, self.mask)
            stack.pop()
        return self.values[bit]


class Prover:
    """z3 over SMT-LIB in one session; every net is a definition."""

    def __init__(self):
        self.header = ['(set-option :produce-models true)']
        self.defined = set()
        self.variables = {}
        self.queries = []

    def variable(self, leaf):
        if leaf not in self.variables:
            self.variables[leaf] = 'v_' + hashlib.sha1(leaf.encode()).hexdigest()[:16]
            self.header.append(f'(declare-const {self.variables[leaf]} Bool)')
        return self.variables[leaf]

    def term(self, netlist, bit, substitute=None, tag=None):
        substitute = substitute or {}
        tag = tag or netlist.tag
        result = f'{tag}_{bit}'
        stack = [bit]
        while stack:
            top = stack[-1]
            name = f'{tag}_{top}'
            if name in self.defined:
                stack.pop()
                continue
            if top in substitute:
                other, other_bit = substitute[top]
                body = self.term(other, other_bit)
            else:
                gate = netlist.gate_of(top)
                if gate is None:
                    leaf = netlist.leaf(top)
                    if leaf == 'const:0':
                        body = 'false'
                    elif leaf == 'const:1':
                        body = 'true'
                    else:
                        body = self.variable(leaf)
                        if leaf.startswith('reg:'):
                            body = f'(not {body})'
                else:
                    inputs = netlist.inputs(gate[0])
                    missing = [b for b in inputs.values() if f'{tag}_{b}' not in self.defined]
                    if missing:
                        stack.extend(missing)
                        continue
                    tree = netlist.tree(netlist.cells[gate[0]]['type'], gate[1])
                    body = smt(tree, {p: f'{tag}_{b}' for p, b in inputs.items()})
            self.header.append(f'(define-fun {name} () Bool {body})')
            self.defined.add(name)
            stack.pop()
        return result

    def ask(self, first, second, key):
        self.queries.append((key, first, second))

    def solve(self, queries, models):
        lines = list(self.header)
        for key, first, second in queries:
            lines.append(f'(push 1)(assert (not (= {first} {second})))(check-sat)')
            if models:
                lines.append(f'(get-value ({" ".join(self.variables.values())}))')
            lines.append('(pop 1)')
        result = subprocess.run(['z3', '-in', '-T:1200'], input='\n'.join(lines) + '\n',
                                capture_output=True, text=True)
        output = result.stdout
        answers = re.findall(r'^(sat|unsat|unknown)$', output, re.M)
        if len(answers) != len(queries) or 'unknown' in answers or '(error' in output:
            raise SystemExit(f'cone_plan: z3 settled {answers.count("sat") + answers.count("unsat")} '
                             f'of {len(queries)} queries: {output[-400:]} {result.stderr[-400:]}')
        return answers, re.split(r'^(?:sat|unsat)$', output, flags=re.M)[1:]

    def run(self, models=False):
        """Each query's key to True where z3 proved the two equal; with models,
        a counterexample (leaf to 0 or 1) for each that differs."""
        queries = self.queries
        self.queries = []
        outcome = {}
        if queries:
            answers, _ = self.solve(queries, False)
            outcome = {key: answer == 'unsat' for (key, _, _), answer in zip(queries, answers)}
        found = {}
        differ = [query for query in queries if not outcome[query[0]]]
        if models and differ:
            answers, chunks = self.solve(differ, True)
            leaves = {v: k for k, v in self.variables.items()}
            for (key, _, _), answer, chunk in zip(differ, answers, chunks):
                if answer != 'sat':
                    raise SystemExit(f'cone_plan: z3 answered {answer} for {key} on the second run')
                found[key] = {leaves[v]: int(b == 'true') for v, b in re.findall(r'\((v_\w+) (true|false)\)', chunk)}
        return outcome, found


def load(paths):
    functions = read_functions(paths)
    if not functions:
        raise SystemExit('cone_plan: no Liberty cells read')
    return functions


# Registers whose next state differs
def compare_registers(old, new, patterns, prover, old_sim=None):
    old_sim = old_sim or Simulator(old, patterns)
    new_sim = Simulator(new, patterns)
    common = sorted(set(old.registers) & set(new.registers))
    differ = set()
    for register in common:
        if old_sim.value(old.d_bit(register)) != new_sim.value(new.d_bit(register)):
            differ.add(register)
        else:
            prover.ask(prover.term(old, old.d_bit(register)), prover.term(new, new.d_bit(register)), register)
    outcome, models = prover.run(models=True)
    differ |= {register for register, same in outcome.items() if not same}
    return common, sorted(differ), list(models.values()), len(outcome)


def plan(old_path, new_path, plan_path, report_path, libraries):
    functions = load(libraries)
    old = Netlist(old_path, functions, 'o')
    new = Netlist(new_path, functions, 'n')
    report = open(report_path, 'w')
    patterns = Patterns()
    prover = Prover()

    common, changed, models, asked = compare_registers(old, new, patterns, prover)
    added = sorted(set(new.registers) - set(old.registers))
    gone = sorted(set(old.registers) - set(new.registers))
    if gone:
        raise SystemExit(f'cone_plan: registers of the released netlist missing from the new one: {gone[:20]}')
    print(f'registers: {len(common)} in both, {len(changed)} with a new next state, {len(added)} new', file=report)
    print(f'  z3 proved {asked - len(models)} unchanged of {asked} that the random patterns did not tell apart, '
          f'and gave {len(models)} counterexamples', file=report)
    patterns.extra = models
    old_sim = Simulator(old, patterns)
    new_sim = Simulator(new, patterns)

    # Rectification points
    # A point is an old net that only changed registers see through. Driven
    # by a net of the new netlist, it must give each of them its new next
    # state. Pairs are screened on a short pattern set, then z3 decides; each
    # counterexample joins the patterns and screens the rest.
    substitute = {}
    open_registers = set(changed)
    old_cone = set()
    for register in changed:
        old_cone |= old.fanin(old.d_bit(register))
    new_nets = set()
    for register in changed + added:
        new_nets |= new.fanin(new.d_bit(register))
    short_patterns = Patterns(64)
    short_patterns.extra = list(models)
    fixes = []
    cost = {bit: len(new.fanin(bit)) for bit in new_nets}
    points = {}
    for net in old_cone:
        registers, between = old.fanout_registers(net)
        if len(registers & open_registers) >= 2 and not registers - set(changed):
            points[net] = (registers, between)

    def screen(net, candidates, simulators):
        old_short, new_short = simulators
        registers, between = points[net]
        wanted = {r: new_short.value(new.d_bit(r)) for r in registers}
        passed = []
        for candidate in candidates:
            local = {net: new_short.value(candidate)}

            def value(bit):
                stack = [bit]
                while stack:
                    top = stack[-1]
                    if top in local:
                        stack.pop()
                        continue
                    if top not in between:
                        local[top] = old_short.value(top)
                        stack.pop()
                        continue
                    gate = old.gate_of(top)
                    inputs = old.inputs(gate[0])
                    missing = [b for b in inputs.values() if b not in local and b in between]
                    if missing:
                        stack.extend(missing)
                        continue
                    tree = old.tree(old.cells[gate[0]]['type'], gate[1])
                    local[top] = evaluate(tree, {p: value_of(b) for p, b in inputs.items()}, old_short.mask)
                    stack.pop()
                return local[bit]

            def value_of(bit):
                return local[bit] if bit in local else (value(bit) if bit in between else old_short.value(bit))

            if all(value_of(old.d_bit(r)) == wanted[r] for r in registers):
                passed.append(candidate)
        return passed

    simulators = (Simulator(old, short_patterns), Simulator(new, short_patterns))
    pending = []
    for net in sorted(points, key=lambda n: -len(points[n][0])):
        for candidate in screen(net, sorted(new_nets, key=lambda b: cost[b]), simulators):
            pending.append((net, candidate))
    pending.sort(key=lambda pair: (-len(points[pair[0]][0]), cost[pair[1]]))
    tried = 0
    while pending and open_registers:
        net, candidate = pending.pop(0)
        registers = points[net][0]
        if not registers <= open_registers:
            continue
        tried += 1
        trial = {**substitute, net: (new, candidate)}
        for register in registers:
            prover.ask(prover.term(old, old.d_bit(register), trial, f'r{tried}'),
                       prover.term(new, new.d_bit(register)), register)
        outcome, found = prover.run(models=True)
        if all(outcome.values()):
            substitute[net] = (new, candidate)
            fixes.append((net, candidate))
            open_registers -= registers
            print(f'  rectification point {old.names.get(net, net)} (driver {old.driver[net][0]}) driven by '
                  f'{new.names.get(candidate, candidate)}, for {len(registers)} changed registers', file=report)
            continue
        short_patterns.extra.extend(found.values())
        simulators = (Simulator(old, short_patterns), Simulator(new, short_patterns))
        pending = [(n, c) for n, c in pending if c in screen(n, [c], simulators)]
    print(f'  rectification pairs tried in z3: {tried}', file=report)
    patterns.extra = list(short_patterns.extra)
    old_sim = Simulator(old, patterns)
    new_sim = Simulator(new, patterns)

    # Reuse of old nets in the copied cones
    # Old nets downstream of a rectification point change function, and a
    # reused net there could close a loop, so they are left out.
    downstream = set()
    for net in substitute:
        downstream |= old.fanout_registers(net)[1] | {net}
    index = {}
    for bit in list(old.driver) + list(old.ports):
        if not isinstance(bit, int) or bit in downstream:
            continue
        if old.gate_of(bit) is None and not old.leaf(bit).startswith(('reg:', 'port:', 'pin:')):
            continue
        index.setdefault(old_sim.value(bit), []).append(bit)
    roots = [candidate for _, candidate in fixes] + [new.d_bit(r) for r in sorted(open_registers) + added]
    cone = set()
    for bit in roots:
        cone |= new.fanin(bit)
    for bit in sorted(cone):
        for old_bit in index.get(new_sim.value(bit), [])[:3]:
            prover.ask(prover.term(old, old_bit), prover.term(new, bit), (bit, old_bit))
    outcome, _ = prover.run()
    reuse = {}
    for (bit, old_bit), same in outcome.items():
        if same and bit not in reuse:
            reuse[bit] = old_bit

    copied = {}
    order = []

    def through_buffers(bit):
        while new.gate_of(bit) is not None and new.cells[new.gate_of(bit)[0]]['type'].startswith('BUF') \
                and bit not in reuse:
            bit = new.inputs(new.gate_of(bit)[0])['A']
        return bit

    def copy(bit):
        bit = through_buffers(bit)
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in copied or top in reuse or new.gate_of(top) is None:
                stack.pop()
                continue
            name = new.gate_of(top)[0]
            missing = [through_buffers(b) for b in new.inputs(name).values()]
            missing = [b for b in missing if b not in copied and b not in reuse and new.gate_of(b) is not None]
            if missing:
                stack.extend(missing)
                continue
            copied[top] = f'seed_eco_net_{len(copied)}'
            order.append((top, name))
            stack.pop()

    for bit in roots:
        copy(bit)

    def old_source(bit):
        """An old net past the buffers that drive it: the floorplan may have taken
        synthesis buffers out of the database."""
        while old.gate_of(bit) is not None and old.cells[old.gate_of(bit)[0]]['type'].startswith('BUF'):
            bit = old.inputs(old.gate_of(bit)[0])['A']
        return bit

    def reference(bit, netlist):
        if netlist is new:
            bit = through_buffers(bit)
        else:
            bit = old_source(bit)
        if netlist is new and bit in copied:
            return f'new {copied[bit]}'
        if netlist is new and bit in reuse:
            return reference(reuse[bit], old)
        leaf = netlist.leaf(bit) if netlist.gate_of(bit) is None else None
        if leaf is None:
            name, pin = netlist.gate_of(bit)
            if netlist is new:
                raise SystemExit(f'cone_plan: new net {bit} is neither copied nor reused')
            return f'pin {{{netlist.db_name(name)}}} {pin}'
        kind, _, name = leaf.partition(':')
        if kind == 'reg':
            owner = old if name in old.registers else new
            return f'register {{{owner.db_name(owner.registers[name])}}}'
        if kind == 'port':
            return f'port {{{name}}}'
        if kind == 'const':
            return f'constant {name}'
        if kind == 'pin':
            instance, pin = netlist.driver[bit]
            return f'pin {{{netlist.db_name(instance)}}} {pin}'
        raise SystemExit(f'cone_plan: net {name} has no driver to refer to')

    # The plan, as Tcl lists for the edit stage
    with open(plan_path, 'w') as out:
        out.write('# Generated by eco/seed/cone_plan.py from the released and the patched netlists\n')
        out.write('set plan_cells {\n')
        for index_number, (bit, name) in enumerate(order):
            cell = new.cells[name]
            pins = []
            for pin, bits in sorted(cell['connections'].items()):
                if cell['port_directions'].get(pin) == 'output':
                    pins.append(f'{{{pin} {{new {copied[bit]}}}}}')
                else:
                    pins.append(f'{{{pin} {{{reference(bits[0], new)}}}}}')
            out.write(f'  {{seed_eco_{index_number} {cell["type"]} {{{" ".join(pins)}}} {{{name}}}}}\n')
        out.write('}\n')
        out.write('# Old nets driven anew: the old driver and its output pin, and the new source\n')
        out.write('set plan_drives {\n')
        for net, candidate in fixes:
            name, pin = old.driver[net]
            out.write(f'  {{{{{old.db_name(name)}}} {pin} {{{reference(candidate, new)}}}}}\n')
        out.write('}\n')
        out.write('set plan_registers {\n')
        for register in sorted(open_registers) + added:
            kind = 'new' if register in added else 'changed'
            owner = new if register in added else old
            name = owner.db_name(owner.registers[register])
            cell = new.cells[new.registers[register]]
            out.write(f'  {{{kind} {{{name}}} {cell["type"]} {{{reference(new.d_bit(register), new)}}}}}\n')
        out.write('}\n')

    print(f'changed registers given their new next state by a rectification point: '
          f'{len(changed) - len(open_registers)}, by their D pin: {len(open_registers)}', file=report)
    print(f'gates copied from the new netlist: {len(order)}', file=report)
    print(f'nets of the copied cones taken from the old netlist: {len(set(reuse) & cone)}', file=report)
    kinds = {}
    for _, name in order:
        kinds[new.cells[name]['type']] = kinds.get(new.cells[name]['type'], 0) + 1
    for kind in sorted(kinds):
        print(f'  {kind} {kinds[kind]}', file=report)
    for register in changed:
        print(f'  changed {register}', file=report)
    for register in added:
        print(f'  new {register}', file=report)
    report.close()
    print(open(report_path).read())


def compare(old_path, new_path, report_path, libraries):
    functions = load(libraries)
    old = Netlist(old_path, functions, 'o')
    new = Netlist(new_path, functions, 'n')
    common, differ, _, asked = compare_registers(old, new, Patterns(), Prover())
    missing = sorted(set(new.registers) - set(old.registers))
    extra = sorted(set(old.registers) - set(new.registers))
    with open(report_path, 'w') as report:
        print(f'registers: {len(new.registers)} in the reference, {len(common)} matched by name, '
              f'{len(differ)} with another next state, {len(missing)} missing, {len(extra)} not in the reference',
              file=report)
        print(f'  z3 proved {asked - len(set(differ) & set(common))} of {asked} equal', file=report)
        for register in differ:
            print(f'  differs {register}', file=report)
        for register in missing:
            print(f'  missing {register}', file=report)
        for register in extra:
            print(f'  not in the reference {register}', file=report)
    print(open(report_path).read())
    return 1 if differ or missing or extra else 0


if __name__ == '__main__':
    if len(sys.argv) > 5 and sys.argv[1] == 'plan':
        plan(*sys.argv[2:6], sys.argv[6:])
    elif len(sys.argv) > 4 and sys.argv[1] == 'compare':
        sys.exit(compare(*sys.argv[2:5], sys.argv[5:]))
    else:
        sys.exit(__doc__)
