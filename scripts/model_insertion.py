#!/usr/bin/env python3

import argparse
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from gate_models import ROOT, write_views  # noqa: E402

CORNERS = ["SS", "FF"]
SIDES = ["xn", "xp", "yn", "yp"]
TOLERANCE = 5.0

parser = argparse.ArgumentParser()
parser.add_argument("--top-odb")
parser.add_argument("--port-odb")
parser.add_argument("--top-netlist")
parser.add_argument("--port-netlist")
parser.add_argument("--top-spef", required=True)
parser.add_argument("--port-spef", required=True)
parser.add_argument("--views", required=True, help="folder of the partition's timing models, rtr_port_<corner>.lib")
parser.add_argument("--edit", help="sed script applied to each timing model before it is read")
parser.add_argument("--out", default="build/checks/model_insertion")
arguments = parser.parse_args()
out = ROOT / arguments.out
out.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"MODEL INSERTION FAIL: {message}")
    sys.exit(1)


# the rising edge of each clock tree path on core_clk, read as the top's tree stage reads it
def stated_insertion(text, path):
    start = text.find('pin("core_clk")')
    if start < 0:
        fail(f"{path} has no pin core_clk")
    values = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        found = re.compile(r"timing_type : %s;\s*cell_rise\(scalar\) .\s*values\(\"([-0-9.]+)\"\)" % kind).search(text, start)
        if found is None:
            fail(f"{path} states no {kind} on core_clk")
        values[kind] = float(found.group(1))
    return values


# netlists and parasitics
for path in (arguments.top_netlist, arguments.port_netlist, arguments.top_spef, arguments.port_spef):
    if path and not pathlib.Path(path).is_file():
        fail(f"no file {path}")
try:
    top_netlist, port_netlist = arguments.top_netlist, arguments.port_netlist
    if not top_netlist:
        top_netlist, _ = write_views("drammen_rtr", arguments.top_odb, out, port_odb=arguments.port_odb)
    if not port_netlist:
        port_netlist, _ = write_views("rtr_port", arguments.port_odb, out)
except (FileNotFoundError, RuntimeError, TypeError) as error:
    fail(f"no netlist: {error}")

# the models, edited for a bad case
models = {}
for corner in CORNERS:
    source = pathlib.Path(arguments.views) / f"rtr_port_{corner}.lib"
    if not source.is_file():
        fail(f"no timing model {source}")
    model = source
    if arguments.edit:
        model = out / f"rtr_port_{corner}.edited.lib"
        result = subprocess.run(["sed", "-f", arguments.edit, str(source)], capture_output=True, text=True)
        if result.returncode != 0 or result.stdout == source.read_text():
            fail(f"the edit {arguments.edit} did not change {source}")
        model.write_text(result.stdout)
    models[corner] = (model, stated_insertion(model.read_text(), model))

# one session a scope and corner, in the fast mode
environment = dict(os.environ, TOP_NETLIST=str(top_netlist), PORT_NETLIST=str(port_netlist),
                   TOP_SPEF=arguments.top_spef, PORT_SPEF=arguments.port_spef, PROPAGATED="1", MODE="fast")
threads = environment.get("THREADS", "2")
arrivals = {}
for corner in CORNERS:
    for scope in ("model", "flat"):
        result_file = out / f"{scope}_{corner}.arrivals"
        result_file.unlink(missing_ok=True)
        session = dict(environment, SCOPE=scope, CORNER=corner, MODEL=str(models[corner][0]), ARRIVALS=str(result_file))
        result = subprocess.run(["sta", "-no_init", "-threads", threads, "-exit", "scripts/model_insertion.tcl"],
                                cwd=ROOT, capture_output=True, text=True, env=session)
        log = out / f"{scope}_{corner}.log"
        log.write_text(result.stdout + result.stderr)
        errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("Error")]
        if result.returncode != 0 or errors or "MODEL INSERTION SESSION DONE" not in result.stdout:
            fail(f"{scope} {corner} did not finish, see {log}: {' '.join(errors[:2])}")
        for line in result_file.read_text().splitlines():
            fields = line.split("\t")
            arrivals[(scope, corner, fields[0])] = [float(field) for field in fields[2:]]
        if not all((scope, corner, side) in arrivals for side in SIDES):
            fail(f"{scope} {corner}: not every partition has an arrival in {result_file}")

# the model's pin arrival plus its stated insertion against the flat registers
table = ["corner\tpartition\tpin_slew_ps\tmodel_min_ps\tmodel_max_ps\tpin_min_ps\tpin_max_ps"
         "\tpredicted_early_ps\tflat_early_ps\tpredicted_late_ps\tflat_late_ps\tdifference_early_ps\tdifference_late_ps"]
misses = []
for corner in CORNERS:
    stated = models[corner][1]
    for side in SIDES:
        pin_min, pin_max, slew = arrivals[("model", corner, side)]
        flat_early, flat_late = arrivals[("flat", corner, side)]
        early = pin_min + stated["min_clock_tree_path"]
        late = pin_max + stated["max_clock_tree_path"]
        table.append("\t".join([corner, f"u_port_{side}", f"{slew:.1f}", f"{stated['min_clock_tree_path']:.1f}",
                                f"{stated['max_clock_tree_path']:.1f}", f"{pin_min:.1f}", f"{pin_max:.1f}",
                                f"{early:.1f}", f"{flat_early:.1f}", f"{late:.1f}", f"{flat_late:.1f}",
                                f"{flat_early - early:+.1f}", f"{flat_late - late:+.1f}"]))
        for label, difference in (("earliest", flat_early - early), ("latest", flat_late - late)):
            if abs(difference) > TOLERANCE:
                misses.append(f"{corner} u_port_{side} {label} register {difference:+.1f} ps from the model")
notes = [f"models {arguments.views}" + (f" edited by {arguments.edit}" if arguments.edit else ""),
         f"top {top_netlist}, parasitics {arguments.top_spef}", f"partition {port_netlist}, parasitics {arguments.port_spef}",
         f"tolerance {TOLERANCE:.1f} ps, fast mode, no derates"]
report = "\n".join(table + [""] + notes) + "\n"
(out / "model_insertion.txt").write_text(report)
print(report, end="")
for miss in misses:
    print(f"miss: {miss}")
if misses:
    fail(f"{len(misses)} of {2 * len(CORNERS) * len(SIDES)} earliest and latest registers more than {TOLERANCE:.1f} ps from the model, "
         f"table in {out / 'model_insertion.txt'}")
print(f"MODEL INSERTION PASS: table in {out / 'model_insertion.txt'}")
