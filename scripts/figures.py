#!/usr/bin/env python3

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
ESTIMATES = {"rtr_port": 22000, "drammen_rtr": 17000, "total": 105000}
COPIES = 4
CHANNEL_LIMIT_UM = 12.0
SLVT_LIMIT_PCT = 25.0

parser = argparse.ArgumentParser()
parser.add_argument("--port-odb", required=True)
parser.add_argument("--top-odb", required=True)
parser.add_argument("--out", default="build/checks/figures")
arguments = parser.parse_args()
out = ROOT / arguments.out
out.mkdir(parents=True, exist_ok=True)
failures = []


def fail(message):
    print(f"FIGURES FAIL: {message}")
    sys.exit(1)


def level_figures(level, odb):
    odb = pathlib.Path(odb)
    if not odb.exists():
        fail(f"no database {odb}")
    report = out / f"{level}_{odb.stem}.tsv"
    report.unlink(missing_ok=True)
    level_dir = odb.parent
    environment = dict(os.environ, LEVEL=level, LEVEL_DIR=str(level_dir), SYNTH_DIR=str(level_dir / "synth"),
                       SDC_DIR=f"constraints/{level}", ODB=str(odb), REPORT=str(report),
                       PORT_VIEWS=str(pathlib.Path(arguments.port_odb).parent / "views"))
    environment.setdefault("THREADS", "2")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", environment["THREADS"], "scripts/figures.tcl"],
                            cwd=ROOT, capture_output=True, text=True, env=environment)
    (out / f"{level}_{odb.stem}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not report.exists():
        fail(f"figures of {odb} did not finish, see {out / f'{level}_{odb.stem}.log'}")
    figures = dict(line.split("\t", 1) for line in report.read_text().splitlines())
    for key in ("cells", "utilization_pct", "slvt_cells", "die_area_um2"):
        if key not in figures:
            fail(f"{report} has no {key}")

    # the floorplan check holds the utilization range of each level
    check = subprocess.run(["openroad", "-python", "-exit", "scripts/check_floorplan.py", level, str(odb),
                            str(level_dir / "synth")], cwd=ROOT, capture_output=True, text=True, env=environment)
    (out / f"{level}_{odb.stem}_floorplan.log").write_text(check.stdout + check.stderr)
    verdict = re.search(r"^(ok  |FAIL) utilization (\S+)% (within|outside) (\S+) to (\S+)$", check.stdout, re.MULTILINE)
    # a core sized from the routed cell area gives the range with its sizing line
    sized = re.search(r"^(ok  |FAIL) core sized for \S+% of the routed cells, .* (within|outside) (\S+) to (\S+)$",
                      check.stdout, re.MULTILINE)
    if verdict is not None:
        low, high = verdict.group(4), verdict.group(5)
    elif sized is not None:
        low, high = sized.group(3), sized.group(4)
    else:
        fail(f"no utilization line from check_floorplan.py on {odb}")
    figures["utilization_range"] = f"{low} to {high}"
    if not float(low) <= float(figures["utilization_pct"]) <= float(high):
        failures.append(f"{level} utilization {figures['utilization_pct']}% outside {figures['utilization_range']}")
    return figures


port = level_figures("rtr_port", arguments.port_odb)
top = level_figures("drammen_rtr", arguments.top_odb)
channels = {key: float(value) for key, value in top.items() if key.startswith("channel_")}
if len(channels) != COPIES - 1:
    fail(f"found {len(channels)} channels in the partition row, expected {COPIES - 1}")
for key, width in channels.items():
    if width > CHANNEL_LIMIT_UM:
        failures.append(f"{key} is {width} um, above {CHANNEL_LIMIT_UM}")

total_cells = int(top["cells"]) + COPIES * int(port["cells"])
total_slvt = int(top["slvt_cells"]) + COPIES * int(port["slvt_cells"])
slvt_share = 100.0 * total_slvt / total_cells
if slvt_share > SLVT_LIMIT_PCT:
    failures.append(f"SLVT share {slvt_share:.2f}% above {SLVT_LIMIT_PCT}%")

lines = ["figure\trtr_port\tdrammen_rtr\ttotal"]
lines.append(f"database\t{arguments.port_odb}\t{arguments.top_odb}\t")
lines.append(f"placed cells\t{port['cells']}\t{top['cells']}\t{total_cells}")
lines.append(f"cell estimate\t{ESTIMATES['rtr_port']}\t{ESTIMATES['drammen_rtr']}\t{ESTIMATES['total']}")
lines.append(f"cells against estimate (%)\t{100 * int(port['cells']) / ESTIMATES['rtr_port']:.1f}\t"
             f"{100 * int(top['cells']) / ESTIMATES['drammen_rtr']:.1f}\t{100 * total_cells / ESTIMATES['total']:.1f}")
lines.append(f"utilization (%)\t{port['utilization_pct']}\t{top['utilization_pct']}\t")
lines.append(f"utilization range (%)\t{port['utilization_range']}\t{top['utilization_range']}\t")
lines.append(f"SLVT cells\t{port['slvt_cells']}\t{top['slvt_cells']}\t{total_slvt}")
lines.append(f"SLVT share (%)\t{port['slvt_pct']}\t{top['slvt_pct']}\t{slvt_share:.2f}")
lines.append(f"core area (um2)\t{port['core_area_um2']}\t{top['core_area_um2']}\t")
lines.append(f"die (um)\t{port['die_width_um']} x {port['die_height_um']}\t{top['die_width_um']} x {top['die_height_um']}\t")
lines.append(f"die area (um2)\t{port['die_area_um2']}\t{top['die_area_um2']}\t")
lines.append(f"die outline (um)\t{port['die_outline']}\t{top['die_outline']}\t")
for key, width in sorted(channels.items()):
    name = key.removeprefix("channel_").removesuffix("_um").replace("_u_", " to u_")
    lines.append(f"channel {name} (um)\t\t{width:.3f}\t")
(out / "figures.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
for failure in failures:
    print(f"miss: {failure}")
if failures:
    fail(f"{len(failures)} figures miss their targets")
print(f"FIGURES PASS: table in {out / 'figures.txt'}")
