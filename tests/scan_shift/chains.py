#!/usr/bin/env python3
"""Scan chains of a final netlist, traced from scan_in to scan_out: length and output polarity."""

import argparse
import itertools
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF")
INVERTER = re.compile(r"^(CK)?INV")
BUFFER = re.compile(r"^(BUF|HB\d)")
SPARE = re.compile(r"^spare_")
CONSTANTS = itertools.count()


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared vector, most significant first."""
        if name not in self.width:
            return [name]
        msb, lsb = self.width[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def parse_expression(tokens, module):
    """Bit names of a connection expression, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits, part = [], []
        depth = 0
        for token in tokens[1:-1]:
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            if token == "," and depth == 0:
                bits += parse_expression(part, module)
                part = []
            else:
                part.append(token)
        return bits + parse_expression(part, module)
    if re.match(r"\d+'", tokens[0]):
        # Each constant bit is a net of its own, so that tied pins never look connected.
        size = int(tokens[0].split("'")[0])
        return [f"constant {next(CONSTANTS)}" for _ in range(size)]
    name = unescape(tokens[0])
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if len(tokens) == 1:
        return module.bits(name)
    raise NetlistError(f"{module.name}: connection {' '.join(tokens)} not understood")


def parse_range(tokens):
    if tokens and tokens[0] == "[":
        close = tokens.index("]")
        msb, lsb = int(tokens[1]), int(tokens[3])
        return (msb, lsb), tokens[close + 1:]
    return None, tokens


