#!/usr/bin/env python3

import argparse
import json
import os
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from gate_models import ROOT, cell_models, port_declarations, write_views  # noqa: E402

SCAN_CLOCK_NS = 10
SETTLE_CYCLES = 64

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["rtr_port", "drammen_rtr"])
parser.add_argument("--odb", required=True)
parser.add_argument("--port-odb", help="the partition's database, for the top")
parser.add_argument("--out", default=None)
parser.add_argument("--edit", help="sed script applied to the netlists before simulation")
arguments = parser.parse_args()

out = ROOT / (arguments.out or f"build/checks/{arguments.level}/scan_shift")
out.mkdir(parents=True, exist_ok=True)
environment = dict(os.environ, THREADS=os.environ.get("THREADS", "2"))


def fail(message):
    print(f"SCAN SHIFT FAIL {arguments.level}: {message}")
    sys.exit(1)


def run(command, log, **options):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment, **options)
    (out / log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-8:])
        fail(f"{command[0]} stopped, see {out / log}\n{tail}")
    return result.stdout


def level_views(level, odb):
    try:
        netlist, _ = write_views(level, odb, out, port_odb=arguments.port_odb)
    except (FileNotFoundError, RuntimeError) as error:
        fail(str(error))
    level_dir = pathlib.Path(odb).parent
    trace = out / f"{level}_{pathlib.Path(odb).stem}_chains.json"
    exclude = level_dir / "synth" / "scan_exclude.txt"
    if not exclude.exists():
        fail(f"no {exclude}")
    listing = run(["openroad", "-python", "-exit", "scripts/scan_trace.py", level, str(odb), str(exclude), str(trace)],
                  f"{level}_trace.log")
    print("\n".join(line for line in listing.splitlines() if line.startswith(("chain", "scan flops", "problem"))))
    if not trace.exists():
        fail(f"the chain trace of {odb} wrote nothing")
    if arguments.edit:
        edited = netlist.with_suffix(".edited.v")
        edited.write_text(subprocess.run(["sed", "-f", arguments.edit, str(netlist)], capture_output=True, text=True,
                                         check=True).stdout)
        netlist = edited
    return netlist, json.loads(trace.read_text())


def expected_chains(trace, port_trace):
    chains = []
    for chain in trace["chains"]:
        length = 0
        inversions = chain["inversions"]
        for segment in chain["segments"]:
            if segment["kind"] == "flops":
                length += segment["count"]
            else:
                inner = port_trace["chains"][segment["chain"]]
                length += sum(part.get("count", 0) for part in inner["segments"])
                inversions += inner["inversions"]
        chains.append((chain["index"], length, inversions % 2))
    return chains


# netlists and chain traces
netlists = []
port_trace = None
if arguments.level == "drammen_rtr":
    if not arguments.port_odb:
        fail("the top needs --port-odb")
    port_netlist, port_trace = level_views("rtr_port", arguments.port_odb)
    netlists.append(port_netlist)
netlist, trace = level_views(arguments.level, arguments.odb)
netlists.append(netlist)
problems = trace["problems"] + (port_trace["problems"] if port_trace else [])
chains = expected_chains(trace, port_trace)
if not chains:
    fail("no scan_in ports")

# testbench
ports = port_declarations(netlist, arguments.level)
count = len(chains)
cycles = max(length for _, length, _ in chains) + SETTLE_CYCLES
connections = []
for direction, width, name in ports:
    if name == "scan_clk":
        connections.append(".scan_clk (scan_clk)")
    elif name in ("test_mode", "scan_en"):
        connections.append(f".{name} (1'b1)")
    elif name == "scan_in":
        connections.append(".scan_in (scan_in)")
    elif name == "scan_out":
        connections.append(".scan_out (scan_out)")
    elif direction == "input":
        # resets are released, other clocks stopped, data held low
        value = "1'b1" if "rst_n" in name else f"{width}'d0"
        connections.append(f".{name} ({value})")
    else:
        connections.append(f".{name} ()")
