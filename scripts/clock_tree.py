#!/usr/bin/env python3

import argparse
import collections
import gzip
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from gate_models import ROOT, liberty_files, write_views  # noqa: E402

CORNERS = ["SS", "FF"]
SIDES = ["xn", "xp", "yn", "yp"]
CORE_LIMITS = (600.0, 100.0)
LINK_LIMITS = (420.0, 80.0)
LEVELS = ["top"] + [f"u_port_{side}" for side in SIDES]
KINDS = ["registers", "behind clock gates", "synchronizer stages", "SRAM clock pins", "clock gates", "clock outputs"]

parser = argparse.ArgumentParser()
parser.add_argument("--port-odb", required=True)
parser.add_argument("--top-odb", help="the top's database; without it only the partition alone is measured")
parser.add_argument("--port-spef", default="")
parser.add_argument("--top-spef", default="")
parser.add_argument("--edit", help="sed script applied to the partition netlist before tracing and timing")
parser.add_argument("--out", default="build/checks/clock_tree")
arguments = parser.parse_args()
out = ROOT / arguments.out
out.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"CLOCK TREE FAIL: {message}")
    sys.exit(1)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        stack = []
        cell = pin = None
        for line in text.splitlines():
            line = line.split("/*")[0].strip()
            group = re.match(r"(\w+)\s*\((.*?)\)\s*\{", line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(name, {"inputs": set(), "outputs": set(), "clocks": set(),
                                                   "register": False, "gate": False})
                elif kind in ("pin", "bus") and len(stack) == 3:
                    pin = name
                elif kind in ("ff", "latch", "statetable") and len(stack) == 3:
                    cell["register"] = True
            else:
                stack.extend([""] * line.count("{"))
            attribute = re.match(r"(\w+)\s*:\s*\"?([\w.]+)\"?\s*;", line)
            if attribute and cell is not None and len(stack) == 3 and stack[-1] in ("pin", "bus"):
                key, value = attribute.groups()
                if key == "direction":
                    cell["inputs" if value == "input" else "outputs"].add(pin)
                elif key == "clock" and value == "true":
                    cell["clocks"].add(pin)
            elif attribute and cell is not None and len(stack) == 2:
                if attribute.group(1) == "clock_gating_integrated_cell":
                    cell["gate"] = True
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
    if not cells:
        raise RuntimeError(f"no cells read from {len(paths)} Liberty files")
    return cells


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_netlist(path, modules):
    text = pathlib.Path(path).read_text()
    for module, body in re.findall(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
        ports = {}
        loads = collections.defaultdict(list)
        instances = {}
        for statement in body.split(";"):
            statement = statement.strip()
            declared = re.match(r"(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\S+)$", statement)
            if declared:
                ports[plain(declared.group(2))] = declared.group(1)
                continue
            found = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.DOTALL)
            if not found or found.group(1) in ("wire", "assign"):
                continue
            cell, instance, connections = found.group(1), plain(found.group(2)), found.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s(){},]+)?\s*\)", connections):
                if net:
                    pins[pin] = plain(net)
                    loads[plain(net)].append((instance, pin))
            instances[instance] = (cell, pins)
        modules[module] = {"ports": ports, "loads": loads, "instances": instances}
    return modules


def synchronizer_names():
    names = set()
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        text = path.read_text()
        names.update(re.findall(r"\brtr_(?:rst_)?sync\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", text))
    if not names:
        raise RuntimeError("no rtr_sync or rtr_rst_sync instance found in rtl/")
    return names


# register and SRAM clock pins under each clock port, from the netlists alone
def trace(modules, cells, top, roots):
    sinks = collections.defaultdict(lambda: {"roots": set(), "gated": set()})
    data_loads = set()
    for root in roots:
        found = walk(modules, cells, top, root)
        data_loads |= found["data"]
        for name, (cell, gated) in found["sinks"].items():
            sink = sinks[name]
            sink["roots"].add(root)
            if gated:
                sink["gated"].add(root)
            sink["cell"] = cell
    return sinks, data_loads


