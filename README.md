# Drammen-RTR

Drammen-RTR is the four-port router of a 2D-torus supercomputer node, built in ASAP7 for an 850 MHz core clock. Each link is terminated by the port partition `rtr_port` (CRC-checked PHY words, crossing FIFOs, link training with INIT, credits and routing), which is hardened once and placed four times in the top level `drammen_rtr`. The top holds five packet buffers on ten `fakeregfile_128x64` SRAMs, a one-cycle input-first allocator with adaptive and escape virtual channels, a 5 × 5 crossbar, the NIC ports and a register port. The links run at 1.0 GHz (FAST) or 625 MHz (COMPAT), chosen per port, and SHIFT is scan shift.

<img src="runs/drammen_rtr_placed.png" width="240" alt="drammen_rtr after placement">

The design is not signed off. It is placed at both levels, with timing far from met, and has no clock tree, routing or GDS yet.

## Targets

Figures are from commit 346e909 (placement) and its testbench runs, except where a row says otherwise. The run records under `runs/` give the reports behind them.

| target | limit | measured | state |
|---|---|---|---|
| core_clk setup at SS with 5% OCV, 3% uncertainty | slack ≥ 0 | placed: −460 ps in `rtr_port`, −1,299 ps at the top | open |
| link clock setup at SS, FAST | slack ≥ 0 | placed `rtr_port`: `rx_clk` −830 ps, `lnk_fast_clk` −594 ps | open |
| link clock setup at SS, COMPAT | slack ≥ 0 | placed `rtr_port`: `rx_clk` −248 ps, `lnk_slow_clk` −12 ps | open |
| SHIFT setup | slack ≥ 0 | placed: +473 ps (`rtr_port`), +162 ps (top) | met at placement |
| hold at SS and FF (10 ps) | slack ≥ 0 | not measured, no clock tree | open |
| core_clk insertion and skew | ≤ 600 ps, ≤ 100 ps | no clock tree | open |
| link clock insertion and skew | ≤ 420 ps, ≤ 80 ps | no clock tree | open |
| utilization | 58% partition, 52% top | 58.8%, 52.8% placed | met |
| channels between partitions | ≤ 12 um | 4.32 um | met |
| SLVT share | ≤ 25% | 7.4% partition, 6.4% top (synthesis) | met at synthesis |
| static IR per rail | 1.0% partition, 2.0% top | not run | open |
| head latency, FAST | ≤ 28 ns | 20.8 ns (testbench on RTL) | met on RTL |
| head latency, COMPAT | ≤ 35 ns | 26.4 ns (testbench on RTL) | met on RTL |
| sustained injection | 1.0 flit per cycle | 1.000 (testbench on RTL) | met on RTL |
| rate switch, no phase under 500 ps, no flit lost | RTL and netlist | passes on RTL; netlist not run | open |
| cells | 22,000 partition, 17,000 top, 105,000 total | 17,549 and 31,880 placed, 102,076 total | estimates, see below |
| mutants caught | 85% of 30, 70% of 20 control | `rtr_port` 80%, top 73%; control met | open |
| four-state reset check | no control output unknown | passes (612 samples) | met on RTL |

The partition is about 4,500 cells under its estimate with the crossing FIFO at its largest accepted depth (15), and the top is about 15,000 over, mostly in the five input buffers. Nothing was padded or cut.

## What is open

- **Timing.** The top's allocation path (transmit stop, tail read, eligibility, both round robins and the queue update) is about 2.5 ns deep, twice the core period. The partition's CRC check and generation are about 60 gates deep at 1.0 GHz, and the write decode of the transmit FIFO at depth 15 misses by 460 ps. These need pipeline changes in the RTL.
- **Back end.** Clock trees, routing, GDS, the sign-off run of each level, flat timing, gate-level simulation, coverage and static IR have not been run.
- **Mutants.** Both levels are below the bar and listed in `signoff/pending`, with the surviving classes named there.
- **Top check.** `make check-top` reports the partitions' `tx_clk` register pins as unclocked and their reset pins as unconstrained, because the partition's timing model from placement loses the path through the transmit clock mux.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), constraints, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the project's SRAM model |
| `model/` | Python reference model and Murphi models of the link exchange and the credit loop |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/`, `Makefile` | synthesis, floorplan, power grid, scan and placement |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `scripts/` | four-state check and floorplan check |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs `signoff`, the project's sign-off command, and OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13, Python 3 with pytest, and the ASAP7 platform in `$FLOW_HOME`. `make model` also needs rumur, which runs outside CI.

## Test command

```
bash .ci/run
```

It installs what it uses, runs the model tests, the testbench and mutants at both levels, the partition's flow through placement, the early constraint checks of both levels, the four-state check and the floorplan check, and ends with a line `N passed, N failed`.

`make place-top` rebuilds both levels through placement from a clean checkout.
