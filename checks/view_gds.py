"""Holds a macro's LEF pins and outline to its GDS: every pin shape of the
LEF on the same layer's pin purpose at the same place, on drawn metal and
with a label of its name, no pin or label in the GDS that the LEF lacks, and
the outline equal to the GDS's cell extent and to its die and boundary
shapes. Layer numbers come from the kit's KLayout technology file. Exits 1
on a miss and on anything that it cannot read."""

import argparse
import re
import sys

import klayout.db as db

from view_lef import LefError, read_lef

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("gds")
parser.add_argument("technology", help="KLayout .lyt whose LEF/DEF layer map names the GDS layers")
parser.add_argument("--unwired", nargs="*", default=[], metavar="PIN",
                    help="pins that no wire reaches, whose pin shape may lack drawn metal")
arguments = parser.parse_args()

misses = []


def miss(text):
    misses.append(text)
    print("MISS " + text)


try:
    macro = read_lef(arguments.lef)
except (LefError, OSError) as error:
    sys.exit("error: %s" % error)

# layer map
with open(arguments.technology) as text:
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text.read())
layer_numbers = {name: (int(layer), int(datatype)) for name, layer, datatype in entries}
if not layer_numbers:
    sys.exit("error: no layer map in %s" % arguments.technology)
pin_layers = sorted({layer for pin in macro["pins"].values() for layer, _ in pin["shapes"]})
for name in [layer + purpose for layer in pin_layers for purpose in ("", ".PIN", ".LABEL")]:
    if name not in layer_numbers:
        sys.exit("error: layer %s is not in the layer map" % name)

layout = db.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != macro["name"]:
    sys.exit("error: %s has top cells %s, not %s alone" % (arguments.gds, [cell.name for cell in tops], macro["name"]))
top = tops[0]
dbu = layout.dbu


def grid(value):
    return int(round(value / dbu))


def layer_index(name):
    number = layer_numbers[name]
    return layout.find_layer(number[0], number[1])


# outline
if macro["size"] is None:
    sys.exit("error: the LEF gives no SIZE")
if macro["origin"] != (0.0, 0.0):
    miss("the LEF origin %s is not 0 0" % (macro["origin"],))
outline = db.Box(0, 0, grid(macro["size"][0]), grid(macro["size"][1]))
extent = top.bbox()
print("outline: LEF %.3f x %.3f um, GDS cell extent %s" % (macro["size"][0], macro["size"][1], extent.to_dtype(dbu)))
if extent != outline:
    miss("the GDS cell extent %s is not the LEF outline %s" % (extent.to_dtype(dbu), outline.to_dtype(dbu)))
outline_shapes = 0
for name in ("DIEAREA", "BOUNDARY"):
    index = layer_index(name) if name in layer_numbers else None
    if index is None:
        continue
    for shape in top.shapes(index).each():
        outline_shapes += 1
        if shape.bbox() != outline or not (shape.is_box() or shape.polygon.is_box()):
            miss("%s shape %s is not the LEF outline" % (name, shape.bbox().to_dtype(dbu)))
print("outline: %d die or boundary shapes in the GDS" % outline_shapes)

# pin shapes of the GDS, by layer and place
gds_pins = {}
for layer in pin_layers:
    index = layer_index(layer + ".PIN")
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if not shape.is_box():
            miss("pin shape on %s.PIN is not a rectangle: %s" % (layer, shape))
            continue
        name = shape.property(1)
        gds_pins.setdefault((layer, (shape.box.left, shape.box.bottom, shape.box.right, shape.box.top)), []).append(name)

labels = {}
for layer in pin_layers:
    index = layer_index(layer + ".LABEL")
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.setdefault(shape.text.string, []).append((layer, shape.text.trans.disp))

# parts of the LEF's pin shapes that no drawn metal covers
bare = {}
for layer in pin_layers:
    boxes = [db.Box(*(grid(value) for value in box)) for pin in macro["pins"].values()
             for shape_layer, box in pin["shapes"] if shape_layer == layer]
    index = layer_index(layer)
    metal = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    bare[layer] = [polygon.bbox() for polygon in (db.Region(boxes) - metal).each()]

# each LEF pin against the GDS
matched = set()
shapes = 0
unwired = 0
for name, pin in sorted(macro["pins"].items()):
    if not pin["shapes"]:
        miss("%s has no shape in the LEF" % name)
    labelled = False
    for layer, box in pin["shapes"]:
        shapes += 1
        key = (layer, tuple(grid(value) for value in box))
        owners = gds_pins.get(key)
        if owners is None:
            miss("%s: LEF shape %s %s has no pin shape in the GDS" % (name, layer, box))
            continue
        matched.add(key)
        if any(owner is not None and owner != name for owner in owners):
            miss("%s: the GDS pin shape at %s %s belongs to %s" % (name, layer, box, owners))
        rectangle = db.Box(*key[1])
        if any(part.overlaps(rectangle) for part in bare[layer]):
            if name in arguments.unwired:
                unwired += 1
            else:
                miss("%s: pin shape %s %s is not covered by drawn %s" % (name, layer, box, layer))
        for label_layer, point in labels.get(name, []):
            if label_layer == layer and rectangle.contains(point):
                labelled = True
    if not labelled:
        found = ", ".join("%s at %s" % (layer, point.to_dtype(dbu)) for layer, point in labels.get(name, []))
        miss("%s: no label of its name on its own pin shapes (labels: %s)" % (name, found or "none"))

# the GDS against the LEF
for key, owners in sorted(gds_pins.items(), key=lambda item: str(item)):
    if key not in matched:
        miss("GDS pin shape %s %s of %s is not in the LEF" % (key[0], db.Box(*key[1]).to_dtype(dbu), owners))
for name, places in sorted(labels.items()):
    if name not in macro["pins"]:
        miss("GDS label %s on %s names no LEF pin" % (name, places[0][0]))

signal = sum(1 for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
print("pins: %d in the LEF (%d signal), %d shapes; %d pin shapes and %d label names in the GDS on %s" % (
    len(macro["pins"]), signal, shapes, len(gds_pins), len(labels), ", ".join(pin_layers)))
print("pins whose shape has no drawn metal, allowed as unwired: %d" % unwired)
print("view check lef-gds: %s" % ("FAIL, %d misses" % len(misses) if misses else "pass"))
sys.exit(1 if misses else 0)