# clock network below one net: register clock pins, clock gate clock pins,
# output ports of the start module, and for each net reached the nets it came from
def walk(modules, cells, top, start, base=""):
    found = {"sinks": {}, "gates": {}, "outputs": set(), "data": set(), "nets": {}}
    stack = [(top, base, start, False, None)]
    seen = set()
    while stack:
        module, prefix, net, gated, previous = stack.pop()
        key = (module, prefix, net)
        found["nets"].setdefault(key, set())
        if previous:
            found["nets"][key].add(previous)
        if (module, prefix, net, gated) in seen:
            continue
        seen.add((module, prefix, net, gated))
        design = modules[module]
        if prefix == base and design["ports"].get(net) == "output":
            found["outputs"].add(net)
        for instance, pin in design["loads"].get(net, []):
            cell, pins = design["instances"][instance]
            if cell in modules:
                stack.append((cell, f"{prefix}{instance}/", pin, gated, key))
                continue
            if cell not in cells:
                raise RuntimeError(f"no Liberty cell or module {cell} for {prefix}{instance}")
            info = cells[cell]
            if pin in info["outputs"]:
                continue
            if info["gate"]:
                if pin in info["clocks"]:
                    found["gates"][f"{prefix}{instance}/{pin}"] = cell
                    for output in info["outputs"] & pins.keys():
                        stack.append((module, prefix, pins[output], True, key))
                else:
                    found["data"].add(f"{prefix}{instance}/{pin}")
            elif info["register"] or info["clocks"]:
                if pin in info["clocks"]:
                    name = f"{prefix}{instance}/{pin}"
                    _, before = found["sinks"].get(name, (cell, False))
                    found["sinks"][name] = (cell, gated or before)
                else:
                    found["data"].add(f"{prefix}{instance}/{pin}")
            else:
                for output in info["outputs"] & pins.keys():
                    stack.append((module, prefix, pins[output], gated, key))
    return found


def clock_pins(modules, cells, module, prefix=""):
    for instance, (cell, pins) in modules[module]["instances"].items():
        if cell in modules:
            yield from clock_pins(modules, cells, cell, f"{prefix}{instance}/")
        elif cell in cells and not cells[cell]["gate"] and (cells[cell]["register"] or cells[cell]["clocks"]):
            for pin in cells[cell]["clocks"]:
                yield f"{prefix}{instance}/{pin}"


def sink_class(name, cell, gated, synchronizers, macros):
    parts = name.split("/")
    level = parts[0] if len(parts) > 2 else "top"
    path = parts[-2].split(".")
    if cell in macros:
        kind = "SRAM clock pins"
    elif any(part in synchronizers for part in path[:-1]):
        kind = "synchronizer stages"
    elif gated:
        kind = "behind clock gates"
    else:
        kind = "registers"
    return level, kind


def class_order(kind):
    level, _, rest = kind.partition(" ")
    if level in LEVELS:
        return LEVELS.index(level), KINDS.index(rest)
    return -1, KINDS.index(kind)


# netlists, with parasitics estimated from placement unless extracted ones are given
try:
    port_netlist, port_estimate = write_views("rtr_port", arguments.port_odb, out, spef=not arguments.port_spef)
    top_netlist, top_estimate = None, None
    if arguments.top_odb:
        top_netlist, top_estimate = write_views("drammen_rtr", arguments.top_odb, out, port_odb=arguments.port_odb,
                                                spef=not arguments.top_spef)
except (FileNotFoundError, RuntimeError) as error:
    fail(str(error))
for spef in (arguments.port_spef, arguments.top_spef):
    if spef and not pathlib.Path(spef).is_file():
        fail(f"no parasitics {spef}")
port_spef = arguments.port_spef or str(port_estimate)
top_spef = arguments.top_spef or str(top_estimate or "")
extracted = bool(arguments.port_spef and (arguments.top_spef or not top_netlist))

if arguments.edit:
    edited = port_netlist.with_suffix(".edited.v")
    result = subprocess.run(["sed", "-f", arguments.edit, str(port_netlist)], capture_output=True, text=True)
    if result.returncode != 0 or result.stdout == port_netlist.read_text():
        fail(f"the edit {arguments.edit} did not change {port_netlist}")
    edited.write_text(result.stdout)
    port_netlist = edited

# structure of both levels
try:
    sram_lib = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
    cells = read_liberty(liberty_files() + [sram_lib])
    macros = set(read_liberty([sram_lib]))
    synchronizers = synchronizer_names()
    modules = read_netlist(port_netlist, {})
    if top_netlist:
        read_netlist(top_netlist, modules)
