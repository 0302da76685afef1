"""usage: repeater_spacing.py SETRC_TCL INVBUF_SS_LIB CELL PIN_CAP_FF

Prints the repeater derivation of the floorplan chapter (section Repeaters):
the cell's drive and intrinsic delay fitted to its slow-corner tables, the
segment length of least delay per micron on M6, and the stage delay and far-end
slew for segments of one and two channel pitches, priced both with the kit's M6
values and with the kit's average signal wire that placement estimates use.
"""

import gzip
import math
import re
import sys

CHANNEL_PITCH = 85.590  # tile width 73.602 um plus channel 11.988 um
INPUT_SLEW = 40.0       # ps, a repeater's input slew inside a chain


class Failure(Exception):
    pass


def wire_rc(path):
    text = open(path).read()
    layers = {}
    for match in re.finditer(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", text):
        layers[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)))
    match = re.search(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", text)
    if "M6" not in layers or match is None:
        raise Failure(f"{path}: no M6 layer values or no signal wire values")
    return layers["M6"], (float(match.group(1)) * 1e3, float(match.group(2)))


def table(cell_text, kind):
    match = re.search(kind + r' \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \((.*?)\);',
                      cell_text, re.S)
    if match is None:
        raise Failure(f"no {kind} table")
    slews = [float(v) for v in match.group(1).split(",")]
    loads = [float(v) for v in match.group(2).split(",")]
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
    return slews, loads, rows


def at(slews, loads, rows, slew, load):
    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2
    i = bracket(slews, slew)
    j = bracket(loads, load)
    fs = (slew - slews[i]) / (slews[i + 1] - slews[i])
    fl = (load - loads[j]) / (loads[j + 1] - loads[j])
    low = rows[i][j] + fl * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + fl * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + fs * (high - low)


def main(argv):
    if len(argv) != 5:
        raise Failure(__doc__.splitlines()[0])
    (m6_r, m6_c), (avg_r, avg_c) = wire_rc(argv[1])
    text = gzip.open(argv[2], "rt").read() if argv[2].endswith(".gz") else open(argv[2]).read()
    start = text.find(f"cell ({argv[3]})")
    if start < 0:
        raise Failure(f"{argv[2]}: no cell {argv[3]}")
    cell = text[start:text.find("\n  cell (", start + 10)]
    pin_cap = float(argv[4])
    input_cap = float(re.search(r"pin \(A\)\s*\{[^}]*?capacitance : ([\d.]+)", cell, re.S).group(1))

    # drive and intrinsic delay: the mean of rise and fall, fitted between
    # 11.52 and 46.08 fF at the chain's input slew
    tables = {kind: table(cell, kind) for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
    def delay(load):
        return sum(at(*tables[kind], INPUT_SLEW, load) for kind in ("cell_rise", "cell_fall")) / 2
    def slew(load):
        return max(at(*tables[kind], INPUT_SLEW, load) for kind in ("rise_transition", "fall_transition"))
    drive = (delay(46.08) - delay(11.52)) / (46.08 - 11.52)
    intrinsic = delay(11.52) - drive * 11.52

    optimum = math.sqrt(2 * (intrinsic + drive * input_cap) / (m6_r * m6_c * 1e-3))
    print(f"M6 {m6_r:.2f} ohm/um {m6_c:.4f} fF/um; placement estimate {avg_r:.2f} ohm/um {avg_c:.4f} fF/um")
    print(f"{argv[3]} at SS: input {input_cap:.3f} fF, drive {drive:.3f} kohm, intrinsic {intrinsic:.1f} ps "
          f"(input slew {INPUT_SLEW:.0f} ps)")
    print(f"segment of least delay a micron on M6: {optimum:.0f} um")
    print()
    print("segment  wire      load   stage delay  per um  far-end slew")
    for pitches in (1, 2):
        length = pitches * CHANNEL_PITCH
        for name, r, c in (("M6", m6_r, m6_c), ("estimate", avg_r, avg_c)):
            wire_cap = c * length
            wire_res = r * length * 1e-3
            load = wire_cap + input_cap + pin_cap
            elmore = wire_res * (wire_cap / 2 + input_cap + pin_cap)
            stage = delay(load) + elmore
            far_slew = math.hypot(slew(load), 2.2 * elmore)
            print(f"{length:6.1f}   {name:8s} {load:5.1f}   {stage:8.1f}     {stage / length:5.3f}   {far_slew:8.1f}")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except (Failure, OSError) as failure:
        print(f"repeater_spacing: {failure}", file=sys.stderr)
        sys.exit(1)
