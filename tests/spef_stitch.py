#!/usr/bin/env python3
"""Join each net that crosses a hardened block's edge into one SPEF net, for flat timing."""

import argparse
import pathlib
import re
import sys

HEADER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
MATCHING_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class Failure(Exception):
    pass


class Net:
    def __init__(self, token, total, line):
        self.token = token
        self.total = total
        self.line = line
        self.conn = []
        self.caps = []
        self.res = []


class Spef:
    """One SPEF file, held as its header, name map, ports and nets."""

    def __init__(self, path):
        self.path = path
        self.header = {}
        self.header_lines = []
        self.name_map = {}
        self.ports = {}
        self.port_lines = []
        self.nets = []
        self.read()
        self.divider = self.header["*DIVIDER"]
        self.delimiter = self.header["*DELIMITER"]
        self.design = self.header["*DESIGN"].strip('"')

    def fail(self, number, text):
        raise Failure(f"{self.path}:{number}: {text}")

    def read(self):
        if not self.path.is_file():
            raise Failure(f"missing file {self.path}")
        section = "header"
        net = None
        with open(self.path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    continue
                key = fields[0]

                # Sections
                if key == "*NAME_MAP" and section == "header":
                    section = "name_map"
                    continue
                if key == "*PORTS" and section in ("header", "name_map"):
                    section = "ports"
                    continue
                if key == "*D_NET":
                    if net is not None or len(fields) != 3 or not NUMBER.match(fields[2]):
                        self.fail(number, f"line not understood: {line.strip()}")
                    net = Net(fields[1], float(fields[2]), number)
                    section = "conn"
                    continue
                if key in ("*CONN", "*CAP", "*RES") and net is not None:
                    section = key[1:].lower()
                    continue
                if key == "*END" and net is not None:
                    self.nets.append(net)
                    net = None
                    section = "nets"
                    continue

                # Entries
                if section == "header" and key in HEADER_KEYS:
                    self.header[key] = line.split(None, 1)[1].strip() if len(fields) > 1 else ""
                    self.header_lines.append(line)
                elif section == "name_map" and key.startswith("*") and len(fields) == 2:
                    self.name_map[key] = fields[1]
                elif section == "ports" and not key.startswith("*") and len(fields) >= 2:
                    self.ports[key] = fields[1]
                    self.port_lines.append(line)
                elif section == "conn" and key in ("*P", "*I") and len(fields) >= 3:
                    net.conn.append(fields)
                elif section == "cap" and entry_ok(fields, (3, 4)):
                    net.caps.append(fields[1:])
                elif section == "res" and entry_ok(fields, (4,)):
                    net.res.append(fields[1:])
                else:
                    self.fail(number, f"line not understood: {line.strip()}")
        if net is not None:
            self.fail(net.line, f"net {net.token} has no *END")
        for key in ("*DESIGN", "*DIVIDER", "*DELIMITER", "*C_UNIT", "*R_UNIT"):
            if key not in self.header:
                raise Failure(f"{self.path}: no {key} line")
        if not self.nets:
            raise Failure(f"{self.path}: no *D_NET")

    def name(self, token):
        if token.startswith("*"):
            if token not in self.name_map:
                raise Failure(f"{self.path}: no name map entry for {token}")
            return self.name_map[token]
        return token

    def split(self, node):
        """A node as (name token, suffix), the suffix None for a top-level port."""
        if self.delimiter in node:
            token, suffix = node.rsplit(self.delimiter, 1)
            return token, suffix
        return node, None


def entry_ok(fields, lengths):
    return (len(fields) in lengths and fields[0].isdigit() and NUMBER.match(fields[-1])
            and not any(NUMBER.match(node) for node in fields[1:-1]))


def node_id(net, node, delimiter):
    token, _, suffix = node.rpartition(delimiter)
    if token == net.token and suffix.isdigit():
        return int(suffix)
    return 0


def stitch(top, block, top_out, block_out):
    for key in MATCHING_KEYS:
        if top.header.get(key) != block.header.get(key):
            raise Failure(f"{key} differs: {top.header.get(key)} in {top.path}, "
                          f"{block.header.get(key)} in {block.path}")
    divider = top.divider
    delimiter = top.delimiter

    # Block's own nets at its ports
    port_net = {}
    for net in block.nets:
        ports = [entry[1] for entry in net.conn if entry[0] == "*P"]
        if len(ports) > 1:
            raise Failure(f"{block.path}:{net.line}: net {block.name(net.token)} reaches "
                          f"{len(ports)} ports ({', '.join(ports)}), which cannot be joined")
        if ports:
            port = ports[0]
            if port not in block.ports:
                raise Failure(f"{block.path}:{net.line}: port {port} is not in *PORTS")
            nodes = {node for resistor in net.res for node in resistor[:2]}
            if port not in nodes and net.res:
                raise Failure(f"{block.path}:{net.line}: net {block.name(net.token)} has no port "
                              f"node {port} in its *RES")
            port_net[port] = net
    for port in block.ports:
        if port not in port_net:
            raise Failure(f"{block.path}: port {port} has no net")

    # Copies of the block and the top net at each of their pins
    copies = {}
    for net in top.nets:
        for entry in net.conn:
            if entry[0] != "*I" or "*D" not in entry or entry[entry.index("*D") + 1] != block.design:
                continue
            token, pin = top.split(entry[1])
            if pin is None:
                raise Failure(f"{top.path}:{net.line}: {entry[1]} is not an instance pin")
            if pin not in block.ports:
                raise Failure(f"{top.path}:{net.line}: {top.name(token)}{delimiter}{pin} is no "
                              f"port of {block.design}")
            pins = copies.setdefault(top.name(token), {})
            if pin in pins:
                raise Failure(f"{top.path}:{net.line}: {top.name(token)}{delimiter}{pin} is on two nets")
            nodes = {node for resistor in net.res for node in resistor[:2]}
            if entry[1] not in nodes:
                raise Failure(f"{top.path}:{net.line}: net {top.name(net.token)} has no node for "
                              f"{top.name(token)}{delimiter}{pin} in its *RES")
            pins[pin] = (net, entry[1])
    if not copies:
        raise Failure(f"{top.path}: no instance of {block.design}")
    for copy, pins in sorted(copies.items()):
        missing = sorted(set(block.ports) - set(pins))
        if missing:
            raise Failure(f"{top.path}: no net reaches {copy}{delimiter}{missing[0]} "
                          f"({len(missing)} pins of {copy} are missing)")

    # Node numbers of each part inside the joined net, after those of the top's part
    def last_id(net):
        return max([node_id(net, node, delimiter) for cap in net.caps for node in cap[:-1]]
                   + [node_id(net, node, delimiter) for res in net.res for node in res[:2]] + [0])

    parts = {}
    for copy, pins in sorted(copies.items()):
        for port, (net, _) in sorted(pins.items()):
            parts.setdefault(net.token, []).append((copy, port_net[port]))
    next_id = {net.token: last_id(net) for net in top.nets if net.token in parts}
    offsets = {}
    for token, copy_parts in parts.items():
        for copy, part in copy_parts:
            offsets[(copy, part.token)] = (token, next_id[token])
            next_id[token] += last_id(part)

    # Names inside a copy, added to the top's name map
    top_tokens = {name: token for token, name in top.name_map.items()}
    next_index = max([int(token[1:]) for token in top.name_map] + [0]) + 1
    added = {}

    def path_token(copy, token):
        nonlocal next_index
        name = f"{copy}{divider}{block.name(token)}"
        if name in top_tokens:
            return top_tokens[name]
        if name not in added:
            added[name] = f"*{next_index}"
            next_index += 1
        return added[name]

    boundary = {net.token for net in port_net.values()}

    def rename(copy, node):
        token, suffix = block.split(node)
        if suffix is None:
            if token not in block.ports:
                raise Failure(f"{block.path}: node {node} is no port of {block.design}")
            return copies[copy][token][1]
        if token in boundary and suffix.isdigit():
            top_token, offset = offsets[(copy, token)]
            return f"{top_token}{delimiter}{int(suffix) + offset}"
        return f"{path_token(copy, token)}{delimiter}{suffix}"

    # Joined nets
    joined = {}
    expected = {}
    summary = {copy: [0, 0.0, 0] for copy in copies}
    for net in top.nets:
        if net.token not in parts:
            continue
        conn = list(net.conn)
        caps = list(net.caps)
        res = list(net.res)
        total = net.total
        for copy, part in parts[net.token]:
            for entry in part.conn:
                if entry[0] == "*I":
                    conn.append(["*I", rename(copy, entry[1])] + entry[2:])
            # A coupling capacitor at one of the copy's cell pins goes to ground at that pin.
            # OpenSTA takes such a pin to be on the copy's own net, not on the joined net,
            # and would drop the capacitor.
            pins = {entry[1] for entry in part.conn if entry[0] == "*I"}
            for cap in part.caps:
                if len(cap) == 3 and (cap[0] in pins) != (cap[1] in pins):
                    pin = cap[0] if cap[0] in pins else cap[1]
                    caps.append([rename(copy, pin), cap[-1]])
                    summary[copy][2] += 1
                else:
                    caps.append([rename(copy, node) for node in cap[:-1]] + [cap[-1]])
            for resistor in part.res:
                res.append([rename(copy, resistor[0]), rename(copy, resistor[1]), resistor[2]])
            total += part.total
            summary[copy][0] += 1
            summary[copy][1] += part.total
        joined[net.token] = (total, conn, caps, res)
        expected[net.token] = (total, sum(float(cap[-1]) for cap in net.caps)
                               + sum(float(cap[-1]) for _, part in parts[net.token] for cap in part.caps))

    # Top with the joined nets
    with open(top_out, "w") as stream:
        stream.writelines(top.header_lines)
        stream.write("\n*NAME_MAP\n")
        for token, name in top.name_map.items():
            stream.write(f"{token} {name}\n")
        for name, token in added.items():
            stream.write(f"{token} {name}\n")
        stream.write("\n*PORTS\n")
        stream.writelines(top.port_lines)
        for net in top.nets:
            if net.token in joined:
                total, conn, caps, res = joined[net.token]
            else:
                total, conn, caps, res = net.total, net.conn, net.caps, net.res
            write_net(stream, net.token, total, conn, caps, res)

    # Block without its boundary nets, read once for each copy
    with open(block_out, "w") as stream:
        stream.writelines(block.header_lines)
        stream.write("\n*NAME_MAP\n")
        for token, name in block.name_map.items():
            stream.write(f"{token} {name}\n")
        stream.write("\n*PORTS\n")
        stream.writelines(block.port_lines)
        for net in block.nets:
            if net.token not in boundary:
                write_net(stream, net.token, net.total, net.conn, net.caps, net.res)

    # Summary
    unit = top.header["*C_UNIT"].split()
    scale = float(unit[0]) * {"PF": 1e3, "FF": 1.0}.get(unit[1].upper(), 0.0)
    if not scale:
        raise Failure(f"{top.path}: capacitance unit {top.header['*C_UNIT']} not understood")
    print(f"{top.path}: {len(top.nets)} nets, {len(joined)} of them joined with {block.design}'s part")
    print(f"{block.path}: {len(block.nets)} nets, {len(boundary)} at its ports left to the top")
    print(f"{'copy':<12} {'nets':>6} {'added fF':>10} {'grounded':>9}")
    for copy, (count, cap, grounded) in sorted(summary.items()):
        print(f"{copy:<12} {count:>6} {cap * scale:>10.2f} {grounded:>9}")
    print(f"{'all':<12} {sum(item[0] for item in summary.values()):>6} "
          f"{sum(item[1] for item in summary.values()) * scale:>10.2f} "
          f"{sum(item[2] for item in summary.values()):>9}")
    print(f"{len(added)} names added to the top's name map")
    return expected, len(block.nets) - len(boundary)


def verify(top_out, block_out, expected, block_nets):
    """Read both files back and check each joined net's capacitance against its parts."""
    top = Spef(top_out)
    for net in top.nets:
        if net.token not in expected:
            continue
        total, cap_sum = expected.pop(net.token)
        written = sum(float(cap[-1]) for cap in net.caps)
        if abs(net.total - total) > 1e-6 * total or abs(written - cap_sum) > 1e-6 * cap_sum:
            raise Failure(f"{top_out}:{net.line}: net {top.name(net.token)} holds {net.total:.6g} "
                          f"({written:.6g} in *CAP), its parts {total:.6g} ({cap_sum:.6g})")
    if expected:
        raise Failure(f"{top_out}: {len(expected)} joined nets were not written")
    block = Spef(block_out)
    if len(block.nets) != block_nets:
        raise Failure(f"{block_out}: {len(block.nets)} nets written, {block_nets} expected")


def write_net(stream, token, total, conn, caps, res):
    stream.write(f"\n*D_NET {token} {total:.9g}\n*CONN\n")
    for entry in conn:
        stream.write(" ".join(entry) + "\n")
    stream.write("*CAP\n")
    for number, cap in enumerate(caps, 1):
        stream.write(f"{number} {' '.join(cap)}\n")
    stream.write("*RES\n")
    for number, resistor in enumerate(res, 1):
        stream.write(f"{number} {' '.join(resistor)}\n")
    stream.write("*END\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=pathlib.Path, required=True, help="SPEF of the top level")
    parser.add_argument("--block", type=pathlib.Path, required=True, help="SPEF of the hardened block")
    parser.add_argument("--top-out", type=pathlib.Path, required=True)
    parser.add_argument("--block-out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    try:
        top = Spef(args.top)
        block = Spef(args.block)
        args.top_out.parent.mkdir(parents=True, exist_ok=True)
        args.block_out.parent.mkdir(parents=True, exist_ok=True)
        top_part = args.top_out.with_suffix(".part")
        block_part = args.block_out.with_suffix(".part")
        expected, block_nets = stitch(top, block, top_part, block_part)
        verify(top_part, block_part, expected, block_nets)
    except Failure as failure:
        print(f"spef stitch: {failure}", file=sys.stderr)
        return 1
    top_part.rename(args.top_out)
    block_part.rename(args.block_out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
