#!/usr/bin/env python3

import argparse
import glob
import pathlib
import re
import sys

GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]

# only the ASAP7 clock gate's statetable (latch open while CLK is low) is
# accepted, so another gate cell fails instead of being modelled wrongly
GATE_TABLE = ["LLL:-:L", "LLH:-:H", "LHL:-:H", "LHH:-:H", "H--:-:N"]


def fail(message):
    print(f"TIMED MODELS FAIL: {message}")
    sys.exit(1)


def liberty_files(lib_dir, corner):
    files = []
    for vt in ("L", "R", "SL"):
        for group in GROUPS:
            found = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_2*.lib"))
            if not found:
                fail(f"no {group} {vt}VT {corner} Liberty in {lib_dir}")
            files.append(found[0])
    return files


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group(tokens, position):
    kind = tokens[position]
    position += 2
    args = []
    while tokens[position] != ")":
        if tokens[position] != ",":
            args.append(tokens[position].strip('"'))
        position += 1
    group = Group(kind, args)
    position += 2
    while tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            group.attrs[name] = tokens[position + 2].strip('"')
            position += 4 if tokens[position + 3] == ";" else 3
        elif tokens[position + 1] == "(":
            close = tokens.index(")", position)
            if tokens[close + 1] == "{":
                child, position = parse_group(tokens, position)
                group.groups.append(child)
            else:
                position = close + (2 if tokens[close + 1] == ";" else 1)
        else:
            raise ValueError(f"unexpected Liberty token {name!r} in {kind}")
    return group, position + 1


def read_cells(files, wanted):
    cells = {}
    for path in files:
        text = pathlib.Path(path).read_text().replace("\\\n", " ")
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.MULTILINE):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 0
            for end in range(match.end() - 1, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            tokens = TOKEN.findall(text[match.start():end + 1])
            cells[name], _ = parse_group(tokens, 0)
    return cells


# Liberty function to Verilog, ! and ' binding tightest, then AND (* & or a
# space), XOR, OR (+ |)
def expression(text, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"~{primary()}"
        elif token == "(":
            value = f"({either()})"
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token in pins:
            value = token
        else:
            raise ValueError(f"unknown name {token!r} in function {text!r}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms) if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return " ^ ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    value = either()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in function {text!r}")
    return value


def cell_model(name, cell):
    pins = {pin.args[0]: pin for pin in cell.find("pin")}
    inputs = sorted(pin for pin, group in pins.items() if group.attrs.get("direction") == "input")
    outputs = sorted(pin for pin, group in pins.items() if group.attrs.get("direction") == "output")
    if not outputs:
        raise ValueError("no output pin")
    flops = cell.find("ff")
    tables = cell.find("statetable")
    if cell.find("latch") or cell.find("ff_bank") or len(flops) > 1 or len(tables) > 1:
        raise ValueError("storage of a kind that is not modelled")
    state = [*flops[0].args] if flops else []
    internal = [pin for pin, group in pins.items() if group.attrs.get("direction") == "internal"]
    names = set(inputs) | set(state) | set(internal)

    lines = ["`celldefine", f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]

    if flops:
        flop = flops[0].attrs
        stored, inverted = state
        lines.append(f"  reg {stored};")
        lines.append(f"  wire {inverted} = ~{stored};")
        lines.append(f"  initial {stored} = $random;")
        clock = flop.get("clocked_on", "")
        if not re.fullmatch(r"\w+", clock) or clock not in inputs:
            raise ValueError(f"clock {clock!r} is not a plain input")
        next_state = expression(flop["next_state"], inputs)
        clear = expression(flop["clear"], inputs) if "clear" in flop else None
        preset = expression(flop["preset"], inputs) if "preset" in flop else None
        asynchronous = " | ".join(f"({term})" for term in (clear, preset) if term)
        if asynchronous:
            lines.append(f"  always @(posedge {clock}) if (!({asynchronous})) {stored} <= {next_state};")
            both = {"L": "1'b0", "H": "1'b1"}.get(flop.get("clear_preset_var1"), "1'bx")
            events = " or ".join(f"({term})" for term in (clear, preset) if term)
            branches = []
            if clear and preset:
                branches.append(f"if (({clear}) & ({preset})) {stored} <= {both};")
            if clear:
                branches.append(f"if ({clear}) {stored} <= 1'b0;")
            if preset:
                branches.append(f"if ({preset}) {stored} <= 1'b1;")
            lines.append(f"  always @({events}) {' else '.join(branches)}")
        else:
            lines.append(f"  always @(posedge {clock}) {stored} <= {next_state};")
    elif tables:
        table = tables[0]
        rows = [re.sub(r"\s+", "", row) for row in table.attrs["table"].split(",")]
        if table.args != ["CLK ENA SE", "IQ"] or rows != GATE_TABLE:
            raise ValueError("a state table other than the clock gate's")
        lines.append("  reg IQ;")
        lines.append("  initial IQ = $random;")
        lines.append("  always @(CLK or ENA or SE) if (!CLK) IQ = ENA | SE;")

    paths = []
    for pin in outputs:
        group = pins[pin]
        function = group.attrs.get("function") or group.attrs.get("state_function")
        if function is None:
            raise ValueError(f"output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, names)};")
        for timing in group.find("timing"):
            related = timing.attrs.get("related_pin", "")
            kind = timing.attrs.get("timing_type", "combinational")
            if kind not in ("combinational", "combinational_rise", "combinational_fall", "rising_edge", "preset",
                            "clear"):
                raise ValueError(f"arc {related} to {pin} of type {kind}")
            for source in related.split():
                if source not in inputs:
                    raise ValueError(f"arc from {source}, which is not an input")
                if (source, pin) not in paths:
                    paths.append((source, pin))
    if paths:
        lines.append("  specify")
        lines += [f"    ({source} => {pin}) = (0, 0);" for source, pin in paths]
        lines.append("  endspecify")
    lines += ["endmodule", "`endcelldefine", ""]
    return "\n".join(lines), paths


def netlist_cells(path):
    text = pathlib.Path(path).read_text()
    cells = set()
    for cell in re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\([^;]*\)\s*;", text, re.MULTILINE):
        if cell not in ("module", "input", "output", "inout", "wire", "reg", "assign"):
            cells.add(cell)
    if not cells:
        fail(f"no cell instance found in {path}")
    return cells


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--lib-dir", required=True)
parser.add_argument("--corner", default="SS")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

used = netlist_cells(arguments.netlist)
cells = read_cells(liberty_files(arguments.lib_dir, arguments.corner), used)

models = ["`timescale 1ns/1fs", ""]
arcs = 0
for name in sorted(used):
    if name not in cells:
        fail(f"{name} is in the netlist but has no Liberty model")
    try:
        model, paths = cell_model(name, cells[name])
    except (ValueError, KeyError, IndexError) as error:
        fail(f"{name}: {error}")
    arcs += len(paths)
    models.append(model)

out = pathlib.Path(arguments.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text("\n".join(models))
print(f"timed models: {len(used)} cells with {arcs} paths, in {out}")
