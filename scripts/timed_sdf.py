#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r'"[^"]*"|\(|\)|(?:\\.|[^\s()\\])+')


def fail(message):
    print(f"TIMED SDF FAIL: {message}")
    sys.exit(1)


def parse(text):
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            node = stack.pop()
            stack[-1].append(node)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        fail("unbalanced parentheses")
    return stack[0][0]


# one value of a (min:typ:max) triple, or None where it is left empty
def pick(value, column):
    if not value:
        return None
    fields = value[0].split(":")
    if len(fields) == 1:
        fields = fields * 3
    chosen = fields[column]
    return float(chosen) if chosen else None


def delays(values, column):
    return [pick(value, column) for value in values]


def render(values):
    return " ".join("()" if value is None else f"({value * scale:.7f})" for value in values)


# conditional arcs merged per transition into the worst of the chosen column
# (slowest for max, fastest for min)
def merge(entries, column):
    count = max(len(values) for values in entries)
    merged = []
    for index in range(count):
        found = [values[index] for values in entries if index < len(values) and values[index] is not None]
        if not found:
            merged.append(None)
        else:
            merged.append(max(found) if column == 2 else min(found))
    return merged


parser = argparse.ArgumentParser()
parser.add_argument("--sdf", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--select", choices=["min", "max"], required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--netlist-out", required=True)
arguments = parser.parse_args()

# Icarus 13 splits SDF names at every dot, escaped or not, so dots inside the
# flattened names become double underscores in both netlist and SDF
netlist = pathlib.Path(arguments.netlist)
if not netlist.exists():
    fail(f"no netlist {netlist}")
text = netlist.read_text()
escaped = set(re.findall(r"\\\S+", text))
renamed = {name: name.replace(".", "__") for name in escaped if "." in name}
if len(set(renamed.values()) | (escaped - set(renamed))) != len(escaped) or "__" in "".join(escaped):
    fail("renaming the dotted names would merge two of them")
text = re.sub(r"\\\S+", lambda match: renamed.get(match.group(0), match.group(0)), text)

# fillers and taps have no pins and are left out, because Icarus finds each
# SDF instance by a linear search of its parent's children
text, physical = re.subn(r"^\s*\w+\s+\w+\s*\(\s*\)\s*;\n", "", text, flags=re.MULTILINE)
pathlib.Path(arguments.netlist_out).write_text(text)

source = pathlib.Path(arguments.sdf)
if not source.exists():
    fail(f"no SDF {source}")
sdf_text = source.read_text().replace("\\.", "__")
root = parse(sdf_text)
if not root or root[0] != "DELAYFILE":
    fail(f"{source} is not an SDF file")
column = 2 if arguments.select == "max" else 0

# every value in ns, because Icarus 13 misreads a TIMESCALE in ps
scale = 1.0
for item in root[1:]:
    if item[0] == "TIMESCALE":
        match = re.fullmatch(r"(1|10|100)(\.0*)?\s*(ps|ns)", " ".join(item[1:]))
        if not match:
            fail(f"timescale {' '.join(item[1:])} is not handled")
        scale = int(match.group(1)) * (0.001 if match.group(3) == "ps" else 1.0)

header = []
cells = []
counts = {"cells": 0, "iopath": 0, "interconnect": 0, "merged": 0, "conditional": 0, "checks": 0}
for item in root[1:]:
    if item[0] != "CELL":
        if item[0] == "TIMESCALE":
            header.append(["TIMESCALE", "1ns"])
        # operating conditions are left out, since Icarus takes only the typical of a triple
        elif item[0] not in ("VOLTAGE", "PROCESS", "TEMPERATURE"):
            header.append(item)
        continue
    counts["cells"] += 1
    celltype = instance = None
    plain = {}
    conditional = {}
    interconnect = []
    for part in item[1:]:
        if part[0] == "CELLTYPE":
            celltype = part[1]
        elif part[0] == "INSTANCE":
            instance = part[1] if len(part) > 1 else ""
        elif part[0] == "TIMINGCHECK":
            counts["checks"] += len(part) - 1
        elif part[0] == "DELAY":
            for block in part[1:]:
                if block[0] != "ABSOLUTE":
                    fail(f"{instance}: delay type {block[0]} is not handled")
                for entry in block[1:]:
                    if entry[0] == "IOPATH":
                        if not isinstance(entry[1], str):
                            fail(f"{instance}: IOPATH from an edge is not handled")
                        plain[(entry[1], entry[2])] = delays(entry[3:], column)
                    elif entry[0] == "COND":
                        path = entry[-1]
                        if path[0] != "IOPATH" or not isinstance(path[1], str):
                            fail(f"{instance}: conditional entry of another kind than IOPATH")
                        conditional.setdefault((path[1], path[2]), []).append(delays(path[3:], column))
                        counts["conditional"] += 1
                    elif entry[0] == "INTERCONNECT":
                        interconnect.append((entry[1], entry[2], delays(entry[3:], column)))
                    else:
                        fail(f"{instance}: delay entry {entry[0]} is not handled")
        else:
            fail(f"{instance}: cell entry {part[0]} is not handled")
    for key, entries in conditional.items():
        if key not in plain:
            plain[key] = merge(entries, column)
            counts["merged"] += 1
    if not plain and not interconnect:
        continue
    lines = [" (CELL", f"  (CELLTYPE {celltype})", f"  (INSTANCE {instance})" if instance else "  (INSTANCE)",
             "  (DELAY", "   (ABSOLUTE"]
    for (start, end), values in plain.items():
        if all(value is None for value in values):
            fail(f"{instance}: IOPATH {start} {end} has no value")
        lines.append(f"    (IOPATH {start} {end} {render(values)})")
        counts["iopath"] += 1
    for start, end, values in interconnect:
        lines.append(f"    (INTERCONNECT {start} {end} {render(values)})")
        counts["interconnect"] += 1
    lines += ["   )", "  )", " )"]
    cells.append("\n".join(lines))

out = pathlib.Path(arguments.out)
out.parent.mkdir(parents=True, exist_ok=True)
with out.open("w") as handle:
    handle.write("(DELAYFILE\n")
    for item in header:
        handle.write(f" ({' '.join(word for word in item if isinstance(word, str))})\n")
    handle.write("\n".join(cells))
    handle.write("\n)\n")
print(f"timed sdf ({arguments.select}): {counts['cells']} cells, {counts['iopath']} IOPATH, "
      f"{counts['interconnect']} INTERCONNECT, {counts['merged']} paths merged from {counts['conditional']} "
      f"conditional entries, {counts['checks']} timing checks and {physical} physical cells left out, in {out}")