except (OSError, RuntimeError) as error:
    fail(str(error))
if "rtr_port" not in modules or (top_netlist and "drammen_rtr" not in modules):
    fail("a level's module is missing from its netlist")


def structure(top, clocks):
    ports = modules[top]["ports"]
    roots = [port for port in ports if ports[port] == "input" and any(re.fullmatch(clock, port) for clock in clocks)]
    if len(roots) < len(clocks):
        fail(f"{top} has the clock ports {roots}, fewer than {clocks}")
    try:
        sinks, data_loads = trace(modules, cells, top, roots)
    except RuntimeError as error:
        fail(str(error))
    unclocked = sorted(set(clock_pins(modules, cells, top)) - set(sinks))
    if unclocked:
        fail(f"{len(unclocked)} register clock pins of {top} reached from no clock port, such as {', '.join(unclocked[:3])}")
    return sinks, data_loads


# the link clock mux output is the one net where the networks of both link
# clocks meet, and the link limits hold for everything below it
def mux_output(module):
    fast, slow = (walk(modules, cells, module, clock) for clock in ("lnk_fast_clk", "lnk_slow_clk"))
    shared = fast["nets"].keys() & slow["nets"].keys()
    meeting = sorted(key for key in shared if (fast["nets"][key] | slow["nets"][key]) - shared)
    if len(meeting) != 1:
        fail(f"the link clocks of {module} meet at {len(meeting)} nets, not at one mux output "
             f"({', '.join(prefix + net for _, prefix, net in meeting[:3])})")
    inner, prefix, net = meeting[0]
    drivers = [f"{prefix}{instance}/{pin}" for instance, (cell, pins) in modules[inner]["instances"].items()
               if cell in cells for pin in cells[cell]["outputs"] & pins.keys() if pins[pin] == net]
    return f"{prefix}{net}", drivers, walk(modules, cells, inner, net, prefix)


# partition alone, from its own pins
port_sinks, port_data = structure("rtr_port", ["core_clk", "rx_clk", "lnk_fast_clk", "lnk_slow_clk", "scan_clk"])
mux_net, mux_drivers, below_mux = mux_output("rtr_port")
partition_classes = {}
for name, sink in port_sinks.items():
    roots = sink["roots"] - {"scan_clk"}
    if name in below_mux["sinks"]:
        if roots != {"lnk_fast_clk", "lnk_slow_clk"}:
            fail(f"{name} is behind the link clock mux and reached from {sorted(sink['roots'])}")
        group = "transmit"
    elif roots in ({"core_clk"}, {"rx_clk"}):
        group = roots.pop()
    elif roots in ({"lnk_fast_clk"}, {"lnk_slow_clk"}):
        group = f"{roots.pop()} control"
    else:
        fail(f"{name} is reached from {sorted(sink['roots'])}")
    _, kind = sink_class(name, sink["cell"], bool(sink["gated"] - {"scan_clk"}), synchronizers, macros)
    partition_classes[name] = (group, kind)
if not below_mux["sinks"]:
    fail(f"no register behind the link clock mux output {mux_net}")

# clock gates and the forwarded clock below the mux count against the link
# limits too, but the timer lists neither among its registers
unlisted = {name: "clock gates" for name in below_mux["gates"]}
unlisted.update({name: "clock outputs" for name in below_mux["outputs"]})
partition_classes.update({name: ("transmit", kind) for name, kind in unlisted.items()})
port_shift = {name for name, sink in port_sinks.items() if "scan_clk" in sink["roots"]}
(out / "partition_sinks.txt").write_text("\n".join(sorted(port_sinks)) + "\n")

# core_clk across the hierarchy
core_classes = {}
if top_netlist:
    top_sinks, top_data = structure("drammen_rtr", ["core_clk", "scan_clk", "lnk_fast_clk", "lnk_slow_clk", "rx_clk_.."])
    for name, sink in top_sinks.items():
        if "core_clk" not in sink["roots"]:
            continue
        if sink["roots"] - {"core_clk", "scan_clk"}:
            fail(f"{name} is reached from {sorted(sink['roots'])}")
        core_classes[name] = sink_class(name, sink["cell"], "core_clk" in sink["gated"], synchronizers, macros)
    behind_mux = sum("scan_clk" in top_sinks[name]["roots"] for name in core_classes)
    (out / "core_sinks.txt").write_text("\n".join(sorted(core_classes)) + "\n")

