#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def fail(text):
    sys.exit(f"held_nets: {text}")


def read_lef_layers(paths):
    """Default wire widths in um, the routing and cut layers in order, and
    each via's layers."""
    widths = {}
    order = []
    kinds = {}
    vias = {}
    for path in paths:
        with open(path) as lef:
            section = None
            kind = None
            name = None
            for line in lef:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "LAYER" and section is None and len(words) == 2:
                    section, name = "layer", words[1]
                    order.append(name)
                elif words[0] == "VIA" and section is None and len(words) >= 2:
                    section, name = "via", words[1]
                    vias[name] = []
                elif words[0] in ("VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and section is None:
                    section, name = "other", words[1] if len(words) > 1 else ""
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    section = None
                elif section == "layer" and words[0] == "TYPE":
                    kind = kinds[name] = words[1]
                elif section == "layer" and words[0] == "WIDTH" and kind == "ROUTING" and name not in widths:
                    widths[name] = float(words[1])
                elif section == "via" and words[0] == "LAYER":
                    vias[name].append(words[1])
    wiring = [name for name in order if kinds.get(name) in ("ROUTING", "CUT")]
    return widths, wiring, vias


class Design:
    """The parts of a DEF that the wiring needs, and its NETS section by net."""

    def __init__(self, path):
        self.path = path
        with open(path) as text:
            self.lines = text.read().split("\n")
        self.dbu = None
        self.vias = {}
        self.rules = {}
        self.nets = collections.OrderedDict()
        self.nets_span = None
        self.special_span = None
        self.special = collections.OrderedDict()
        index = 0
        while index < len(self.lines):
            line = self.lines[index]
            if line.startswith("UNITS DISTANCE MICRONS"):
                self.dbu = int(line.split()[3])
            elif line.startswith("VIAS "):
                index = self.read_vias(index)
            elif line.startswith("NONDEFAULTRULES "):
                index = self.read_rules(index)
            elif line.startswith("SPECIALNETS "):
                index = self.read_entries(index, self.special, "special_span")
            elif line.startswith("NETS "):
                index = self.read_entries(index, self.nets, "nets_span")
            index += 1
        if self.nets_span is None:
            fail(f"{path}: no NETS section")

    def read_vias(self, index):
        index += 1
        while not self.lines[index].startswith("END VIAS"):
            words = self.lines[index].split()
            if words and words[0] == "-":
                name = words[1]
                layers = []
                for position, word in enumerate(words):
                    if word == "LAYERS":
                        layers = words[position + 1:position + 4]
                    elif word == "RECT" and words[position + 1] not in layers:
                        layers.append(words[position + 1])
                self.vias[name] = layers
            index += 1
        return index

    def read_rules(self, index):
        index += 1
        name = None
        while not self.lines[index].startswith("END NONDEFAULTRULES"):
            words = self.lines[index].split()
            if words and words[0] == "-":
                name = words[1]
                self.rules[name] = {}
            elif len(words) >= 5 and words[:2] == ["+", "LAYER"] and words[3] == "WIDTH":
                self.rules[name][words[2]] = int(words[4])
            index += 1
        return index

    def read_entries(self, index, entries, span_name):
        first = index
        index += 1
        current = None
        while not self.lines[index].startswith("END "):
            line = self.lines[index]
            stripped = line.strip()
            if current is None:
                if not stripped.startswith("- "):
                    fail(f"{self.path}:{index + 1}: line not understood: {stripped[:80]}")
                name = stripped.split()[1]
                if name in entries:
                    fail(f"{self.path}:{index + 1}: net {name} given twice")
                current = entries[name] = []
            current.append(line)
            if stripped.endswith(";"):
                current = None
            index += 1
        setattr(self, span_name, (first, index))
        return index


class Net:
    """One entry of a NETS section, split into its connections, attributes
    and wiring statements."""

    def __init__(self, lines):
        tokens = " ".join(lines).replace(";", " ; ").split()
        if tokens[0] != "-" or tokens[-1] != ";":
            fail(f"entry not understood: {' '.join(tokens)[:80]}")
        self.name = tokens[1]
        self.connections = []
        self.attributes = []
        self.statements = []
        position = 2
        while tokens[position] == "(":
            end = tokens.index(")", position)
            self.connections.append(" ".join(tokens[position:end + 1]))
            position = end + 1
        statement = None
        while tokens[position] != ";":
            word = tokens[position]
            if word == "+" and tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                statement = []
                self.statements.append(statement)
                position += 2
                continue
            if word == "NEW" and statement is not None:
                statement = []
                self.statements.append(statement)
                position += 1
                continue
            if word == "+":
                statement = None
                key = tokens[position + 1]
                if key not in ("USE", "NONDEFAULTRULE"):
                    fail(f"net {self.name}: attribute + {key} is not handled")
                self.attributes.append((key, tokens[position + 2]))
                position += 3
                continue
            if statement is None:
                fail(f"net {self.name}: '{word}' outside any wiring statement")
            statement.append(word)
            position += 1
        self.rule = dict(self.attributes).get("NONDEFAULTRULE")
        self.use = dict(self.attributes).get("USE")


class Geometry:
    """Shapes of regular wiring, with the default extension of half the
    width at each end of a segment."""

    def __init__(self, design, widths, order, lef_vias):
        self.design = design
        self.widths = {layer: round(width * design.dbu) for layer, width in widths.items()}
        self.order = order
        self.vias = dict(lef_vias)
        self.vias.update(design.vias)

    def via_layers(self, name):
        if name not in self.vias:
            fail(f"via {name} is in neither the LEF nor the DEF")
        return sorted(self.vias[name], key=self.order.index)

    def width(self, net, layer, taper, taper_rule):
        rule = taper_rule or (None if taper else net.rule)
        if rule is not None:
            if rule not in self.design.rules:
                fail(f"net {net.name}: no non-default rule {rule}")
            if layer in self.design.rules[rule]:
                return self.design.rules[rule][layer]
        if layer not in self.widths:
            fail(f"net {net.name}: no width for layer {layer}")
        return self.widths[layer]

    def items(self, net):
        """Each shape as (kind, layer, data, mask): a wire segment with its
        width and extended ends, a patch, or a via at a point."""
        shapes = []
        for statement in net.statements:
            tokens = list(statement)
            layer = tokens.pop(0)
            taper = False
            taper_rule = None
            if tokens and tokens[0] == "TAPER":
                taper = True
                tokens.pop(0)
            elif tokens and tokens[0] == "TAPERRULE":
                tokens.pop(0)
                taper_rule = tokens.pop(0)
            if tokens and tokens[0] == "STYLE":
                fail(f"net {net.name}: STYLE in regular wiring is not handled")
            width = self.width(net, layer, taper, taper_rule)
            point = None
            mask = None
            while tokens:
                word = tokens.pop(0)
                if word == "(":
                    end = tokens.index(")")
                    values = tokens[:end]
                    del tokens[:end + 1]
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else None
                    if point is not None:
                        shapes.append(self.segment(net, layer, width, point, (x, y, extension), mask))
                        mask = None
                    point = (x, y, extension)
                elif word == "MASK":
                    mask = tokens.pop(0)
                elif word == "VIRTUAL":
                    if tokens[0] != "(":
                        fail(f"net {net.name}: VIRTUAL without a point")
                    end = tokens.index(")")
                    values = tokens[1:end]
                    del tokens[:end + 1]
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    point = (x, y, None)
                elif word == "RECT":
                    if tokens[0] != "(" or tokens[5] != ")":
                        fail(f"net {net.name}: RECT not understood")
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[1:5])
                    del tokens[:6]
                    box = (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
                    shapes.append(("rect", layer, box, mask))
                    mask = None
                else:
                    if point is None:
                        fail(f"net {net.name}: via {word} before any point")
                    layers = self.via_layers(word)
                    shapes.append(("via", word, (point[0], point[1]), mask))
                    mask = None
                    metals = [name for name in layers if name in self.widths]
                    if layer not in metals:
                        fail(f"net {net.name}: via {word} does not touch {layer}")
                    layer = metals[1] if layer == metals[0] else metals[0]
                    width = self.width(net, layer, taper, taper_rule)
                    point = (point[0], point[1], None)
        return shapes

    def segment(self, net, layer, width, start, end, mask):
        (x1, y1, e1), (x2, y2, e2) = start, end
        if width % 2:
            fail(f"net {net.name}: odd width {width} on {layer}")
        half = width // 2
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if y1 == y2:
            if x1 > x2:
                (x1, e1), (x2, e2) = (x2, e2), (x1, e1)
            box = (x1 - e1, y1 - half, x2 + e2, y1 + half)
        elif x1 == x2:
            if y1 > y2:
                (y1, e1), (y2, e2) = (y2, e2), (y1, e1)
            box = (x1 - half, y1 - e1, x1 + half, y2 + e2)
        else:
            fail(f"net {net.name}: diagonal segment on {layer}")
        return ("wire", layer, box, mask)

    def by_layer(self, net):
        """Shapes of a net on each layer, a via on each of its layers."""
        layers = collections.defaultdict(list)
        for kind, layer, data, mask in self.items(net):
            if kind == "via":
                for via_layer in self.via_layers(layer):
                    layers[via_layer].append(("via", layer, data, mask))
            else:
                layers[layer].append(("box", data, mask))
        return layers

    def special_by_layer(self, lines):
        """Shapes of special wiring on each layer, drawn flush."""
        layers = collections.defaultdict(list)
        tokens = " ".join(lines).replace(";", " ; ").split()
        position = 0
        while position < len(tokens):
            if tokens[position] == "+" and tokens[position + 1] == "RECT":
                layer = tokens[position + 2]
                position += 3
                mask = None
                if tokens[position] == "+" and tokens[position + 1] == "MASK":
                    mask = tokens[position + 2]
                    position += 3
                x1, y1, x2, y2 = (int(tokens[position + offset]) for offset in (1, 2, 5, 6))
                layers[layer].append(("box", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), mask))
                position += 8
            elif tokens[position] == "+" and tokens[position + 1] in ("ROUTED", "FIXED", "COVER") \
                    or tokens[position] == "NEW":
                position += 2 if tokens[position] == "+" else 1
                position = self.special_path(tokens, position, layers)
            else:
                position += 1
        return layers

    def special_path(self, tokens, position, layers):
        layer = tokens[position]
        width = int(tokens[position + 1])
        position += 2
        mask = None
        while tokens[position] == "+" and tokens[position + 1] in ("SHAPE", "MASK", "STYLE"):
            if tokens[position + 1] == "STYLE":
                fail("special wiring with STYLE is not handled")
            if tokens[position + 1] == "MASK":
                mask = tokens[position + 2]
            position += 3
        point = None
        while position < len(tokens) and tokens[position] not in ("+", "NEW", ";"):
            word = tokens[position]
            if word == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else 0
                if point is not None:
                    layers[layer].append(("box", flush_box(point, (x, y, extension), width), mask))
                    mask = None
                point = (x, y, extension)
                position = end + 1
            elif word == "MASK":
                mask = tokens[position + 1]
                position += 2
            elif word == "DO":
                fail("special vias in arrays (DO) are not handled")
            else:
                for via_layer in self.via_layers(word):
                    layers[via_layer].append(("via", word, (point[0], point[1]), mask))
                metals = [name for name in self.via_layers(word) if name in self.widths]
                layer = metals[1] if layer == metals[0] else metals[0]
                mask = None
                position += 1
        return position


