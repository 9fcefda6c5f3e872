#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r'^ (\w+) (\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')
OUTPUTS = ('Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L')


def is_buffer(cell):
    return re.match(r'(BUF|HB\d)', cell) is not None


def is_inverter(cell):
    return cell.startswith('INV')


class Netlist:

    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.driver = {}
        self.readers = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            pins = dict(PIN.findall(body))
            self.instances[name] = (cell, pins, match.span(3))
            for pin, net in pins.items():
                net = net.strip()
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.readers.setdefault(net, []).append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def pins(self, name):
        return self.instances[name][1]

    def replace_pin(self, name, pin, value):
        cell, pins, (start, end) = self.instances[name]
        body = self.text[start:end]
        new_body, count = re.subn(r'\.%s\([^()]*\)' % pin, '.%s(%s)' % (pin, value), body)
        if count != 1:
            sys.exit('pin %s of %s not found once' % (pin, name))
        self.text = self.text[:start] + new_body + self.text[end:]

    def cone_registers(self, net, depth=8):
        # registers that reach the net through at most depth cells
        found = set()
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, level = pending.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            name, pin = self.driver[net]
            if pin in ('Q', 'QN'):
                found.add(name)
                continue
            if level == depth:
                continue
            for other, other_net in self.pins(name).items():
                if other not in OUTPUTS:
                    pending.append((other_net.strip(), level + 1))
        return found


def connection(netlist, instance, port):
    # a port or one bit of a bus port, as port[bit]
    name, bit = re.fullmatch(r'(\w+)(?:\[(\d+)\])?', port).groups()
    net = netlist.pins(instance).get(name, '').strip()
    if bit is None:
        return net
    if not net.startswith('{'):
        return ''
    bits = [part.strip() for part in net.strip('{}').split(',')]
    index = len(bits) - 1 - int(bit)
    return bits[index] if 0 <= index < len(bits) else ''


def open_clamp(netlist, slice_name, port, register_pattern):
    # The first gate behind the slice output whose other input comes from the
    # clamp's register gets that input tied high. Clamps are AND gates, so
    # this one clamp then passes whatever the slice drives.
    if slice_name not in netlist.instances:
        sys.exit('no instance %s in the netlist' % slice_name)
    net = connection(netlist, slice_name, port)
    if not net or net.startswith('{'):
        sys.exit('%s has no single-bit connection on %s' % (slice_name, port))
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.readers.get(net, []):
            cell = netlist.cell(name)
            if not re.search(r'_ASAP7_75t_(R|L|SL)$', cell):
                continue
            if is_buffer(cell):
                pending.append(netlist.pins(name)['Y'].strip())
                continue
            for other, other_net in netlist.pins(name).items():
                if other == pin or other in OUTPUTS:
                    continue
                registers = [r for r in netlist.cone_registers(other_net.strip()) if re.search(register_pattern, r)]
                if not registers:
                    continue
                if not cell.startswith('AND'):
                    sys.exit('the clamp of %s.%s is %s %s, not an AND gate' % (slice_name, port, cell, name))
                netlist.replace_pin(name, other, "1'b1")
                return '%s %s pin %s (from %s) tied high' % (cell, name, other, registers[0])
            sys.exit('the first gate behind %s.%s, %s %s, takes no register matching %s' %
                     (slice_name, port, cell, name, register_pattern))
    sys.exit('no gate found behind %s.%s' % (slice_name, port))


def stop_register(netlist, port):
    # The register behind a top output loses its clock, so that reset never
    # reaches it and the output stays unknown.
    assigned = dict(re.findall(r'^ assign (\S+) = (\S+);', netlist.text, re.M))
    net = assigned.get(port, port)
    for _ in range(64):
        if net not in netlist.driver:
            sys.exit('no driver found for %s' % net)
        name, pin = netlist.driver[net]
        cell = netlist.cell(name)
        if is_buffer(cell) or is_inverter(cell):
            net = netlist.pins(name)['A'].strip()
            continue
        if 'CLK' not in netlist.pins(name) or pin not in ('Q', 'QN'):
            sys.exit('%s is driven by %s %s, not by a register' % (port, cell, name))
        netlist.replace_pin(name, 'CLK', "1'b0")
        return '%s %s clock tied low' % (cell, name)
    sys.exit('no register found behind %s' % port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('output')
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument('--open-clamp', nargs=3, metavar=('INSTANCE', 'PORT', 'REGISTER'))
    fault.add_argument('--stop-register', metavar='PORT')
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        netlist = Netlist(file.read())
    if arguments.open_clamp:
        change = open_clamp(netlist, *arguments.open_clamp)
    else:
        change = stop_register(netlist, arguments.stop_register)
    with open(arguments.output, 'w') as file:
        file.write('// %s with one fault: %s\n' % (arguments.netlist, change))
        file.write(netlist.text)
    print(change)


if __name__ == '__main__':
    main()