def parse_netlist(path, modules):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            modules[module.name] = module
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
        if tokens[0] == "module":
            module = Module(unescape(tokens[1]))
            module.ports = [unescape(token) for token in tokens[2:] if token not in "(),"]
            continue
        if module is None:
            raise NetlistError(f"{path}: text outside a module: {' '.join(tokens[:4])}")
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire"):
            width, names = parse_range(tokens[1:])
            for name in (unescape(token) for token in names if token != ","):
                if width:
                    module.width[name] = width
                if keyword != "wire":
                    module.direction[name] = keyword
        elif keyword == "assign":
            equal = tokens.index("=")
            targets = parse_expression(tokens[1:equal], module)
            sources = parse_expression(tokens[equal + 1:], module)
            if len(targets) != len(sources):
                raise NetlistError(f"{module.name}: assign of unequal widths")
            module.assigns += list(zip(targets, sources))
        else:
            cell, name = tokens[0], unescape(tokens[1])
            pins = {}
            position = 3
            while position < len(tokens):
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    depth, end = 0, position + 2
                    for end in range(position + 2, len(tokens)):
                        if tokens[end] == "(":
                            depth += 1
                        elif tokens[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                    pins[pin] = tokens[position + 3:end]
                    position = end + 1
                else:
                    position += 1
            module.instances.append((cell, name, pins))
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.blocks = {}

    def block_chains(self, name):
        if name not in self.blocks:
            self.blocks[name] = self.trace_module(name)
        return self.blocks[name]

    def trace_module(self, name):
        module = self.modules[name]
        loads = {}
        for cell, instance, pins in module.instances:
            inner = self.modules.get(cell)
            for pin, expression in pins.items():
                bits = parse_expression(expression, module)
                if inner is not None:
                    port_bits = inner.bits(pin)
                    if len(port_bits) != len(bits):
                        raise NetlistError(f"{name}: {instance}.{pin} has {len(bits)} bits, port has {len(port_bits)}")
                    for port_bit, net in zip(port_bits, bits):
                        loads.setdefault(net, []).append((cell, instance, port_bit, pins))
                elif len(bits) == 1:
                    loads.setdefault(bits[0], []).append((cell, instance, pin, pins))
        for target, source in module.assigns:
            loads.setdefault(source, []).append(("assign", target, "", {}))

        scan_in = [bit for port in module.ports if port == "scan_in" for bit in reversed(module.bits(port))]
        scan_out = {bit for port in module.ports if port == "scan_out" for bit in module.bits(port)}
        if not scan_in:
            raise NetlistError(f"{name} has no scan_in port")

        def net_of(pins, pin, instance):
            bits = parse_expression(pins.get(pin, []), module)
            if len(bits) != 1:
                raise NetlistError(f"{name}: {instance}.{pin} is unconnected")
            return bits[0]

        def next_stop(net, inverted):
            """Scan loads reached from a net through buffers and inverters."""
            stops = []
            pending = [(net, inverted)]
            seen = set()
            while pending:
                net, inverted = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net in scan_out:
                    stops.append(("out", net, inverted))
                for cell, instance, pin, pins in loads.get(net, []):
                    if cell == "assign":
                        pending.append((instance, inverted))
                    elif cell in self.modules and pin.startswith("scan_in["):
                        stops.append(("block", (cell, instance, pin, pins), inverted))
                    elif SCAN_FLOP.match(cell) and pin == "SI":
                        stops.append(("flop", (instance, pins), inverted))
                    elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                        pending.append((net_of(pins, "Y", instance), inverted ^ bool(INVERTER.match(cell))))
            return stops

        flops_on_chains = set()
        chains = {}
        for start in scan_in:
            length, inverted, net, path = 0, False, start, []
            while True:
                stops = next_stop(net, inverted)
                if len(stops) != 1:
                    where = f"after {path[-1]}" if path else f"at {start}"
                    problem = "ends nowhere" if not stops else f"forks into {len(stops)} scan loads"
                    raise NetlistError(f"{name}: chain from {start} {problem} {where}")
                kind, stop, inverted = stops[0]
                if kind == "out":
                    if length == 0:
                        raise NetlistError(f"{name}: {start} reaches {stop} without a scan flop")
                    chains[start] = {"out": stop, "length": length, "inverted": inverted}
                    break
                if kind == "flop":
                    instance, pins = stop
                    if instance in flops_on_chains:
                        raise NetlistError(f"{name}: scan flop {instance} is on two chains or a loop")
                    flops_on_chains.add(instance)
                    length += 1
                    inverted = not inverted
                    path.append(instance)
                    net = net_of(pins, "QN", instance)
                else:
                    cell, instance, pin, pins = stop
                    inner = self.block_chains(cell)[pin]
                    length += inner["length"]
                    inverted ^= inner["inverted"]
                    path.append(f"{instance}/{pin}")
                    net = self.block_output(module, cell, instance, pins, inner["out"])
        # Spare flops stay off the chains, with SI and SE tied low.
        unchained = [instance for cell, instance, _ in module.instances
                     if SCAN_FLOP.match(cell) and instance not in flops_on_chains and not SPARE.match(instance)]
        if unchained:
            raise NetlistError(f"{name}: {len(unchained)} scan flops on no chain, such as {unchained[0]}")
        outputs = [chain["out"] for chain in chains.values()]
        if len(set(outputs)) != len(outputs):
            raise NetlistError(f"{name}: two chains end at one scan_out bit")
        return chains

    def block_output(self, module, cell, instance, pins, port_bit):
        port = port_bit.split("[")[0]
        bits = parse_expression(pins.get(port, []), module)
        port_bits = self.modules[cell].bits(port)
        if len(bits) != len(port_bits):
            raise NetlistError(f"{module.name}: {instance}.{port} is not fully connected")
        return bits[port_bits.index(port_bit)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--include", required=True, type=pathlib.Path,
                        help="SystemVerilog include to write")
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = {}
    try:
        for netlist in args.netlists:
            parse_netlist(netlist, modules)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {' '.join(args.netlists)}")
        chains = Tracer(modules).trace_module(args.top)
    except (NetlistError, OSError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1

    ordered = [chains[bit] for bit in sorted(chains, key=lambda bit: int(bit.split("[")[1][:-1]))]
    for index, chain in enumerate(ordered):
        if chain["out"] != f"scan_out[{index}]":
            print(f"scan chains: scan_in[{index}] ends at {chain['out']}", file=sys.stderr)
            return 1

    lengths = [chain["length"] for chain in ordered]
    inverted = [int(chain["inverted"]) for chain in ordered]
    args.include.parent.mkdir(parents=True, exist_ok=True)
    args.include.write_text(
        f"localparam int CHAINS = {len(ordered)};\n"
        f"localparam int LONGEST = {max(lengths)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{', '.join(map(str, inverted))}}};\n")

    lines = [f"{'chain':>5} {'flops':>6} {'output':>9}"]
    for index, chain in enumerate(ordered):
        lines.append(f"{index:>5} {chain['length']:>6} {'inverted' if chain['inverted'] else 'true':>9}")
    lines.append(f"{len(ordered)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain")
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
