#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8
KEYWORDS = {"input", "output", "inout", "wire", "logic", "reg", "signed"}
PORT_NAMES = {
    "pdc_slice": ("w_scan_in", "e_scan_out"),
    "pdc_cache": ("scan_in", "scan_out"),
}


class ChainError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def modules(text):
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
        yield match.group(1), match.group(2)


def split_top(text, separator):
    # Commas inside braces and parentheses do not separate.
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return re.sub(r"\s+", "", token)


def port_directions(body):
    # The memory models declare ports in ANSI headers, Yosys and OpenROAD in
    # separate statements, and both are read here.
    directions = {}
    widths = {}
    pattern = r"\b(input|output|inout)\b((?:\s*(?:wire|logic|reg|signed))*)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;()]*)"
    for match in re.finditer(pattern, body):
        direction = match.group(1)
        width = abs(int(match.group(4)) - int(match.group(5))) + 1 if match.group(3) else 0
        for name in match.group(6).split(","):
            words = name.split()
            if not words or words[0] in KEYWORDS:
                break
            port = net_name(words[0])
            directions[port] = direction
            widths[port] = width
    return directions, widths


def read_cell_directions(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for name, body in modules(text):
            cells[net_name(name)] = port_directions(body)
    return cells


def expand(expression, width):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = [net_name(part) for part in split_top(expression.strip("{}"), ",")]
    elif width > 1:
        base = net_name(expression)
        bits = [f"{base}[{index}]" for index in range(width - 1, -1, -1)]
    else:
        bits = [net_name(expression)] if expression else []
    if width and len(bits) != width:
        raise ChainError(f"{len(bits)} bits for a {width}-bit pin: {expression[:60]}")
    return bits


def read_netlist(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    netlist = {}
    for name, body in modules(text):
        directions, widths = port_directions(body)
        instances = []
        for statement in body.split(";"):
            match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$",
                             statement, re.S)
            if not match or match.group(1) in KEYWORDS | {"assign"}:
                continue
            pins = {}
            for connection in split_top(match.group(3), ","):
                pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                if pin:
                    pins[pin.group(1)] = pin.group(2)
            instances.append((net_name(match.group(1)), net_name(match.group(2)), pins))
        netlist[net_name(name)] = (directions, widths, instances)
    return netlist


def trace_level(top, netlist, cells, lower_chains):
    directions, _, instances = netlist[top]
    scan_in, scan_out = PORT_NAMES[top]
    known = dict(cells)
    known.update({name: netlist[name][:2] for name in lower_chains})

    # NET DRIVERS
    drivers = {}
    pins_of = {}
    for cell, instance, pins in instances:
        if cell not in known:
            raise ChainError(f"no model for cell {cell} ({instance})")
        pin_directions, pin_widths = known[cell]
        bits = {}
        for pin, expression in pins.items():
            width = pin_widths.get(pin, 0)
            nets = expand(expression, width)
            if width:
                for index, net in enumerate(nets):
                    bits[f"{pin}[{width - 1 - index}]"] = net
            elif nets:
                bits[pin] = nets[0]
        pins_of[instance] = (cell, bits)
        for pin, net in bits.items():
            if pin_directions.get(re.sub(r"\[\d+\]$", "", pin)) == "output":
                if net in drivers:
                    raise ChainError(f"net {net} has two drivers")
                drivers[net] = (instance, pin)

    scan_flops = sum(1 for cell, _, _ in instances if cell.startswith("SDFH"))

    # CHAINS, FROM THE OUTPUT BACK
    chains = []
    orders = []
    in_chains = set()
    for chain in range(CHAINS):
        start = f"{scan_in}[{chain}]"
        net = f"{scan_out}[{chain}]"
        length = 0
        inverted = 0
        steps = 0
        stages = []
        while net != start:
            steps += 1
            if steps > 1000000 or net not in drivers:
                raise ChainError(f"chain {chain}: net {net} is not driven from {start}")
            instance, pin = drivers[net]
            cell, bits = pins_of[instance]
            if cell.startswith("SDFH") and pin == "QN":
                if instance in in_chains:
                    raise ChainError(f"chain {chain}: {instance} is passed twice")
                in_chains.add(instance)
                length += 1
                inverted ^= 1
                stages.append(f"{instance} {cell}")
                net = bits["SI"]
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                net = bits["A"]
            elif cell.startswith("INV") and pin == "Y":
                inverted ^= 1
                stages.append(f"{instance} {cell} (inverter)")
                net = bits["A"]
            elif cell in lower_chains and pin == f"e_scan_out[{chain}]":
                lower_length, lower_inverted = lower_chains[cell][chain]
                length += lower_length
                inverted ^= lower_inverted
                stages.append(f"{instance} {cell} chain {chain} ({lower_length} flops)")
                net = bits[f"w_scan_in[{chain}]"]
            else:
                raise ChainError(f"chain {chain}: {cell} {instance} pin {pin} is not a scan stage")
        chains.append((length, inverted))
        orders.append(list(reversed(stages)))

    if len(in_chains) != scan_flops:
        raise ChainError(f"{top}: {len(in_chains)} of {scan_flops} scan flops are in a chain")
    return chains, scan_flops, orders


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True, choices=sorted(PORT_NAMES))
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--order", help="also write each chain's stages from scan input to scan output")
    options = parser.parse_args()

    cells = read_cell_directions(options.cells)
    netlist = {}
    for path in options.netlist:
        netlist.update(read_netlist(path))

    # Each level counts its own flops. A copy of a lower level stands in the
    # chain with the length and inversion found for that level.
    lower_chains = {}
    order_lines = ["# Generated by scripts/scan_chains.py from the netlists of the newest databases.",
                   "# Stages run from the scan input to the scan output. Buffers are left out."]
    levels = ["pdc_slice", "pdc_cache"] if options.top == "pdc_cache" else ["pdc_slice"]
    for level in levels:
        if level not in netlist:
            raise ChainError(f"no module {level} in the netlists")
        chains, scan_flops, orders = trace_level(level, netlist, cells, lower_chains)
        for chain, (length, inverted) in enumerate(chains):
            summary = f"{level} chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}"
            print(summary)
            order_lines.append(summary)
            order_lines.extend(f"  {stage}" for stage in orders[chain])
        print(f"{level}: {scan_flops} own scan flops, all in chains")
        lower_chains[level] = chains

    if options.order:
        with open(options.order, "w") as handle:
            handle.write("\n".join(order_lines) + "\n")

    with open(options.plusargs, "w") as handle:
        for chain, (length, inverted) in enumerate(lower_chains[options.top]):
            handle.write(f"+length{chain}={length} +inverted{chain}={inverted}\n")


if __name__ == "__main__":
    try:
        main()
    except (ChainError, OSError) as error:
        print(f"FAIL scan chain trace: {error}")
        sys.exit(1)