def flush_box(start, end, width):
    (x1, y1, e1), (x2, y2, e2) = start, end
    half = width // 2
    if y1 == y2:
        if x1 > x2:
            (x1, e1), (x2, e2) = (x2, e2), (x1, e1)
        return (x1 - e1, y1 - half, x2 + e2, y1 + width - half)
    if y1 > y2:
        (y1, e1), (y2, e2) = (y2, e2), (y1, e1)
    return (x1 - half, y1 - e1, x1 + width - half, y2 + e2)


def special_entry(net, geometry):
    """The net as a special net: each shape drawn flush, since special
    wiring has no default extension. A patch whose centre is off the grid
    stays a rectangle."""
    lines = [f"    - {net.name} {' '.join(net.connections)}".rstrip()]
    if net.use:
        lines[0] += f" + USE {net.use}"
    paths = []
    rectangles = []
    for kind, layer, data, mask in geometry.items(net):
        if kind == "via":
            via_mask = f"MASK {mask} " if mask else ""
            bottom = [name for name in geometry.via_layers(layer) if name in geometry.widths][0]
            paths.append(f"{bottom} 0 ( {data[0]} {data[1]} ) {via_mask}{layer}")
            continue
        mask_text = f" + MASK {mask}" if mask else ""
        x1, y1, x2, y2 = data
        if y2 - y1 <= x2 - x1 and (y1 + y2) % 2 == 0:
            paths.append(f"{layer} {y2 - y1}{mask_text} ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )")
        elif (x1 + x2) % 2 == 0:
            paths.append(f"{layer} {x2 - x1}{mask_text} ( {(x1 + x2) // 2} {y1} ) ( {(x1 + x2) // 2} {y2} )")
        elif (y1 + y2) % 2 == 0:
            paths.append(f"{layer} {y2 - y1}{mask_text} ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )")
        else:
            rectangles.append(f"+ RECT {layer}{mask_text} ( {x1} {y1} ) ( {x2} {y2} )")
    for position, path in enumerate(paths):
        lines.append(f"      {'+ ROUTED' if position == 0 else 'NEW'} {path}")
    lines.extend(f"      {rectangle}" for rectangle in rectangles)
    lines[-1] += " ;"
    return lines