counts = collections.Counter(group for group, _ in partition_classes.values())
lines = [f"partition sinks: {', '.join(f'{group} {count}' for group, count in sorted(counts.items()))}",
         f"link clock mux output: {mux_net} from {', '.join(mux_drivers) or 'no cell'}, "
         f"{len(below_mux['sinks'])} registers, {len(below_mux['gates'])} clock gates and "
         f"{len(below_mux['outputs'])} outputs below it ({', '.join(sorted(below_mux['outputs']))})",
         f"partition sinks that scan_clk reaches: {len(port_shift)} of {len(port_sinks)}",
         f"partition clock nets read as data: {len(port_data)} ({', '.join(sorted(port_data)[:4])})"]
if top_netlist:
    lines += [f"core_clk sinks across the hierarchy: {len(core_classes)}, {behind_mux} of them behind a test mux",
              f"top clock nets read as data: {len(top_data)} ({', '.join(sorted(top_data)[:4])})"]
print("\n".join(lines))

# timing sessions, one mode and corner each
environment = dict(os.environ, PORT_NETLIST=str(port_netlist), PORT_SPEF=port_spef,
                   TOP_NETLIST=str(top_netlist or ""), TOP_SPEF=top_spef, PROPAGATED="1")
threads = environment.get("THREADS", "2")
sessions = [("partition", mode, corner) for mode in ("fast", "compat") for corner in CORNERS]
if top_netlist:
    sessions += [("core", mode, corner) for mode in ("fast", "compat", "shift") for corner in CORNERS]


def link_clocks(mode):
    return ("lnk_slow_clk", "lnk_fast_clk") if mode == "compat" else ("lnk_fast_clk", "lnk_slow_clk")


arrivals = {}
mismatches = []
for scope, mode, corner in sessions:
    classes = core_classes if scope == "core" else partition_classes
    expected = set(classes)
    if scope == "partition":
        # the idle link clock's gate has its enable held at 0, so only its own control is clocked
        expected -= {name for name, (group, _) in classes.items() if group == f"{link_clocks(mode)[1]} control"}
    sinks_file = out / f"{scope}_{mode}_{corner}.sinks"
    sinks_file.write_text("\n".join(sorted(expected)) + "\n")
    arrivals_file = out / f"{scope}_{mode}_{corner}.arrivals"
    session = dict(environment, SCOPE=scope, MODE=mode, CORNER=corner, SINKS=str(sinks_file), ARRIVALS=str(arrivals_file))
    result = subprocess.run(["sta", "-no_init", "-threads", threads, "-exit", "scripts/clock_tree.tcl"],
                            cwd=ROOT, capture_output=True, text=True, env=session)
    log = out / f"{scope}_{mode}_{corner}.log"
    log.write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors or "CLOCK TREE SESSION DONE" not in result.stdout:
        fail(f"{scope} {mode} {corner} did not finish, see {log}: {' '.join(errors[:2])}")

    values, timer, lost = {}, collections.defaultdict(set), []
    for line in arrivals_file.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "arrival" and len(fields) == 3:
            values[fields[1]] = float(fields[2])
        elif fields[0] == "timer" and len(fields) == 3:
            timer[fields[1]].add(fields[2])
        elif fields[0] in ("missing", "unreached") and len(fields) == 2:
            lost.append(fields)
        else:
            fail(f"unparsed line in {arrivals_file}: {line}")
    if lost:
        by_class = collections.Counter(f"{reason} {' '.join(classes[name])}" for reason, name in lost)
        fail(f"{scope} {mode} {corner}: {len(lost)} traced sinks without an arrival ({', '.join(f'{key} {count}' for key, count in by_class.items())}), "
             f"such as {lost[0][1]}")
    if set(values) != expected:
        fail(f"{scope} {mode} {corner}: {len(values)} arrivals for {len(expected)} traced sinks")
    arrivals[(scope, mode, corner)] = values

    # the timer's own register lists against the trace
    if mode == "shift":
        continue
    if scope == "core":
        pairs = [("core_clk", set(core_classes))]
    else:
        link, _ = link_clocks(mode)
        pairs = [(clock, {name for name, (group, _) in classes.items() if group in groups and name not in unlisted})
                 for clock, groups in (("core_clk", ["core_clk"]), ("rx_clk", ["rx_clk"]), (link, ["transmit", f"{link} control"]))]
    for clock, traced in pairs:
        extra, lacking = timer[clock] - traced, traced - timer[clock]
        if extra or lacking:
            mismatches.append(f"{scope} {mode} {corner} {clock}: timer {len(timer[clock])}, trace {len(traced)}, "
                              f"{len(extra)} only in the timer ({', '.join(sorted(extra)[:2])}), "
                              f"{len(lacking)} only in the trace ({', '.join(sorted(lacking)[:2])})")
