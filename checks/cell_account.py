"""usage: cell_account.py LEVEL SYNTH_NETLIST STAGE=TABLE ... [--limits TABLE] [--crosstalk STAGE,...]
                       [--crosstalk-cells FILE] [--summary FILE]
       cell_account.py --macro TILES TARGET TOP_SUMMARY TILE_SUMMARY"""

import collections
import re
import statistics
import sys

STEPS = ("input", "output", "load_slew", "max_length", "max_cap", "max_fanout",
         "wire", "split", "rebuffer", "hold", "clkbuf", "remap")
HOLD_ORDER = ("lockup_hop", "tile_scan_hop", "register_to_tile", "tile_to_register",
              "port", "scan_hop", "other")


class Failure(Exception):
    pass


def read_table(path):
    cells = {}
    fill = collections.Counter()
    paths = []
    holds = {}
    limits = []
    limit_count = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    if not lines or not lines[0].startswith("database\t"):
        raise Failure(f"{path}: no database line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if fields[0] == "cell" and len(fields) == 11:
            cells[fields[1]] = {
                "master": fields[2], "kind": fields[3], "x": float(fields[4]),
                "region": fields[6], "class": fields[7], "detail": fields[8],
                "crossed": int(fields[9]), "span": float(fields[10]) if fields[10] != "-" else 0.0,
            }
        elif fields[0] == "fill" and len(fields) == 4:
            fill[fields[1]] += int(fields[3])
        elif fields[0] == "path" and len(fields) == 6:
            paths.append((fields[1], int(fields[2]), fields[3], fields[5]))
        elif fields[0] == "hold" and len(fields) == 3:
            holds[fields[1]] = fields[2].split()
        elif fields[0] == "limit" and len(fields) == 8:
            limits.append({"bar": fields[1], "pin": fields[2], "library": fields[5],
                           "class": fields[6], "detail": fields[7]})
        elif fields[0] == "timed" and len(fields) == 2:
            if int(fields[1]) == 0:
                raise Failure(f"{path}: constraints given but no path timed")
        elif fields[0] == "limits" and len(fields) == 2:
            limit_count = int(fields[1])
        else:
            raise Failure(f"{path}:{number}: line not understood: {line[:80]}")
    if not cells:
        raise Failure(f"{path}: no cells")
    if limit_count is not None and limit_count != len(limits):
        raise Failure(f"{path}: {len(limits)} limit lines for {limit_count} broken limits")
    return {"cells": cells, "fill": fill, "paths": paths, "holds": holds,
            "limits": limits if limit_count is not None else None}


def synth_cells(path):
    count = 0
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    for match in re.finditer(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            count += 1
    if count == 0:
        raise Failure(f"{path}: no cell instances")
    return count


def step_of(name, kind):
    leaf = name.rsplit("/", 1)[-1]
    if leaf.startswith("repeater_"):
        return "repeater"
    if leaf.startswith("clkbuf"):
        return "clkbuf"
    match = re.match(r"([a-z_]+?)_?\d+$", leaf)
    if match and match.group(1) in STEPS:
        return match.group(1)
    if kind in ("tie", "latch", "spare"):
        return kind
    return "other " + kind


def vt(master):
    match = re.search(r"_ASAP7_75t_(\w+)$", master)
    return match.group(1) if match else ""


def size(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    print(title)
    print("  " + "  ".join(str(h).rjust(w) if i else str(h).ljust(w) for i, (h, w) in enumerate(zip(header, widths))))
    for row in rows:
        print("  " + "  ".join(str(v).rjust(w) if i else str(v).ljust(w) for i, (v, w) in enumerate(zip(row, widths))))
    print()


def option(arguments, name):
    if name not in arguments:
        return None
    index = arguments.index(name)
    if index + 1 >= len(arguments):
        raise Failure(f"{name} needs a value")
    value = arguments[index + 1]
    del arguments[index:index + 2]
    return value


def read_summary(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    for line in lines:
        key, _, value = line.partition("\t")
        if not value.isdigit():
            raise Failure(f"{path}: line not understood: {line[:80]}")
        figures[key] = int(value)
    for key in ("placed", "routed"):
        if key not in figures:
            raise Failure(f"{path}: no {key} count")
    return figures


def macro(arguments):
    if len(arguments) != 4 or not arguments[0].isdigit() or not arguments[1].isdigit():
        raise Failure(__doc__)
    tiles, target = int(arguments[0]), int(arguments[1])
    top, tile = read_summary(arguments[2]), read_summary(arguments[3])
    rows = []
    for key, name in (("placed", "placed"), ("routed", "routed"), ("spares", "spares, routed"),
                      ("crosstalk_added", "added by crosstalk repairs"),
                      ("crosstalk_resized", "resized by crosstalk repairs")):
        if key not in top and key not in tile:
            continue
        total = top.get(key, 0) + tiles * tile.get(key, 0)
        against = f"{100.0 * (total - target) / target:+.1f}%" if key in ("placed", "routed") else ""
        rows.append([name, top.get(key, 0), tile.get(key, 0), total, against])
    table(f"cells of the macro at {tiles} tiles, against the specification's {target}",
          ["cells", "top", "tile", "macro", "against"], rows)


def crosstalk_account(stages, final, cure):
    """Cells of the final stage that a stage of the cure added or resized."""
    added = collections.defaultdict(collections.Counter)
    resized = collections.defaultdict(collections.Counter)
    served = collections.Counter()
    members = set()
    added_names = []
    for index, (stage, data) in enumerate(stages):
        if stage not in cure:
            continue
        previous = stages[index - 1][1]["cells"]
        for name, cell in data["cells"].items():
            if cell["kind"] == "block" or name not in final["cells"] or name in members:
                continue
            if name not in previous:
                step = step_of(name, cell["kind"])
                if step == "hold":
                    group = "hold buffers"
                elif cell["kind"] in ("buffer", "inverter"):
                    group = cell["kind"] + "s"
                else:
                    group = "other cells"
                added[group][stage] += 1
                if cell["kind"] == "buffer" and step != "hold":
                    served[final["cells"][name]["class"]] += 1
                members.add(name)
                added_names.append(name)
            elif previous[name]["master"] != cell["master"]:
                same_size = size(previous[name]["master"]) == size(cell["master"])
                resized["threshold only" if same_size else "drive"][stage] += 1
                members.add(name)
    return added, resized, served, members, added_names


def main(argv):
    if len(argv) < 4:
        raise Failure(__doc__)
    if argv[1] == "--macro":
        macro(argv[2:])
        return
    level, netlist = argv[1], argv[2]
    arguments = argv[3:]
    crosstalk_stages = option(arguments, "--crosstalk")
    crosstalk_stages = crosstalk_stages.split(",") if crosstalk_stages else []
    summary = option(arguments, "--summary")
    crosstalk_cells = option(arguments, "--crosstalk-cells")
    if crosstalk_cells and not crosstalk_stages:
        raise Failure("--crosstalk-cells needs --crosstalk")
    limits = None
    if "--limits" in arguments:
        index = arguments.index("--limits")
        if index + 1 >= len(arguments):
            raise Failure("--limits needs a table")
        limits = read_table(arguments[index + 1])
        if limits["limits"] is None:
            raise Failure(f"{arguments[index + 1]}: no limits in it")
        del arguments[index:index + 2]
    stages = []
    for argument in arguments:
        stage, _, path = argument.partition("=")
        if not path:
            raise Failure(f"{argument}: STAGE=TABLE expected")
        stages.append((stage, read_table(path)))
    synthesized = synth_cells(netlist)
    reference_name, reference = stages[0]
    final_name, final = stages[-1]
    names = [stage for stage, _ in stages]
    for stage in crosstalk_stages:
        if stage not in names[1:]:
            raise Failure(f"--crosstalk: {stage} is not a stage after {reference_name}")

    blocks = sum(1 for cell in reference["cells"].values() if cell["kind"] == "block")
    print(f"{level}: {synthesized} instances in the synthesized netlist, {blocks} of them hardened blocks;"
          " blocks, taps and fill are not counted below")
    print()

    # cells by stage
    rows = []
    previous = None
    first_seen = {}
    for stage, data in stages:
        cells = {name: cell for name, cell in data["cells"].items() if cell["kind"] != "block"}
        added = removed = resized = 0
        if previous is not None:
            added = sum(1 for name in cells if name not in previous)
            removed = sum(1 for name in previous if name not in cells)
            resized = sum(1 for name, cell in cells.items()
                          if name in previous and previous[name]["master"] != cell["master"])
        for name in cells:
            first_seen.setdefault(name, stage)
        kinds = collections.Counter(cell["kind"] for cell in cells.values())
        taps = sum(count for key, count in data["fill"].items() if key.startswith("tap"))
        fill = sum(count for key, count in data["fill"].items() if key.startswith("fill"))
        rows.append([stage, len(cells), kinds["spare"], kinds["tie"], added, removed, resized, taps, fill])
        previous = cells
    table("cells by stage", ["stage", "cells", "spares", "ties", "added", "removed", "resized", "taps", "fill"], rows)

    # added cells of the last stage by step and by the stage that added them
    added = collections.defaultdict(collections.Counter)
    for name, cell in final["cells"].items():
        if name in reference["cells"]:
            continue
        added[step_of(name, cell["kind"])][first_seen[name]] += 1
    later = [stage for stage, _ in stages[1:]]
    rows = []
    for step in sorted(added, key=lambda s: -sum(added[s].values())):
        rows.append([step] + [added[step][stage] for stage in later] + [sum(added[step].values())])
    rows.append(["all"] + [sum(added[s][stage] for s in added) for stage in later]
                + [sum(sum(c.values()) for c in added.values())])
    table(f"cells of {final_name} added after {reference_name}, by step and stage",
          ["step"] + later + ["total"], rows)

    # resized since the reference
    changes = collections.Counter()
    for name, cell in final["cells"].items():
        old = reference["cells"].get(name)
        if old is None or old["master"] == cell["master"]:
            continue
        same_size = size(old["master"]) == size(cell["master"])
        changes["threshold only" if same_size else "drive"] += 1
    table(f"cells of {reference_name} with another cell in {final_name}",
          ["change", "cells"], [[key, value] for key, value in sorted(changes.items())]
          + [["removed", sum(1 for name in reference["cells"] if name not in final["cells"])]])

    # repair buffers by the net they serve
    classes = collections.defaultdict(collections.Counter)
    steps_seen = set()
    for name, cell in final["cells"].items():
        if name in reference["cells"] or cell["kind"] != "buffer":
            continue
        step = step_of(name, cell["kind"])
        if step in ("hold", "clkbuf"):
            continue
        classes[cell["class"]][step] += 1
        steps_seen.add(step)
    steps = [step for step in STEPS if step in steps_seen] + sorted(s for s in steps_seen if s not in STEPS)
    rows = []
    for cls in sorted(classes, key=lambda c: -sum(classes[c].values())):
        rows.append([cls] + [classes[cls][step] for step in steps] + [sum(classes[cls].values())])
    rows.append(["all"] + [sum(classes[c][step] for c in classes) for step in steps]
                + [sum(sum(c.values()) for c in classes.values())])
    table(f"repair buffers of {final_name} by the net they serve", ["net"] + steps + ["total"], rows)

    # the floorplan's repeaters by class, and repair buffers on their buses
    planned = collections.Counter()
    for name, cell in final["cells"].items():
        if step_of(name, cell["kind"]) == "repeater":
            planned[name.split("_")[1]] += 1
    cure = None
    if crosstalk_stages:
        cure = crosstalk_account(stages, final, crosstalk_stages)
    if planned:
        beyond = collections.Counter()
        beyond_cure = collections.Counter()
        for name, cell in final["cells"].items():
            if name in reference["cells"] or cell["kind"] != "buffer":
                continue
            if step_of(name, cell["kind"]) in ("hold", "clkbuf", "repeater"):
                continue
            if cell["class"].endswith(" planned"):
                beyond[cell["class"].split()[0]] += 1
                if cure and name in cure[3]:
                    beyond_cure[cell["class"].split()[0]] += 1
        rows = [[cls, count] for cls, count in sorted(planned.items())]
        rows.append(["all", sum(planned.values())])
        table(f"repeaters of the plan in {final_name}, by bus class", ["class", "repeaters"], rows)
        header = ["net", "buffers"] + (["of these, crosstalk repairs"] if cure else [])
        rows = [[cls, count] + ([beyond_cure[cls]] if cure else []) for cls, count in sorted(beyond.items())]
        rows.append(["all", sum(beyond.values())] + ([sum(beyond_cure.values())] if cure else []))
        table(f"repair buffers of {final_name} on the planned buses, beyond the plan, by the net they serve",
              header, rows)

    # repairs aimed at the crosstalk estimate, as a class of their own
    if cure:
        added_cure, resized_cure, served, members, added_names = cure
        if crosstalk_cells:
            with open(crosstalk_cells, "w") as stream:
                stream.write("".join(name + "\n" for name in added_names))
        rows = []
        for label, groups in (("added", added_cure), ("resized", resized_cure)):
            for group in sorted(groups, key=lambda g: -sum(groups[g].values())):
                rows.append([f"{label}, {group}"] + [groups[group][stage] for stage in crosstalk_stages]
                            + [sum(groups[group].values())])
        rows.append(["all"] + [sum(g[stage] for groups in (added_cure, resized_cure) for g in groups.values())
                               for stage in crosstalk_stages] + [len(members)])
        table(f"repairs aimed at the crosstalk estimate, cells of {final_name} that "
              f"{', '.join(crosstalk_stages)} added or resized", ["cells"] + crosstalk_stages + ["total"], rows)
        if served:
            rows = [[cls, count] for cls, count in sorted(served.items(), key=lambda item: -item[1])]
            rows.append(["all", sum(served.values())])
            table("buffers added by the repairs aimed at the crosstalk estimate, by the net they serve",
                  ["net", "buffers"], rows)

    # tiles crossed by the nets of repair buffers
    crossed = collections.Counter()
    for name, cell in final["cells"].items():
        if name in reference["cells"] or cell["kind"] != "buffer":
            continue
        if step_of(name, cell["kind"]) in ("hold", "clkbuf"):
            continue
        crossed[min(cell["crossed"], 8)] += 1
    if any(crossed[key] for key in crossed if key):
        table(f"repair buffers of {final_name} by the tiles that their net crosses",
              ["tiles", "buffers"], [[("8 or more" if key == 8 else key), crossed[key]] for key in sorted(crossed)])

    # hold buffers by path class
    holds = final["holds"]
    by_class = collections.Counter()
    by_stage = collections.defaultdict(collections.Counter)
    for name, found in holds.items():
        cls = next((c for c in HOLD_ORDER if c in found), "unconnected")
        by_class[cls] += 1
        by_stage[cls][first_seen.get(name, "?")] += 1
    chains = collections.defaultdict(list)
    for cls, count, _, _ in final["paths"]:
        chains[cls].append(count)
    rows = []
    for cls in [c for c in HOLD_ORDER + ("unconnected",) if by_class[c] or chains[c]]:
        lengths = chains[cls]
        median = statistics.median(lengths) if lengths else "-"
        if isinstance(median, float) and median.is_integer():
            median = int(median)
        rows.append([cls, by_class[cls]] + [by_stage[cls][stage] for stage in later] + [
            len(lengths), median, max(lengths) if lengths else "-"])
    rows.append(["all", sum(by_class.values())] + [sum(by_stage[c][stage] for c in by_stage) for stage in later]
                + [sum(len(v) for v in chains.values()), "", ""])
    table(f"hold buffers of {final_name} by path class",
          ["path", "buffers"] + later + ["paths", "median a path", "most"], rows)

    # scan hops by the clock gates of their two flops
    cells = final["cells"]
    hops = collections.defaultdict(lambda: [0, 0])
    for cls, count, sink, launcher in final["paths"]:
        if cls != "scan_hop":
            continue
        target = cells.get(sink.rsplit("/", 1)[0])
        source = cells.get(launcher)
        if target is None or source is None or target["class"] != "clock" or source["class"] != "clock":
            key = "not between two flops"
        elif target["detail"] == source["detail"]:
            key = "same clock gate" if target["detail"] != "free" else "both ungated"
        else:
            key = "different clock gates"
        hops[key][0] += 1
        hops[key][1] += count
    if hops:
        table(f"scan hops of {final_name} with hold buffers, by clock gate",
              ["hop", "paths", "buffers on them"], [[key, value[0], value[1]] for key, value in sorted(hops.items())])

    # Liberty limits broken on a placed database before repair
    if limits is not None:
        data = limits
        stage = "the placed database before repair"
        broken = collections.Counter((l["bar"], l["library"], l["class"]) for l in data["limits"])
        rows = [[bar, library, cls, count] for (bar, library, cls), count in sorted(broken.items())]
        rows.append(["all", "", "", len(data["limits"])])
        table(f"limits broken on {stage}, placement estimates", ["limit", "library", "net", "pins"], rows)

    # counts for the macro's account
    if summary:
        placed = dict(stages).get("place")
        if placed is None:
            raise Failure("--summary: no stage named place")
        with open(summary, "w") as stream:
            stream.write(f"placed\t{sum(1 for c in placed['cells'].values() if c['kind'] != 'block')}\n")
            stream.write(f"routed\t{sum(1 for c in final['cells'].values() if c['kind'] != 'block')}\n")
            stream.write(f"spares\t{sum(1 for c in final['cells'].values() if c['kind'] == 'spare')}\n")
            if cure:
                stream.write(f"crosstalk_added\t{sum(sum(g.values()) for g in cure[0].values())}\n")
                stream.write(f"crosstalk_resized\t{sum(sum(g.values()) for g in cure[1].values())}\n")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except Failure as failure:
        print(f"cell account: {failure}", file=sys.stderr)
        sys.exit(1)
