#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
PORTS = ["xn", "xp", "yn", "yp"]
PHASE_FLOOR_NS = 0.5

# the slow corner takes the late delays of its SDF, the fast corner the early ones
SELECT = {"SS": "max", "FF": "min"}

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", required=True, help="parasitics, with CORNER where the corner name goes")
parser.add_argument("--lib-dir", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--corners", default="SS,FF")
parser.add_argument("--tests", default="rate_switch,restart")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--edit", help="sed script applied to the netlist first")
parser.add_argument("--timeout", type=int, default=14400)
parser.add_argument("--reference", help="summary of a run on the unedited netlist, to compare phases with")
parser.add_argument("--runt", type=float, help="report every tx_clk phase shorter than this (ns)")
arguments = parser.parse_args()

out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
corners = arguments.corners.split(",")
tests = arguments.tests.split(",")


def fail(message):
    print(f"TIMED SIM FAIL: {message}")
    sys.exit(1)


def run(command, log, **options):
    start = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, **options)
    pathlib.Path(log).write_text(result.stdout + result.stderr)
    return result, time.time() - start


# netlist, with the bad-input edit where one is given
netlist = pathlib.Path(arguments.netlist)
if not netlist.exists():
    fail(f"no netlist {netlist}")
routed = out / "rtr_port_routed.v"
if arguments.edit:
    edited, _ = run(["sed", "-f", arguments.edit, str(netlist)], out / "edit.log")
    if edited.returncode != 0:
        fail(f"the edit {arguments.edit} did not apply")
    routed.write_text(edited.stdout)
    if routed.read_text() == netlist.read_text():
        fail(f"the edit {arguments.edit} changed nothing")
else:
    routed.write_text(netlist.read_text())


# The restart check needs the delay from each link clock pin and from lnk_rst_n to
# the first stage of the mux's reset synchronizers. Both pins start at 0, since the
# SDF carries the driving cell's delay as part of the wire from the pin.
SYNC_TCL = """source scripts/timed_sdf.tcl

create_clock -name lnk_fast_clk -period 1.0 [get_ports lnk_fast_clk]
create_clock -name lnk_slow_clk -period 1.6 [get_ports lnk_slow_clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock lnk_fast_clk [get_ports lnk_rst_n]

foreach {clock side} {lnk_fast_clk fast lnk_slow_clk slow} {
  set stage [get_full_name [get_cells u_txclk.u_rst_$side.async_q1*]]
  set clock_ps [get_property [get_pins $stage/CLK] arrival_SIDE_rise]
  set reset_ps [get_property [get_pins $stage/RESETN] arrival_SIDE_rise]
  puts [format "SYNC %s clock %.1f reset %.1f" $clock $clock_ps $reset_ps]
}
"""


# SDF from the extracted parasitics, one OpenROAD session a corner
def write_sdf(corner):
    spef = pathlib.Path(arguments.spef.replace("CORNER", corner))
    if not spef.exists():
        return f"no parasitics {spef}"
    folder = out / corner
    folder.mkdir(exist_ok=True)
    script = folder / "sdf.tcl"
    script.write_text(SYNC_TCL.replace("SIDE", SELECT[corner]))
    environment = dict(os.environ, CORNER=corner, NETLIST=str(routed.resolve()), SPEF=str(spef.resolve()),
                       SDF=str((folder / "rtr_port.sdf").resolve()), LIB_DIR=arguments.lib_dir, THREADS="1")
    result, _ = run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)], folder / "sdf.log",
                    env=environment)
    if result.returncode != 0 or not (folder / "rtr_port.sdf").exists():
        return f"writing the {corner} SDF failed, see {folder / 'sdf.log'}"
    unannotated = re.search(r"Found (\d+) unannotated drivers", result.stdout)
    print(f"{corner}: {unannotated.group(0) if unannotated else 'no parasitic annotation report'}")
    for clock, clock_ps, reset_ps in re.findall(r"^SYNC (\w+) clock (\S+) reset (\S+)", result.stdout, re.MULTILINE):
        lags.setdefault(corner, {})[clock] = (float(clock_ps) - float(reset_ps)) / 1000.0
        print(f"{corner}: {clock} reaches the mux's reset synchronizer {clock_ps} ps after its pin, lnk_rst_n "
              f"{reset_ps} ps after its pin")
    if sorted(lags.get(corner, {})) != ["lnk_fast_clk", "lnk_slow_clk"]:
        return f"no reset synchronizer delays in the {corner} session, see {folder / 'sdf.log'}"
    return None


