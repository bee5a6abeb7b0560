#!/usr/bin/env python3
"""Write one flat SPEF for the top and its tile copies."""

import argparse
import os
import re
import sys
import time

# node ids on nets stitched across a tile boundary
PIECE_STRIDE = 10000
PORT_BASE = 200000
PORT_STRIDE = 1000

# name map indices
FIRST_NEW_TOP_INDEX = 500000
COPY_STRIDE = 1000000

VERILOG_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[.(){},\[\]:]")
SPEF_SPECIAL = re.compile(r"([^A-Za-z0-9_/])")
SECTIONS = ("*CONN", "*CAP", "*RES")


class FlatError(Exception):
    pass


def spef_name(name):
    return SPEF_SPECIAL.sub(r"\\\1", name)


def redivide(name, divider):
    """Rewrite a SPEF name for the "/" divider."""
    return re.sub(r"\\.|/|" + re.escape(divider),
                  lambda match: {"/": "\\/", divider: "/"}.get(
                      match.group(0), match.group(0)),
                  name)


def natural(name):
    return [int(part) if part.isdigit() else part
            for part in re.split(r"(\d+)", name)]


def read_module(path, module):
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"^module\s+{re.escape(module)}\b.*?^endmodule", text,
                      re.M | re.S)
    if not match:
        raise FlatError(f"{path}: no module {module}")
    return match.group(0)


def bus_ranges(module):
    ranges = {}
    for msb, lsb, names in re.findall(
            r"^\s*(?:input|output|inout|wire)\s*\[(\d+):(\d+)\]\s*([^;]+);",
            module, re.M):
        step = -1 if int(msb) >= int(lsb) else 1
        for name in names.replace(",", " ").split():
            ranges[name] = list(range(int(msb), int(lsb) + step, step))
    return ranges


def read_tile_ports(path, cell):
    """Bit names of every tile port, in declaration order."""
    module = read_module(path, cell)
    ranges = bus_ranges(module)
    ports = {}
    for names in re.findall(
            r"^\s*(?:input|output|inout)\s*(?:\[\d+:\d+\]\s*)?([^;]+);",
            module, re.M):
        for name in names.replace(",", " ").split():
            if name in ranges:
                ports[name] = [f"{name}[{bit}]" for bit in ranges[name]]
            else:
                ports[name] = [name]
    return ports


def read_copies(path, top, cell, tile_ports):
    """Top net on every port bit of every tile copy, None where open."""
    module = read_module(path, top)
    ranges = bus_ranges(module)

    def bits(tokens, position):
        token = tokens[position]
        if token == "{":
            result = []
            position += 1
            while tokens[position] != "}":
                part, position = bits(tokens, position)
                result += part
                if tokens[position] == ",":
                    position += 1
            return result, position + 1
        if "'" in token:
            return [None] * int(token.split("'")[0]), position + 1
        if token.startswith("\\"):
            return [spef_name(token[1:])], position + 1
        name = spef_name(token)
        if tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if msb >= lsb else 1
                return ([f"{name}[{bit}]" for bit in range(msb, lsb + step, step)],
                        position + 6)
            return [f"{name}[{tokens[position + 2]}]"], position + 4
        if token in ranges:
            return [f"{name}[{bit}]" for bit in ranges[token]], position + 1
        return [name], position + 1

    copies = {}
    for instance, body in re.findall(
            rf"^\s*{re.escape(cell)}\s+(\\\S+|\w+)\s*\((.*?)\);", module,
            re.M | re.S):
        tokens = VERILOG_TOKEN.findall(body) + [")"]
        nets = {}
        position = 0
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise FlatError(f"cannot parse the connections of {instance}")
            port = tokens[position + 1]
            if port not in tile_ports:
                raise FlatError(f"{instance} connects unknown port {port}")
            position += 3
            if tokens[position] == ")":
                connected = [None] * len(tile_ports[port])
            else:
                connected, position = bits(tokens, position)
            if tokens[position] != ")":
                raise FlatError(f"cannot parse port {port} of {instance}")
            position += 1
            if len(connected) != len(tile_ports[port]):
                raise FlatError(f"{instance}.{port} has {len(connected)} bits "
                                f"for {len(tile_ports[port])}")
            nets.update(zip(tile_ports[port], connected))
        for bits_of_port in tile_ports.values():
            for bit in bits_of_port:
                nets.setdefault(bit, None)
        copies[spef_name(instance.lstrip("\\"))] = nets
    return copies


