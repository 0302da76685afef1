"""M6 tracks of the routed top across the core at a vertical cut, taken by
the supply straps, used by bus bits by class or by other nets, or free. A bus
bit is a signal net with the buffers and inverters on it, as for the bus
coupling check, and takes the class of the planned repeaters that it passes.
A DEF or LEF statement that the reader needs and cannot read is an error, so
that a missing or unread layout never passes."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict


class LayoutError(Exception):
    pass


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--bus-length", type=float, required=True)
parser.add_argument("--layer", default="M6")
parser.add_argument("--x", type=float, help="cut at this x, in um, instead of every tile's middle")
parser.add_argument("--report", required=True)
parser.add_argument("--classes", help="write each bus net and its class here")
arguments = parser.parse_args()

PLANNED = ("source", "far", "near", "merge", "return", "other")
UNPLANNED = ("reset", "sequencer", "scan", "broadcast, no repeater", "unload, no repeater",
             "tile pins, no repeater", "long, no tile pin")
REPEATERS = ("BUF", "INV", "HB")


# layers, vias, sites and cell outlines
def read_lefs(paths):
    layers = {}
    vias = {}
    sites = {}
    masters = {}
    for path in paths:
        block = None
        with open(path) as text:
            for line in text:
                words = line.split("#", 1)[0].replace(";", " ; ").split()
                if not words:
                    continue
                if block is None:
                    if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                        block = (words[0], words[1], [])
                    elif words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                        block = (words[0], words[0], [])
                    continue
                if words[0] == "END" and words[1:2] == [block[1]]:
                    kind, name, body = block
                    if kind == "LAYER":
                        layers[name] = read_layer(path, name, body)
                    elif kind == "VIA":
                        vias[name] = read_via_shapes(body)
                    elif kind == "SITE":
                        sites[name] = read_size(path, name, body)
                    elif kind == "MACRO":
                        masters[name] = {"size": read_size(path, name, body),
                                         "block": body[body.index("CLASS") + 1] == "BLOCK" if "CLASS" in body else False}
                    block = None
                    continue
                if block[0] == "MACRO" and words[0] in ("PIN", "OBS"):
                    # pins and obstructions are not needed, and their END
                    # lines would close the macro early
                    block = (block[0], block[1], block[2], words[1] if words[0] == "PIN" else "OBS")
                    continue
                if len(block) == 4:
                    if words[0] == "END" and (words[1:2] == [block[3]] or block[3] == "OBS" and len(words) == 1):
                        block = block[:3]
                    continue
                block[2].extend(words)
        if block is not None:
            raise LayoutError("%s: %s %s is not closed" % (path, block[0], block[1]))
    return layers, vias, sites, masters


def read_layer(path, name, body):
    layer = {"routing": "ROUTING" in body, "path": path}
    for key in ("DIRECTION", "PITCH", "WIDTH", "SPACING"):
        if key in body:
            value = body[body.index(key) + 1]
            try:
                layer[key.lower()] = value if key == "DIRECTION" else float(value)
            except ValueError:
                pass
    if "SPACINGTABLE" in body:
        # the widest row that a width reaches, at its longest parallel run
        words = body[body.index("SPACINGTABLE"):]
        words = words[:words.index(";")] if ";" in words else []
        table = []
        try:
            index = words.index("WIDTH")
            while index < len(words):
                width = float(words[index + 1])
                index += 2
                values = []
                while index < len(words) and words[index] != "WIDTH":
                    values.append(float(words[index]))
                    index += 1
                table.append((width, max(values)))
            layer["table"] = table
        except (ValueError, IndexError):
            pass
    return layer


def read_via_shapes(body):
    shapes = {}
    layer = None
    index = 0
    while index < len(body):
        word = body[index]
        if word == "LAYER":
            layer = body[index + 1]
            index += 2
        elif word == "RECT" and layer is not None:
            values = [float(value) for value in body[index + 1:index + 5]]
            box = (min(values[0], values[2]), min(values[1], values[3]),
                   max(values[0], values[2]), max(values[1], values[3]))
            old = shapes.get(layer, box)
            shapes[layer] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
            index += 5
        else:
            index += 1
    return shapes


def read_size(path, name, body):
    if "SIZE" not in body:
        raise LayoutError("%s: %s has no SIZE" % (path, name))
    at = body.index("SIZE")
    return float(body[at + 1]), float(body[at + 3])


def spacing(layer, width):
    if "table" in layer:
        return [value for bound, value in layer["table"] if width >= bound - 1e-9][-1]
    return layer["spacing"]


def statements(text):
    words = []
    for line in text:
        words.extend(line.split())
        if words and (words[-1] == ";" or words[0] == "END"):
            yield words
            words = []
    if words:
        raise LayoutError("the DEF ends inside a statement")


def read_def(path, layers, vias, counted_layer):
    design = {"units": None, "tracks": defaultdict(list), "rows": [], "components": {}, "ports": {},
              "specials": [], "nets": {}, "rules": {}}
    declared = {}
    counted = defaultdict(int)
    section = None
    finished = False
    with open(path) as text:
        for words in statements(text):
            keyword = words[0]
            if section is None:
                if keyword == "UNITS":
                    design["units"] = float(words[3])
                elif keyword == "TRACKS":
                    design["tracks"][(words[-2], words[1])].append((int(words[2]), int(words[4]), int(words[6])))
                elif keyword == "ROW":
                    design["rows"].append((words[2], int(words[3]), int(words[4])))
                elif keyword in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES"):
                    section = keyword
                    declared[keyword] = int(words[1])
                elif keyword in ("REGIONS", "BLOCKAGES", "GROUPS"):
                    section = keyword
                elif keyword == "END" and words[1:2] == ["DESIGN"]:
                    finished = True
                continue
            if keyword == "END":
                section = None
                continue
            counted[section] += 1
            if section == "COMPONENTS":
                at = words.index("(") if "(" in words else None
                if at is not None:
                    design["components"][words[1]] = (words[2], int(words[at + 1]), words[at + 4])
                else:
                    design["components"][words[1]] = (words[2], None, None)
            elif section == "PINS":
                if "PLACED" in words or "FIXED" in words:
                    at = max(index for index, word in enumerate(words) if word in ("PLACED", "FIXED"))
                    design["ports"][words[1]] = int(words[at + 2])
            elif section == "VIAS":
                # Shapes are kept in microns, as the LEF gives them. A
                # generated via has none and is refused where a net uses it.
                body = []
                for index, word in enumerate(words):
                    if word == "RECT":
                        values = [int(value) / design["units"] for value in words[index + 2:index + 10] if value not in ("(", ")")]
                        body.extend(["LAYER", words[index + 1], "RECT"] + [str(value) for value in values])
                vias[words[1]] = read_via_shapes(body)
            elif section == "NONDEFAULTRULES":
                widths = {}
                for index, word in enumerate(words):
                    if word == "LAYER" and words[index + 2] == "WIDTH":
                        widths[words[index + 1]] = int(words[index + 3])
                design["rules"][words[1]] = widths
            elif section == "SPECIALNETS":
                design["specials"].extend(read_special(words))
            elif section == "NETS":
                design["nets"][words[1]] = read_net(words, design, layers, vias, counted_layer)
    if design["units"] is None:
        raise LayoutError("%s has no UNITS" % path)
    if not finished:
        raise LayoutError("%s has no END DESIGN" % path)
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in declared:
            raise LayoutError("%s has no %s section" % (path, name))
    for name, count in declared.items():
        if counted[name] != count:
            raise LayoutError("%s declares %d %s and holds %d" % (path, count, name, counted[name]))
    return design


def point(values, last, net):
    if len(values) not in (2, 3) or last is None and "*" in values[:2]:
        raise LayoutError("net %s: point %s is not read" % (net, " ".join(values)))
    return tuple(int(value) if value != "*" else last[axis] for axis, value in enumerate(values[:2]))


def segment_box(start, end, width, extension):
    half = width // 2
    return (min(start[0], end[0]) - (extension if start[1] == end[1] else half),
            min(start[1], end[1]) - (extension if start[0] == end[0] else half),
            max(start[0], end[0]) + (extension if start[1] == end[1] else half),
            max(start[1], end[1]) + (extension if start[0] == end[0] else half))


# Supply wires as (layer, box). Vias of the grid are left out, since each
# lies on a strap of its own net.
def read_special(words):
    shapes = []
    index = 2
    while index < len(words) and words[index] == "(":
        index += 4
    layer = width = last = None
    while index < len(words):
        word = words[index]
        if word == "+":
            word = words[index + 1]
            index += 2
            if word in ("ROUTED", "FIXED", "COVER"):
                layer, width, last = words[index], int(words[index + 1]), None
                index += 2
            elif word == "SHIELD":
                layer, width, last = words[index + 1], int(words[index + 2]), None
                index += 3
            elif word == "RECT":
                values = [int(value) for value in words[index + 1:index + 9] if value not in "()"]
                shapes.append((words[index], (min(values[0], values[2]), min(values[1], values[3]),
                                              max(values[0], values[2]), max(values[1], values[3]))))
                index += 9
            elif word in ("USE", "SHAPE", "STYLE", "MASK", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL",
                          "PATTERN", "ESTCAP", "FIXEDBUMP"):
                index += 1
            elif word == "PROPERTY":
                index += 3
            else:
                raise LayoutError("special net %s: %s is not read" % (words[1], word))
        elif word == "NEW":
            layer, width, last = words[index + 1], int(words[index + 2]), None
            index += 3
        elif word == "(":
            close = words.index(")", index)
            here = point(words[index + 1:close], last, words[1])
            if last is not None and here != last:
                shapes.append((layer, segment_box(last, here, width, width // 2)))
            last = here
            index = close + 1
        elif word == "DO":
            index += 7
        elif word == ";":
            index += 1
        elif layer is not None:
            index += 1
        else:
            raise LayoutError("special net %s: %s is not read" % (words[1], word))
    return shapes


# A net: its pins, its shapes on the counted layer, wires and vias, and its
# horizontal wires on the other horizontal layers, each as (layer, box).
def read_net(words, design, layers, vias, counted_layer):
    net = {"pins": [], "use": "SIGNAL", "shapes": [], "routed": False, "rule": None}
    index = 2
    while index < len(words) and words[index] == "(":
        net["pins"].append((words[index + 1], words[index + 2]))
        index += 4
    layer = last = None
    width = 0
    while index < len(words):
        word = words[index]
        if word == "+":
            index += 1
            word = words[index]
            if word == "USE":
                net["use"] = words[index + 1]
                index += 2
            elif word == "NONDEFAULTRULE":
                net["rule"] = design["rules"].get(words[index + 1])
                if net["rule"] is None:
                    raise LayoutError("net %s: rule %s is not in the DEF" % (words[1], words[index + 1]))
                index += 2
            elif word in ("SOURCE", "WEIGHT", "PROPERTY"):
                index += 2
            elif word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                net["routed"] = True
                layer, last = words[index + 1], None
                width = layer_width(net, layer, layers, design["units"])
                index += 2
            else:
                raise LayoutError("net %s: %s is not read" % (words[1], word))
        elif word == "NEW":
            layer, last = words[index + 1], None
            width = layer_width(net, layer, layers, design["units"])
            index += 2
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            here = point(values, last, words[1])
            if last is not None:
                extension = int(values[2]) if len(values) == 3 else width // 2
                if layer == counted_layer or here[1] == last[1] and layers[layer].get("direction") == "HORIZONTAL":
                    net["shapes"].append((layer, segment_box(last, here, width, extension)))
            last = here
            index = close + 1
        elif word == "RECT":
            if last is None:
                raise LayoutError("net %s: a RECT with no point" % words[1])
            values = [int(value) for value in words[index + 2:index + 6]]
            if layer == counted_layer:
                net["shapes"].append((layer, (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])))
            index += 7
        elif word == "MASK":
            index += 2
        elif word in ("TAPER", ";"):
            index += 1
        elif word in ("TAPERRULE", "STYLE"):
            index += 2
        elif word == "VIRTUAL":
            raise LayoutError("net %s: a VIRTUAL point is not read" % words[1])
        elif layer is not None and word not in (")", "*"):
            if last is None:
                raise LayoutError("net %s: via %s has no point" % (words[1], word))
            shapes = vias.get(word)
            if not shapes:
                raise LayoutError("net %s: via %s has no shapes in the LEFs or the DEF" % (words[1], word))
            box = shapes.get(counted_layer)
            if box is not None:
                scale = design["units"]
                net["shapes"].append((counted_layer, tuple(last[axis % 2] + round(value * scale) for axis, value in enumerate(box))))
            index += 1
            if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
        else:
            raise LayoutError("net %s: %s is not read" % (words[1], word))
    return net


def layer_width(net, layer, layers, units):
    if net["rule"] is not None and layer in net["rule"]:
        return net["rule"][layer]
    if layer not in layers or "width" not in layers[layer]:
        raise LayoutError("layer %s has no width in the LEFs" % layer)
    return int(round(layers[layer]["width"] * units))


def main():
    layers, vias, sites, masters = read_lefs(arguments.lef)
    name = arguments.layer
    if name not in layers or not layers[name]["routing"]:
        raise LayoutError("the LEFs give no routing layer %s" % name)
    if layers[name].get("direction") != "HORIZONTAL":
        raise LayoutError("%s is not a horizontal layer, so a vertical cut does not count its tracks" % name)
    for key in ("width", "spacing"):
        if key not in layers[name]:
            raise LayoutError("%s: layer %s has no %s that is read" % (layers[name]["path"], name, key.upper()))
    design = read_def(arguments.layout, layers, vias, name)
    units = design["units"]
    tracks = design["tracks"].get((name, "Y"))
    if not tracks:
        raise LayoutError("the DEF gives no Y tracks on %s" % name)
    if len(tracks) > 1:
        raise LayoutError("the DEF gives %d sets of Y tracks on %s, which are not read" % (len(tracks), name))
    start, count, step = tracks[0]
    wire_width = layers[name]["width"] * units
    nets = design["nets"]
    components = design["components"]

    # core: the rows
    if not design["rows"]:
        raise LayoutError("the DEF has no rows")
    site = design["rows"][0][0]
    if site not in sites:
        raise LayoutError("site %s is in no LEF" % site)
    core_low = min(row[2] for row in design["rows"])
    core_high = max(row[2] for row in design["rows"]) + round(sites[site][1] * units)
    first = math.ceil((core_low - start) / step)
    last = math.floor((core_high - start) / step)
    first, last = max(first, 0), min(last, count - 1)
    core_tracks = last - first + 1

    # tiles
    tiles = []
    for instance, (master, x, _) in components.items():
        if master not in masters:
            raise LayoutError("master %s of %s is in no LEF" % (master, instance))
        if masters[master]["block"]:
            if x is None:
                raise LayoutError("tile %s is not placed" % instance)
            width = masters[master]["size"][0] * units
            tiles.append((x + width / 2, instance.replace("\\", ""), x, x + width))
    if not tiles:
        raise LayoutError("no block is placed in the DEF, so the tile columns are unknown")
    tiles.sort()

    # bits: nets joined through buffers and inverters
    signals = [net for net, data in nets.items() if data["use"] not in ("POWER", "GROUND", "CLOCK")]
    if not signals:
        raise LayoutError("no signal net in %s" % arguments.layout)
    parent = {net: net for net in signals}

    def root(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    repeater_pins = defaultdict(dict)
    for net in signals:
        for owner, pin in nets[net]["pins"]:
            if owner != "PIN" and components.get(owner, ("",))[0].startswith(REPEATERS):
                repeater_pins[owner][pin] = net
    for owner, pins in repeater_pins.items():
        if set(pins) == {"A", "Y"}:
            parent[root(pins["A"])] = root(pins["Y"])

    # class of each bit: the planned repeaters on it, else the pins it joins
    planned = defaultdict(Counter)
    pins = defaultdict(set)
    spans = {}
    for net in signals:
        bit = root(net)
        low, high = spans.get(bit, (float("inf"), float("-inf")))
        for owner, pin in nets[net]["pins"]:
            if owner == "PIN":
                pins[bit].add("port " + pin)
                x = design["ports"].get(pin)
                if x is None:
                    raise LayoutError("port %s of net %s has no place" % (pin, net))
            else:
                component = components.get(owner)
                if component is None:
                    raise LayoutError("net %s names an unknown instance %s" % (net, owner))
                if masters[component[0]]["block"]:
                    pins[bit].add("tile " + pin)
                match = re.match(r"repeater_(%s)_\d+$" % "|".join(PLANNED), owner)
                if match:
                    planned[bit][match.group(1)] += 1
                x = component[1]
                if x is None:
                    raise LayoutError("net %s joins %s, which is not placed" % (net, owner))
            low, high = min(low, x), max(high, x)
        spans[bit] = (low, high)
    classes = {}
    mixed = 0
    for bit, (low, high) in spans.items():
        names = pins[bit]
        if planned[bit]:
            classes[bit] = planned[bit].most_common(1)[0][0]
            mixed += len(planned[bit]) > 1
        elif any(re.match(r"(port|tile) rst", pin) for pin in names):
            classes[bit] = "reset"
        elif any(re.match(r"(port|tile) scan_", pin) for pin in names):
            classes[bit] = "scan"
        elif any(pin.startswith("port seq_") for pin in names):
            classes[bit] = "sequencer"
        elif any(pin.startswith("tile bc_") for pin in names):
            classes[bit] = "broadcast, no repeater"
        elif any(pin.startswith("tile ul_") for pin in names):
            classes[bit] = "unload, no repeater"
        elif any(pin.startswith("tile ") for pin in names):
            classes[bit] = "tile pins, no repeater"
        elif high - low > arguments.bus_length * units:
            classes[bit] = "long, no tile pin"
    buses = {net: root(net) for net in signals if root(net) in classes}
    if not any(classes[bit] in PLANNED for bit in buses.values()):
        raise LayoutError("no net passes a planned repeater (repeater_CLASS_N)")
    unrouted = [net for net in buses if len(nets[net]["pins"]) > 1 and not nets[net]["routed"]]
    if unrouted:
        raise LayoutError("%d bus nets, such as %s, have no wire: %s is not a routed layout"
                          % (len(unrouted), " ".join(sorted(unrouted)[:3]), arguments.layout))

    # shapes on the layer, and horizontal wires of bus nets on the others
    shapes = []
    others = []
    for net, data in nets.items():
        kind = "supply" if data["use"] in ("POWER", "GROUND") else "clock" if data["use"] == "CLOCK" else "signal"
        for layer, box in data["shapes"]:
            if layer == name:
                shapes.append((box, net, kind))
            elif net in buses:
                others.append((box, net, layer))
    straps = [box for layer, box in design["specials"] if layer == name]
    if not straps:
        raise LayoutError("no supply strap on %s in %s" % (name, arguments.layout))
    if not any(kind == "signal" for _, _, kind in shapes):
        raise LayoutError("no signal wire on %s in %s" % (name, arguments.layout))

    def tracks_in(low, high):
        # tracks whose centre lies strictly inside low..high
        return range(max(math.floor((low - start) / step) + 1, 0), min(math.ceil((high - start) / step) - 1, count - 1) + 1)

    def cut(x):
        used = defaultdict(set)
        kinds = {}
        for box, net, kind in shapes:
            if box[0] <= x <= box[2]:
                for track in tracks_in(box[1], box[3]):
                    used[track].add(net)
                    kinds[net] = kind
        blocked = set()
        for box in straps:
            if box[0] <= x <= box[2]:
                clearance = spacing(layers[name], (box[3] - box[1]) / units) * units + wire_width / 2
                blocked.update(tracks_in(box[1] - clearance, box[3] + clearance))
        crossing = defaultdict(set)
        for box, net, layer in others:
            if box[0] <= x <= box[2]:
                crossing[layer].add(buses[net])
        return used, kinds, blocked, crossing

    def tally(x):
        used, kinds, blocked, crossing = cut(x)
        rows = Counter()
        bits = defaultdict(set)
        for track in range(first, last + 1):
            if track in used:
                owners = used[track]
                bus = sorted(classes[buses[net]] for net in owners if net in buses)
                if bus:
                    rows[bus[0]] += 1
                elif any(kinds[net] == "supply" for net in owners):
                    rows["supply wires"] += 1
                elif any(kinds[net] == "clock" for net in owners):
                    rows["clock"] += 1
                else:
                    rows["other signals"] += 1
                rows["shorted"] += len(owners) > 1
                rows["used on a strap"] += track in blocked
                for net in owners:
                    if net in buses:
                        bits[buses[net]].add(track)
            elif track in blocked:
                rows["straps"] += 1
            else:
                rows["free"] += 1
        outside = Counter()
        for track, owners in used.items():
            if track < first or track > last:
                outside.update(classes[buses[net]] if net in buses else "other" for net in owners)
        owner_bit = {}
        for track, owners in used.items():
            owner_bit[track] = {buses.get(net, net) for net in owners}
        beside = Counter()
        between = Counter()
        for bit, own in bits.items():
            near = False
            both = False
            for track in own:
                sides = [bool(owner_bit.get(track + side, set()) - {bit}) for side in (-1, 1)]
                near |= any(sides)
                both |= all(sides)
            beside[classes[bit]] += near
            between[classes[bit]] += both
        return rows, bits, beside, between, outside, crossing

    # cuts
    if arguments.x is not None:
        x = round(arguments.x * units)
        cuts = [(x, next((tile for _, tile, low, high in tiles if low <= x <= high), "beside the tiles"))]
    else:
        cuts = [(round(x), tile) for x, tile, _, _ in tiles]
    results = []
    for x, label in cuts:
        rows, bits, beside, between, outside, crossing = tally(x)
        used_count = sum(value for key, value in rows.items() if key in PLANNED + UNPLANNED + ("clock", "other signals", "supply wires"))
        results.append((used_count, x, label, rows, bits, beside, between, outside, crossing))

    # report
    to_um = 1.0 / units
    lines = []
    lines.append("layout: %s" % arguments.layout)
    lines.append("layer %s: %d Y tracks from y = %.3f um every %.3f um, %d of them in the core (y = %.3f to %.3f um)"
                 % (name, count, start * to_um, step * to_um, core_tracks, core_low * to_um, core_high * to_um))
    lines.append("bus bits: %d, in classes %s; %d bits pass planned repeaters of two classes"
                 % (len(set(buses.values())), ", ".join("%s %d" % (kind, number) for kind, number in
                    sorted(Counter(classes[bit] for bit in set(buses.values())).items())), mixed))
    if len(results) > 1:
        lines.append("")
        lines.append("%-20s %9s %9s %9s %9s %9s %9s" % ("cut", "x, um", "bus bits", "bus", "other", "straps", "free"))
        for used_count, x, label, rows, bits, *_ in results:
            bus = sum(rows[kind] for kind in PLANNED + UNPLANNED)
            lines.append("%-20s %9.3f %9d %9d %9d %9d %9d"
                         % (label, x * to_um, len(bits), bus, used_count - bus, rows["straps"], rows["free"]))
    used_count, x, label, rows, bits, beside, between, outside, crossing = max(results, key=lambda result: result[0])
    lines.append("")
    lines.append("%s cut at x = %.3f um (%s)" % ("busiest" if len(results) > 1 else "the", x * to_um, label))
    lines.append("")
    lines.append("%-30s %8s %8s %10s %10s" % ("tracks", "tracks", "bits", "beside", "between"))
    lines.append("%-30s %8s %8s %10s %10s" % ("", "", "", "a used", "two used"))
    lines.append("%-30s %8d" % ("in the core", core_tracks))
    lines.append("%-30s %8d" % ("taken by supply straps", rows["straps"]))
    total_bits = 0
    for kind in PLANNED + UNPLANNED:
        number = sum(1 for bit in bits if classes[bit] == kind)
        if not number and not rows[kind]:
            continue
        total_bits += number
        lines.append("%-30s %8d %8d %9.1f%% %9.1f%%" % ("bus, " + kind, rows[kind], number,
                     100.0 * beside[kind] / number, 100.0 * between[kind] / number))
    bus_tracks = sum(rows[kind] for kind in PLANNED + UNPLANNED)
    lines.append("%-30s %8d %8d %9.1f%% %9.1f%%" % ("bus, all", bus_tracks, total_bits,
                 100.0 * sum(beside.values()) / max(total_bits, 1), 100.0 * sum(between.values()) / max(total_bits, 1)))
    lines.append("%-30s %8d" % ("other signal nets", rows["other signals"]))
    lines.append("%-30s %8d" % ("clock nets", rows["clock"]))
    if rows["supply wires"]:
        lines.append("%-30s %8d" % ("supply, regular wires", rows["supply wires"]))
    lines.append("%-30s %8d" % ("free", rows["free"]))
    lines.append("")
    lines.append("tracks used by two nets: %d; used tracks within a strap's spacing: %d"
                 % (rows["shorted"], rows["used on a strap"]))
    lines.append("tracks used outside the core: %d%s" % (sum(outside.values()), "".join(
        ", %s %d" % (kind, number) for kind, number in sorted(outside.items()))))
    lines.append("bus bits that cross the cut on other horizontal layers: %s"
                 % (", ".join("%s %d" % (layer, len(crossed)) for layer, crossed in sorted(crossing.items())) or "none"))
    lines.append("tracks beyond the straps: %d, of which bus bits use %d (%.2f a bit), and %d are free"
                 % (core_tracks - rows["straps"], bus_tracks, bus_tracks / max(total_bits, 1), rows["free"]))

    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if arguments.classes:
        with open(arguments.classes, "w") as table:
            table.write("net\tclass\n")
            for net in sorted(buses):
                table.write("%s\t%s\n" % (net, classes[buses[net]]))


try:
    main()
except (LayoutError, OSError, ValueError, IndexError, KeyError) as error:
    sys.exit("error: %s" % error)
