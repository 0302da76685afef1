"""usage: channel_power.py IR_INPUT_TCL ROUTED_DEF [X_UM]

Sums the instance powers that sign-off's static drop step gives its solver
(the watts list of its ir/VSS.tcl) over each channel and region of the routed
top, split into the plan's repeaters, other buffers and the remaining cells,
and, with X_UM, over the 12 um of die around that x. The channels are read
from the DEF as the gaps between the tiles.
"""

import collections
import re
import sys


class Failure(Exception):
    pass


def read_watts(path):
    text = open(path).read()
    match = re.search(r'^set ::so::watts \[list (.*)\]$', text, re.M)
    if match is None:
        raise Failure(f"{path}: no watts list")
    fields = re.findall(r'"([^"]*)"', match.group(1))
    if len(fields) % 2 or not fields:
        raise Failure(f"{path}: watts list of {len(fields)} fields")
    # the names are Tcl words, with brackets and dollars escaped
    return {re.sub(r"\\(.)", r"\1", fields[i]): float(fields[i + 1]) for i in range(0, len(fields), 2)}


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if units is None or section is None:
        raise Failure(f"{path}: no units or no components")
    scale = float(units.group(1))
    cells = {}
    tiles = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1), re.M):
        name, master, x = match.group(1).replace("\\", ""), match.group(2), int(match.group(3)) / scale
        cells[name] = (master, x)
        if master == "attn_tile":
            tiles.append(x)
    if not cells or not tiles:
        raise Failure(f"{path}: no placed cells or no tiles")
    return cells, sorted(tiles)


def main(argv):
    if len(argv) not in (3, 4):
        raise Failure(__doc__.splitlines()[0])
    watts = read_watts(argv[1])
    cells, tiles = read_def(argv[2])
    tile_width = 73.602
    # the gaps between tiles, west to east, and the die's ends
    edges = [(x, x + tile_width) for x in tiles]
    places = []
    for (a0, a1), (b0, b1) in zip(edges, edges[1:]):
        places.append((a1, b0))
    sums = collections.defaultdict(lambda: collections.Counter())
    missing = 0
    for name, (master, x) in cells.items():
        if master == "attn_tile" or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if name not in watts:
            missing += 1
            continue
        kind = "repeater" if name.startswith("repeater_") else ("buffer" if master.startswith(("BUF", "HB")) else "other")
        where = "over a tile"
        for x0, x1 in places:
            if x0 <= x < x1:
                where = f"{x0:7.1f} to {x1:7.1f}"
        if x < edges[0][0]:
            where = "west strip"
        sums[where][kind] += watts[name]
        if len(argv) == 4 and abs(x - float(argv[3])) <= 6:
            sums["around x"][kind] += watts[name]
    total = sum(watts[name] for name in cells if name in watts)
    print(f"{len(watts)} instance powers, {total * 1e3:.2f} mW on cells of the DEF, {missing} placed cells without a power")
    print(f"{'place (um)':22s} {'repeaters':>10s} {'buffers':>10s} {'other':>10s}   (mW)")
    for where in sorted(sums, key=lambda w: (w[0].isalpha(), w)):
        row = sums[where]
        print(f"{where:22s} {row['repeater'] * 1e3:10.3f} {row['buffer'] * 1e3:10.3f} {row['other'] * 1e3:10.3f}")
    if missing:
        raise Failure(f"{missing} placed cells have no power")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except (Failure, OSError) as failure:
        print(f"channel_power: {failure}", file=sys.stderr)
        sys.exit(1)
