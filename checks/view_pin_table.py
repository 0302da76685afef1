"""Writes the pin and supply tables of the integration notes from a macro's
LEF, one row a port or bus. With --check DOC it exits 1 unless DOC holds the
tables exactly as written here. With --currents IR_DIR it sums, for each
supply strap of the LEF, the current through the vias into it, from the
segment currents that sign-off's IR step leaves in IR_DIR/NET.current.csv."""

import argparse
import csv
import sys
from collections import defaultdict

from view_lef import LefError, read_lef, split_bit

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--check", metavar="DOC")
parser.add_argument("--currents", metavar="IR_DIR")
arguments = parser.parse_args()

try:
    macro = read_lef(arguments.lef)
except (LefError, OSError) as error:
    sys.exit("error: %s" % error)
width, height = macro["size"]
supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}


def number(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


def edge_of(box):
    left, bottom, right, top = box
    sides = [("west", left), ("east", width - right), ("south", bottom), ("north", height - top)]
    side, distance = min(sides, key=lambda item: item[1])
    if distance > 0.001:
        sys.exit("error: pin shape %s does not touch the outline" % (box,))
    return side


# supply straps and their currents
if arguments.currents:
    for name, pin in sorted(supplies.items()):
        straps = [box for _, box in pin["shapes"]]
        layer = pin["shapes"][0][0]
        below = "M%d" % (int(layer[1:]) - 1)
        currents = defaultdict(float)
        try:
            with open("%s/%s.current.csv" % (arguments.currents, name)) as text:
                for row in csv.DictReader(text):
                    layers = {row["Node0 Layer"], row["Node1 Layer"]}
                    if layers != {layer, below}:
                        continue
                    x = float(row["Node0 X location"] if row["Node0 Layer"] == layer else row["Node1 X location"])
                    y = float(row["Node0 Y location"] if row["Node0 Layer"] == layer else row["Node1 Y location"])
                    owners = [index for index, box in enumerate(straps)
                              if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
                    if len(owners) != 1:
                        sys.exit("error: %s via at %.3f %.3f lies on %d straps" % (name, x, y, len(owners)))
                    currents[owners[0]] += abs(float(row["Current"]))
        except (OSError, KeyError, ValueError) as error:
            sys.exit("error: %s: %s" % (name, error))
        if len(currents) != len(straps):
            sys.exit("error: %s: current found on %d of %d straps" % (name, len(currents), len(straps)))
        values = [currents[index] * 1000 for index in range(len(straps))]
        by_place = sorted(zip(straps, values))
        print("%s: %.1f mA over %d straps, %.2f to %.2f mA a strap, mean %.2f mA; west end %.2f mA, east end %.2f mA, "
              "highest %.2f mA at x = %s um" % (
                  name, sum(values), len(values), min(values), max(values), sum(values) / len(values),
                  by_place[0][1], by_place[-1][1], max(values), number(max(by_place, key=lambda item: item[1])[0][0])))
    sys.exit(0)

# signal pins, one row a port
ports = {}
for name, pin in macro["pins"].items():
    if name in supplies:
        continue
    if len(pin["shapes"]) != 1:
        sys.exit("error: pin %s has %d shapes" % (name, len(pin["shapes"])))
    layer, box = pin["shapes"][0]
    base, bit = split_bit(name)
    ports.setdefault(base, []).append((bit, pin["direction"].lower(), layer, edge_of(box), box))

rows = []
for base, bits in ports.items():
    bits.sort(key=lambda item: -1 if item[0] is None else item[0])
    if len({(direction, layer, edge) for _, direction, layer, edge, _ in bits}) != 1:
        sys.exit("error: the bits of %s differ in direction, layer or edge" % base)
    _, direction, layer, edge, _ = bits[0]
    along = 0 if edge in ("north", "south") else 1
    places = [(box[along] + box[along + 2]) / 2 for _, _, _, _, box in bits]
    if bits[0][0] is None:
        name, place = base, number(places[0])
    else:
        if [bit for bit, *_ in bits] != list(range(len(bits))):
            sys.exit("error: the bits of %s are not 0 to %d" % (base, len(bits) - 1))
        name = "%s[%d:0]" % (base, len(bits) - 1)
        place = "%s (bit 0) to %s (bit %d)" % (number(places[0]), number(places[-1]), len(bits) - 1)
    sizes = {"%s x %s" % (number(box[2] - box[0]), number(box[3] - box[1])) for *_, box in bits}
    if len(sizes) != 1:
        sys.exit("error: the bits of %s differ in size" % base)
    order = min(places) if along == 0 else -max(places)
    rows.append(((["north", "south", "west", "east"].index(edge), order),
                 [name, direction, edge, layer, sizes.pop(), "%s = %s" % ("xy"[along], place)]))

lines = [".. list-table:: Signal pins, written by checks/view_pin_table.py from %s" % arguments.lef.rsplit("/", 1)[-1],
         "   :header-rows: 1", "",
         "   * - port", "     - direction", "     - edge", "     - layer", "     - shape (um)",
         "     - centre of the shape (um)"]
for _, cells in sorted(rows):
    lines.append("   * - `%s`" % cells[0])
    lines.extend("     - %s" % cell for cell in cells[1:])

tables = ["\n".join(lines) + "\n"]

lines = [".. list-table:: Supply pins, written by checks/view_pin_table.py from %s" % arguments.lef.rsplit("/", 1)[-1],
          "   :header-rows: 1", "",
          "   * - net", "     - use", "     - layer", "     - straps", "     - width (um)",
          "     - x of the first strap's west edge, pitch (um)", "     - y (um)"]
for name, pin in sorted(supplies.items()):
    layers = {layer for layer, _ in pin["shapes"]}
    boxes = sorted(box for _, box in pin["shapes"])
    widths = {number(box[2] - box[0]) for box in boxes}
    spans = {(number(box[1]), number(box[3])) for box in boxes}
    steps = {number(second[0] - first[0]) for first, second in zip(boxes, boxes[1:])}
    if len(layers) != 1 or len(widths) != 1 or len(spans) != 1 or len(steps) > 1:
        sys.exit("error: the straps of %s are not one regular set" % name)
    lines += ["   * - %s" % name, "     - %s" % pin["use"].lower(), "     - %s" % layers.pop(),
              "     - %d" % len(boxes), "     - %s" % widths.pop(),
              "     - %s, %s" % (number(boxes[0][0]), steps.pop() if steps else "-"),
              "     - %s to %s" % spans.pop()]
tables.append("\n".join(lines) + "\n")

if arguments.check:
    with open(arguments.check) as text:
        document = text.read()
    missing = 0
    for table in tables:
        found = table in document
        missing += not found
        print("%s of %s in %s: %s" % (table.split("\n")[0].split(":: ")[1].split(",")[0], arguments.lef, arguments.check,
                                      "the same" if found else "MISS, differs or missing"))
    sys.exit(1 if missing else 0)
sys.stdout.write("\n".join(tables))