class Spef:
    """Header, name map, ports and raw D_NET blocks of one SPEF file."""

    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        self.head, found, rest = text.partition("\n*NAME_MAP\n")
        if not found:
            raise FlatError(f"{path}: no *NAME_MAP")
        names, found, rest = rest.partition("\n*PORTS\n")
        if not found:
            raise FlatError(f"{path}: no *PORTS")
        ports, found, nets = rest.partition("\n*D_NET ")
        if not found:
            raise FlatError(f"{path}: no *D_NET")
        del text, rest
        if re.search(r"^\*(R_NET|POWER_NETS|GROUND_NETS|DEFINE|PDEFINE)\b",
                     ports, re.M):
            raise FlatError(f"{path}: unsupported SPEF section")

        self.header = {}
        for line in self.head.splitlines():
            fields = line.split(None, 1)
            if fields and fields[0].startswith("*"):
                self.header[fields[0]] = fields[1] if len(fields) > 1 else ""

        self.name_map = {}
        for line in names.splitlines():
            if line:
                index, name = line.split()
                self.name_map[int(index[1:])] = name

        self.port_lines = [line for line in ports.splitlines() if line.strip()]
        self.ports = [line.split()[0] for line in self.port_lines]
        self.blocks = nets.split("\n*D_NET ")


def parse_block(block):
    """Reference, total cap and section lines of one D_NET block."""
    lines = block.split("\n")
    net_ref, total = lines[0].split()
    sections = {name: [] for name in SECTIONS}
    current = None
    for line in lines[1:]:
        if not line:
            continue
        if line in sections:
            current = sections[line]
        elif line == "*END":
            return net_ref, float(total), sections
        elif current is None:
            raise FlatError(f"unexpected line in D_NET {net_ref}: {line}")
        else:
            current.append(line)
    raise FlatError(f"D_NET {net_ref} has no *END")


class Tile:
    """The tile SPEF, its port nets apart and the other nets as a template."""

    def __init__(self, path):
        spef = Spef(path)
        self.header = spef.header
        self.name_map = spef.name_map
        self.ports = spef.ports
        self.ordinal = {port: number for number, port in enumerate(self.ports)}
        if len(self.ports) > PORT_STRIDE:
            raise FlatError("too many tile ports for the node numbering")
        if max(self.name_map) >= COPY_STRIDE:
            raise FlatError("tile name map too large for the copy numbering")

        self.port_nets = {}
        self.net_of_port = {}
        plain = []
        for block in spef.blocks:
            if "\n*P " not in block:
                plain.append(block)
                continue
            net_ref, total, sections = parse_block(block)
            ports = [line.split()[1] for line in sections["*CONN"]
                     if line.startswith("*P ")]
            if len(ports) != 1:
                raise FlatError(f"tile net {net_ref} reaches {len(ports)} ports")
            index = int(net_ref[1:])
            self.port_nets[index] = (ports[0], total, sections)
            self.net_of_port[ports[0]] = index
        self.copy_refs = []
        self.template = self.make_template(plain)

    def make_template(self, blocks):
        # An index is written as "*", NUL and six digits, and a copy replaces
        # NUL with its number.  Nodes of port nets and ports depend on more
        # than the copy number, so they are held in copy_refs instead.
        def node(token):
            if token.startswith("*"):
                index, colon, rest = token[1:].partition(":")
                if int(index) in self.port_nets:
                    self.copy_refs.append(token)
                    return f"\x01{len(self.copy_refs) - 1}\x02"
                return f"*\x00{int(index):06d}{colon}{rest}"
            if token in self.ordinal:
                self.copy_refs.append(token)
                return f"\x01{len(self.copy_refs) - 1}\x02"
            raise FlatError(f"unknown tile node {token}")

        out = []
        for block in blocks:
            lines = block.split("\n")
            net_ref, total = lines[0].split()
            out.append(f"*D_NET {node(net_ref)} {total}\n")
            section = None
            for line in lines[1:]:
                if not line:
                    continue
                if line in SECTIONS or line == "*END":
                    section = line
                    out.append(line + "\n")
                    continue
                fields = line.split()
                if section == "*CONN" and fields[0] == "*I":
                    fields[1] = node(fields[1])
                elif section == "*CAP" and len(fields) == 3:
                    fields[1] = node(fields[1])
                elif section in ("*CAP", "*RES") and len(fields) == 4:
                    fields[1] = node(fields[1])
                    fields[2] = node(fields[2])
                else:
                    raise FlatError(f"unexpected tile line: {line}")
                out.append(" ".join(fields) + "\n")
            if section != "*END":
                raise FlatError(f"tile D_NET {net_ref} has no *END")
            out.append("\n")
        return "".join(out)


