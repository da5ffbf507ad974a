# Drammen-RTR

Drammen-RTR is the four-port router of a 2D-torus supercomputer node, built in ASAP7 for an 850 MHz core clock. Each link is terminated by the port partition `rtr_port` (CRC-checked PHY words, crossing FIFOs, link training with INIT, credits and routing), which is hardened once and placed four times in the top level `drammen_rtr`. The top holds five packet buffers on ten `fakeregfile_128x64` SRAMs, a one-cycle input-first allocator with adaptive and escape virtual channels, a 5 × 5 crossbar, the NIC ports and a register port. The links run at 1.0 GHz (FAST) or 625 MHz (COMPAT), chosen per port, and SHIFT is scan shift.

<img src="runs/drammen_rtr_placed.png" width="240" alt="drammen_rtr after placement">

The design is not signed off. Both levels meet their periods at placement, within 5% at the top, and have been taken through clock trees and global routing. Detailed routing, GDS and the sign-off runs of the routed levels are not complete (see What is open).

## Targets

Each row names the run behind its figure. Placement figures are from `make place-top` at commit 09a63f4 (run record RTL timing fixes at placement). Clock-tree and global-route figures are from the first back-end pass (run record First back-end pass): the partition's flow at 9dc5e3c on the RTL of 053c15b, the top's at c4ab920 on the RTL of a5f189c, with the partition's clock-tree views. Testbench figures are from `signoff run --only bench` at 9054c5d.

| target | limit | measured | state |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 3% uncertainty | slack ≥ 0 | placed: +81.3 ps partition, −50.6 ps top after a setup repair pass (26 of 4,511 flops); global route: +6.8 ps partition, −196.8 ps top with no repair after the tree | open at the top |
| link clock setup at SS, FAST and COMPAT | slack ≥ 0 | placed: `rx_clk` +31.6 ps, `lnk_fast_clk` +118.6 ps; after the tree every mode +5.2 ps or more | met before detailed routing |
| SHIFT setup | slack ≥ 0 | +48.8 ps partition after the tree, +192 ps top placed | met before detailed routing |
| hold at SS and FF | slack ≥ 0 | partition +23.5 ps SS at global route, +4.5 ps FF after the tree; top −196.6 ps SS with no repair after the tree | open at the top |
| core_clk insertion and skew | ≤ 600 ps, ≤ 100 ps | 581.9 ps and 181.1 ps at SS in FAST, 668.9 ps and 272.6 ps in SHIFT (own script, both clock-tree databases) | open |
| link clock insertion and skew | ≤ 420 ps, ≤ 80 ps | 446.8 ps and 35.0 ps at SS (own script) | open |
| utilization | 58% partition, 52% top | 58.97% and 52.90% placed; 64.78% and 53.38% at global route | open in the partition |
| channels between partitions | ≤ 12 um | 4.248 um | met |
| SLVT share | ≤ 25% | 5.46% over both levels after the tree | met |
| static IR per rail | 1.0% partition, 2.0% top | not run | open |
| head latency, FAST | ≤ 28 ns | 21.799 ns on RTL | met on RTL |
| head latency, COMPAT | ≤ 35 ns | 26.406 ns on RTL | met on RTL |
| sustained injection | 1.0 flit per cycle | 1.000 on RTL | met on RTL |
| rate switch, no phase under 500 ps, no flit lost | RTL and netlist | passes on RTL; netlist not run | open |
| cells | 22,000 partition, 17,000 top, 105,000 total | 21,370, 34,209 and 119,689 after the tree | estimates, see below |
| mutants caught | 85% of 30, 70% of 20 control | partition 26 of 30 (87%), top 23 of 30 (77%), control met at both (`--only mutants` at 9054c5d) | open at the top |
| coverage of lines and branches | ≥ 90% | top 98.6% and 97.0%, partition 97.2% and 94.9% (`--only coverage` at 9054c5d) | met on RTL |
| scan shift through every chain | every chain | 20 chains pass on the clock-tree netlists | met before routing |
| four-state reset check | no control output unknown | passes on RTL and on the clock-tree netlists (612 samples) | met before routing |
| flat timing | slack ≥ 0 | setup −187.3 ps, hold −125.0 ps at SS on the clock-tree netlists | open |

The partition reached its cell estimate only with the repair and clock buffers of the back end. At synthesis it has 17,847 cells with the crossing FIFO at its largest accepted depth (15). The top is about twice its estimate, mostly in the five input buffers. Nothing was padded or cut.

## What is open

- **Routing and GDS.** Detailed routing converges slowly at both levels. The partition's long wires run north to south on M3 and M5 in an outline 37.8 um wide, and its route left 9,849, 1,188 and 722 violations after its first three passes, most on M2 and M3. The top's route, capped at three passes as a first unclean route, left 15,733 after its first. Neither had finished at commit time. Fill, extraction, GDS and the routed views are scripted (`make final-port`, `make abstract-port`, `make final-top`) but have not completed a run.
- **Sign-off.** `signoff run` has not completed on a routed database at either level, so `runs/signoff.csv` does not exist yet.
- **Top timing after the tree.** Setup repair after the tree did not finish in 20 minutes at the top. The partition's clock-tree views give its clock pins 0.9 to 1.6 ns of latency, which is not fit for balancing the top's tree. Both need the routed partition's views.
- **Clock targets.** `core_clk` skew across the hierarchy and the link clock's insertion miss their targets. The link clock's worst insertion is at the ten control registers ahead of the transmit mux.
- **Utilization.** About 2,000 hold buffers and 770 clock buffers take the partition from 59% to 65%.
- **Testbench on netlists, IR.** Gate-level simulation and static IR are signoff's checks and have not run on routed netlists. Coverage has been measured on RTL only.
- **Mutants.** The top catches 23 of 30 and is listed in `signoff/pending` with its survivors, chiefly the escape-VC eligibility when no minimal output is free.
- **RTL.** The transmit clock fix (9054c5d) came after the back-end pass, so the routed partition carries the earlier RTL, whose `test=restart` fails. The RTL is not frozen.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), constraints, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the project's SRAM model |
| `model/` | Python reference model and Murphi models of the link exchange and the credit loop |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/`, `Makefile` | synthesis, floorplan, power grid, scan, placement, clock tree, repair, routing, finish, GDS and views |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `scripts/` | own checks: four-state simulation, floorplan, scan shift, flat timing, clock insertion and skew, figures |
| `tests/cases/` | bad inputs that the own checks must reject |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs `signoff`, the project's sign-off command, and OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13, KLayout with its Python module, Python 3 with pytest, and the ASAP7 platform in `$FLOW_HOME`. `make model` also needs rumur, which runs outside CI.

## Test command

```
bash .ci/run
```

It installs what it uses, runs the model tests, the testbench and mutants at both levels, the partition's flow through placement, the early constraint checks of both levels, the four-state check and the floorplan check, and ends with a line `N passed, N failed`.

## Building

`make place-top` rebuilds both levels through placement from a clean checkout. `make final-top` takes both levels to GDS, and `make signoff` then runs the sign-off command on both levels and the own checks (`make own-checks`) on the final databases. It takes hours and runs outside CI.
