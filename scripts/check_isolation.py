#!/usr/bin/env python3
import argparse
import gzip
import itertools
import re
import sys
from collections import Counter, defaultdict


class CheckError(Exception):
    pass


def some(items, count=4):
    items = list(items)
    shown = ', '.join(items[:count])
    rest = len(items) - count
    return '%s and %d more' % (shown, rest) if rest > 0 else shown


def normal(name):
    # Flattened netlists join the hierarchy with dots, UPF with slashes.
    return name.replace('.', '/')


# liberty functions

EXPRESSION = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION.match(text, position)
        if not match:
            raise CheckError('cannot read the function "%s"' % text)
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def primary():
        token = take()
        if token == '!':
            return ('not', primary())
        if token == '(':
            node = either()
            if take() != ')':
                raise CheckError('unbalanced function "%s"' % text)
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif token is not None and re.match(r'[A-Za-z_]', token):
            node = ('var', token)
        else:
            raise CheckError('cannot read the function "%s"' % text)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def product():
        node = primary()
        while True:
            token = peek()
            if token in ('*', '&'):
                take()
                node = ('and', node, primary())
            elif token is not None and (token in ('!', '(', '0', '1') or re.match(r'[A-Za-z_]', token)):
                node = ('and', node, primary())
            else:
                return node

    def exclusive():
        node = product()
        while peek() == '^':
            take()
            node = ('xor', node, product())
        return node

    def either():
        node = exclusive()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, exclusive())
        return node

    node = either()
    if peek() is not None:
        raise CheckError('cannot read the function "%s"' % text)
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == 'const':
        return node[1]
    if kind == 'var':
        return values[node[1]]
    if kind == 'not':
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def variables(node):
    if node[0] == 'var':
        return {node[1]}
    if node[0] == 'const':
        return set()
    return set().union(*(variables(child) for child in node[1:]))


class Master:

    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.functions = {}
        self.state = None
        self.sequential = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == 'input']

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == 'output']

    def combinational(self):
        # every output a function of the inputs alone
        if self.sequential or not self.outputs():
            return False
        for pin in self.outputs():
            if pin not in self.functions or not variables(self.functions[pin]) <= set(self.inputs()):
                return False
        return True

    def follower(self):
        # a buffer gives 0, an inverter 1, any other cell None
        if not self.combinational() or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        pin = self.inputs()[0]
        function = self.functions[self.outputs()[0]]
        results = [evaluate(function, {pin: value}) for value in (0, 1)]
        if results == [0, 1]:
            return 0
        if results == [1, 0]:
            return 1
        return None

    def register_polarity(self, pin):
        # 0 if the output follows D, 1 if it is inverted, None otherwise
        if self.state is None or pin not in self.functions or 'D' not in self.directions:
            return None
        states, next_state = self.state
        others = sorted(variables(next_state) - {'D'})
        found = set()
        for values in itertools.product((0, 1), repeat=len(others)):
            assignment = dict(zip(others, values))
            results = []
            for data in (0, 1):
                assignment['D'] = data
                stored = evaluate(next_state, assignment)
                state_values = {states[0]: stored, states[1]: 1 - stored}
                results.append(evaluate(self.functions[pin], state_values))
            if results[0] != results[1]:
                found.add(results[1] ^ 1)
        return found.pop() if len(found) == 1 else None


def read_liberty(path, masters):
    opener = gzip.open if path.endswith('.gz') else open
    groups = []
    cell = None
    pin = None
    with opener(path, 'rt') as file:
        for line in file:
            if '{' in line:
                match = re.match(r'\s*(\w+)\s*\(([^)]*)\)\s*\{', line)
                kind, name = (match.group(1), match.group(2).strip().strip('"')) if match else ('', '')
                if kind == 'cell':
                    cell = masters.setdefault(name, Master(name))
                elif kind in ('pin', 'bus') and cell is not None and 'bus' not in groups:
                    pin = name
                elif kind in ('ff', 'latch', 'statetable') and cell is not None:
                    cell.sequential = True
                    states = [part.strip() for part in name.split(',')]
                    if kind == 'ff' and len(states) == 2:
                        cell.state = (states, None)
                groups.append(kind)
            elif cell is not None and groups:
                match = re.match(r'\s*(direction|function|next_state)\s*:\s*"?([^";]*)"?\s*;', line)
                if match:
                    attribute, value = match.groups()
                    if attribute == 'direction' and pin is not None and groups[-1] in ('pin', 'bus'):
                        cell.directions[pin] = value.strip()
                    elif attribute == 'function' and pin is not None and groups[-1] == 'pin':
                        cell.functions[pin] = parse_function(value)
                    elif attribute == 'next_state' and groups[-1] == 'ff' and cell.state:
                        cell.state = (cell.state[0], parse_function(value))
            for _ in range(line.count('}')):
                if not groups:
                    raise CheckError('%s: unbalanced braces' % path)
                kind = groups.pop()
                if kind in ('pin', 'bus') and 'bus' not in groups:
                    pin = None
                elif kind == 'cell':
                    cell = None
    for master in masters.values():
        if master.state and master.state[1] is None:
            master.state = None


# netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<string>"[^"]*")
""", re.S | re.X)


def tokens(text):
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError('line %d: cannot read "%s"' % (line, text[position:position + 20]))
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind in ('space', 'comment'):
            line += value.count('\n')
            continue
        if kind == 'escaped':
            value = value[1:]
            kind = 'name'
        yield kind, value, line
    if position != len(text):
        raise CheckError('line %d: cannot read "%s"' % (line, text[position:position + 20]))


class Module:

    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:

    def __init__(self, text):
        self.stream = tokens(text)
        self.current = next(self.stream, (None, None, 0))

    def peek(self):
        return self.current[1]

    def take(self, expected=None):
        kind, value, line = self.current
        if value is None:
            raise CheckError('the netlist ends early')
        if expected is not None and value != expected:
            raise CheckError('line %d: "%s" where "%s" was expected' % (line, value, expected))
        self.current = next(self.stream, (None, None, line))
        return value

    def name(self):
        kind, value, line = self.current
        if kind != 'name':
            raise CheckError('line %d: "%s" where a name was expected' % (line, value))
        return self.take()

    def number(self):
        value = self.take()
        if not value.isdigit():
            raise CheckError('line %d: "%s" where a number was expected' % (self.current[2], value))
        return int(value)

    def skip_to(self, symbol):
        depth = 0
        while True:
            value = self.take()
            if value == '(':
                depth += 1
            elif value == ')':
                depth -= 1
            elif value == symbol and depth <= 0:
                return

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != 'module':
                raise CheckError('line %d: "%s" outside a module' % (self.current[2], self.peek()))
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take('module')
        module = Module(self.name())
        if self.peek() == '(':
            self.take('(')
            while self.peek() != ')':
                if self.peek() in ('input', 'output', 'inout'):
                    self.declaration(module, self.take(), header=True)
                    continue
                module.ports.append(self.name())
                if self.peek() == ',':
                    self.take()
            self.take(')')
        self.take(';')
        while self.peek() != 'endmodule':
            keyword = self.peek()
            if keyword in ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1'):
                self.declaration(module, self.take())
            elif keyword == 'assign':
                self.take()
                while True:
                    left = self.expression()
                    self.take('=')
                    module.assigns.append((left, self.expression()))
                    if self.peek() == ';':
                        break
                    self.take(',')
                self.take(';')
            elif keyword in ('parameter', 'localparam', 'specify', 'timescale'):
                raise CheckError('line %d: "%s" is not read in a gate netlist' % (self.current[2], keyword))
            else:
                self.instance(module)
        self.take('endmodule')
        return module

    def range(self):
        self.take('[')
        high = self.number()
        self.take(':')
        low = self.number()
        self.take(']')
        return high, low

    def declaration(self, module, keyword, header=False):
        bounds = self.range() if self.peek() == '[' else None
        while True:
            name = self.name()
            if bounds is not None:
                module.ranges[name] = bounds
            if keyword in ('input', 'output', 'inout'):
                module.directions[name] = keyword
                if header:
                    module.ports.append(name)
            if self.peek() != ',':
                break
            self.take(',')
            if header and self.peek() in ('input', 'output', 'inout', ')'):
                return
        if not header:
            self.take(';')

    def expression(self):
        # a list of bits, highest first: (name, index or None) or ('const', value)
        if self.peek() == '{':
            self.take('{')
            if self.current[0] == 'number' and "'" not in self.peek():
                count = self.number()
                inner = self.expression()
                self.take('}')
                self.take('}')
                return inner * count
            bits = []
            while True:
                bits += self.expression()
                if self.peek() == '}':
                    break
                self.take(',')
            self.take('}')
            return bits
        if self.current[0] == 'number':
            return constant(self.take())
        name = self.name()
        if self.peek() != '[':
            return [(name, None)]
        self.take('[')
        high = self.number()
        if self.peek() == ':':
            self.take(':')
            low = self.number()
            self.take(']')
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        self.take(']')
        return [(name, high)]

    def instance(self, module):
        master = self.name()
        if self.peek() == '#':
            self.take('#')
            self.take('(')
            self.skip_to(')')
        name = self.name()
        self.take('(')
        pins = {}
        while self.peek() != ')':
            if self.peek() != '.':
                raise CheckError('line %d: %s %s connects a pin by position' % (self.current[2], master, name))
            self.take('.')
            pin = self.name()
            self.take('(')
            pins[pin] = [] if self.peek() == ')' else self.expression()
            self.take(')')
            if self.peek() == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        module.instances.append((master, name, pins))


def constant(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        width = 32
        value = int(text)
        return [('const', (value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    width, base, digits = match.groups()
    digits = digits.replace('_', '')
    if re.search('[xXzZ?]', digits):
        bits = [('const', None)] * int(width or 1)
        return bits
    value = int(digits, {'b': 2, 'o': 8, 'd': 10, 'h': 16}[base.lower()])
    width = int(width) if width else max(value.bit_length(), 1)
    return [('const', (value >> bit) & 1) for bit in range(width - 1, -1, -1)]


def bit_names(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]
    return [name]


def expand(module, bits):
    names = []
    for name, index in bits:
        if name == 'const':
            names.append(None if index is None else "1'b%d" % index)
        elif index is None:
            names += bit_names(module, name)
        else:
            names.append('%s[%d]' % (name, index))
    return names


class Design:

    def __init__(self, modules, top, masters):
        if top not in modules:
            raise CheckError('the netlist holds no module %s' % top)
        self.masters = masters
        self.parent = {}
        self.instances = {}
        self.ports = {}
        self.named_nets = set()
        self.modules = modules
        for module in modules.values():
            if not module.instances and not module.assigns and module.name != top:
                masters[module.name] = self.black_box(module)
        module = modules[top]
        for port in module.ports:
            for bit in bit_names(module, port):
                self.ports[bit] = module.directions.get(port)
        self.elaborate(module, '', {})
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, (master_name, pins) in self.instances.items():
            master = masters.get(master_name)
            for pin, net in pins.items():
                if net is None:
                    continue
                base = pin.split('[')[0]
                direction = master.directions.get(base) if master else None
                if direction == 'output':
                    self.drivers[self.find(net)].append((name, pin))
                else:
                    self.loads[self.find(net)].append((name, pin))
        for bit, direction in self.ports.items():
            if direction == 'input':
                self.drivers[self.find(bit)].append(('', bit))
            else:
                self.loads[self.find(bit)].append(('', bit))

    @staticmethod
    def black_box(module):
        master = Master(module.name)
        for port in module.ports:
            master.directions[port] = module.directions.get(port)
            if port in module.ranges:
                master.widths[port] = module.ranges[port]
        return master

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        if first is None or second is None:
            return
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def elaborate(self, module, prefix, outer):
        def net(bit):
            if bit is None or bit.startswith("1'b"):
                return bit
            self.named_nets.add(prefix + bit)
            return prefix + bit

        for bit, outside in outer.items():
            self.join(net(bit), outside)

        for left, right in module.assigns:
            lefts = expand(module, left)
            rights = expand(module, right)
            if len(rights) < len(lefts):
                rights = ["1'b0"] * (len(lefts) - len(rights)) + rights
            rights = rights[len(rights) - len(lefts):]
            for first, second in zip(lefts, rights):
                self.join(net(first), net(second))
        for master_name, name, pins in module.instances:
            path = prefix + name
            if master_name in self.modules and master_name not in self.masters:
                inner = self.modules[master_name]
                mapping = {}
                for pin, bits in pins.items():
                    inside = bit_names(inner, pin)
                    outside = [net(bit) for bit in expand(module, bits)]
                    for index, bit in enumerate(inside):
                        offset = len(outside) - len(inside) + index
                        if 0 <= offset < len(outside):
                            mapping[bit] = outside[offset]
                self.elaborate(inner, path + '/', mapping)
                continue
            connections = {}
            master = self.masters.get(master_name)
            for pin, bits in pins.items():
                outside = [net(bit) for bit in expand(module, bits)]
                if master is not None and pin in master.widths:
                    high, low = master.widths[pin]
                    step = -1 if high >= low else 1
                    names = ['%s[%d]' % (pin, index) for index in range(high, low + step, step)]
                elif len(outside) > 1:
                    names = ['%s[%d]' % (pin, index) for index in range(len(outside) - 1, -1, -1)]
                else:
                    names = [pin]
                for index, bit in enumerate(names):
                    offset = len(outside) - len(names) + index
                    connections[bit] = outside[offset] if 0 <= offset < len(outside) else None
            self.instances[path] = (master_name, connections)


# UPF

def upf_words(text):
    # Tcl words: braces and quotes group, a backslash at the end joins lines
    commands = []
    lines = text.split('\n')
    number = 0
    while number < len(lines):
        first = number + 1
        line = lines[number]
        while line.endswith('\\') and number + 1 < len(lines):
            number += 1
            line = line[:-1] + ' ' + lines[number]
        number += 1
        stripped = line.strip()
        if not stripped or stripped.startswith('#'):
            continue
        words = []
        position = 0
        while position < len(stripped):
            if stripped[position].isspace():
                position += 1
            elif stripped[position] == '{':
                depth = 0
                start = position
                while position < len(stripped):
                    depth += {'{': 1, '}': -1}.get(stripped[position], 0)
                    if depth == 0:
                        break
                    position += 1
                if depth:
                    raise CheckError('line %d: unbalanced braces' % first)
                words.append(stripped[start + 1:position])
                position += 1
            elif stripped[position] == '"':
                end = stripped.find('"', position + 1)
                if end < 0:
                    raise CheckError('line %d: unbalanced quotes' % first)
                words.append(stripped[position + 1:end])
                position = end + 1
            else:
                match = re.compile(r'[^\s;]+|;').match(stripped, position)
                words.append(match.group())
                position = match.end()
        commands.append((first, stripped, words))
    return commands


# options of each command that the check reads, after one name: a flag takes no value, a repeat may recur
COMMANDS = {
    'upf_version': {},
    'set_design_top': {},
    'create_supply_port': {'-direction': 'value'},
    'create_supply_net': {'-domain': 'value'},
    'connect_supply_net': {'-ports': 'value'},
    'create_supply_set': {'-function': 'repeat'},
    'create_power_domain': {'-elements': 'value', '-include_scope': 'flag'},
    'set_domain_supply_net': {'-primary_power_net': 'value', '-primary_ground_net': 'value'},
    'add_port_state': {'-state': 'repeat'},
    'create_pst': {'-supplies': 'value'},
    'add_pst_state': {'-pst': 'value', '-state': 'value'},
    'set_isolation': {'-domain': 'value', '-elements': 'value', '-applies_to': 'value',
                      '-isolation_signal': 'value', '-isolation_sense': 'value', '-clamp_value': 'value',
                      '-isolation_supply_set': 'value', '-location': 'value', '-no_isolation': 'flag'},
    'set_level_shifter': {'-domain': 'value', '-applies_to': 'value', '-no_shift': 'flag'},
}


def read_upf(path):
    with open(path) as file:
        text = file.read()
    parsed = []
    unparsed = []
    for number, line, words in upf_words(text):
        command = words[0]
        if command not in COMMANDS:
            unparsed.append('line %d: %s' % (number, line))
            continue
        options = COMMANDS[command]
        values = {'': []}
        index = 1
        fault = None
        while index < len(words):
            word = words[index]
            if word.startswith('-') and not re.fullmatch(r'-?\d+(\.\d+)?', word):
                kind = options.get(word)
                if kind is None:
                    fault = 'option %s' % word
                    break
                if kind == 'flag':
                    values[word] = True
                    index += 1
                    continue
                if index + 1 >= len(words):
                    fault = '%s without a value' % word
                    break
                if kind == 'repeat':
                    values.setdefault(word, []).append(words[index + 1])
                elif word in values:
                    fault = '%s given twice' % word
                    break
                else:
                    values[word] = words[index + 1]
                index += 2
            else:
                values[''].append(word)
                index += 1
        if fault is None and len(values['']) != 1:
            fault = '%d names where one is read' % len(values[''])
        if fault:
            unparsed.append('line %d (%s): %s' % (number, fault, line))
            continue
        parsed.append((number, command, values))
    return parsed, unparsed


# the check

class Check:

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def verdict(self, name, ok, detail):
        if ok:
            self.passed += 1
            print('PASS %s: %s' % (name, detail))
        else:
            self.failed += 1
            print('FAIL %s: %s' % (name, detail))


def instance_of(design, path):
    # an instance by its hierarchical or flattened name
    wanted = normal(path)
    if path in design.instances:
        return path
    found = [name for name in design.instances if normal(name) == wanted]
    return found[0] if len(found) == 1 else None


def element_bits(design, element):
    # (instance, pin bits, fault) of an element INSTANCE/PIN or INSTANCE/PIN[bit]
    if '/' not in element:
        return None, [], 'names no pin'
    path, pin = element.rsplit('/', 1)
    instance = instance_of(design, path)
    if instance is None:
        return None, [], 'instance %s is not in the netlist' % path
    master_name, connections = design.instances[instance]
    master = design.masters.get(master_name)
    if master is None:
        return instance, [], '%s has no known master (%s)' % (instance, master_name)
    match = re.fullmatch(r'([^\[\]]+)(?:\[(\d+)\])?', pin)
    if not match or match.group(1) not in master.directions:
        return instance, [], '%s (%s) has no pin %s' % (instance, master_name, pin)
    base, index = match.groups()
    if base in master.widths:
        high, low = master.widths[base]
        indices = range(min(high, low), max(high, low) + 1)
        if index is not None and int(index) not in indices:
            return instance, [], '%s (%s) has no pin %s' % (instance, master_name, pin)
        bits = [pin] if index is not None else ['%s[%d]' % (base, bit) for bit in indices]
    else:
        if index is not None:
            return instance, [], '%s (%s) has no pin %s' % (instance, master_name, pin)
        bits = [base]
    return instance, bits, None


def signal_roots(design, name):
    # nets of an isolation signal, each with its polarity to the signal, and how it was found
    if name in design.ports or name in design.named_nets:
        return [(design.find(name), 0)], 'net %s' % name
    wanted = normal(name)
    nets = [net for net in design.named_nets if normal(net) == wanted]
    if len(nets) == 1:
        return [(design.find(nets[0]), 0)], 'net %s' % nets[0]
    if '/' in name:
        path, pin = name.rsplit('/', 1)
        instance = instance_of(design, path)
        if instance is not None:
            net = design.instances[instance][1].get(pin)
            if net is None:
                raise CheckError('%s has no connected pin %s' % (instance, pin))
            return [(design.find(net), 0)], 'pin %s/%s' % (instance, pin)
    # A register keeps the name of the RTL net that it drives, with the type of
    # flop after a dollar sign, and may give the value inverted on QN.
    registers = [instance for instance in design.instances
                 if normal(instance.split('$')[0]) == wanted and '$' in instance]
    if len(registers) > 1:
        raise CheckError('%s matches %d registers: %s' % (name, len(registers), some(registers)))
    if registers:
        master_name, connections = design.instances[registers[0]]
        master = design.masters.get(master_name)
        roots = []
        for pin in master.outputs() if master else []:
            polarity = master.register_polarity(pin)
            if connections.get(pin) is not None and polarity is not None:
                roots.append((design.find(connections[pin]), polarity))
        if not roots:
            raise CheckError('register %s (%s) has no output whose polarity is known' % (registers[0], master_name))
        return roots, 'register %s (%s)' % (registers[0], master_name)
    raise CheckError('%s is no net, port, pin or register of the netlist' % name)


def buffer_tree(design, roots, strict):
    # every net that carries the roots through buffers and inverters, with its polarity; strict refuses a net
    # that carries them in both polarities
    tree = {}
    pending = list(roots)
    while pending:
        net, polarity = pending.pop()
        if net in tree:
            if strict and tree[net] != polarity:
                raise CheckError('net %s carries the isolation signal in both polarities' % net)
            continue
        tree[net] = polarity
        for instance, pin in design.loads.get(net, []):
            if not instance:
                continue
            master_name, connections = design.instances[instance]
            master = design.masters.get(master_name)
            flip = master.follower() if master else None
            if flip is None:
                continue
            output = connections.get(master.outputs()[0])
            if output is not None:
                pending.append((design.find(output), polarity ^ flip))
    return tree


def outcomes(master, output, fixed, varied, free):
    # for each assignment of the free pins, the set of values the output takes over the varied pins
    for values in itertools.product((0, 1), repeat=len(free)):
        assignment = dict(fixed)
        assignment.update(zip(free, values))
        seen = set()
        for changes in itertools.product((0, 1), repeat=len(varied)):
            assignment.update(zip(varied, changes))
            seen.add(evaluate(master.functions[output], assignment))
        yield seen


def pin_nets(design, connections):
    return {pin: design.find(net) for pin, net in connections.items() if net is not None}


def held_nets(design, tree, active):
    # every net that is constant while the signal is active, whatever the other nets carry
    values = {"1'b0": 0, "1'b1": 1}
    for net, polarity in tree.items():
        values[net] = active ^ polarity
    pending = list(values)
    for name, (master_name, connections) in design.instances.items():
        master = design.masters.get(master_name)
        if master is not None and master.combinational() and not master.inputs():
            for output in master.outputs():
                if connections.get(output) is not None:
                    net = design.find(connections[output])
                    values[net] = evaluate(master.functions[output], {})
                    pending.append(net)
    while pending:
        net = pending.pop()
        for instance, pin in design.loads.get(net, []):
            if not instance:
                continue
            master_name, connections = design.instances[instance]
            master = design.masters.get(master_name)
            if master is None or not master.combinational():
                continue
            nets = pin_nets(design, connections)
            fixed = {pin: values[nets[pin]] for pin in master.inputs() if nets.get(pin) in values}
            free = [pin for pin in master.inputs() if pin not in fixed]
            for output in master.outputs():
                out = nets.get(output)
                if out is None or out in values:
                    continue
                results = set().union(*outcomes(master, output, fixed, free, []))
                if len(results) == 1:
                    values[out] = results.pop()
                    pending.append(out)
    return values


def clamp_gates(design, tree, active, clamp, net, source):
    # The gates that take the element, through buffers and inverters, and the
    # isolation signal. While the signal is active each must give what it gives
    # for the clamp value with the signal inactive, whatever the element and
    # the other inputs carry.
    gates = []
    faults = []
    data = buffer_tree(design, [(design.find(net), 0)], strict=False)
    for data_net, parity in data.items():
        for instance, pin in design.loads.get(data_net, []):
            if not instance:
                continue
            master_name, connections = design.instances[instance]
            master = design.masters.get(master_name)
            if master is None or not master.combinational() or master.follower() is not None:
                continue
            nets = pin_nets(design, connections)
            controls = {pin: tree[nets[pin]] for pin in master.inputs() if nets.get(pin) in tree}
            if not controls:
                continue
            takes = {pin: data[nets[pin]] for pin in master.inputs() if nets.get(pin) in data}
            free = [pin for pin in master.inputs() if pin not in controls and pin not in takes]
            fault = None
            for values in itertools.product((0, 1), repeat=len(free) + 1):
                element = values[-1]
                assignment = dict(zip(free, values))
                clamped = dict(assignment)
                for pin, polarity in controls.items():
                    assignment[pin] = active ^ polarity
                    clamped[pin] = 1 - active ^ polarity
                for pin, polarity in takes.items():
                    assignment[pin] = element ^ polarity
                    clamped[pin] = clamp ^ polarity
                for output in master.outputs():
                    given = evaluate(master.functions[output], assignment)
                    if given != evaluate(master.functions[output], clamped):
                        fault = '%s=%d with %s while the signal is active, and %s=%d for the clamp value' % (
                            output, given, ' '.join('%s=%d' % item for item in sorted(assignment.items())),
                            output, 1 - given)
                        break
                if fault:
                    break
            if fault:
                faults.append('%s reaches %s (%s), which gives %s' % (source, instance, master_name, fault))
            else:
                gates.append((instance, master_name))
    if not gates and not faults:
        faults.append('%s reaches no gate that takes the isolation signal' % source)
    return gates, faults


def leaks(design, held, net, source):
    # The element's fan-out through logic while the signal is active: a gate
    # passes it on if the element can change the gate's output with the held
    # nets at their values. It must reach no register, memory, block or port.
    faults = []
    carried = set()
    pending = [design.find(net)]
    while pending and len(faults) < 4:
        net = pending.pop()
        if net in carried or net in held:
            continue
        carried.add(net)
        for instance, pin in design.loads.get(net, []):
            if not instance:
                faults.append('%s reaches the port %s unclamped' % (source, pin))
                continue
            master_name, connections = design.instances[instance]
            master = design.masters.get(master_name)
            if master is None or not master.combinational():
                faults.append('%s reaches %s/%s (%s) unclamped' % (source, instance, pin, master_name))
                continue
            nets = pin_nets(design, connections)
            fixed = {pin: held[nets[pin]] for pin in master.inputs() if nets.get(pin) in held}
            varied = [pin for pin in master.inputs() if pin not in fixed and nets.get(pin) in carried | {net}]
            free = [pin for pin in master.inputs() if pin not in fixed and pin not in varied]
            for output in master.outputs():
                out = nets.get(output)
                if out is not None and any(len(seen) > 1 for seen in outcomes(master, output, fixed, varied, free)):
                    pending.append(out)
    return faults


def read_ports(path):
    # the module header and port declarations of a netlist, for a black box
    lines = []
    with open(path) as file:
        for line in file:
            if re.match(r'\s*(wire|assign|endmodule)\b', line) or re.match(r'\s*[\w\\]\S*\s+[\w\\]\S*\s*\(\s*\.', line):
                break
            lines.append(line)
    return Parser(''.join(lines) + 'endmodule\n').module()


def main():
    parser = argparse.ArgumentParser(description='Isolation in a UPF against a gate netlist.')
    parser.add_argument('--upf', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--block', nargs='*', default=[],
                        help='netlists whose module ports describe the black boxes')
    arguments = parser.parse_args()
    check = Check()

    try:
        parsed, unparsed = read_upf(arguments.upf)
        check.verdict('upf', parsed and not unparsed,
                      '%d commands read from %s' % (len(parsed), arguments.upf) if not unparsed else
                      '%d lines not read: %s' % (len(unparsed), some(unparsed, 3)))

        masters = {}
        for path in arguments.liberty:
            read_liberty(path, masters)
        if not any(master.follower() == 0 for master in masters.values()):
            raise CheckError('the libraries hold no buffer')
        for path in arguments.block:
            module = read_ports(path)
            masters[module.name] = Design.black_box(module)

        with open(arguments.netlist) as file:
            modules = Parser(file.read()).modules()
        top = next((values[''][0] for number, command, values in parsed if command == 'set_design_top'), None)
        if top is None:
            raise CheckError('the UPF names no design top')
        design = Design(modules, top, masters)
        print('NOTE netlist: %s, top %s, %d instances' % (arguments.netlist, top, len(design.instances)))

        # domains
        domains = {}
        supply_sets = set()
        for number, command, values in parsed:
            if command == 'create_power_domain':
                domains[values[''][0]] = values.get('-elements', '').split()
            elif command == 'create_supply_set':
                supply_sets.add(values[''][0])
        faults = []
        report = []
        for domain, elements in domains.items():
            for element in elements:
                instance = instance_of(design, element)
                if instance is None:
                    faults.append('%s element %s is not in the netlist' % (domain, element))
                else:
                    report.append('%s holds %s (%s)' % (domain, instance, design.instances[instance][0]))
        check.verdict('domains', not faults and report, some(faults) if faults else '; '.join(report) or
                      'no domain names an instance')

        # strategies
        claimed = defaultdict(list)
        for number, command, values in parsed:
            if command != 'set_isolation':
                continue
            name = values[''][0]
            faults = []
            domain = values.get('-domain')
            skip = values.get('-no_isolation', False)
            if domain not in domains:
                faults.append('domain %s is not created' % domain)
            if not values.get('-elements', '').split():
                faults.append('names no elements')
            if skip:
                extra = [option for option in ('-isolation_signal', '-isolation_sense', '-clamp_value',
                                               '-isolation_supply_set', '-location') if option in values]
                if extra:
                    faults.append('-no_isolation with %s' % ' '.join(extra))
            else:
                if values.get('-applies_to') != 'outputs':
                    faults.append('-applies_to %s, where the check reads outputs' % values.get('-applies_to'))
                if values.get('-location') != 'parent':
                    faults.append('-location %s, where the slices are hard blocks and only parent is read'
                                  % values.get('-location'))
                if values.get('-isolation_sense') not in ('high', 'low'):
                    faults.append('-isolation_sense %s' % values.get('-isolation_sense'))
                if values.get('-clamp_value') not in ('0', '1'):
                    faults.append('-clamp_value %s' % values.get('-clamp_value'))
                if values.get('-isolation_supply_set') not in supply_sets:
                    faults.append('supply set %s is not created' % values.get('-isolation_supply_set'))
                if '-isolation_signal' not in values:
                    faults.append('has no isolation signal')

            bits = []
            for element in values.get('-elements', '').split():
                instance, pins, fault = element_bits(design, element)
                if fault:
                    faults.append('%s: %s' % (element, fault))
                    continue
                if domain in domains and normal(element.rsplit('/', 1)[0]) not in map(normal, domains[domain]):
                    faults.append('%s is not in domain %s' % (element, domain))
                master = design.masters[design.instances[instance][0]]
                for pin in pins:
                    if master.directions[pin.split('[')[0]] != 'output' and not skip:
                        faults.append('%s/%s is no output' % (instance, pin))
                    bits.append((instance, pin))
                    claimed[(instance, pin)].append((name, skip))

            if skip:
                connected = sum(design.instances[instance][1].get(pin) is not None for instance, pin in bits)
                detail = '%d pins resolve (%d connected), declared without isolation' % (len(bits), connected)
                check.verdict(name, not faults and bits, some(faults) if faults else detail)
                continue

            tree = {}
            source = ''
            signal = values.get('-isolation_signal')
            if signal is not None:
                try:
                    roots, source = signal_roots(design, signal)
                    tree = buffer_tree(design, roots, strict=True)
                except CheckError as error:
                    faults.append('isolation signal %s: %s' % (signal, error))
            gates = Counter()
            if tree and not faults:
                active = 1 if values['-isolation_sense'] == 'high' else 0
                clamp = int(values['-clamp_value'])
                held = held_nets(design, tree, active)
                for instance, pin in bits:
                    net = design.instances[instance][1].get(pin)
                    element = '%s/%s' % (instance, pin)
                    if net is None:
                        faults.append('%s is not connected, so no gate holds it' % element)
                        continue
                    drivers = design.drivers.get(design.find(net), [])
                    if drivers != [(instance, pin)]:
                        faults.append('%s shares its net with %s' % (element, some(
                            '%s/%s' % driver for driver in drivers if driver != (instance, pin))))
                        continue
                    found, bad = clamp_gates(design, tree, active, clamp, net, element)
                    faults += bad + leaks(design, held, net, element)
                    gates.update(re.sub(r'_ASAP7_75t_\w+$', '', master) for gate, master in found)
            detail = '%d pins held at %s by %d gates (%s) while %s (%s) is %s, and reach no register or port past them' % (
                len(bits), values.get('-clamp_value'), sum(gates.values()),
                ', '.join('%d %s' % (count, master) for master, count in gates.most_common()),
                signal, source, values.get('-isolation_sense'))
            check.verdict(name, not faults and bits, some(faults) if faults else detail)

        # every output of a switched instance is named once
        faults = []
        named = 0
        for domain, elements in domains.items():
            for element in elements:
                instance = instance_of(design, element)
                if instance is None:
                    continue
                master = design.masters.get(design.instances[instance][0])
                if master is None:
                    faults.append('%s has no known master' % instance)
                    continue
                for pin in master.outputs():
                    for bit in element_bits(design, '%s/%s' % (instance, pin))[1]:
                        strategies = claimed.get((instance, bit), [])
                        skipped = [strategy for strategy, skip in strategies if skip]
                        clamped = [strategy for strategy, skip in strategies if not skip]
                        if skipped and clamped:
                            faults.append('%s/%s declared without isolation by %s and clamped by %s' % (
                                instance, bit, ', '.join(skipped), ', '.join(clamped)))
                        elif len(strategies) != 1:
                            faults.append('%s/%s named by %d strategies%s' % (
                                instance, bit, len(strategies),
                                ' (%s)' % ', '.join(item[0] for item in strategies) if strategies else ''))
                        else:
                            named += 1
        check.verdict('coverage', not faults and named, some(faults) if faults else
                      'each of %d outputs of the domains\' instances is named by one strategy' % named)

    except (CheckError, OSError, StopIteration) as error:
        print('FAIL setup: %s' % error)
        sys.exit(1)

    print('%d passed, %d failed' % (check.passed, check.failed))
    sys.exit(1 if check.failed else 0)


if __name__ == '__main__':
    main()
