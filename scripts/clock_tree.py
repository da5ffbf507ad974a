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
LIMITS = {"core": (600.0, 100.0), "link": (420.0, 80.0)}

parser = argparse.ArgumentParser()
parser.add_argument("--port-odb", required=True)
parser.add_argument("--top-odb", help="the top's database; without it only the link clocks are measured")
parser.add_argument("--port-spef", default="")
parser.add_argument("--top-spef", default="")
parser.add_argument("--out", default="build/checks/clock_tree")
arguments = parser.parse_args()
out = ROOT / arguments.out
out.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"CLOCK TREE FAIL: {message}")
    sys.exit(1)


# netlists, with parasitics estimated from placement unless extracted ones are given
try:
    port_netlist, port_estimate = write_views("rtr_port", arguments.port_odb, out, spef=not arguments.port_spef)
    top_netlist, top_estimate = None, None
    if arguments.top_odb:
        top_netlist, top_estimate = write_views("drammen_rtr", arguments.top_odb, out, port_odb=arguments.port_odb,
                                                spef=not arguments.top_spef)
except (FileNotFoundError, RuntimeError) as error:
    fail(str(error))
port_spef = arguments.port_spef or str(port_estimate)
top_spef = arguments.top_spef or str(top_estimate or "")

environment = dict(os.environ, PORT_NETLIST=str(port_netlist), PORT_SPEF=port_spef,
                   TOP_NETLIST=str(top_netlist or ""), TOP_SPEF=top_spef, PROPAGATED="1")
threads = environment.get("THREADS", "2")
sessions = [("link", mode, corner) for mode in ("fast", "compat") for corner in CORNERS]
if top_netlist:
    sessions += [("core", mode, corner) for mode in ("fast", "compat", "shift") for corner in CORNERS]

rows = []
for scope, mode, corner in sessions:
    session = dict(environment, SCOPE=scope, MODE=mode, CORNER=corner, SINKS=str(out / f"core_sinks_{corner}.txt"))
    result = subprocess.run(["sta", "-no_init", "-threads", threads, "-exit", "scripts/clock_tree.tcl"],
                            cwd=ROOT, capture_output=True, text=True, env=session)
    log = out / f"{scope}_{mode}_{corner}.log"
    log.write_text(result.stdout + result.stderr)
    found = re.findall(r"^CLOCK (\S+) (\S+) (\S+) (\S+) sinks (\d+) insertion (\S+) skew (\S+) earliest (\S+) latest (\S+)$",
                       result.stdout, re.MULTILINE)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("Error")]
    if result.returncode != 0 or not found or errors:
        fail(f"{scope} {mode} {corner} did not finish, see {log}: {' '.join(errors[:2])}")
    rows += found

lines = ["tree\tmode\tcorner\tsinks of\tcount\tinsertion_ps\tskew_ps\tearliest\tlatest"]
misses = []
for scope, mode, corner, label, count, insertion, skew, earliest, latest in rows:
    lines.append(f"{scope}\t{mode}\t{corner}\t{label}\t{count}\t{float(insertion):.1f}\t{float(skew):.1f}\t{earliest}\t{latest}")
    limit_insertion, limit_skew = LIMITS[scope]
    if label in ("all", "lnk_fast_clk", "lnk_slow_clk"):
        if float(insertion) > limit_insertion:
            misses.append(f"{scope} {mode} {corner} insertion {float(insertion):.1f} ps above {limit_insertion}")
        if float(skew) > limit_skew:
            misses.append(f"{scope} {mode} {corner} skew {float(skew):.1f} ps above {limit_skew}")
lines.append(f"partition {arguments.port_odb}, parasitics {port_spef}")
if top_netlist:
    lines.append(f"top {arguments.top_odb}, parasitics {top_spef}")
else:
    lines.append("top not given, so core_clk across the hierarchy was not measured")
(out / "clock_tree.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
for miss in misses:
    print(f"miss: {miss}")
if misses:
    fail(f"{len(misses)} limits missed, table in {out / 'clock_tree.txt'}")
if not top_netlist:
    fail("only the link clocks were measured")
print(f"CLOCK TREE PASS: table in {out / 'clock_tree.txt'}")
