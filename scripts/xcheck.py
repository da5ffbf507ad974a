#!/usr/bin/env python3

import argparse
import json
import os
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from gate_models import cell_models, write_views  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CELLS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
         "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v"]

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="designs/drammen_rtr.json")
parser.add_argument("--harness", default="tests/cases/xcheck_tb.sv")
parser.add_argument("--edit", help="sed script applied to the harness before simulation")
parser.add_argument("--out", default=None)
parser.add_argument("--top-odb", help="simulate the netlist of this database instead of the RTL")
parser.add_argument("--port-odb", help="the partition's database, linked under the top's netlist")
parser.add_argument("--top-netlist", help="a netlist written already, in place of --top-odb")
parser.add_argument("--port-netlist", help="a netlist written already, in place of --port-odb")
arguments = parser.parse_args()

netlist_mode = any((arguments.top_odb, arguments.top_netlist))
out = ROOT / (arguments.out or ("build/checks/xcheck" if netlist_mode else "build/xcheck"))
out.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"XCHECK FAIL: {message}")
    sys.exit(1)


harness = arguments.harness
if arguments.edit:
    edited = subprocess.run(["sed", "-f", arguments.edit, arguments.harness], cwd=ROOT, capture_output=True, text=True)
    if edited.returncode != 0:
        fail(f"the edit {arguments.edit} does not apply: {edited.stderr.strip()}")
    harness = str(out / "harness.edited.sv")
    pathlib.Path(harness).write_text(edited.stdout)

# the macro model comes from the testbench folder, as in the sign-off configuration
if netlist_mode:
    # cell models from their Liberty, as in the scan shift simulation
    top_netlist, port_netlist = arguments.top_netlist, arguments.port_netlist
    try:
        if not top_netlist:
            top_netlist, _ = write_views("drammen_rtr", arguments.top_odb, out, port_odb=arguments.port_odb)
        if not port_netlist:
            if not arguments.port_odb:
                fail("the top's netlist needs the partition's, from --port-odb or --port-netlist")
            port_netlist, _ = write_views("rtr_port", arguments.port_odb, out)
        models = cell_models(ROOT / "build/checks/cells")
    except (FileNotFoundError, RuntimeError) as error:
        fail(str(error))
    for path in (top_netlist, port_netlist):
        if not pathlib.Path(path).exists():
            fail(f"no netlist {path}")
    sources = [str(models), "tb/fakeregfile_128x64.sv", str(port_netlist), str(top_netlist), harness]
    libraries = []
    print(f"netlists {top_netlist} and {port_netlist}")
else:
    design = json.loads((ROOT / arguments.design).read_text())
    cells = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    sources = [*design["files"], "tb/fakeregfile_128x64.sv", harness]
    libraries = [str(cells / name) for name in CELLS]

build = ["iverilog", "-g2012", "-o", str(out / "xcheck.vvp"), "-s", "xcheck_tb", *libraries, *sources]
compiled = subprocess.run(build, cwd=ROOT, capture_output=True, text=True)
(out / "build.log").write_text(compiled.stdout + compiled.stderr)
if compiled.returncode != 0:
    print("\n".join(line for line in (compiled.stdout + compiled.stderr).splitlines() if "warning" not in line)[-3000:])
    fail("the design does not build under Icarus")

run = subprocess.run(["vvp", "-n", str(out / "xcheck.vvp")], cwd=ROOT, capture_output=True, text=True, timeout=3600)
(out / "run.log").write_text(run.stdout + run.stderr)
print(run.stdout.strip())
if run.returncode != 0 or "XCHECK PASS" not in run.stdout:
    if "XCHECK FAIL" not in run.stdout:
        print("XCHECK FAIL: the simulation did not finish")
    sys.exit(1)
