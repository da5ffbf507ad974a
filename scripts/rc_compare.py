#!/usr/bin/env python3

import argparse
import collections
import filecmp
import os
import pathlib
import re
import subprocess
import sys

import numpy

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODE = "fast"
CORNER = "SS"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
FITTED = ["M2", "M3", "M4", "M5", "M6", "M7"]
WORST = 500
NEAR_PS = 10.0
DOMINANT = 0.7
LONG_UM = 100.0
LOCAL_UM = 20.0
FIT_UM = 1000.0
LISTED = 12

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="the top's flow folder")
parser.add_argument("--odb", help="routed database with its global routing guides, 6_final.odb of the folder by default")
parser.add_argument("--spef", help="extracted parasitics of that database, 6_final.spef of the folder by default")
parser.add_argument("--port-views", help="the partition's views, rtr_port/views beside the folder by default")
parser.add_argument("--rc", help="Tcl file sourced after the flow's layer RC, to measure a correction before it is made")
parser.add_argument("--setup-margin", type=float, default=28.0,
                    help="setup margin at global route in ps, which the worst endpoint's loss must not exceed")
parser.add_argument("--edit", help="sed script applied to the SPEF first")
parser.add_argument("--out", default="build/checks/rc_compare")
parser.add_argument("--timeout", type=int, default=3600)
arguments = parser.parse_args()
out = ROOT / arguments.out
out.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"RC COMPARE FAIL: {message}")
    sys.exit(1)


top = (ROOT / arguments.top).resolve()
odb = (ROOT / (arguments.odb or top / "6_final.odb")).resolve()
spef = (ROOT / (arguments.spef or top / "6_final.spef")).resolve()
port_views = (ROOT / (arguments.port_views or top.parent / "rtr_port" / "views")).resolve()
rc_file = (ROOT / arguments.rc).resolve() if arguments.rc else None
for path in [odb, spef, port_views / f"rtr_port_{CORNER}.lib"] + ([rc_file] if rc_file else []):
    if not path.is_file():
        fail(f"no {path}")

# bad-input edit
if arguments.edit:
    edited = out / "edited.spef"
    with open(spef) as source, open(edited, "w") as target:
        result = subprocess.run(["sed", "-f", str(ROOT / arguments.edit)], stdin=source, stdout=target)
    if result.returncode != 0 or filecmp.cmp(spef, edited, shallow=False):
        fail(f"the edit {arguments.edit} did not apply")
    spef = edited


def plain(name):
    return name.replace("\\", "")