def hold(arguments):
    design = Design(arguments.patched)
    widths, order, lef_vias = read_lef_layers(arguments.lef)
    geometry = Geometry(design, widths, order, lef_vias)
    touched = read_names(arguments.touched)
    missing = [name for name in touched if name not in design.nets]
    if missing:
        fail(f"touched nets not in {arguments.patched}: {' '.join(missing)}")
    held = []
    wired = 0
    for name, lines in design.nets.items():
        if name in touched:
            continue
        net = Net(lines)
        if net.statements:
            wired += 1
        held.extend(special_entry(net, geometry))
    if design.special_span is None:
        fail(f"{arguments.patched}: no SPECIALNETS section")
    special_first, special_end = design.special_span
    nets_first, nets_end = design.nets_span
    count = len(design.special) + len(design.nets) - len(touched)
    output = design.lines[:special_first]
    output.append(f"SPECIALNETS {count} ;")
    output.extend(design.lines[special_first + 1:special_end])
    output.extend(held)
    output.extend(design.lines[special_end:nets_first])
    output.append(f"NETS {len(touched)} ;")
    for name in touched:
        output.extend(design.nets[name])
    output.extend(design.lines[nets_end:])
    with open(arguments.output, "w") as scratch:
        scratch.write("\n".join(output))
    print(f"held nets: {len(design.nets) - len(touched)} ({wired} with wiring), touched nets to route: {len(touched)}")


