#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r'^ (\w+) (\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')
CELL = re.compile(r'_ASAP7_75t_(R|L|SL)$')
STATE = re.compile(r'(SDF|DFF|ICG|DHL|DLL)')
OUTPUTS = ('Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L')
CONTROLS = ('clk', 'rst_n', 'scan_en')
MACROS = ('fakeram_256x128',)


def instances(text):
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        yield cell, name, {pin: net.strip() for pin, net in PIN.findall(body)}


def bits(connection):
    if connection.startswith('{'):
        return [part.strip() for part in connection.strip('{}').split(',')]
    return [connection]


def slice_nets(text):
    # nets behind the clock, reset and scan enable pins and behind the other
    # inputs, every register and clock gate with its output, and the macros
    if not re.search(r'^module vcache_slice\b', text, re.M):
        sys.exit('the slice netlist holds no module vcache_slice')
    inner = {port: [] for port in CONTROLS}
    states = []
    macros = []
    inputs = set()
    for high, low, name in re.findall(r'^ input (?:\[(\d+):(\d+)\] )?(\w+);', text, re.M):
        if name in CONTROLS:
            continue
        if high:
            inputs.update('%s[%d]' % (name, i) for i in range(int(low), int(high) + 1))
        else:
            inputs.add(name)
    readers = []
    entries = set()
    for cell, name, pins in instances(text):
        if any(net in inputs for pin, net in pins.items() if pin not in OUTPUTS):
            if not CELL.search(cell):
                sys.exit('%s %s reads an input of vcache_slice with no gate between' % (cell, name))
            readers.append((cell, name, pins))
        for net in pins.values():
            if net in CONTROLS:
                if not re.match(r'(BUF|INV|HB\d)', cell) or 'Y' not in pins:
                    sys.exit('%s reaches %s %s, which is no buffer or inverter' % (net, cell, name))
                inner[net].append(pins['Y'])
        if not CELL.search(cell):
            if cell not in MACROS:
                sys.exit('%s %s in vcache_slice is neither a kit cell nor a known macro' % (cell, name))
            macros.append(name)
        elif STATE.match(cell):
            output = pins.get('QN') or pins.get('Q') or pins.get('GCLK')
            if not output:
                sys.exit('%s %s has no output connected' % (cell, name))
            states.append((name, output))
    for port, nets in inner.items():
        if not nets:
            sys.exit('nothing inside vcache_slice reads %s' % port)
    for cell, name, pins in readers:
        if STATE.match(cell):
            sys.exit('%s %s reads an input of vcache_slice with no gate between' % (cell, name))
        entries.update(pins[pin] for pin in OUTPUTS if pin in pins)
    if not states:
        sys.exit('no registers found in vcache_slice')
    return inner, sorted(entries), states, macros


def reference(scope, name):
    # an escaped instance name ends at white space
    if name.startswith('\\'):
        return '%s.%s ' % (scope, name)
    return '%s.%s' % (scope, name)


def clamp_frontier(text, slice_name, engine):
    # Every always-on input that an output of the slice reaches through logic
    # alone: register and clock gate pins, memory inputs and the top's ports.
    # The engine's own ports are left out, because they pass no clamp and the
    # bench lets them go unknown while the engine is off.
    ports = set()
    for match in re.finditer(r'^ output (?:\[(\d+):(\d+)\] )?(\w+);', text, re.M):
        high, low, name = match.groups()
        if high is None:
            ports.add(name)
        else:
            ports.update('%s[%d]' % (name, i) for i in range(int(low), int(high) + 1))
    readers = {}
    outputs = None
    for cell, name, pins in instances(text):
        if name == slice_name:
            outputs = pins
            continue
        for pin, connection in pins.items():
            if pin in OUTPUTS:
                continue
            for net in bits(connection):
                readers.setdefault(net, []).append((cell, name, pins))
    if outputs is None:
        sys.exit('no instance %s in the top netlist' % slice_name)

    slice_outputs = []
    for port in ('tri_valid', 'tri_slot', 'tri_position', 'attr_rsp_valid', 'attr_rsp_tag', 'attr_rsp_data',
                 'scan_out', 'eng_idx_ready', 'eng_req_valid', 'eng_req_index', 'eng_req_slot', 'eng_vtx_ready'):
        if port not in outputs:
            sys.exit('%s has no connection on %s' % (slice_name, port))
        slice_outputs += bits(outputs[port])

    frontier = set()
    seen = set()
    pending = list(slice_outputs)
    engine_port = re.compile(r'eng%d_' % engine)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports and not engine_port.match(net):
            frontier.add(net)
        for cell, name, pins in readers.get(net, []):
            if not CELL.search(cell) or STATE.match(cell):
                frontier.add(net)
                continue
            for pin in OUTPUTS:
                if pin in pins:
                    pending.append(pins[pin])
    return sorted(frontier)