port_list = ",\n    ".join(connections)
lengths = ", ".join(str(length) for _, length, _ in chains)
parities = "".join(str(parity) for _, _, parity in reversed(chains))
bench = f"""`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERTED = {count}'b{parities};

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] lfsr = 32'h1;
  int errors;
  int found;

  {arguments.level} dut (
    {port_list}
  );

  always #{SCAN_CLOCK_NS / 2} scan_clk = ~scan_clk;

  // sample the chain ends, then drive the next bits, both on the falling edge
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
        sent[cycle][chain] = lfsr[0];
      end
      scan_in = sent[cycle];
    end

    // a bit driven at cycle n leaves the chain at cycle n + length
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      for (int cycle = 0; cycle + LENGTH[chain] < CYCLES; cycle++)
        if (seen[cycle + LENGTH[chain]][chain] !== (sent[cycle][chain] ^ INVERTED[chain]))
          errors++;
      if (errors == 0) begin
        $display("SCAN chain %0d length %0d inverted %0d ok", chain, LENGTH[chain], INVERTED[chain]);
      end else begin
        found = -1;
        for (int delay = 0; delay < CYCLES - 8 && found < 0; delay++) begin
          int misses;
          misses = 0;
          for (int cycle = 0; cycle + delay < CYCLES; cycle++)
            if (seen[cycle + delay][chain] !== (sent[cycle][chain] ^ INVERTED[chain]))
              misses++;
          if (misses == 0)
            found = delay;
        end
        $display("SCAN chain %0d length %0d inverted %0d failed %0d bits, seen length %0d",
                 chain, LENGTH[chain], INVERTED[chain], errors, found);
      end
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
"""
(out / "scan_shift_tb.sv").write_text(bench)

# simulation
models = cell_models(ROOT / "build/checks/cells")
sources = [str(models), "tb/fakeregfile_128x64.sv", *map(str, netlists), str(out / "scan_shift_tb.sv")]
threads = environment["THREADS"]
run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
     "--top-module", "scan_shift_tb", "-j", threads, "--Mdir", str(out / "obj"), "-o", "scan_shift_sim", *sources],
    "build.log", timeout=3600)
log = run([str(out / "obj" / "scan_shift_sim")], "run.log", timeout=1800)

# results
results = {}
for line in log.splitlines():
    words = line.split()
    if words[:1] == ["SCAN"] and words[1:2] == ["chain"]:
        results[int(words[2])] = line
if "SCAN DONE" not in log or sorted(results) != [index for index, _, _ in chains]:
    fail(f"the simulation did not report every chain, see {out / 'run.log'}")

report = ["chain\tflops\tinverted\tdomain\tsimulated"]
failed = 0
for index, length, parity in chains:
    domains = dict(trace["chains"][index]["domains"])
    for segment in trace["chains"][index]["segments"]:
        if segment["kind"] == "block":
            inner = port_trace["chains"][segment["chain"]]["domains"]
            domains.update({f"{segment['instance']}[{segment['chain']}] {name}": value for name, value in inner.items()})
    verdict = "ok" if results[index].endswith(" ok") else results[index].split("inverted", 1)[1].split(" ", 2)[2]
    failed += verdict != "ok"
    report.append(f"{index}\t{length}\t{parity}\t{', '.join(domains)}\t{verdict}")
kept = trace["plain_flops"]
report.append(f"flops kept out of scan: {kept['sync']} synchronizer, {kept['control']} transmit clock control, "
              f"{kept['flag']} crossing FIFO out-of-reset flags, {kept['other']} other")
report += [f"problem: {problem}" for problem in problems]
(out / "scan_shift.txt").write_text("\n".join(report) + "\n")
print("\n".join(report))
if failed or problems:
    fail(f"{failed} chains failed in simulation, {len(problems)} structural problems")
print(f"SCAN SHIFT PASS {arguments.level}: {len(chains)} chains on {arguments.odb}")