def splice(arguments):
    patched = Design(arguments.patched)
    routed = Design(arguments.routed)
    touched = read_names(arguments.touched)
    for name, layers in routed.vias.items():
        if patched.vias.get(name) != layers:
            fail(f"via {name} of the scratch route is not in {arguments.patched}")
    if routed.rules != patched.rules:
        fail("the non-default rules of the scratch route differ")
    for name in touched:
        if name not in routed.nets or name not in patched.nets:
            fail(f"touched net {name} is missing from the scratch route or the patched design")
        before = Net(patched.nets[name])
        after = Net(routed.nets[name])
        if sorted(before.connections) != sorted(after.connections) or before.attributes != after.attributes:
            fail(f"net {name} has other pins or attributes after the scratch route")
        if not after.statements and len(after.connections) > 1:
            fail(f"net {name} was not routed")
    unrouted = [name for name in routed.nets if name not in touched]
    if unrouted:
        fail(f"the scratch route holds nets beyond the touched ones: {' '.join(unrouted[:10])}")
    output = []
    first, end = patched.nets_span
    output.extend(patched.lines[:first + 1])
    for name, lines in patched.nets.items():
        output.extend(routed.nets[name] if name in touched else lines)
    output.extend(patched.lines[end:])
    with open(arguments.output, "w") as spliced:
        spliced.write("\n".join(output))
    with open(arguments.wiring, "w") as wiring:
        wiring.write("\n".join(wiring_only(patched, routed, touched)) + "\n")
    print(f"spliced nets: {len(touched)}")


