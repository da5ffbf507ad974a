#!/usr/bin/env python3

import argparse
import collections
import filecmp
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SESSIONS = [("shift", "SS"), ("fast", "FF")]
HIGH_SHARE = 0.70
LISTED = 12

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="the top's flow folder")
parser.add_argument("--odb", help="routed database with its global routing guides, 5_route.odb of the folder by default")
parser.add_argument("--spef", help="extracted parasitics of that database, 6_final.spef of the folder by default")
parser.add_argument("--port-views", help="the partition's views, rtr_port/views beside the folder by default")
parser.add_argument("--edit", help="sed script applied to the SPEF first")
parser.add_argument("--out", default="build/checks/eco_margins")
parser.add_argument("--timeout", type=int, default=3600)
arguments = parser.parse_args()
out = ROOT / arguments.out
out.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"ECO MARGINS FAIL: {message}")
    sys.exit(1)


top = (ROOT / arguments.top).resolve()
odb = (ROOT / (arguments.odb or top / "5_route.odb")).resolve()
spef = (ROOT / (arguments.spef or top / "6_final.spef")).resolve()
port_views = (ROOT / (arguments.port_views or top.parent / "rtr_port" / "views")).resolve()
for path in [odb, spef] + [port_views / f"rtr_port_{corner}.lib" for _, corner in SESSIONS]:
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


# net names of the SPEF through its name map
names = {}
spef_nets = []
in_map = False
with open(spef) as handle:
    for line in handle:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            fields = line.split()
            if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                names[fields[0]] = fields[1]
                continue
            if fields:
                in_map = False
        if line.startswith("*D_NET"):
            token = line.split()[1]
            spef_nets.append(plain(names.get(token, token)))
if not spef_nets:
    fail(f"no D_NET in {spef}")
(out / "spef_nets.txt").write_text("\n".join(spef_nets) + "\n")


def read_checks(path):
    pins = {}
    for line in path.read_text().splitlines():
        found = re.match(r"(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$", line.strip())
        if found:
            pins[plain(found.group(1))] = (float(found.group(2)), float(found.group(3)))
    if not pins:
        raise RuntimeError(f"no pin read from {path}")
    return pins


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def distribution(values):
    values = sorted(values)
    if not values:
        return "none"
    mean = sum(values) / len(values)
    return (f"{len(values)} pins: min {values[0]:+.1f}, 1% {percentile(values, 0.01):+.1f}, "
            f"5% {percentile(values, 0.05):+.1f}, median {percentile(values, 0.5):+.1f}, mean {mean:+.1f}, "
            f"95% {percentile(values, 0.95):+.1f}, 99% {percentile(values, 0.99):+.1f}, max {values[-1]:+.1f}")


def needed(limit, estimate):
    return 100.0 * (1.0 - estimate / limit)


