"""Runs of the top's bus wires beside wires of other signal nets, on the same
layer and at most one track pitch away, from a routed DEF. A bus bit is a
signal net with the buffers and inverters that repair put on it, taken whole
as the placement judged it: a bit that reaches a tile pin, or whose pins span
more than the bus length in x. Clock nets count as neighbours but not as
buses. A DEF or LEF statement that the reader needs and cannot read is an
error, so that a missing or unread layout never passes."""

import argparse
import re
import sys
from collections import defaultdict


class LayoutError(Exception):
    pass


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--bus-length", type=float, required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--top", type=int, default=20)
arguments = parser.parse_args()


# pins and outlines of the cells and the tile
def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                keyword = words[0]
                if macro is None:
                    if keyword == "MACRO":
                        macro = {"size": None, "block": False, "pins": {}}
                        masters[words[1]] = macro
                        name = words[1]
                    continue
                if keyword == "CLASS" and pin is None:
                    macro["block"] = words[1] == "BLOCK"
                elif keyword == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif keyword == "PIN" and pin is None:
                    pin = words[1]
                    macro["pins"][pin] = None
                elif pin is not None and keyword in ("RECT", "POLYGON"):
                    values = words[3:-1] if words[1] == "MASK" else words[1:-1]
                    xs = [float(value) for value in values[0::2]]
                    box = macro["pins"][pin]
                    low, high = min(xs), max(xs)
                    macro["pins"][pin] = (low, high) if box is None else (min(box[0], low), max(box[1], high))
                elif keyword == "END":
                    if pin is not None and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif pin is None and len(words) > 1 and words[1] == name:
                        if macro["size"] is None:
                            raise LayoutError("%s: macro %s has no SIZE" % (path, name))
                        macro = None
        if macro is not None:
            raise LayoutError("%s: macro %s is not closed" % (path, name))
    if not masters:
        raise LayoutError("no macro in %s" % " ".join(paths))
    return masters


# the x extent of a pin of a placed cell
def pin_extent(masters, component, pin):
    master_name, x, orient = component
    master = masters.get(master_name)
    if master is None:
        raise LayoutError("master %s is in no LEF" % master_name)
    box = master["pins"].get(pin)
    if box is None:
        raise LayoutError("pin %s of %s has no shape" % (pin, master_name))
    width = master["size"][0]
    if orient in ("N", "FS"):
        return x + box[0], x + box[1]
    if orient in ("S", "FN"):
        return x + width - box[1], x + width - box[0]
    raise LayoutError("orientation %s of a %s is not read" % (orient, master_name))


def statements(text):
    words = []
    for line in text:
        words.extend(line.split())
        if words and (words[-1] == ";" or words[0] == "END"):
            yield words
            words = []
    if words:
        raise LayoutError("the DEF ends inside a statement")


def read_def(path):
    units = None
    tracks = {}
    components = {}
    ports = {}
    nets = {}
    declared = {}
    counted = defaultdict(int)
    section = None
    finished = False
    with open(path) as text:
        for words in statements(text):
            keyword = words[0]
            if section is None:
                if keyword == "UNITS":
                    units = float(words[3])
                elif keyword == "TRACKS":
                    tracks[(words[-2], words[1])] = int(words[6])
                elif keyword in ("COMPONENTS", "PINS", "NETS"):
                    section = keyword
                    declared[keyword] = int(words[1])
                elif keyword == "END" and words[1:2] == ["DESIGN"]:
                    finished = True
                continue
            if keyword == "END":
                section = None
                continue
            counted[section] += 1
            if section == "COMPONENTS":
                at = words.index("(") if "(" in words else None
                if at is None:
                    continue
                components[words[1]] = (words[2], int(words[at + 1]) / units, words[at + 4])
            elif section == "PINS":
                if "(" in words and ("PLACED" in words or "FIXED" in words):
                    at = max(index for index, word in enumerate(words) if word in ("PLACED", "FIXED"))
                    ports[words[1]] = int(words[at + 2]) / units
            elif section == "NETS":
                nets[words[1]] = read_net(words)
    if units is None:
        raise LayoutError("%s has no UNITS" % path)
    if not nets:
        raise LayoutError("%s has no NETS section" % path)
    if not finished:
        raise LayoutError("%s has no END DESIGN" % path)
    for section, count in declared.items():
        if counted[section] != count:
            raise LayoutError("%s declares %d %s and holds %d" % (path, count, section, counted[section]))
    return units, tracks, components, ports, nets


