#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.([\w$]+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
OUTPUT = re.compile(r"^\s*output\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?(\\\S+\s|[\w$]+)\s*;", re.M)
KEYWORDS = {"module", "assign", "wire", "input", "output", "inout", "reg", "supply0", "supply1"}


def parse_drop(text):
    match = re.fullmatch(r"(\w+)(?:\[(\d+):(\d+)\])?", text)
    if not match:
        raise argparse.ArgumentTypeError(f"{text}: expected NAME or NAME[MSB:LSB]")
    name, msb, lsb = match.groups()
    return name, None if msb is None else (int(msb), int(lsb))


def drop_output(module, name, bits, source):
    header = re.match(r"module\s+\S+\s*\((.*?)\);", module, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    if name not in ports:
        sys.exit(f"{source}: the top module has no port {name}")
    full = f"{name}_full"
    if re.search(r"(?<![\w$\\.])" + full + r"(?![\w$])", module):
        sys.exit(f"{source}: the name {full} is taken")

    # escaped names and instance pins keep the name
    body = module[header.end():]
    token = re.compile(r"\\\S+|(?<![\w$.])" + name + r"(?![\w$])")
    body = token.sub(lambda match: match.group(0) if match.group(0).startswith("\\") else full, body)

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?)(?:\[(\d+):(\d+)\]\s*)?" + full + r"\s*;", re.M)
    found = declaration.search(body)
    if not found or len(declaration.findall(body)) != 1:
        sys.exit(f"{source}: {name} is not declared once as an output")
    indent, _, msb, lsb = found.groups()
    if msb is None:
        msb, lsb = 0, 0
    msb, lsb = int(msb), int(lsb)
    width = f"[{msb}:{lsb}] " if found.group(3) is not None else ""
    wire = re.compile(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?" + full + r"\s*;", re.M)
    if wire.search(body):
        body = body[: found.start()] + body[found.end():]
    else:
        body = body[: found.start()] + f"{indent}wire {width}{full};" + body[found.end():]

    if bits is None:
        ports.remove(name)
        head = module[: header.start(1)] + ",\n    ".join(ports) + module[header.end(1): header.end()]
        return head + body

    # keep the bits outside the dropped range, which must lie at one end of the port
    high, low = bits
    if not (lsb <= low <= high <= msb):
        sys.exit(f"{source}: {name}[{high}:{low}] is outside [{msb}:{lsb}]")
    if high == msb and low > lsb:
        kept = (low - 1, lsb)
    elif low == lsb and high < msb:
        kept = (msb, high + 1)
    else:
        sys.exit(f"{source}: {name}[{high}:{low}] leaves no bits or lies inside the port")
    width = kept[0] - kept[1]
    end = body.rindex("endmodule")
    body = (body[:end] + f" output [{width}:0] {name};\n"
            f" assign {name} = {full}[{kept[0]}:{kept[1]}];\n" + body[end:])
    return module[: header.end()] + body


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        with opener(path, "rt") as lines:
            for line in lines:
                found = group.match(line)
                if found:
                    kind, name = found.group(1), found.group(2).strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell":
                        cell = cells[name] = {"": {}}
                    elif kind in ("pin", "bus") and cell is not None and len(stack) >= 2 \
                            and stack[-2][0] in ("cell", "bus"):
                        cell.setdefault(name, {})
                    depth = line.count("{") - line.count("}") - 1
                else:
                    depth = line.count("{") - line.count("}")
                    found = attribute.match(line)
                    if found and stack and cell is not None:
                        kind, name = stack[-1]
                        if kind == "cell":
                            cell[""][found.group(1)] = found.group(2)
                        elif kind in ("pin", "bus") and name in cell:
                            cell[name].setdefault(found.group(1), found.group(2))
                if depth > 0:
                    sys.exit(f"{path}: more than one group opens on the line {line.strip()!r}")
                for _ in range(-depth):
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None
    return cells


def net_key(text):
    return " ".join(text.split())


def net_text(key):
    return key + " " if key.startswith("\\") else key


def pin_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_key(part) for part in text[1:-1].split(",") if part.strip()]
    return [net_key(text)] if text else []


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # precedence from high to low: inversion, xor, and, or
    def factor():
        token = take()
        if token == "!":
            value = f"(1 - {factor()})"
        elif token == "(":
            value = f"({either()})"
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            value = token
        elif re.match(r"[A-Za-z_]", token):
            value = f"pins[{token!r}]"
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            value = f"(1 - {value})"
        return value

    def exclusive():
        value = factor()
        while peek() == "^":
            take()
            value = f"({value} ^ {factor()})"
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {both()})"
        return value

    expression = either()
    if position != len(tokens):
        raise ValueError(text)
    names = set(re.findall(r"[A-Za-z_][\w\[\]]*", text))
    return names, eval(f"lambda pins: {expression}")


def single_input(cell):
    inputs = [pin for pin, attributes in cell.items() if attributes.get("direction") == "input"]
    outputs = [pin for pin, attributes in cell.items() if attributes.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell[outputs[0]].get("function", "").replace(" ", "")
    if function in (inputs[0], f"({inputs[0]})"):
        return "buffer"
    if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"!({inputs[0]})", f"{inputs[0]}'"):
        return "inverter"
    return None