UNITS = {"FF": 1.0, "PF": 1e3, "F": 1e15, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path, sections=()):
    names = {}
    nets = {}
    scale = {"C": None, "R": None}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                fields = line.split()
                scale[line[1]] = float(fields[1]) * UNITS[fields[2].upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                if fields:
                    section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                name = plain(names.get(fields[1], fields[1]))
                net = {"total": float(fields[2]), "ground": 0.0, "coupling": 0.0, "resistance": 0.0}
                nets[name] = net
                seen = set()
                section = None
            elif line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
                section = line.split()[0][1:].lower()
                seen.add(section)
            elif line.startswith("*END"):
                missing = [section for section in sections if section not in seen]
                if net is not None and missing:
                    fail(f"the net {name} has no *{missing[0].upper()} section in {path}")
                section = None
                net = None
            elif net is not None and section in ("cap", "res"):
                fields = line.split()
                if section == "cap" and len(fields) == 3:
                    net["ground"] += float(fields[2])
                elif section == "cap" and len(fields) == 4:
                    net["coupling"] += float(fields[3])
                elif section == "res" and len(fields) == 4:
                    net["resistance"] += float(fields[3])
    if not nets:
        fail(f"no D_NET in {path}")
    if None in scale.values():
        fail(f"no *C_UNIT or *R_UNIT in {path}")
    for net in nets.values():
        for key in ("total", "ground", "coupling"):
            net[key] *= scale["C"]
        net["resistance"] *= scale["R"]
    return nets


extracted = read_spef(spef, ("conn", "cap", "res"))
(out / "spef_nets.txt").write_text("\n".join(extracted) + "\n")

prefix = out / f"{MODE}_{CORNER}"
for stale in out.glob(f"{MODE}_{CORNER}.*"):
    stale.unlink()
env = dict(os.environ, LEVEL_DIR=str(top), SYNTH_DIR=str(top / "synth"), SDC_DIR="constraints/drammen_rtr",
           PORT_VIEWS=str(port_views), ODB=str(odb), SPEF=str(spef), SPEF_NETS=str(out / "spef_nets.txt"),
           MODE=MODE, CORNER=CORNER, OUT=str(out))
if rc_file:
    env["RC_FILE"] = str(rc_file)
threads = env.get("THREADS", "2")
try:
    session = subprocess.run(["openroad", "-exit", "-no_init", "-threads", threads, "-log", f"{prefix}.log",
                              "scripts/rc_compare.tcl"], cwd=ROOT, env=env, capture_output=True, text=True,
                             timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    fail(f"the {MODE} {CORNER} session ran past {arguments.timeout} s")
(out / f"{MODE}_{CORNER}.out").write_text(session.stdout + session.stderr)
if session.returncode != 0 or "RC COMPARE SESSION DONE" not in session.stdout:
    errors = [re.sub(r"^Error: \S+, \d+ ", "", line) for line in (session.stdout + session.stderr).splitlines()
              if "Error" in line or "ERROR" in line]
    fail(f"{MODE} {CORNER}: {errors[-1] if errors else 'the session stopped without an error line, see ' + str(prefix) + '.out'}")
unrouted = len(re.findall(r"EST-0026", session.stdout + session.stderr))


def read_text(suffix):
    path = pathlib.Path(f"{prefix}.{suffix}")
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no {path.name} from the session")
    return path.read_text()


# every driver annotated from the SPEF but those of single-pin nets
annotation = read_text("annotation.rpt")
found = re.search(r"Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers", annotation, re.DOTALL)
if found is None:
    fail(f"no annotation counts in {prefix}.annotation.rpt")
if int(found.group(3)) > 0:
    fail(f"{found.group(3)} drivers partially annotated from the SPEF")

nets = {}
drivers = {}
for line in read_text("nets.tsv").splitlines():
    name, kind, pins, driven = line.split("\t")
    nets[plain(name)] = {"kind": kind, "pins": int(pins)}
    drivers.update((plain(pin), plain(name)) for pin in driven.split())
unannotated = [plain(pin) for pin in found.group(2).split() if plain(pin) in drivers]
if unannotated:
    fail(f"{len(unannotated)} drivers of multi-pin nets without extracted parasitics, first {unannotated[0]}")

layers = {}
for line in read_text("layers.tsv").splitlines():
    name, kind, resistance, capacitance = line.split("\t")
    if resistance != "-":
        layers[name] = (kind, float(resistance), float(capacitance) if capacitance != "-" else 0.0)
if not all(layer in layers for layer in FITTED):
    fail(f"no layer RC read for every routing layer in {prefix}.layers.tsv")

header = None
for line in read_text("length.txt").splitlines():
    fields = line.split()
    if fields and fields[0] == "tool":
        header = fields
        continue
    if header is None or len(fields) != len(header) or fields[0] not in ("grt:", "drt:"):
        continue
    name = plain(fields[1])
    if name not in nets:
        continue
    record = dict(zip(header[2:], fields[2:]))
    nets[name][fields[0][:-1]] = {"length": float(record["total_wl"]), "vias": int(record["#vias"]),
                                  "layers": [float(record[f"{layer}_wl"]) for layer in LAYERS]}
if header is None:
    fail(f"no wire length table in {prefix}.length.txt")

estimate = read_spef(pathlib.Path(f"{prefix}.global.spef"))


# setup slack per endpoint, the worst of its path groups
def read_endpoints(suffix):
    slacks = {}
    for line in read_text(suffix).splitlines():
        found = re.match(r"(\S+) \(.*\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$", line.strip())
        if found:
            pin = plain(found.group(1))
            slacks[pin] = min(float(found.group(2)), slacks.get(pin, float("inf")))
    if not slacks:
        fail(f"no endpoint slack read from {prefix}.{suffix}")
    return slacks


# launch and capture clock arrival, data delay and the check's own terms of
# each endpoint's worst path
def read_paths(suffix):
    paths = {}
    for block in read_text(suffix).split("Startpoint: ")[1:]:
        startpoint = block.split()[0]
        terms = {"launch": 0.0, "capture": 0.0, "pessimism": 0.0, "check": 0.0, "pins": []}
        pins = []
        arrival = None
        edge = None
        launched = False
        for line in block.splitlines():
            found = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+) [v^] (\S+) \(", line)
            text = line.strip()
            if found:
                time, pin = float(found.group(2)), found.group(3)
                pins.append(pin)
                if arrival is None and launched:
                    terms["pins"].append(pin)
                if arrival is None and (pin == startpoint or pin.startswith(startpoint + "/")) and not launched:
                    terms["launch"] = time
                    launched = True
                if arrival is not None and edge is not None and pin.rsplit("/", 1)[0] == endpoint.rsplit("/", 1)[0]:
                    terms["capture"] = time - edge
            elif text.endswith("data arrival time") and arrival is None:
                arrival = float(text.split()[0])
                endpoint = pins[-1] if pins else None
            elif arrival is not None and re.match(r"-?[\d.]+ +-?[\d.]+ +clock \S+ \((rise|fall) edge\)", text):
                edge = float(text.split()[1])
            elif "clock reconvergence pessimism" in text:
                terms["pessimism"] = float(text.split()[0])
            elif "library setup time" in text:
                terms["check"] = float(text.split()[0])
        if arrival is None or endpoint is None:
            continue
        terms["data"] = arrival - terms["launch"]
        paths[plain(endpoint)] = terms
    if not paths:
        fail(f"no path read from {prefix}.{suffix}")
    return paths


global_slacks = read_endpoints("global.end.rpt")
extracted_slacks = read_endpoints("extracted.end.rpt")
if global_slacks.keys() != extracted_slacks.keys():
    fail(f"the setup reports cover other endpoints on global-route ({len(global_slacks)}) and on extracted parasitics"
         f" ({len(extracted_slacks)})")
global_paths = read_paths("global.paths.rpt")
extracted_paths = read_paths("extracted.paths.rpt")
worst = sorted(extracted_slacks, key=lambda pin: extracted_slacks[pin])[:WORST]
losses = [(global_slacks[pin] - extracted_slacks[pin]) for pin in worst]
with open(out / "endpoints.tsv", "w") as handle:
    handle.write("endpoint\tglobal route ps\textracted ps\tloss ps\n")
    for pin, loss in zip(worst, losses):
        handle.write(f"{pin}\t{global_slacks[pin]:.1f}\t{extracted_slacks[pin]:.1f}\t{loss:.1f}\n")
mean = sum(losses) / len(losses)
largest = max(losses)
near = sum(1 for loss in losses if abs(loss) <= NEAR_PS)
order = sorted(losses)

# nets that the data paths of those endpoints drive
critical = set()
for pin in worst:
    for on_path in extracted_paths.get(pin, {"pins": []})["pins"]:
        if on_path in drivers:
            critical.add(drivers[on_path])


# per net rows of both parasitics
rows = []
without = collections.Counter()
for name, net in nets.items():
    if "grt" not in net or "drt" not in net:
        without["no route"] += 1
        continue
    if name not in extracted:
        fail(f"{name} has no extracted parasitics")
    if name not in estimate:
        without["no estimate"] += 1
        continue
    length = net["drt"]["length"]
    if net["kind"] == "CLOCK":
        wire_class = "clock"
    elif length >= LONG_UM:
        wire_class = "long"
    elif length < LOCAL_UM:
        wire_class = "local"
    else:
        wire_class = "medium"
    grt_layers = net["grt"]["layers"]
    grt_length = sum(grt_layers)
    dominant = None
    if grt_length > 0:
        top_index = max(range(len(LAYERS)), key=lambda index: grt_layers[index])
        if grt_layers[top_index] >= DOMINANT * grt_length:
            dominant = LAYERS[top_index]
    rows.append({"net": name, "class": wire_class, "dominant": dominant, "pins": net["pins"], "critical": name in critical,
                 "grt": net["grt"], "drt": net["drt"], "estimate": estimate[name], "extracted": extracted[name]})
if not rows:
    fail("no net with both parasitics")

lines = [f"{MODE} {CORNER}: {len(rows)} nets with both parasitics; left out: "
         + (", ".join(f"{count} {reason}" for reason, count in without.items()) or "none")
         + f"; {unrouted} pins without a global route to them (EST-0026)"]
lines.append("layer RC in use (ohm/um, fF/um): " + ", ".join(
    f"{name} {layers[name][1] * 1e-6:.4g} {layers[name][2] * 1e9:.4g}" for name in FITTED))


def ratio(numerator, denominator):
    return f"{numerator / denominator:.3f}" if denominator > 0 else "-"


def table(title, groups):
    lines.append(title)
    lines.append("  group | nets | estimate C fF | extracted C fF | C ratio | coupling share | estimate R ohm | extracted R ohm | R ratio"
                 " | routed / global length")
    for label, members in groups:
        if not members:
            continue
        estimate_c = sum(row["estimate"]["total"] for row in members)
        extracted_c = sum(row["extracted"]["total"] for row in members)
        coupling = sum(row["extracted"]["coupling"] for row in members)
        estimate_r = sum(row["estimate"]["resistance"] for row in members)
        extracted_r = sum(row["extracted"]["resistance"] for row in members)
        routed = sum(row["drt"]["length"] for row in members)
        estimated = sum(row["grt"]["length"] for row in members)
        lines.append(f"  {label} | {len(members)} | {estimate_c:.1f} | {extracted_c:.1f} | {ratio(extracted_c, estimate_c)}"
                     f" | {ratio(coupling, extracted_c)} | {estimate_r:.0f} | {extracted_r:.0f} | {ratio(extracted_r, estimate_r)}"
                     f" | {ratio(routed, estimated)}")


classes = ["long", "medium", "local", "clock"]
table("by wire class (extracted / estimate):", [(wire_class, [row for row in rows if row["class"] == wire_class])
                                                 for wire_class in classes]
      + [(f"on the worst {WORST} paths", [row for row in rows if row["critical"]])])
groups = []
for layer in FITTED:
    for wire_class in classes:
        groups.append((f"{layer} {wire_class}", [row for row in rows if row["dominant"] == layer and row["class"] == wire_class]))
    groups.append((f"{layer} on the worst paths", [row for row in rows if row["dominant"] == layer and row["critical"]]))
table(f"by layer that holds {DOMINANT:.0%} or more of the global-route length, and class (extracted / estimate):", groups)

# per-um values that fit the extracted parasitics on the global-route lengths
columns = [LAYERS.index(layer) for layer in FITTED]
fits = {}
lines.append("least-squares fit on global-route length per layer (C fF/um, R ohm/um, C fF per pin, R ohm per via):")
for label, members in [("signal", [row for row in rows if row["class"] != "clock"]),
                       (f"signal of {LOCAL_UM:g} um or more", [row for row in rows if row["class"] in ("long", "medium")])] + \
        [(wire_class, [row for row in rows if row["class"] == wire_class]) for wire_class in classes] + \
        [("on the worst paths", [row for row in rows if row["critical"]])]:
    if len(members) < 3 * len(FITTED):
        lines.append(f"  {label}: {len(members)} nets, too few to fit")
        continue
    lengths = numpy.array([[row["grt"]["layers"][index] for index in columns] for row in members])
    pins = numpy.array([[row["pins"]] for row in members], dtype=float)
    vias = numpy.array([[row["grt"]["vias"]] for row in members], dtype=float)
    capacitance = numpy.array([row["extracted"]["total"] for row in members])
    resistance = numpy.array([row["extracted"]["resistance"] for row in members])
    c_fit = numpy.linalg.lstsq(numpy.hstack([lengths, pins]), capacitance, rcond=None)[0]
    r_fit = numpy.linalg.lstsq(numpy.hstack([lengths, vias]), resistance, rcond=None)[0]
    used = [float(numpy.sum(lengths[:, column])) for column in range(len(FITTED))]
    fits[label] = (c_fit, r_fit, used)
    lines.append(f"  {label} ({len(members)} nets): "
                 + ", ".join(f"{layer} {c_fit[column]:.4f} {r_fit[column]:.2f} ({used[column]:.0f} um)"
                             if used[column] >= FIT_UM else f"{layer} - ({used[column]:.0f} um)"
                             for column, layer in enumerate(FITTED))
                 + f"; {c_fit[-1]:.3f} fF per pin, {r_fit[-1]:.2f} ohm per via")

# largest capacitance misses
lines.append(f"largest capacitance differences (net, class, estimate and extracted fF, coupling fF, estimate and extracted ohm,"
             f" global-route and routed length um, M6 share of global route):")
for row in sorted(rows, key=lambda row: row["estimate"]["total"] - row["extracted"]["total"])[:LISTED]:
    lines.append(f"  {row['net']} {row['class']} {row['estimate']['total']:.2f} {row['extracted']['total']:.2f}"
                 f" {row['extracted']['coupling']:.2f} {row['estimate']['resistance']:.0f} {row['extracted']['resistance']:.0f}"
                 f" {row['grt']['length']:.1f} {row['drt']['length']:.1f}"
                 f" {row['grt']['layers'][LAYERS.index('M6')] / max(row['grt']['length'], 1e-9):.2f}")


lines.append(f"worst {len(worst)} setup endpoints on extracted parasitics ({len(extracted_slacks)} endpoints timed):"
             f" extracted from {extracted_slacks[worst[0]]:.1f} to {extracted_slacks[worst[-1]]:.1f} ps,"
             f" global route from {min(global_slacks[pin] for pin in worst):.1f} ps")
lines.append(f"  loss from global route to extracted, ps: mean {mean:+.1f}, median {order[len(order) // 2]:+.1f},"
             f" 95% {order[min(len(order) - 1, int(0.95 * len(order)))]:+.1f}, worst {largest:+.1f},"
             f" {near} of {len(losses)} within {NEAR_PS:g} ps")
split = [pin for pin in worst if pin in global_paths and pin in extracted_paths]
if split:
    change = {key: sum(extracted_paths[pin][key] - global_paths[pin][key] for pin in split) / len(split)
              for key in ("launch", "data", "capture", "pessimism", "check")}
    lines.append(f"  mean change from global route to extracted over {len(split)} of these paths, ps: launch clock {change['launch']:+.1f},"
                 f" data {change['data']:+.1f}, capture clock {change['capture']:+.1f}, pessimism credit {change['pessimism']:+.1f},"
                 f" setup time {-change['check']:+.1f}")
for pin, loss in sorted(zip(worst, losses), key=lambda item: -item[1])[:LISTED]:
    lines.append(f"  {pin} {global_slacks[pin]:+.1f} {extracted_slacks[pin]:+.1f} {loss:+.1f}")

(out / "summary.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
verdict = "PASS" if largest <= arguments.setup_margin else "FAIL"
print(f"RC COMPARE {verdict}: worst {len(worst)} endpoints lose {mean:+.1f} ps on average and {largest:+.1f} ps at most"
      f" from global route to extracted, against a {arguments.setup_margin:g} ps setup margin at global route")
if verdict == "FAIL":
    sys.exit(1)