def read_net(words):
    net = {"pins": [], "use": "SIGNAL", "wires": [], "routed": False}
    index = 2
    while index < len(words) and words[index] == "(":
        net["pins"].append((words[index + 1], words[index + 2]))
        index += 4
    layer = None
    last = None
    via = False
    while index < len(words):
        word = words[index]
        if word == "+":
            index += 1
            word = words[index]
            if word == "USE":
                net["use"] = words[index + 1]
                index += 2
            elif word in ("NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY"):
                index += 2
            elif word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                net["routed"] = True
                layer = words[index + 1]
                last = None
                via = False
                index += 2
            else:
                raise LayoutError("net %s: %s is not read" % (words[1], word))
        elif word == "NEW":
            layer = words[index + 1]
            last = None
            via = False
            index += 2
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if via or len(values) not in (2, 3) or last is None and "*" in values[:2]:
                raise LayoutError("net %s: point %s is not read" % (words[1], " ".join(values)))
            point = tuple(int(value) if value != "*" else last[axis] for axis, value in enumerate(values[:2]))
            if last is not None:
                net["wires"].append((layer, last, point))
            last = point
            index = close + 1
        elif word == "RECT":
            index += 7
        elif word == "MASK":
            index += 2
        elif word == ";":
            index += 1
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE"):
            index += 2
        elif word == "VIRTUAL":
            raise LayoutError("net %s: a VIRTUAL point is not read" % words[1])
        elif layer is not None and word not in (")", "*"):
            via = True
            index += 1
        else:
            raise LayoutError("net %s: %s is not read" % (words[1], word))
    return net


def merged_length(intervals):
    intervals.sort()
    total = 0
    longest = (0, None)
    low, high = intervals[0]
    for start, end in intervals[1:] + [(float("inf"), float("inf"))]:
        if start <= high:
            high = max(high, end)
            continue
        total += high - low
        if high - low > longest[0]:
            longest = (high - low, (low, high))
        low, high = start, end
    return total, longest


REPEATERS = ("BUF", "INV", "HB")


