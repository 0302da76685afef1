"""Holds a macro's LEF or Liberty views to the ports of its netlist: the same
signal pins, bus bits and directions, and supply pins that the netlist does
not have. With --die the LEF outline must also be the frozen die. Exits 1 on
a miss and on anything that it cannot read."""

import argparse
import re
import sys

from view_lef import LefError, read_lef, split_bit

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--lef")
parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="frozen die in um")
parser.add_argument("--lib", action="append", default=[])
arguments = parser.parse_args()
if not arguments.lef and not arguments.lib:
    sys.exit("error: give --lef or --lib")
if arguments.die and not arguments.lef:
    sys.exit("error: --die needs --lef")

misses = []


def miss(text):
    misses.append(text)
    print("MISS " + text)


# netlist ports, one entry a bit
def read_ports(path, top):
    try:
        with open(path) as text:
            source = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text.read(), flags=re.S)
    except OSError as error:
        sys.exit("error: %s" % error)
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule\b" % re.escape(top), source, re.S)
    if not match:
        sys.exit("error: %s has no module %s" % (path, top))
    header = [name.strip() for name in match.group(1).split(",")]
    ports = {}
    declared = set()
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words or words[0] not in ("input", "output", "inout"):
            continue
        direction = words[0]
        rest = " ".join(words[1:])
        bus = re.match(r"(?:wire\s+)?\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", rest)
        names = (bus.group(3) if bus else re.sub(r"^wire\s+", "", rest)).split(",")
        for name in (name.strip() for name in names):
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                sys.exit("error: %s: unread port declaration %r" % (path, statement.strip()))
            declared.add(name)
            if bus:
                high, low = int(bus.group(1)), int(bus.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    if set(header) != declared:
        sys.exit("error: %s: ports %s have no direction" % (path, sorted(set(header) ^ declared)))
    return ports


ports = read_ports(arguments.netlist, arguments.top)
buses = {}
for name in ports:
    base, bit = split_bit(name)
    if bit is not None:
        buses.setdefault(base, []).append(bit)
print("netlist %s: %d ports, %d bits" % (arguments.top, len(set(split_bit(name)[0] for name in ports)), len(ports)))

directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "input": "input", "output": "output",
              "inout": "inout"}


def compare(view, pins, supplies):
    for name, direction in sorted(ports.items()):
        if name not in pins:
            miss("%s: port %s (%s) is missing" % (view, name, direction))
        elif directions.get(pins[name]) != direction:
            miss("%s: %s is %s in the view and %s in the netlist" % (view, name, pins[name], direction))
    for name in sorted(set(pins) - set(ports)):
        miss("%s: pin %s is not a port of the netlist" % (view, name))
    for name in sorted(set(supplies) & set(ports)):
        miss("%s: supply pin %s is a signal port of the netlist" % (view, name))


# LEF
if arguments.lef:
    try:
        macro = read_lef(arguments.lef)
    except (LefError, OSError) as error:
        sys.exit("error: %s" % error)
    if macro["name"] != arguments.top:
        miss("LEF: macro %s, not %s" % (macro["name"], arguments.top))
    if macro["class"] != "BLOCK":
        miss("LEF: class %s, not BLOCK" % macro["class"])
    pins = {}
    supplies = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies[name] = pin["use"]
            if pin["direction"] != "INOUT":
                miss("LEF: supply pin %s is %s, not INOUT" % (name, pin["direction"]))
        elif pin["use"] in ("SIGNAL", "CLOCK"):
            pins[name] = pin["direction"]
        else:
            miss("LEF: pin %s has use %s" % (name, pin["use"]))
        if split_bit(name)[1] is None and split_bit(name)[0] in buses:
            miss("LEF: %s is a bus in the netlist and a single pin in the LEF" % name)
    compare("LEF", pins, supplies)
    if sorted(supplies.values()) != ["GROUND", "POWER"]:
        miss("LEF: supply pins %s, not one power and one ground" % supplies)
    print("LEF %s: %d signal pins, supply pins %s" % (macro["name"], len(pins), ", ".join(
        "%s (%s)" % item for item in sorted(supplies.items()))))
    if arguments.die:
        width, height = macro["size"] or (0.0, 0.0)
        print("LEF outline %.3f x %.3f um, frozen die %.3f x %.3f um" % (width, height, *arguments.die))
        if abs(width - arguments.die[0]) > 0.0005 or abs(height - arguments.die[1]) > 0.0005:
            miss("LEF: outline %.3f x %.3f um is not the frozen die %.3f x %.3f um" % (width, height, *arguments.die))
        if macro["origin"] != (0.0, 0.0):
            miss("LEF: origin %s, not 0 0" % (macro["origin"],))


