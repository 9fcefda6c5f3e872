#!/usr/bin/env python3

import argparse
import re
import sys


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-output", action="append", default=[], type=parse_drop, dest="drops")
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
    for name, bits in args.drops:
        module = drop_output(module, name, bits, args.netlist)

    with open(args.out, "w") as out:
        out.write(text[:start] + module + text[end + len("endmodule"):])


if __name__ == "__main__":
    main()