class Flattener:

    def __init__(self, tile, copies, top_path):
        self.tile = tile
        self.copies = copies
        top = Spef(top_path)
        for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT",
                    "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DESIGN_FLOW"):
            if top.header.get(key) != tile.header.get(key):
                raise FlatError(f"{key} differs between the top and the tile")
        if top.header["*DELIMITER"] != ":":
            raise FlatError("only the ':' delimiter is handled")
        if max(top.name_map) >= FIRST_NEW_TOP_INDEX:
            raise FlatError("top name map too large for the numbering")
        # OpenSTA maps a plain "/" inside a "|" name to its own divider, so
        # u_tile_0|u_score_dot/net5980 is not found.  The flat file uses "/"
        # as divider and escapes the "/" that is part of a name.
        self.divider = top.header["*DIVIDER"]
        self.head = re.sub(r"^\*DIVIDER .*$", "*DIVIDER /", top.head,
                           flags=re.M)
        self.name_map = top.name_map
        self.port_lines = top.port_lines
        if any("/" in port or self.divider in port for port in top.ports):
            raise FlatError("top port names with a divider are not handled")

        if (len(copies) + 1) * PIECE_STRIDE > PORT_BASE:
            raise FlatError("too many tile copies for the node numbering")
        self.index_of = {name: index for index, name in self.name_map.items()}
        self.number = {}
        self.copy_of_index = {}
        for number, copy in enumerate(sorted(copies, key=natural)):
            if copy not in self.index_of:
                raise FlatError(f"tile copy {copy} not in the top name map")
            self.number[copy] = number
            self.copy_of_index[self.index_of[copy]] = copy
        self.hier_ref = re.compile(r"\*(%s):(\S+)" % "|".join(
            str(index) for index in self.copy_of_index))

        self.tile_ends = {}
        for copy, nets in copies.items():
            for port, net in nets.items():
                if net is not None:
                    self.tile_ends.setdefault(net, set()).add((copy, port))

        # top nets that reach a tile, checked against the netlist
        self.top_pieces = {}
        self.plain_blocks = []
        plain_names = set()
        for block in top.blocks:
            conn = block[:block.find("\n*CAP")]
            if not self.hier_ref.search(conn):
                self.plain_blocks.append(block)
                plain_names.add(self.name_map[int(block[1:block.find(" ")])])
                continue
            net_ref, total, sections = parse_block(block)
            name = self.name_map[int(net_ref[1:])]
            ends = set()
            for line in sections["*CONN"]:
                match = self.hier_ref.fullmatch(line.split()[1])
                if match:
                    ends.add((self.copy_of_index[int(match.group(1))],
                              match.group(2)))
            if ends != self.tile_ends.get(name, set()):
                raise FlatError(f"top net {name} reaches different tile ports "
                                "in the SPEF and the netlist")
            self.top_pieces[name] = (total, sections)
        del top

        missing = plain_names & set(self.tile_ends)
        if missing:
            raise FlatError(f"{len(missing)} top nets reach a tile in the "
                            f"netlist but not in the SPEF, first "
                            f"{sorted(missing)[0]}")

        self.new_names = {}
        self.nets = sorted(set(self.top_pieces) | set(self.tile_ends))
        for name in self.nets:
            if name not in self.index_of:
                index = FIRST_NEW_TOP_INDEX + len(self.new_names)
                if index >= COPY_STRIDE:
                    raise FlatError("too many new top nets for the numbering")
                self.new_names[index] = name
                self.index_of[name] = index

    def copy_index(self, copy, index):
        return (self.number[copy] + 1) * COPY_STRIDE + index

    def port_node(self, copy, port):
        net = self.copies[copy][port]
        ordinal = self.tile.ordinal[port]
        if net is None:
            index = self.copy_index(copy, self.tile.net_of_port[port])
            return f"*{index}:{PORT_BASE + ordinal}"
        if net not in self.top_pieces:
            # Ports that meet without a top wire are one node.
            return f"*{self.index_of[net]}:{PORT_BASE}"
        node = PORT_BASE + PORT_STRIDE * self.number[copy] + ordinal
        return f"*{self.index_of[net]}:{node}"

    def tile_node(self, copy, token):
        if not token.startswith("*"):
            if token not in self.tile.ordinal:
                raise FlatError(f"unknown tile node {token}")
            return self.port_node(copy, token)
        index, colon, rest = token[1:].partition(":")
        index = int(index)
        if index in self.tile.port_nets:
            net = self.copies[copy][self.tile.port_nets[index][0]]
            if net is not None:
                if not colon:
                    return f"*{self.index_of[net]}"
                if not rest.isdigit() or int(rest) >= PIECE_STRIDE:
                    raise FlatError(f"unexpected node on a tile port net: "
                                    f"{token}")
                node = PIECE_STRIDE * (self.number[copy] + 1) + int(rest)
                return f"*{self.index_of[net]}:{node}"
        return f"*{self.copy_index(copy, index)}{colon}{rest}"

    def top_node(self, token):
        match = self.hier_ref.fullmatch(token)
        if match:
            return self.port_node(self.copy_of_index[int(match.group(1))],
                                  match.group(2))
        node = token.partition(":")[2]
        if node.isdigit() and int(node) >= PIECE_STRIDE:
            raise FlatError(f"top node {token} beyond the node numbering")
        return token

    def write_net(self, out, net_ref, total, pieces):
        """Write one D_NET from its pieces and count its separate parts."""
        conn, caps, resistors = [], [], []
        parent = {}

        def find(node):
            while parent.setdefault(node, node) != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for translate, is_top, sections in pieces:
            for line in sections["*CONN"]:
                fields = line.split()
                if not is_top and fields[0] == "*P":
                    continue
                if is_top and self.hier_ref.fullmatch(fields[1]):
                    continue
                fields[1] = translate(fields[1])
                conn.append(" ".join(fields))
                find(fields[1])
            for line in sections["*CAP"]:
                fields = line.split()
                if len(fields) == 3:
                    caps.append(f"{translate(fields[1])} {fields[2]}")
                elif len(fields) == 4:
                    caps.append(f"{translate(fields[1])} "
                                f"{translate(fields[2])} {fields[3]}")
                else:
                    raise FlatError(f"unexpected CAP line: {line}")
            for line in sections["*RES"]:
                fields = line.split()
                if len(fields) != 4:
                    raise FlatError(f"unexpected RES line: {line}")
                first, second = translate(fields[1]), translate(fields[2])
                resistors.append(f"{first} {second} {fields[3]}")
                parent[find(first)] = find(second)

        out.write(f"*D_NET {net_ref} {total:.6g}\n*CONN\n")
        out.write("".join(line + "\n" for line in conn))
        out.write("*CAP\n")
        out.write("".join(f"{number} {line}\n"
                          for number, line in enumerate(caps, 1)))
        out.write("*RES\n")
        out.write("".join(f"{number} {line}\n"
                          for number, line in enumerate(resistors, 1)))
        out.write("*END\n\n")
        return len({find(node) for node in list(parent)})

    def write(self, path):
        counts = {"stitched": 0, "abutted": 0, "open": 0}
        split = []
        with open(path, "w", buffering=1 << 22) as out:
            # header, name map and ports
            out.write(self.head + "\n*NAME_MAP\n")
            for index in sorted(self.name_map):
                out.write(f"*{index} "
                          f"{redivide(self.name_map[index], self.divider)}\n")
            for index in sorted(self.new_names):
                out.write(f"*{index} "
                          f"{redivide(self.new_names[index], self.divider)}\n")
            tile_names = {index: redivide(name, self.divider)
                          for index, name in self.tile.name_map.items()}
            for copy, number in self.number.items():
                copy_name = redivide(copy, self.divider)
                for index, name in tile_names.items():
                    out.write(f"*{number + 1}{index:06d} {copy_name}/{name}\n")
            out.write("\n*PORTS\n")
            out.write("".join(line + "\n" for line in self.port_lines))
            out.write("\n")

            # top nets inside the top
            for block in self.plain_blocks:
                if self.hier_ref.search(block):
                    block = self.hier_ref.sub(
                        lambda match: self.top_node(match.group(0)), block)
                out.write("*D_NET " + block.rstrip("\n") + "\n\n")
            self.plain_blocks = []

            # nets across tile boundaries
            for name in self.nets:
                pieces = []
                total = 0.0
                if name in self.top_pieces:
                    top_total, sections = self.top_pieces[name]
                    total += top_total
                    pieces.append((self.top_node, True, sections))
                else:
                    counts["abutted"] += 1
                for copy, port in sorted(self.tile_ends[name]):
                    if port not in self.tile.net_of_port:
                        continue
                    _, piece_total, sections = \
                        self.tile.port_nets[self.tile.net_of_port[port]]
                    total += piece_total
                    pieces.append((self.translator(copy), False, sections))
                if self.write_net(out, f"*{self.index_of[name]}", total,
                                  pieces) != 1:
                    split.append(name)
                counts["stitched"] += 1

            # tile ports left open at the top
            for copy in self.number:
                for index, (port, total, sections) in \
                        self.tile.port_nets.items():
                    if self.copies[copy][port] is None:
                        self.write_net(out, self.tile_node(copy, f"*{index}"),
                                       total,
                                       [(self.translator(copy), False, sections)])
                        counts["open"] += 1

            # tile nets, once per copy
            for copy, number in self.number.items():
                refs = [self.tile_node(copy, token)
                        for token in self.tile.copy_refs]
                text = self.tile.template.replace("\x00", str(number + 1))
                text = re.sub("\x01(\\d+)\x02",
                              lambda match: refs[int(match.group(1))], text)
                out.write(text)
        return counts, split

    def translator(self, copy):
        return lambda token: self.tile_node(copy, token)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--top", default="isiro_attn")
    parser.add_argument("--tile-cell", default="attn_tile")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    start = time.time()
    try:
        tile_ports = read_tile_ports(args.tile_netlist, args.tile_cell)
        copies = read_copies(args.top_netlist, args.top, args.tile_cell,
                             tile_ports)
        if not copies:
            raise FlatError(f"no {args.tile_cell} copies in {args.top}")
        tile = Tile(args.tile_spef)
        bits = {bit for port in tile_ports.values() for bit in port}
        if set(tile.ports) != bits:
            raise FlatError("the tile SPEF and netlist have different ports")
        flattener = Flattener(tile, copies, args.top_spef)
        counts, split = flattener.write(args.output + ".part")
        if split:
            raise FlatError(f"{len(split)} stitched nets are not one resistor "
                            f"network, first {split[0]}")
        os.replace(args.output + ".part", args.output)
    except (FlatError, OSError, KeyError, ValueError, IndexError) as error:
        kind = "" if isinstance(error, FlatError) else \
            f"{type(error).__name__}: "
        print(f"flat_spef: error: {kind}{error}", file=sys.stderr)
        if os.path.exists(args.output + ".part"):
            os.remove(args.output + ".part")
        return 1

    print(f"flat_spef: {len(copies)} tile copies, {counts['stitched']} nets "
          f"stitched across tile boundaries ({counts['abutted']} without a "
          f"top wire), {counts['open']} tile port nets open at the top, "
          f"{time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