def combinational(cell):
    inputs = {pin for pin, attributes in cell.items() if attributes.get("direction") == "input"}
    outputs = [pin for pin, attributes in cell.items() if attributes.get("direction") == "output"]
    if len(outputs) != 1 or any(attributes.get("direction") not in ("input", "output")
                                for pin, attributes in cell.items() if pin):
        return None
    function = cell[outputs[0]].get("function")
    if not function or "three_state" in cell[outputs[0]]:
        return None
    try:
        names, evaluate = parse_function(function)
    except (ValueError, SyntaxError, IndexError):
        return None
    return (outputs[0], evaluate) if names <= inputs else None


def fold_gate_copies(module, cells, suffix, source, cone_limit=12):
    header = re.match(r"module\s+\S+\s*\((.*?)\);", module, re.S)
    body_start = header.end()
    body = module[body_start:]

    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in KEYWORDS:
            continue
        name = net_key(name)
        if name in instances:
            sys.exit(f"{source}: instance {name} appears twice")
        instances[name] = (cell, {pin: pin_nets(nets) for pin, nets in PIN.findall(pins)}, match.span())

    # net drivers: output pins of library cells, and assigns
    drivers = {}

    def add_driver(net, driver):
        if net in drivers:
            sys.exit(f"{source}: net {net} has two drivers, {drivers[net][0]} and {driver[0]}")
        drivers[net] = driver

    for name, (cell, pins, _span) in instances.items():
        library = cells.get(cell)
        if library is None:
            continue
        for pin, nets in pins.items():
            if library.get(pin, {}).get("direction") == "output":
                for net in nets:
                    add_driver(net, (name, cell, pin))
    for target, value in ASSIGN.findall(body):
        add_driver(net_key(target), ("assign", None, net_key(value)))
    outputs = {net_key(name) for name in OUTPUT.findall(body)}

    def one_input(name, pin):
        inputs = [nets for other, nets in instances[name][1].items() if other != pin]
        if len(inputs) != 1 or len(inputs[0]) != 1:
            sys.exit(f"{source}: {name} is not connected as a one-input cell")
        return inputs[0][0]

    # back from a net through buffers, and inverters where allowed, to the first other driver
    def trace(net, inverters=False):
        inversions = 0
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            name, cell, pin = drivers[net]
            if name == "assign":
                net = pin
                continue
            kind = single_input(cells[cell])
            if kind == "buffer" or (kind == "inverter" and inverters):
                net = one_input(name, pin)
                inversions += kind == "inverter"
                continue
            break
        return net, inversions % 2

    # The router's repair may rebuild a copy's enable from the same nets in other gates. Such an enable
    # is compared with the original's by truth table over the first nets that both cones reach, which
    # are taken as free, so a cone that rests on any other net is never found equal.
    def expand(net):
        net = trace(net)[0]
        if net not in drivers or drivers[net][0] == "assign":
            return None
        name, cell, pin = drivers[net]
        found = combinational(cells[cell])
        if not found or found[0] != pin:
            return None
        pins = instances[name][1]
        inputs = {}
        for other, nets in pins.items():
            if other != pin:
                if len(nets) != 1:
                    return None
                inputs[other] = trace(nets[0])[0]
        return found[1], inputs

    def cone(root, depth=4):
        nets = set()
        frontier = [trace(root)[0]]
        for _ in range(depth):
            following = []
            for net in frontier:
                if net in nets:
                    continue
                nets.add(net)
                found = expand(net)
                if found:
                    following.extend(found[1].values())
            frontier = following
        return nets | set(frontier)

    def same_function(first, second):
        common = cone(first) & cone(second)
        leaves = set()

        def build(net, path):
            net = trace(net)[0]
            if net in common:
                leaves.add(net)
                return lambda values: values[net]
            found = expand(net)
            if not found or len(path) > 8 or net in path:
                return None
            evaluate, inputs = found
            parts = {pin: build(other, path | {net}) for pin, other in inputs.items()}
            if any(part is None for part in parts.values()):
                return None
            return lambda values: evaluate({pin: part(values) for pin, part in parts.items()})

        left = build(first, frozenset())
        right = build(second, frozenset())
        if left is None or right is None or not leaves or len(leaves) > cone_limit:
            return False
        order = sorted(leaves)
        for value in range(1 << len(order)):
            values = {net: (value >> bit) & 1 for bit, net in enumerate(order)}
            if left(values) != right(values):
                return False
        return True

    def gate_pins(cell):
        library = cells.get(cell, {})
        kind = library.get("", {}).get("clock_gating_integrated_cell")
        if not kind:
            return None
        roles = {}
        for pin, attributes in library.items():
            for role in ("clock", "out", "enable", "test"):
                if attributes.get(f"clock_gate_{role}_pin") == "true":
                    roles[pin] = role
        return kind, tuple(sorted(roles.items()))

    pattern = re.compile(r"(.*)" + suffix)
    copies = {}
    for name, (cell, pins, span) in instances.items():
        found = pattern.fullmatch(name)
        if found and gate_pins(cell):
            copies.setdefault(found.group(1), []).append(name)

    problems = []
    lines = []
    folded = []
    for original, names in sorted(copies.items()):
        if original not in instances or not gate_pins(instances[original][0]):
            problems.append(f"{names[0]}: no clock gate {original} to fold it onto")
            continue
        cell, connections, _span = instances[original]
        kind, roles = gate_pins(cell)
        roles = dict(roles)
        out_pin = [pin for pin, role in roles.items() if role == "out"]
        clock_pin = [pin for pin, role in roles.items() if role == "clock"]
        controls = sorted(pin for pin, role in roles.items() if role in ("enable", "test"))
        if len(out_pin) != 1 or len(clock_pin) != 1 or set(roles) != set(out_pin + clock_pin + controls):
            problems.append(f"{original}: {cell} has no single clock, output and control pins")
            continue
        out_pin, clock_pin = out_pin[0], clock_pin[0]

        def net_on(gate, pin):
            nets = instances[gate][1].get(pin, [])
            return nets[0] if len(nets) == 1 else None

        if any(net_on(original, pin) is None for pin in roles):
            problems.append(f"{original}: a pin is not connected to one net")
            continue
        clock = trace(net_on(original, clock_pin), inverters=True)
        rebuilt = 0
        details = []
        for name in sorted(names):
            if gate_pins(instances[name][0]) != (kind, tuple(sorted(roles.items()))):
                problems.append(f"{name}: {instances[name][0]} is not the same kind of clock gate as {cell}")
                continue
            if any(net_on(name, pin) is None for pin in roles):
                problems.append(f"{name}: a pin is not connected to one net")
                continue
            if net_on(name, out_pin) in outputs or net_on(name, out_pin) == net_on(original, out_pin):
                problems.append(f"{name}: pin {out_pin} drives a port or the net of {original}")
                continue
            copy_clock = trace(net_on(name, clock_pin), inverters=True)
            if copy_clock != clock:
                problems.append(f"{name}: pin {clock_pin} comes from {copy_clock[0]} through "
                                f"{'an odd' if copy_clock[1] else 'an even'} number of inverters, {original}'s "
                                f"from {clock[0]} through {'an odd' if clock[1] else 'an even'} number")
                continue
            unlike = []
            for pin in controls:
                root = trace(net_on(name, pin))[0]
                original_root = trace(net_on(original, pin))[0]
                if root == original_root:
                    continue
                if same_function(root, original_root):
                    rebuilt += 1
                    details.append(f"  {name}: {pin} from {root}, the same function as {original_root}")
                    continue
                unlike.append(f"pin {pin} comes from {root} through buffers, {original}'s from {original_root}, "
                              f"and no small cone shows them equal")
            if unlike:
                problems.append(f"{name}: " + "; ".join(unlike))
                continue
            folded.append((name, net_on(name, out_pin), net_on(original, out_pin)))
        lines.append(f"{original} ({cell}): {len(names)} copies, {rebuilt} with a control pin rebuilt by the router")
        lines.extend(details)

    if problems:
        for problem in problems:
            print(f"{source}: {problem}", file=sys.stderr)
        sys.exit(f"{source}: {len(problems)} clock gate copies can't be folded onto their originals")

    # each copy is removed and its clock net is driven from the gate that it copies
    spans = sorted(instances[name][2] for name, _, _ in folded)
    pieces = []
    last = 0
    for start, end in spans:
        pieces.append(body[last:start])
        last = end
    end = body.rindex("endmodule")
    if last > end:
        sys.exit(f"{source}: an instance runs past endmodule")
    pieces.append(body[last:end])
    pieces.append("".join(f" assign {net_text(net)} = {net_text(target)};\n" for _, net, target in folded))
    pieces.append(body[end:])
    return module[:body_start] + "".join(pieces), lines, len(folded)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-output", action="append", default=[], type=parse_drop, dest="drops")
    parser.add_argument("--fold-copies", metavar="SUFFIX",
                        help="fold clock gates named ORIGINAL plus this pattern back onto ORIGINAL")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--fold-report")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(r"^\s*module\s+" + re.escape(args.top) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"{args.netlist}: no module {args.top}")
    start = text.index("module", start.start())
    end = text.index("endmodule", start)
    module = text[start:end + len("endmodule")]
    if args.fold_copies:
        if not args.liberty or not args.fold_report:
            sys.exit("--fold-copies needs --liberty and --fold-report")
        module, lines, count = fold_gate_copies(module, read_liberty(args.liberty), args.fold_copies, args.netlist)
        with open(args.fold_report, "w") as report:
            report.write("\n".join(lines) + "\n")
        print(f"{args.netlist}: {count} clock gate copies folded onto their originals")
    for name, bits in args.drops:
        module = drop_output(module, name, bits, args.netlist)

    with open(args.out, "w") as out:
        out.write(text[:start] + module + text[end + len("endmodule"):])


if __name__ == "__main__":
    main()