if mismatches:
    print("\n".join(mismatches))
    fail(f"{len(mismatches)} clocks where the timer's registers and the traced sinks differ")

# link limits hold from the partition's link clock pins to every sink below
# the mux output, and core limits over every core_clk sink of both levels from
# the top's port
# the mux control runs on the raw clocks and is only reported, because its one
# load on the same clock is the gate's enable
groups = []
for mode in ("fast", "compat"):
    link, _ = link_clocks(mode)
    for label, members, limits in (("core_clk", ["core_clk"], None), ("rx_clk", ["rx_clk"], None),
                                   (link, ["transmit"], LINK_LIMITS), (f"{link} control", [f"{link} control"], None)):
        names = {name: kind for name, (group, kind) in partition_classes.items() if group in members}
        groups.append(("partition", mode, label, names, limits))
if top_netlist:
    for mode in ("fast", "compat", "shift"):
        groups.append(("core", mode, "core_clk" if mode != "shift" else "core tree on scan_clk",
                       {name: " ".join(key) for name, key in core_classes.items()}, CORE_LIMITS))

table = ["tree\tmode\tclock\tclass\tcount\tSS_min_ps\tSS_max_ps\tFF_min_ps\tFF_max_ps"]
summary = ["tree\tmode\tcorner\tclock\tsinks\tinsertion_ps\tskew_ps\tlimits\tearliest\tlatest"]
misses = []
for scope, mode, label, names, limits in groups:
    by_kind = collections.defaultdict(list)
    for name, kind in names.items():
        by_kind[kind].append(name)
    for kind in sorted(by_kind, key=class_order) + ["all"]:
        members = by_kind[kind] if kind != "all" else list(names)
        row = [scope, mode, label, kind, str(len(members))]
        for corner in CORNERS:
            values = [arrivals[(scope, mode, corner)][name] for name in members]
            row += [f"{min(values):.1f}", f"{max(values):.1f}"]
        table.append("\t".join(row))
    for corner in CORNERS:
        values = sorted((arrivals[(scope, mode, corner)][name], name) for name in names)
        (low, first), (high, last) = values[0], values[-1]
        insertion, skew = high, high - low
        judged = "reported"
        if limits:
            judged = f"{limits[0]:.0f}/{limits[1]:.0f}"
            if insertion > limits[0]:
                misses.append(f"{scope} {mode} {corner} {label} insertion {insertion:.1f} ps above {limits[0]:.0f}")
            if skew > limits[1]:
                misses.append(f"{scope} {mode} {corner} {label} skew {skew:.1f} ps above {limits[1]:.0f}")
        summary.append("\t".join([scope, mode, corner, label, str(len(names)), f"{insertion:.1f}", f"{skew:.1f}", judged,
                                  f"{first} ({names[first]}, {low:.1f})", f"{last} ({names[last]}, {high:.1f})"]))

notes = [f"partition {arguments.port_odb}, parasitics {port_spef}"]
if top_netlist:
    notes.append(f"top {arguments.top_odb}, parasitics {top_spef}")
else:
    notes.append("top not given, so core_clk across the hierarchy was not measured")
if not extracted:
    notes.append("parasitics estimated from placement, so the figures are estimates and are not judged")
report = "\n".join(lines + [""] + table + [""] + summary + [""] + notes) + "\n"
(out / "clock_tree.txt").write_text(report)
print("\n".join(table + [""] + summary + [""] + notes))
for miss in misses:
    print(f"miss: {miss}")
if misses:
    fail(f"{len(misses)} limits missed, table in {out / 'clock_tree.txt'}")
if not top_netlist:
    fail("only the partition alone was measured")
if not extracted:
    fail("parasitics estimated from placement, so nothing was judged")
print(f"CLOCK TREE PASS: table in {out / 'clock_tree.txt'}")