def wiring_only(patched, routed, touched):
    """The patched DEF's header with the touched nets alone, for reading
    their wiring into the database."""
    first = patched.nets_span[0]
    header = [line for line in patched.lines[:first]]
    kept = []
    skip = False
    for line in header:
        if re.match(r"(COMPONENTS|PINS|SPECIALNETS|BLOCKAGES|REGIONS|GROUPS|ROW|TRACKS|GCELLGRID|FILLS) ", line):
            skip = not line.startswith(("ROW", "TRACKS", "GCELLGRID"))
            continue
        if skip:
            skip = not line.startswith("END ")
            continue
        kept.append(line)
    kept.append(f"NETS {len(touched)} ;")
    for name in touched:
        kept.extend(routed.nets[name])
    kept.append("END NETS")
    kept.append("END DESIGN")
    return kept


def compare(arguments):
    widths, order, lef_vias = read_lef_layers(arguments.lef)
    shapes = []
    for path in (arguments.before, arguments.after):
        design = Design(path)
        geometry = Geometry(design, widths, order, lef_vias)
        by_net = {}
        for name, lines in design.nets.items():
            by_net[name] = geometry.by_layer(Net(lines))
        for name, lines in design.special.items():
            layers = by_net.setdefault(name, collections.defaultdict(list))
            for layer, items in geometry.special_by_layer(lines).items():
                layers[layer].extend(items)
        shapes.append(by_net)
    before, after = shapes
    changed = collections.defaultdict(list)
    for name in sorted(set(before) | set(after)):
        layers = set(before.get(name, {})) | set(after.get(name, {}))
        for layer in layers:
            old = sorted(before.get(name, {}).get(layer, []), key=repr)
            new = sorted(after.get(name, {}).get(layer, []), key=repr)
            if old != new:
                changed[layer].append(name)
    allowed = set(read_names(arguments.touched))
    beyond = set()
    with open(arguments.output, "w") as report:
        print(f"shapes of {arguments.after} against {arguments.before}", file=report)
        print(f"{'layer':6} {'nets':>5}  nets whose shapes differ", file=report)
        for layer in order + sorted(set(changed) - set(order)):
            names = changed.get(layer, [])
            beyond.update(name for name in names if name not in allowed)
            shown = " ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")
            print(f"{layer:6} {len(names):5d}  {shown if names else '-'}", file=report)
        print(f"nets that the patch does not touch, yet changed: {len(beyond)}", file=report)
    if beyond:
        fail(f"{len(beyond)} nets that the patch does not touch changed; see {arguments.output}")


def read_names(path):
    with open(path) as names:
        return [line.strip() for line in names if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="make every net but the touched ones special, with its wiring as "
                                  "special wires, so that a scratch session routes the touched nets alone")
    command.add_argument("patched")
    command.add_argument("touched")
    command.add_argument("output")
    command.add_argument("--lef", nargs="+", required=True)
    command.set_defaults(run=hold)
    command = commands.add_parser("splice", help="put the touched nets' wiring from the scratch route into the "
                                  "patched DEF, and write it alone for the database")
    command.add_argument("patched")
    command.add_argument("routed")
    command.add_argument("touched")
    command.add_argument("output")
    command.add_argument("wiring")
    command.set_defaults(run=splice)
    command = commands.add_parser("compare", help="list, layer by layer, the nets whose shapes differ between two "
                                  "DEFs, and fail on any net but the touched ones")
    command.add_argument("before")
    command.add_argument("after")
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("touched")
    command.add_argument("output")
    command.set_defaults(run=compare)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