def prepare(corner):
    folder = out / corner
    prepared, _ = run([sys.executable, "scripts/timed_sdf.py", "--sdf", str(folder / "rtr_port.sdf"), "--out",
                       str(folder / "rtr_port_icarus.sdf"), "--select", SELECT[corner], "--netlist", str(routed),
                       "--netlist-out", str(out / "rtr_port.v")], folder / "prepare.log")
    print(prepared.stdout.strip())
    if prepared.returncode != 0:
        fail(f"preparing the {corner} SDF failed")


lags = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(arguments.threads, len(corners)))) as pool:
    for problem in pool.map(write_sdf, corners):
        if problem:
            fail(problem)
for corner in corners:
    prepare(corner)

# cell models with specify paths, from the Liberty of the slow corner
models, _ = run([sys.executable, "scripts/timed_models.py", "--netlist", str(out / "rtr_port.v"), "--lib-dir",
                 arguments.lib_dir, "--out", str(out / "cells.v")], out / "models.log")
print(models.stdout.strip())
if models.returncode != 0:
    fail("the cell models could not be written")

# the top's RTL with the partition's netlist in place of its RTL
design = json.loads((ROOT / "designs/drammen_rtr.json").read_text())
rtl = [path for path in design["files"] if not path.endswith("/rtr_port.sv")]
bench = ["tb/fakeregfile_128x64.sv", "tb/rtr_tb_pkg.sv", "tb/rtr_tb_neighbor.sv", "tb/rtr_tb_nic.sv",
         "tb/drammen_rtr_tb.sv", "tb/rtr_tb_timed.sv"]
compiled, _ = run(["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-o", str(out / "timed.vvp"),
                   "-s", "drammen_rtr_tb", "-s", "rtr_tb_timed", str(out / "cells.v"), str(out / "rtr_port.v"),
                   *rtl, *bench], out / "build.log")
if compiled.returncode != 0:
    print("\n".join(line for line in compiled.stderr.splitlines() if "warning" not in line)[-3000:])
    fail("the timed simulation does not build under Icarus")


def simulate(corner, test):
    log = out / corner / f"{test}.log"
    command = ["vvp", "-n", str(out / "timed.vvp"), "-sdf-warn", f"+sdf={out / corner / 'rtr_port_icarus.sdf'}",
               f"+sync_lag_fast={lags[corner]['lnk_fast_clk']:.4f}", f"+sync_lag_slow={lags[corner]['lnk_slow_clk']:.4f}",
               f"+test={test}", f"+seed={arguments.seed}"]
    start = time.time()
    with log.open("w") as handle:
        try:
            subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            return corner, test, None, f"timed out after {arguments.timeout} s"
    return corner, test, time.time() - start, log.read_text()