# Liberty: groups, attributes and complex attributes
def parse_liberty(path):
    try:
        with open(path) as text:
            source = re.sub(r"/\*.*?\*/", " ", text.read(), flags=re.S).replace("\\\n", " ")
    except OSError as error:
        sys.exit("error: %s" % error)
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', source)
    position = 0

    def group():
        nonlocal position
        kind = tokens[position]
        if tokens[position + 1] != "(":
            raise ValueError("expected ( after %s" % kind)
        position += 2
        names = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                names.append(tokens[position].strip('"'))
            position += 1
        position += 1
        node = {"kind": kind, "names": names, "attributes": {}, "groups": []}
        if tokens[position] == ";":
            position += 1
            return node, False
        if tokens[position] != "{":
            raise ValueError("expected { or ; after %s (%s)" % (kind, ", ".join(names)))
        position += 1
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                name = tokens[position]
                value = []
                position += 2
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                node["attributes"][name] = " ".join(value)
            elif tokens[position + 1] == "(":
                child, is_group = group()
                if is_group:
                    node["groups"].append(child)
            else:
                raise ValueError("unread token %r" % tokens[position])
        position += 1
        return node, True

    try:
        library, _ = group()
    except (ValueError, IndexError) as error:
        sys.exit("error: %s: %s near token %d" % (path, error, position))
    return library


for path in arguments.lib:
    library = parse_liberty(path)
    view = "Liberty %s" % path.rsplit("/", 1)[-1]
    cells = [node for node in library["groups"] if node["kind"] == "cell" and node["names"] == [arguments.top]]
    if len(cells) != 1:
        miss("%s: %d cells named %s" % (view, len(cells), arguments.top))
        continue
    types = {node["names"][0]: node["attributes"] for node in library["groups"] if node["kind"] == "type"}
    pins = {}
    supplies = {}
    for node in cells[0]["groups"]:
        if node["kind"] == "pg_pin":
            supplies[node["names"][0]] = node["attributes"].get("pg_type")
        elif node["kind"] == "pin":
            pins[node["names"][0]] = node["attributes"].get("direction")
        elif node["kind"] == "bus":
            name = node["names"][0]
            if name not in buses:
                miss("%s: bus %s is not a bus of the netlist" % (view, name))
            bus_type = types.get(node["attributes"].get("bus_type"))
            if bus_type is None:
                miss("%s: bus %s has no type" % (view, name))
                continue
            high, low = int(bus_type.get("bit_from", -1)), int(bus_type.get("bit_to", -1))
            bits = set(range(min(high, low), max(high, low) + 1))
            if name in buses and bits != set(buses[name]):
                miss("%s: bus %s runs [%d:%d], the netlist's [%d:%d]" % (
                    view, name, high, low, max(buses[name]), min(buses[name])))
            members = {child["names"][0]: child["attributes"].get("direction", node["attributes"].get("direction"))
                       for child in node["groups"] if child["kind"] == "pin"}
            for bit in bits:
                member = "%s[%d]" % (name, bit)
                pins[member] = members.pop(member, node["attributes"].get("direction"))
            for member in members:
                miss("%s: bus %s holds %s outside its type" % (view, name, member))
    compare(view, pins, supplies)
    if sorted(supplies.values()) != ["primary_ground", "primary_power"]:
        miss("%s: supply pins %s, not one primary power and one primary ground" % (view, supplies))
    print("%s: %d signal pins, supply pins %s" % (view, len(pins), ", ".join("%s (%s)" % item for item in sorted(supplies.items()))))

print("view check ports: %s" % ("FAIL, %d misses" % len(misses) if misses else "pass"))
sys.exit(1 if misses else 0)
