"""usage: sequential_cells.py TOP NETLIST... --liberty LIB... [--lef LEF...]"""

import argparse
import collections
import gzip
import re
import sys

KINDS = ("flip-flops", "latches", "clock gates", "other cells", "physical cells")
DECLARATIONS = {"input", "output", "inout", "wire", "wand", "wor", "tri", "tri0", "tri1",
                "supply0", "supply1", "reg", "assign", "parameter", "localparam", "defparam"}
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<symbol>[(){}\[\],;.:#=+\-*/])
""", re.VERBOSE | re.DOTALL)


class Failure(Exception):
    pass


def open_text(path):
    try:
        with open(path, "rb") as handle:
            gzipped = handle.read(2) == b"\x1f\x8b"
        if gzipped:
            return gzip.open(path, "rt").read()
        return open(path).read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror or error}")


# cell function by library group
def read_liberty(paths):
    functions = {}
    group = re.compile(r'^[ \t]*(cell|ff|latch|ff_bank|latch_bank|clock_gating_integrated_cell)\s*(?:\(\s*"?([^")]*)"?\s*\)|:)',
                       re.MULTILINE)
    rank = {"other cells": 0, "latches": 1, "flip-flops": 2, "clock gates": 3}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open_text(path), flags=re.DOTALL)
        cell = None
        for match in group.finditer(text):
            keyword = match.group(1)
            if (match.group(2) is None) != (keyword == "clock_gating_integrated_cell"):
                raise Failure(f"{path}: unread {keyword} line {match.group().strip()!r}")
            if keyword == "cell":
                cell = match.group(2).strip()
                functions[cell] = "other cells"
                continue
            if cell is None:
                raise Failure(f"{path}: {keyword} group outside a cell")
            if keyword.endswith("_bank"):
                raise Failure(f"{path}: {cell} is a multi-bit cell, which this count does not size")
            kind = {"ff": "flip-flops", "latch": "latches"}.get(keyword, "clock gates")
            if rank[kind] > rank[functions[cell]]:
                functions[cell] = kind
        if cell is None:
            raise Failure(f"{path}: no cell groups")
    return functions


# fillers, taps and decaps have no timing model
def read_lef(paths):
    physical = set()
    for path in paths:
        text = open_text(path)
        for name, macro_class in re.findall(r"^\s*MACRO\s+(\S+)\s+CLASS\s+([^;]*);", text, re.MULTILINE):
            words = macro_class.split()
            if len(words) > 1 and words[0] == "CORE" and words[1] in PHYSICAL_CLASSES:
                physical.add(name)
    return physical


def statements(path):
    text = open_text(path)
    statement = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"{path}:{line}: unread text {text[position:position + 40]!r}")
        kind = match.lastgroup
        token = match.group()
        if kind not in ("space", "comment", "directive"):
            if not statement:
                start = line
            if token == "endmodule" and not statement:
                yield start, ["endmodule"]
            else:
                statement.append(token)
                if token == ";":
                    yield start, statement
                    statement = []
        line += token.count("\n")
        position = match.end()
    if statement:
        raise Failure(f"{path}:{start}: statement without an end")


def skip_group(tokens, index, opening, closing):
    if index >= len(tokens) or tokens[index] != opening:
        return None
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position] == opening:
            depth += 1
        elif tokens[position] == closing:
            depth -= 1
            if depth == 0:
                return position + 1
    return None


def is_name(token):
    return token[0] == "\\" or re.match(r"[A-Za-z_]", token) is not None


# TYPE [#(...)] NAME [range] (...) {, NAME [range] (...)} ;
def instance_count(tokens):
    index = 1
    if tokens[index] == "#":
        index = skip_group(tokens, index + 1, "(", ")")
    count = 0
    while index is not None and index < len(tokens) and is_name(tokens[index]):
        index += 1
        if tokens[index] == "[":
            index = skip_group(tokens, index, "[", "]")
        if index is not None:
            index = skip_group(tokens, index, "(", ")")
        if index is None:
            return 0
        count += 1
        if tokens[index] == ";":
            return count if index == len(tokens) - 1 else 0
        if tokens[index] != ",":
            return 0
        index += 1
    return 0


def read_netlists(paths):
    modules = {}
    for path in paths:
        module = None
        for line, tokens in statements(path):
            if tokens[0] == "module":
                if module is not None or len(tokens) < 3 or not is_name(tokens[1]):
                    raise Failure(f"{path}:{line}: unread module header")
                module = tokens[1].lstrip("\\")
                if module in modules:
                    raise Failure(f"{path}:{line}: module {module} is defined twice")
                modules[module] = collections.Counter()
            elif tokens[0] == "endmodule":
                if module is None:
                    raise Failure(f"{path}:{line}: endmodule outside a module")
                module = None
            elif module is None:
                raise Failure(f"{path}:{line}: statement outside a module")
            elif tokens[0] not in DECLARATIONS:
                count = instance_count(tokens) if is_name(tokens[0]) and len(tokens) > 2 else 0
                if not count:
                    raise Failure(f"{path}:{line}: unparsed instance {' '.join(tokens[:6])} ...")
                modules[module][tokens[0].lstrip("\\")] += count
        if module is not None:
            raise Failure(f"{path}: module {module} has no endmodule")
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    arguments = parser.parse_args()

    functions = read_liberty(arguments.liberty)
    physical = read_lef(arguments.lef)
    modules = read_netlists(arguments.netlists)
    if arguments.top not in modules:
        raise Failure(f"module {arguments.top} is in none of the netlists")

    # own cells by function
    own = {}
    unknown = collections.Counter()
    for module, cells in modules.items():
        counts = collections.Counter()
        for cell, count in cells.items():
            if cell in modules:
                continue
            if cell in functions:
                counts[functions[cell]] += count
            elif cell in physical:
                counts["physical cells"] += count
            else:
                unknown[cell] += count
        own[module] = counts
    if unknown:
        for cell, count in sorted(unknown.items()):
            print(f"error: {count} instances of {cell}, which is in no Liberty file given and no filler or tap of the LEF",
                  file=sys.stderr)
        raise Failure(f"{len(unknown)} cell types not found")

    # with every module below
    def flat(module, path=()):
        if module in path:
            raise Failure(f"module {module} instantiates itself")
        totals = collections.Counter(own[module])
        for cell, count in modules[module].items():
            if cell in modules:
                for kind, number in flat(cell, path + (module,)).items():
                    totals[kind] += count * number
        return totals

    for module in modules:
        counts = own[module]
        children = [f"{count} {cell}" for cell, count in sorted(modules[module].items()) if cell in modules]
        print(f"{module}: " + ", ".join([f"{counts[kind]} {kind}" for kind in KINDS] + children))
    totals = flat(arguments.top)
    if any(cell in modules for cell in modules[arguments.top]):
        print(f"{arguments.top} with its modules: " + ", ".join(f"{totals[kind]} {kind}" for kind in KINDS[:3]))
    print(f"chain flops {totals['flip-flops']}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        sys.exit(f"error: {error}")