def slice_outputs(text):
    outputs = re.findall(r'^ output (?:\[\d+:\d+\] )?(\w+);', text, re.M)
    if not outputs:
        sys.exit('vcache_slice declares no outputs')
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('slice_netlist')
    parser.add_argument('top_netlist')
    parser.add_argument('output')
    parser.add_argument('--slices', default='2,3')
    arguments = parser.parse_args()

    with open(arguments.slice_netlist) as file:
        text = file.read()
    inner, entries, states, macros = slice_nets(text)
    outputs = slice_outputs(text)
    for net in entries:
        if re.sub(r'\[\d+\]$', '', net) in outputs:
            sys.exit('%s leaves vcache_slice straight from an input gate, and a force on it would reach the top' % net)
    with open(arguments.top_netlist) as file:
        top = file.read()
    count = len(states)
    engines = [int(k) for k in arguments.slices.split(',')]
    frontiers = {k: clamp_frontier(top, 'u_slice%d' % k, k) for k in engines}

    bench = 'power_x_tb'
    lines = ['module power_x_netlist;', '']
    for k in engines:
        scope = '%s.dut.u_slice%d' % (bench, k)
        frontier = frontiers[k]

        lines.append('  // slice %d state and outputs' % k)
        lines.append('  function automatic int unknown_%d();' % k)
        lines.append('    return $countbits({')
        lines.append(',\n'.join('      %s.%s' % (scope, net) for _, net in states))
        lines.append("    }, 1'bx, 1'bz);")
        lines.append('  endfunction')
        lines.append('')
        lines.append('  function automatic int known_outputs_%d();' % k)
        lines.append('    return $countbits({')
        lines.append(',\n'.join('      %s.%s' % (scope, port) for port in outputs))
        lines.append("    }, 1'b0, 1'b1);")
        lines.append('  endfunction')
        lines.append('')

        # Power-down takes reset, scan enable and the gates behind the other
        # inputs first and the clock a quarter period later. The clock then
        # gives unknown edges until no register or clock gate is left known,
        # since a register whose data and scan inputs agree keeps its value on
        # one unknown edge. Forces on every data net, or on the cells' timing
        # check notifiers, would slow the whole simulation down.
        lines.append('  always @(posedge %s.off[%d]) begin' % (bench, k))
        for net in inner['rst_n'] + inner['scan_en'] + entries:
            lines.append("    force %s.%s = 1'bx;" % (scope, net))
        lines.append('    for (int edge_count = 0; edge_count < 16 && unknown_%d() < %d; edge_count++) begin'
                     % (k, count))
        lines.append('      #(%s.period_ns / 4.0 * 1ns);' % bench)
        for net in inner['clk']:
            lines.append("      force %s.%s = 1'b0;" % (scope, net))
        lines.append('      #(%s.period_ns / 4.0 * 1ns);' % bench)
        for net in inner['clk']:
            lines.append("      force %s.%s = 1'bx;" % (scope, net))
        lines.append('    end')
        for name in macros:
            memory = reference(scope, name) + '.mem'
            lines.append("    foreach (%s[i])" % memory)
            lines.append("      %s[i] = 'x;" % memory)
        lines.append('    #(%s.period_ns * 1ns);' % bench)
        lines.append('    check(%d, unknown_%d(), "after its power-down");' % (k, k))
        lines.append('  end')
        lines.append('')
        lines.append('  always @(negedge %s.off[%d]) begin' % (bench, k))
        lines.append('    check(%d, unknown_%d(), "at its power-up");' % (k, k))
        for net in sum(inner.values(), []) + entries:
            lines.append('    release %s.%s;' % (scope, net))
        lines.append('  end')
        lines.append('')
        lines.append('  always @(negedge %s.tok_drained[%d])' % (bench, k))
        lines.append('    if (%s.settle == 0)' % bench)
        lines.append('      report(%d, unknown_%d(), "as its clamps open");' % (k, k))
        lines.append('')
        lines.append('  always @(negedge %s.clk)' % bench)
        lines.append('    if (%s.off[%d] && known_outputs_%d() != 0)' % (bench, k, k))
        lines.append('      %s.fail($sformatf("%%0d output bits of slice %d are known while it is off", known_outputs_%d()));'
                     % (bench, k, k))
        lines.append('')

        # behind the clamps of slice k
        lines.append('  wire [%d:0] clamped_%d = {' % (len(frontier) - 1, k))
        lines.append(',\n'.join('    %s.dut.%s' % (bench, net) for net in frontier))
        lines.append('  };')
        lines.append('  string clamped_names_%d [%d] = \'{' % (k, len(frontier)))
        lines.append(',\n'.join('    "%s"' % net for net in frontier))
        lines.append('  };')
        lines.append('')
        lines.append('  always @(negedge %s.clk)' % bench)
        lines.append("    if (%s.settle == 0 && %s.rst_n === 1'b1 && (%s.off[%d] || %s.tok_drained[%d] === 1'b1) &&"
                     % (bench, bench, bench, k, bench, k))
        lines.append('        $isunknown(clamped_%d))' % k)
        lines.append('      for (int i = %d; i >= 0; i--)' % (len(frontier) - 1))
        lines.append('        if ($isunknown(clamped_%d[i])) begin' % k)
        lines.append('          %s.fail($sformatf("an unknown from slice %d passed its clamps to %%s", '
                     'clamped_names_%d[%d - i]));' % (bench, k, k, len(frontier) - 1))
        lines.append('          break;')
        lines.append('        end')
        lines.append('')
        print('slice %d: %d registers and clock gates, %d macros, %d input gates, %d outputs, %d always-on inputs behind its clamps'
              % (k, count, len(macros), len(entries), len(outputs), len(frontier)))

    lines.append('  function automatic void report(int k, int unknown, string when);')
    lines.append('    $display("slice %%0d %%s: %%0d of %d registers and clock gates unknown", k, when, unknown);' % count)
    lines.append('  endfunction')
    lines.append('')
    lines.append('  function automatic void check(int k, int unknown, string when);')
    lines.append('    report(k, unknown, when);')
    lines.append('    if (unknown != %d)' % count)
    lines.append('      %s.fail($sformatf("slice %%0d %%s: %%0d registers and clock gates are known", k, when, %d - unknown));'
                 % (bench, count))
    lines.append('  endfunction')
    lines.append('')
    lines.append('endmodule')

    with open(arguments.output, 'w') as file:
        file.write('// written by %s from %s and %s\n' % (sys.argv[0], arguments.slice_netlist, arguments.top_netlist))
        file.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