def judge(text):
    problems = []
    annotation = [line for line in text.splitlines() if line.startswith("SDF ERROR") or line.startswith("SDF WARNING")]
    if annotation:
        problems.append(f"{len(annotation)} SDF messages, first: {annotation[0]}")
    if "VVP ERROR" in text or "internal error" in text:
        problems.append("the simulator reported an error")
    if "BENCH PASS" not in text:
        errors = [line for line in text.splitlines() if line.startswith("ERROR")]
        problems.append(f"no BENCH PASS{', first error: ' + errors[0] if errors else ''}")
    pins = re.findall(r"^ERROR: .*?(neighbor \d+: transmit pins .*, all zero expected)$", text, re.MULTILINE)
    if pins:
        problems.append(f"{len(pins)} transmit pin samples not all zero in reset, the first: {pins[0]}")
    phases = {}
    for name, high, low, short, unknown, first in re.findall(
            r"^TIMED PHASE (\w+) high (\S+) low (\S+) under 0.5 ns (\d+) unknown (\d+) first at (\S+)", text, re.MULTILINE):
        phases[name] = (float(high), float(low), int(short), int(unknown), float(first))
    if sorted(phases) != sorted(PORTS):
        problems.append("the phase report is missing")
    for name, (high, low, short, unknown, first) in phases.items():
        if min(high, low) < PHASE_FLOOR_NS:
            problems.append(f"tx_clk {name}: {short} phases under {PHASE_FLOOR_NS} ns, shortest {min(high, low):.4f} ns")
        if unknown:
            problems.append(f"tx_clk {name}: {unknown} unknown edges, the first at {first:.3f} ns")
    accounting = re.search(r"^TIMED ACCOUNTING (.*)$", text, re.MULTILINE)
    if not accounting:
        problems.append("the flit accounting is missing")
    elif not accounting.group(1).endswith("PASS"):
        problems.append(f"flit accounting: {accounting.group(1)}")
    return phases, accounting.group(1) if accounting else "missing", problems


failures = []
summary = {}
jobs = [(corner, test) for corner in corners for test in tests]
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
    for corner, test, seconds, text in pool.map(lambda job: simulate(*job), jobs):
        if seconds is None:
            failures.append(f"{corner} {test}: {text}")
            print(f"TIMED {corner} {test}: {text}")
            continue
        phases, accounting, problems = judge(text)
        for name in PORTS:
            if name in phases:
                high, low, short, _, _ = phases[name]
                print(f"TIMED {corner} {test} tx_clk {name}: shortest high {high:.4f} ns, shortest low {low:.4f} ns, "
                      f"{short} phases under {PHASE_FLOOR_NS} ns")
                summary.setdefault(corner, {}).setdefault(test, {})[name] = {"high_ns": high, "low_ns": low,
                                                                             "under_floor": short}
        summary.setdefault(corner, {}).setdefault(test, {})["accounting"] = accounting
        summary[corner][test]["seconds"] = round(seconds)
        for line in re.findall(r"^port \d: tx_clk restarted .*$", text, re.MULTILINE):
            print(f"TIMED {corner} {test} {line}")
        print(f"TIMED {corner} {test} accounting: {accounting}")
        print(f"TIMED {corner} {test}: {'PASS' if not problems else 'FAIL'} in {seconds:.0f} s")
        failures += [f"{corner} {test}: {problem}" for problem in problems]

(out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")

# a bad input must give a shorter phase than the unedited netlist does
if arguments.reference:
    reference_file = pathlib.Path(arguments.reference)
    if not reference_file.exists():
        fail(f"no reference summary {reference_file}")
    reference = json.loads(reference_file.read_text())
    for corner, runs in summary.items():
        for test, ports in runs.items():
            for name in PORTS:
                if name not in ports or name not in reference.get(corner, {}).get(test, {}):
                    failures.append(f"{corner} {test}: no reference phase for tx_clk {name}")
                    continue
                ours = min(ports[name]["high_ns"], ports[name]["low_ns"])
                theirs = min(reference[corner][test][name]["high_ns"], reference[corner][test][name]["low_ns"])
                if ours < theirs - 0.001:
                    print(f"TIMED SHORTER {corner} {test} tx_clk {name}: {ours:.4f} ns against {theirs:.4f} ns")

# a bad input may have to give a runt pulse, far under the floor
if arguments.runt:
    for corner, runs in summary.items():
        for test, ports in runs.items():
            for name in PORTS:
                if name in ports and min(ports[name]["high_ns"], ports[name]["low_ns"]) < arguments.runt:
                    print(f"TIMED RUNT {corner} {test} tx_clk {name}: "
                          f"{min(ports[name]['high_ns'], ports[name]['low_ns']):.4f} ns, under {arguments.runt} ns")
if failures:
    for failure in failures:
        print(f"  {failure}")
    fail(f"{len(failures)} problems in {len(jobs)} runs")
print(f"TIMED SIM PASS: {len(jobs)} runs")
