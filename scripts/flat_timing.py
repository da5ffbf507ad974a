#!/usr/bin/env python3

import argparse
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from gate_models import ROOT, write_views  # noqa: E402

MODES = ["fast", "compat", "shift"]
CORNERS = ["SS", "FF"]
SIDES = ["xn", "xp", "yn", "yp"]

parser = argparse.ArgumentParser()
parser.add_argument("--top-odb")
parser.add_argument("--port-odb")
parser.add_argument("--top-netlist")
parser.add_argument("--port-netlist")
parser.add_argument("--top-spef", default="")
parser.add_argument("--port-spef", default="")
parser.add_argument("--estimate", action="store_true", help="estimate parasitics from the placed databases")
parser.add_argument("--ideal", action="store_true", help="leave clocks ideal, for databases without a tree")
parser.add_argument("--out", default="build/checks/flat_timing")
arguments = parser.parse_args()
out = ROOT / arguments.out
out.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"FLAT TIMING FAIL: {message}")
    sys.exit(1)


# netlists and parasitics
top_netlist, port_netlist = arguments.top_netlist, arguments.port_netlist
top_spef, port_spef = arguments.top_spef, arguments.port_spef
for path in (top_netlist, port_netlist, top_spef, port_spef):
    if path and not pathlib.Path(path).exists():
        fail(f"no file {path}")
if bool(top_spef) != bool(port_spef) or (arguments.estimate and top_spef):
    fail("parasitics are needed for both levels or for neither, either extracted or estimated")
try:
    if not top_netlist:
        top_netlist, estimate = write_views("drammen_rtr", arguments.top_odb, out, port_odb=arguments.port_odb,
                                            spef=arguments.estimate)
        top_spef = top_spef or (str(estimate) if estimate else "")
    if not port_netlist:
        port_netlist, estimate = write_views("rtr_port", arguments.port_odb, out, spef=arguments.estimate)
        port_spef = port_spef or (str(estimate) if estimate else "")
except (FileNotFoundError, RuntimeError, TypeError) as error:
    fail(f"no netlist: {error}")

# one session a mode and corner
environment = dict(os.environ, TOP_NETLIST=str(top_netlist), PORT_NETLIST=str(port_netlist),
                   TOP_SPEF=str(top_spef), PORT_SPEF=str(port_spef), PROPAGATED="0" if arguments.ideal else "1")
threads = environment.get("THREADS", "2")
rows = []
for mode in MODES:
    for corner in CORNERS:
        report = out / f"{mode}_{corner}.rpt"
        session = dict(environment, MODE=mode, CORNER=corner, REPORT=str(report))
        result = subprocess.run(["sta", "-no_init", "-threads", threads, "-exit", "scripts/flat_timing.tcl"],
                                cwd=ROOT, capture_output=True, text=True, env=session)
        log = out / f"{mode}_{corner}.log"
        log.write_text(result.stdout + result.stderr)
        found = re.search(r"^FLAT (\S+) (\S+) setup (\S+) hold (\S+) parasitics (\S+) clocks (\S+)$",
                          result.stdout, re.MULTILINE)
        if result.returncode != 0 or found is None:
            errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("Error")]
            fail(f"{mode} {corner} did not finish, see {log}: {' '.join(errors[:2])}")
        if "Startpoint" not in report.read_text():
            fail(f"{report} has no path")
        setup, hold = float(found.group(3)), float(found.group(4))
        rows.append((mode, corner, setup, hold, found.group(5), found.group(6)))
        print(f"{mode}\t{corner}\tsetup {setup:.1f} ps\thold {hold:.1f} ps")

# table
lines = ["mode\tcorner\tsetup_ps\thold_ps\tparasitics\tclocks"]
lines += [f"{mode}\t{corner}\t{setup:.1f}\t{hold:.1f}\t{parasitics}\t{clocks}"
          for mode, corner, setup, hold, parasitics, clocks in rows]
lines.append(f"top netlist {top_netlist}, partition netlist {port_netlist}")
lines.append(f"top parasitics {top_spef or 'none'}, partition parasitics {port_spef or 'none'}")
(out / "flat_timing.txt").write_text("\n".join(lines) + "\n")
failing = [f"{mode} {corner}" for mode, corner, setup, hold, _, _ in rows if setup < 0 or hold < 0]
if failing:
    fail(f"negative slack in {', '.join(failing)}, see {out / 'flat_timing.txt'}")
print(f"FLAT TIMING PASS: {len(rows)} modes and corners, table in {out / 'flat_timing.txt'}")