def main():
    masters = read_lefs(arguments.lef)
    units, tracks, components, ports, nets = read_def(arguments.layout)
    blocks = {name for name, master in masters.items() if master["block"]}
    if not blocks:
        raise LayoutError("no LEF holds a block, so no tile pin can be found")
    signals = {name for name, net in nets.items() if net["use"] not in ("POWER", "GROUND", "CLOCK")}

    # bits: nets joined through buffers and inverters
    parent = {name: name for name in signals}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    repeater_pins = defaultdict(dict)
    for name in signals:
        for owner, pin in nets[name]["pins"]:
            if owner != "PIN" and owner in components and components[owner][0].startswith(REPEATERS):
                repeater_pins[owner][pin] = name
    driven = set()
    for owner, pins in repeater_pins.items():
        if set(pins) == {"A", "Y"}:
            parent[root(pins["A"])] = root(pins["Y"])
            driven.add(pins["Y"])

    # span and tile pins of each bit
    spans = {}
    tile_pins = defaultdict(set)
    for name in signals:
        low, high = float("inf"), float("-inf")
        for owner, pin in nets[name]["pins"]:
            if owner == "PIN":
                if pin not in ports:
                    raise LayoutError("port %s of net %s has no place" % (pin, name))
                left = right = ports[pin]
            else:
                component = components.get(owner)
                if component is None:
                    raise LayoutError("net %s names an unknown instance %s" % (name, owner))
                if component[0] in blocks:
                    tile_pins[root(name)].add(re.match(r"[a-z]*", pin).group(0) + "_*")
                left, right = pin_extent(masters, component, pin)
            low, high = min(low, left), max(high, right)
        bit = root(name)
        if bit in spans:
            low, high = min(low, spans[bit][0]), max(high, spans[bit][1])
        spans[bit] = (low, high)
    classes = {}
    for bit, (low, high) in spans.items():
        if tile_pins[bit]:
            classes[bit] = "tile pins " + " ".join(sorted(tile_pins[bit]))
        elif high - low > arguments.bus_length:
            classes[bit] = "over tiles, no tile pin"
    buses = {name: root(name) for name in signals if root(name) in classes}
    if not buses:
        raise LayoutError("no bus net found")
    sources = {buses[name]: name for name in buses if name not in driven}
    unrouted = [name for name in buses if len(nets[name]["pins"]) > 1 and not nets[name]["routed"]]
    if unrouted:
        raise LayoutError("%d bus nets, such as %s, have no wire: %s is not a routed layout"
                          % (len(unrouted), " ".join(sorted(unrouted)[:3]), arguments.layout))
    dangling = sum(1 for name in buses if len(nets[name]["pins"]) < 2)

    # straight wires by layer, direction and track
    names = sorted(nets)
    number = {name: index for index, name in enumerate(names)}
    shapes = defaultdict(lambda: defaultdict(list))
    layers = set()
    for name in names:
        if nets[name]["use"] in ("POWER", "GROUND"):
            continue
        for layer, start, end in nets[name]["wires"]:
            if start[1] == end[1] and start[0] != end[0]:
                direction, track, span = "Y", start[1], sorted((start[0], end[0]))
            elif start[0] == end[0] and start[1] != end[1]:
                direction, track, span = "X", start[0], sorted((start[1], end[1]))
            else:
                continue
            shapes[(layer, direction)][track].append((span[0], span[1], number[name]))
            layers.add(layer)

    runs = {}
    beside = defaultdict(list)
    wire = defaultdict(int)
    for (layer, direction), by_track in shapes.items():
        pitch = tracks.get((layer, direction))
        if pitch is None:
            raise LayoutError("the DEF gives no %s tracks on %s" % (direction, layer))

        # one interval a net and stretch on each track
        merged = {}
        for track, pieces in by_track.items():
            pieces.sort(key=lambda piece: (piece[2], piece[0]))
            joined = []
            for low, high, owner in pieces:
                if joined and joined[-1][2] == owner and low <= joined[-1][1]:
                    joined[-1][1] = max(joined[-1][1], high)
                else:
                    joined.append([low, high, owner])
            for low, high, owner in joined:
                wire[owner] += high - low
            joined.sort()
            merged[track] = joined

        # overlaps with the tracks up to one pitch above
        ordered = sorted(merged)
        pairs = defaultdict(list)
        for position, track in enumerate(ordered):
            lower = merged[track]
            for other in ordered[position + 1:]:
                if other - track > pitch:
                    break
                upper = merged[other]
                first = 0
                for low, high, owner in lower:
                    while first < len(upper) and upper[first][1] <= low:
                        first += 1
                    index = first
                    while index < len(upper) and upper[index][0] < high:
                        neighbour = upper[index][2]
                        overlap = (max(low, upper[index][0]), min(high, upper[index][1]))
                        if neighbour != owner and overlap[1] > overlap[0]:
                            pairs[(owner, neighbour, track, other)].append(overlap)
                            beside[(owner, layer, direction, track)].append(overlap)
                            beside[(neighbour, layer, direction, other)].append(overlap)
                        index += 1
        for (one, two, track, other), intervals in pairs.items():
            if names[one] not in buses and names[two] not in buses:
                continue
            length, stretch = merged_length(intervals)[1]
            for owner, neighbour, own_track in ((one, two, track), (two, one, other)):
                if names[owner] not in buses:
                    continue
                best = runs.get(names[owner])
                if best is None or length > best[0]:
                    runs[names[owner]] = (length, names[neighbour], layer, direction, own_track, stretch)
    if not runs:
        raise LayoutError("no bus net runs beside another net, which a routed top cannot give")

    # coupled length of each bus net and bit
    coupled = defaultdict(int)
    for (owner, layer, direction, track), intervals in beside.items():
        if names[owner] in buses:
            coupled[names[owner]] += merged_length(intervals)[0]
    bits = defaultdict(lambda: [0, 0])
    for name, bit in buses.items():
        bits[bit][0] += coupled[name]
        bits[bit][1] += wire[number[name]]

    # report
    to_um = 1.0 / units
    lines = []
    lines.append("layout: %s" % arguments.layout)
    lines.append("bus bits: %d (%d reach a tile pin, %d span over %g um without one), %d nets, %d of them with one pin"
                 % (len(bits), sum(1 for bit in bits if classes[bit].startswith("tile")),
                    sum(1 for bit in bits if not classes[bit].startswith("tile")), arguments.bus_length,
                    len(buses), dangling))
    lines.append("layers read: %s" % " ".join(sorted(layers)))
    name, (length, neighbour, layer, direction, track, stretch) = max(runs.items(), key=lambda item: item[1][0])
    lines.append("longest coupled run: %.1f um on %s, net %s (bit of %s, %s) beside net %s, %s = %.3f um, from %.1f to %.1f um"
                 % (length * to_um, layer, name, sources.get(buses[name], "?"), classes[buses[name]], neighbour,
                    "y" if direction == "Y" else "x", track * to_um, stretch[0] * to_um, stretch[1] * to_um))
    beside_total = sum(most for most, _ in bits.values())
    wire_total = sum(length for _, length in bits.values())
    lines.append("bus wire beside another net: %.0f um of %.0f um of straight wire (%.1f%%)"
                 % (beside_total * to_um, wire_total * to_um, 100.0 * beside_total / wire_total))
    bit, (most, length) = max(bits.items(), key=lambda item: item[1][0])
    lines.append("most coupled bit: %s (%s), %.1f um of its %.1f um of straight wire beside another net"
                 % (sources.get(bit, bit), classes[bit], most * to_um, length * to_um))

    lines.append("")
    lines.append("%-22s %12s %12s" % ("um", "bus nets", "bus bits"))
    lines.append("%-22s %12s %12s" % ("", "longest run", "coupled"))
    bounds = [10, 25, 50, 100, 200, 400]
    labels = ["under %d" % bounds[0]] + ["%d to %d" % pair for pair in zip(bounds, bounds[1:])] + ["%d and over" % bounds[-1]]
    net_counts = [0] * len(labels)
    bit_counts = [0] * len(labels)
    for name in buses:
        length = runs[name][0] * to_um if name in runs else 0.0
        net_counts[sum(1 for bound in bounds if length >= bound)] += 1
    for most, _ in bits.values():
        bit_counts[sum(1 for bound in bounds if most * to_um >= bound)] += 1
    for label, nets_in, bits_in in zip(labels, net_counts, bit_counts):
        lines.append("%-22s %12d %12d" % (label, nets_in, bits_in))

    lines.append("")
    lines.append("%-26s %6s %6s %16s %16s" % ("class", "bits", "nets", "longest run, um", "coupled bit, um"))
    by_class = defaultdict(lambda: ([], []))
    for name, bit in buses.items():
        by_class[classes[bit]][0].append(runs[name][0] * to_um if name in runs else 0.0)
    for bit, (most, _) in bits.items():
        by_class[classes[bit]][1].append(most * to_um)
    for kind, (net_runs, bit_lengths) in sorted(by_class.items()):
        lines.append("%-26s %6d %6d %16s %16s"
                     % (kind, len(bit_lengths), len(net_runs), "%.1f" % max(net_runs),
                        "%.1f (median %.1f)" % (max(bit_lengths), sorted(bit_lengths)[len(bit_lengths) // 2])))

    lines.append("")
    lines.append("longest runs: um, layer, bus net, neighbour")
    for name, (length, neighbour, layer, *_) in sorted(runs.items(), key=lambda item: -item[1][0])[:arguments.top]:
        lines.append("%7.1f  %s  %s  %s" % (length * to_um, layer, name, neighbour))

    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


try:
    main()
except (LayoutError, OSError, ValueError, IndexError) as error:
    sys.exit("error: %s" % error)
