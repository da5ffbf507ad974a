#!/usr/bin/env python3

import argparse
import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CELLS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
         "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v"]

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="designs/drammen_rtr.json")
parser.add_argument("--harness", default="tests/cases/xcheck_tb.sv")
parser.add_argument("--out", default="build/xcheck")
arguments = parser.parse_args()

design = json.loads((ROOT / arguments.design).read_text())
cells = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
out = ROOT / arguments.out
out.mkdir(parents=True, exist_ok=True)

# the macro model comes from the testbench folder, as in the sign-off configuration
sources = [*design["files"], "tb/fakeregfile_128x64.sv", arguments.harness]
build = ["iverilog", "-g2012", "-o", str(out / "xcheck.vvp"), "-s", "xcheck_tb",
         *(str(cells / name) for name in CELLS), *sources]
compiled = subprocess.run(build, cwd=ROOT, capture_output=True, text=True)
(out / "build.log").write_text(compiled.stdout + compiled.stderr)
if compiled.returncode != 0:
    print("\n".join(line for line in (compiled.stdout + compiled.stderr).splitlines() if "warning" not in line))
    print("XCHECK FAIL: the design does not build under Icarus")
    sys.exit(1)

run = subprocess.run(["vvp", "-n", str(out / "xcheck.vvp")], cwd=ROOT, capture_output=True, text=True, timeout=600)
(out / "run.log").write_text(run.stdout + run.stderr)
print(run.stdout.strip())
if run.returncode != 0 or "XCHECK PASS" not in run.stdout:
    if "XCHECK FAIL" not in run.stdout:
        print("XCHECK FAIL: the simulation did not finish")
    sys.exit(1)
