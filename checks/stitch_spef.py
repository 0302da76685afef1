#!/usr/bin/env python3

import re
import sys


def split_spef(path):
    """Header lines, name map and D_NET blocks of a SPEF file."""
    header, blocks, names = [], [], {}
    block = None
    with open(path) as spef:
        for line in spef:
            if block is not None:
                block.append(line)
                if line.startswith("*END"):
                    blocks.append(block)
                    block = None
            elif line.startswith("*D_NET"):
                block = [line]
            else:
                header.append(line)
                found = re.match(r"^(\*\d+) (\S+)$", line)
                if found:
                    names[found.group(1)] = found.group(2)
    if block is not None:
        sys.exit(f"{path}: D_NET without *END")
    return header, names, blocks


def units(header):
    return [line.split() for line in header if re.match(r"^\*[TCRL]_UNIT", line)]


def sections(block):
    """CONN, CAP and RES lines of one D_NET block."""
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in block[1:-1]:
        word = line.strip()
        if word in parts:
            current = word
        elif word and current:
            parts[current].append(word)
        elif word:
            sys.exit(f"line outside a section: {line.strip()}")
    return parts


# A timer that reads the tile's SPEF under each tile instance keeps one
# parasitic network for a net that crosses the tile's edge, the top's, which
# ends at the tile pin, so the wire inside the tile and its loads are lost.
# The top's copy gets the tile's part of each such net, joined at the pin, and
# the tile's copy loses its port nets.
if len(sys.argv) != 6:
    sys.exit("usage: stitch_spef.py TOP_SPEF TILE_SPEF TILE_CELL TOP_OUT TILE_OUT")
top_path, tile_path, tile_cell, top_out, tile_out = sys.argv[1:6]
top_header, top_names, top_blocks = split_spef(top_path)
tile_header, tile_names, tile_blocks = split_spef(tile_path)
if units(top_header) != units(tile_header):
    sys.exit("the two SPEF files have different units")

# the tile's port nets, by port
port_nets = {}
with open(tile_out, "w") as out:
    out.writelines(tile_header)
    for block in tile_blocks:
        parts = sections(block)
        ports = [line.split()[1] for line in parts["*CONN"] if line.startswith("*P ")]
        if len(ports) > 1:
            sys.exit(f"tile net {block[0].split()[1]} has {len(ports)} ports")
        if ports:
            port_nets[ports[0]] = (block, parts)
        else:
            out.writelines(block)
            out.write("\n")


def stub_node(node, tile_net, port, pin_node, instance, top_net, base):
    """A node of the tile's port net, named in the top's SPEF."""
    if node == port:
        return pin_node
    owner, _, rest = node.partition(":")
    if owner == tile_net and rest.isdigit():
        return f"{top_net}:{base + int(rest)}"
    if rest:
        return f"{instance}/{tile_names.get(owner, owner)}:{rest}"
    sys.exit(f"tile node {node} of net {tile_net} not understood")


stitched = 0
pins = 0
with open(top_out, "w") as out:
    out.writelines(top_header)
    for block in top_blocks:
        tile_pins = [line.split()[1] for line in block
                     if line.startswith("*I ") and line.split()[-2:] == ["*D", tile_cell]]
        if not tile_pins:
            out.writelines(block)
            out.write("\n")
            continue
        top_net, total = block[0].split()[1:3]
        parts = sections(block)
        conn, caps, resistors = list(parts["*CONN"]), [], []
        for line in parts["*CAP"]:
            caps.append(line.split(None, 1)[1])
        for line in parts["*RES"]:
            resistors.append(line.split(None, 1)[1])
        total = float(total)
        for count, pin_node in enumerate(tile_pins):
            instance_id, port = pin_node.split(":", 1)
            instance = top_names.get(instance_id, instance_id)
            if port not in port_nets:
                sys.exit(f"no tile net for the pin {pin_node} of net {top_net}")
            stub, stub_parts = port_nets[port]
            tile_net, stub_total = stub[0].split()[1:3]
            total += float(stub_total)
            base = 1000000 * (count + 1)
            rename = lambda node: stub_node(node, tile_net, port, pin_node, instance, top_net, base)
            for line in stub_parts["*CONN"]:
                fields = line.split()
                if fields[0] == "*I":
                    conn.append(" ".join(["*I", rename(fields[1])] + fields[2:]))
                elif fields[0] != "*P":
                    sys.exit(f"tile connection not understood: {line}")
            # coupling inside the tile goes to ground, as the timer does by default
            for line in stub_parts["*CAP"]:
                fields = line.split()
                caps.append(f"{rename(fields[1])} {fields[-1]}")
            for line in stub_parts["*RES"]:
                fields = line.split()
                resistors.append(f"{rename(fields[1])} {rename(fields[2])} {fields[3]}")
            pins += 1
        out.write(f"*D_NET {top_net} {total:.6g}\n*CONN\n")
        out.writelines(line + "\n" for line in conn)
        out.write("*CAP\n")
        out.writelines(f"{index} {line}\n" for index, line in enumerate(caps, 1))
        out.write("*RES\n")
        out.writelines(f"{index} {line}\n" for index, line in enumerate(resistors, 1))
        out.write("*END\n\n")
        stitched += 1

print(f"{stitched} nets joined at {pins} tile pins, {len(port_nets)} tile port nets")
if not stitched:
    sys.exit(f"no net of {top_path} reaches a {tile_cell} pin")