lines = []
required = {}
for mode, corner in SESSIONS:
    prefix = out / f"{mode}_{corner}"
    for stale in out.glob(f"{mode}_{corner}.*"):
        stale.unlink()
    env = dict(os.environ, LEVEL_DIR=str(top), SYNTH_DIR=str(top / "synth"), SDC_DIR="constraints/drammen_rtr",
               PORT_VIEWS=str(port_views), ODB=str(odb), SPEF=str(spef), SPEF_NETS=str(out / "spef_nets.txt"),
               MODE=mode, CORNER=corner, OUT=str(out))
    threads = env.get("THREADS", "2")
    try:
        session = subprocess.run(["openroad", "-exit", "-no_init", "-threads", threads, "-log", f"{prefix}.log",
                                  "scripts/eco_margins.tcl"], cwd=ROOT, env=env, capture_output=True, text=True,
                                 timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the {mode} {corner} session ran past {arguments.timeout} s")
    (out / f"{mode}_{corner}.out").write_text(session.stdout + session.stderr)
    if session.returncode != 0 or "ECO MARGINS SESSION DONE" not in session.stdout:
        errors = [re.sub(r"^Error: \S+, \d+ ", "", line) for line in (session.stdout + session.stderr).splitlines()
                  if "Error" in line or "ERROR" in line]
        fail(f"{mode} {corner}: {errors[-1] if errors else 'the session stopped without an error line, see ' + str(prefix) + '.out'}")

    settings = dict(line.split(" ", 1) for line in pathlib.Path(f"{prefix}.settings.txt").read_text().splitlines())
    counts = {}
    for source in ("global", "extracted"):
        found = re.search(rf"^eco margins {source}: (\d+) slew and (\d+) capacitance pins", session.stdout, re.MULTILINE)
        if found is None:
            fail(f"{mode} {corner}: no violation count on {source} parasitics in {prefix}.out")
        counts[source] = (int(found.group(1)), int(found.group(2)))

    pin_nets = {}
    net_pins = collections.defaultdict(list)
    for line in pathlib.Path(f"{prefix}.pins.tsv").read_text().splitlines():
        pin, net, role = line.split("\t")
        pin_nets[plain(pin)] = (plain(net), role)
        if net != "-":
            net_pins[plain(net)].append(plain(pin))

    # every driver annotated from the SPEF but those of unconnected outputs
    # and single-pin nets, which have nothing to extract
    annotation = pathlib.Path(f"{prefix}.annotation.rpt").read_text()
    found = re.search(r"Found \d+ unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers", annotation, re.DOTALL)
    if found is None:
        fail(f"{mode} {corner}: no annotation report in {prefix}.annotation.rpt")
    if int(found.group(2)) > 0:
        fail(f"{mode} {corner}: {found.group(2)} drivers partially annotated from the SPEF")
    unannotated = [plain(pin) for pin in found.group(1).split()
                   if plain(pin) in pin_nets and len(net_pins[pin_nets[plain(pin)][0]]) > 1]
    if unannotated:
        fail(f"{mode} {corner}: {len(unannotated)} drivers without extracted parasitics, first {unannotated[0]}")

    lengths = collections.defaultdict(dict)
    for line in pathlib.Path(f"{prefix}.length.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0] in ("grt:", "drt:"):
            lengths[plain(fields[1])][fields[0][:-1]] = float(fields[2])

    lines.append(f"{mode} {corner}")
    for kind, short, unit, index in (("slew", "slew", "ps", 0), ("capacitance", "cap", "fF", 1)):
        estimate = read_checks(pathlib.Path(f"{prefix}.global.{short}.rpt"))
        extracted = read_checks(pathlib.Path(f"{prefix}.extracted.{short}.rpt"))
        if estimate.keys() != extracted.keys():
            fail(f"{mode} {corner}: the {kind} checks cover other pins on global-route and on extracted parasitics")
        for source, values in (("global", estimate), ("extracted", extracted)):
            over = sum(1 for limit, value in values.values() if value > limit)
            if over != counts[source][index]:
                fail(f"{mode} {corner}: {over} {kind} pins read over the limit on {source} parasitics, STA counts {counts[source][index]}")
        unknown = [pin for pin in estimate if pin not in pin_nets]
        if unknown:
            fail(f"{mode} {corner}: {len(unknown)} checked pins not found on a net, first {unknown[0]}")

        rows = []
        for pin, (limit, value) in extracted.items():
            limit_estimate, estimate_value = estimate[pin]
            if limit_estimate != limit:
                fail(f"{mode} {corner}: the {kind} limit of {pin} differs between the two parasitics")
            if value == 0.0 and estimate_value == 0.0:
                continue
            net, role = pin_nets[pin]
            if net == "-":
                continue
            rows.append({"pin": pin, "net": net, "role": role, "limit": limit, "global": estimate_value, "extracted": value,
                         "of_limit": 100.0 * (value - estimate_value) / limit,
                         "of_global": 100.0 * (value - estimate_value) / estimate_value if estimate_value > 0 else None})
        high = [row for row in rows if row["extracted"] > HIGH_SHARE * row["limit"]]
        limits = collections.Counter(row["limit"] for row in rows)

        loose = sum(1 for pin in extracted if pin_nets[pin][0] == "-")
        lines.append(f"  {kind}: {len(rows)} switching pins with a limit ("
                     + ", ".join(f"{count} at {limit:g} {unit}" for limit, count in limits.most_common())
                     + f"), {loose} outputs on no net left out")
        lines.append(f"    over the limit: {counts['global'][index]} on global-route, {counts['extracted'][index]} on extracted parasitics")
        lines.append(f"    (extracted - global) / limit, %, all: {distribution([row['of_limit'] for row in rows])}")
        lines.append(f"    (extracted - global) / limit, %, above {HIGH_SHARE:.0%}: {distribution([row['of_limit'] for row in high])}")
        lines.append(f"    (extracted - global) / global, %, all: {distribution([row['of_global'] for row in rows if row['of_global'] is not None])}")
        lines.append(f"    (extracted - global) / global, %, above {HIGH_SHARE:.0%}: {distribution([row['of_global'] for row in high if row['of_global'] is not None])}")

        lines.append(f"    largest differences (pin, net, role, limit, global, extracted {unit}, of limit %, of global %, global-route and routed length um, pins):")
        for row in sorted(rows, key=lambda row: -row["of_limit"])[:LISTED]:
            length = lengths.get(row["net"], {})
            of_global = f"{row['of_global']:+.1f}" if row["of_global"] is not None else "-"
            lines.append(f"      {row['pin']} {row['net']} {row['role']} {row['limit']:g} {row['global']:.2f} {row['extracted']:.2f}"
                         f" {row['of_limit']:+.1f} {of_global} {length.get('grt', 0.0):.1f} {length.get('drt', 0.0):.1f} {len(net_pins[row['net']])}")

        # a pin is taken into repair when its global-route value exceeds the
        # limit less the margin, and its whole net when any pin of it does
        over = [row for row in rows if row["extracted"] > row["limit"]]
        by_pin = {row["pin"]: row for row in rows}
        pin_margin = max((needed(row["limit"], row["global"]) for row in over), default=0.0)
        net_margin = 0.0
        for row in over:
            on_net = [by_pin[pin] for pin in net_pins[row["net"]] if pin in by_pin]
            net_margin = max(net_margin, min(needed(other["limit"], other["global"]) for other in on_net))
        lines.append(f"    over the limit on extracted parasitics (pin, net, limit, global, extracted {unit}, margin that takes it into repair %):")
        for row in sorted(over, key=lambda row: -needed(row["limit"], row["global"])):
            lines.append(f"      {row['pin']} {row['net']} {row['limit']:g} {row['global']:.2f} {row['extracted']:.2f}"
                         f" {needed(row['limit'], row['global']):.1f}")
        lines.append(f"    margin that takes every such pin into repair: {pin_margin:.1f}% of the limit by its own pin,"
                     f" {net_margin:.1f}% by any pin of its net")
        set_margin = float(settings[f"eco_{short}_margin"])
        taken = []
        for margin in (set_margin, max(pin_margin, set_margin)):
            pins = [row for row in rows if row["global"] > row["limit"] * (1.0 - margin / 100.0)]
            taken.append(f"{len(pins)} pins on {len({row['net'] for row in pins})} nets at {margin:.1f}%")
        lines.append(f"    over the limit less the margin on global-route parasitics: {taken[0]} (set), {taken[1]}")
        required.setdefault(kind, []).append((pin_margin, f"{mode} {corner}", set_margin))

(out / "summary.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
slew, slew_session, slew_set = max(required["slew"])
cap, cap_session, cap_set = max(required["capacitance"])
print(f"ECO MARGINS: slew margin {slew:.1f}% needed ({slew_session}), set {slew_set:g};"
      f" capacitance margin {cap:.1f}% needed ({cap_session}), set {cap_set:g}")
