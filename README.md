# Drammen-RTR

Drammen-RTR is the four-port router of a 2D-torus supercomputer node, built in ASAP7 for an 850 MHz core clock. Each link is terminated by the port partition `rtr_port` (CRC-checked PHY words, crossing FIFOs, link training with INIT, credits and routing), which is hardened once and placed four times in the top level `drammen_rtr`. The top holds five packet buffers on ten `fakeregfile_128x64` SRAMs, a one-cycle input-first allocator with adaptive and escape virtual channels, a 5 × 5 crossbar, the NIC ports and a register port. The links run at 1.0 GHz (FAST) or 625 MHz (COMPAT), chosen per port, and SHIFT is scan shift.

<img src="runs/drammen_rtr_routed.png" width="240" alt="drammen_rtr routed"> <img src="runs/rtr_port_routed.png" width="60" alt="rtr_port routed">

Release 1.1 is commit bb653cc. It is not signed off: the partition `rtr_port` ends SIGNOFF PASS with 26 checks passed, and the top `drammen_rtr` ends SIGNOFF FAIL with 25 passed, `routing` failed and `slack` and `electrical` open, each listed under What is open. Every figure below comes from the release run unless another run is named: `make -j2 signoff THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record` on a fresh clone of bb653cc with an empty build folder, with the ECO stages of both levels on (4 h 20 min, 27.8 GB in its largest process; run record Release 1.1). `make timed-sim` and `make txclk-phase` ran on that build once its partition was written, and `make views` and `make views-verify` after it ended.

The commits after bb653cc change the flow and the RTL, so the figures of the targets table belong to release 1.1 only. Two development builds of later flows are described under Development build toward release 1.2, with their figures and the runs that made them. Release 1.2 has not been run.

## Targets

"Sign-off" marks `signoff run` on the release build; "own" marks the project's scripts (`make own-checks`) on the same final databases and their extracted parasitics.

| target | limit | measured | state |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 3% uncertainty | slack ≥ 0 | partition +23.9 ps (sign-off); top −45.1 ps on 130 endpoints, TNS −0.97 ns (sign-off, own flat timing −45.0 ps) | open at the top |
| link clock setup at SS, FAST and COMPAT | slack ≥ 0 | partition: every path met, phytx outputs +131.2 ps in FAST (sign-off); top: phytx outputs met in every mode (sign-off) | met |
| SHIFT setup | slack ≥ 0 | partition and top met (sign-off; own flat timing +71.2 ps at SS) | met |
| hold at SS, TT and FF | slack ≥ 0 | partition +6.5 ps at FF, phytx outputs +22.3 ps at FF (sign-off); top −0.9 ps at FF on 3 SRAM write-data pins, phytx outputs +10.8 ps at FF (sign-off); flat −19.2 ps at FF and −32.9 ps at SS in SHIFT (own) | open at the top |
| core_clk insertion and skew | ≤ 600 ps, ≤ 100 ps | 510.2 ps and 133.8 ps across the hierarchy at SS, 342.2 ps and 115.4 ps at FF; 638.7 ps and 162.4 ps on the core tree in SHIFT at SS (own) | open |
| link clock insertion and skew, from the partition pin through the mux | ≤ 420 ps, ≤ 80 ps | FAST 408.0 ps and 33.2 ps, COMPAT 415.0 ps and 33.2 ps at SS, 325 sinks below the mux (own); the ten mux control registers ahead of the mux reach 425.1 ps | met below the mux |
| core_clk port skew | ≤ 58.8 ps at SS | partition 14.1 ps, top 31.8 ps (sign-off `clocks`) | met |
| utilization | 58% partition (58 to 63%), 52% top (52 to 57%) | partition 57.75%, top 53.94% (own) | open at the partition |
| outline | partition die ≤ 6,800 um², top box ≤ 106,000 um² | 6,674.7 um² (37.80 × 176.58 um); 98,640.8 um² (234.79 × 420.12 um) (own, sign-off `goals`) | met |
| ports buffered at the top | every port | sign-off `port_buffers` passes at both levels | met |
| power grid | every cell and macro pin on its supply | both levels (sign-off `grid`) | met |
| static IR per rail | 1.0% partition, 2.0% top | partition 0.22% VDD, 0.25% VSS; top 1.52% VDD, 1.74% VSS with each SRAM at its Liberty power (sign-off); top 1.17% VDD, 0.77% VSS with each SRAM at 1.5 mW (own `ir-top`) | met |
| routing | no violation | partition clean; top 3 metal spacing markers on M4 at an SRAM's read-data pins (sign-off) | open at the top |
| SLVT share | ≤ 25% | 4.43% partition, 10.44% top (own) | met |
| head latency, FAST | ≤ 28 ns | 21.799 ns | met on RTL and netlists |
| head latency, COMPAT | ≤ 35 ns | 26.406 ns | met on RTL and netlists |
| sustained injection | 1.0 flit per cycle | 1.000 | met |
| rate switch, no phase under 500 ps, no flit lost | RTL and netlist | passes on RTL and on the netlists without delays (sign-off gatesim, both levels); with SDF delays on the partition no flit is lost or repeated, but every low phase of tx_clk at FAST is 493.2 ps at SS and 488.8 ps at FF (own) | open with delays |
| cells | 22,000 partition, 17,000 top, 105,000 total | placed 19,808 partition and 42,565 top, 121,797 in all (own) | estimates, see below |
| mutants caught | 85% of 30, 70% of 20 control | partition 26 of 30 and 19 of 20 (sign-off) | met |
| coverage of lines and branches | ≥ 90% | partition 97.2% and 94.9% (sign-off) | met on RTL, in CI |
| scan shift through every chain | every chain | 4 chains of the partition and 20 of the top pass on the final netlists (own) | met |
| four-state reset check | no control output unknown | passes on the final netlists, 612 samples (own) | met |
| partition model's core_clk insertion | within 5 ps of flat timing | −3.3 to −2.5 ps at SS, −0.8 to −0.4 ps at FF (own `model-insertion`) | met |

The partition reaches its cell estimate only with the back end's repair and clock buffers. At synthesis it has 16,923 cells with the crossing FIFO at its largest accepted depth (15), since the CRC's zero padding folds away. The top is about twice its estimate, mostly in the five input buffers and the enable muxes of small register groups. Nothing was padded or cut.

## What is open

By class. The rows of `signoff/pending` give the same items with release 1.1's figures.

- **Top setup** (release 1.1: −45.1 ps at SS on 130 endpoints). The worst paths are the switch allocation loop, about 1,000 ps of cells from a unit's head registers through eligibility, VC pick, output arbiter and head update, in one cycle as the single-cycle allocation requires. The allocation checks are registered from next-cycle values, the top's placement estimate is fitted to global route (`make place-compare`: the worst 500 endpoints lose +5.1 ps on average, against +91.1 ps with the platform's wire RC), hold repair keeps its cells off SS-critical nets, and the loop's registers have a clock region of their own. The placement gate, 71 ps on global-route parasitics (the 41 ps global-route margin and a 30 ps clock-share aim), is not met: −67.5 ps on the second development build. Placing the loop as one cluster at the inner corner was tried with three different boxes: each holding the whole loop overflowed global route, because the units' read and write data turn from the west arm into the corridor there, and a core of 178 registers routed but read −139.7 ps (run record Allocation loop toward release 1.2). The global-route gate of 41 ps is also open: −8.8 ps after repair on the second development build (+0.1 ps on the first), so no detailed route of these inputs was started.
- **Top core_clk tree**. At the tree stage of the second development build FAST and COMPAT are met (427.0 ps and 45.6 ps at SS, 269.5 ps and 37.0 ps at FF), but SHIFT insertion at SS reads 580.8 ps against the stage's 570 ps aim: the partitions' scan_clk arrival rose to 580.8 ps at `u_port_xn` (558.3 ps on the first build) and the cause was not traced. The loop's clock share is 45.0 ps on its worst 20 paths against an aim of 30 ps, because without a cluster the loop's 777 registers on the mux net spread over the arm under one region root. Clock gates above loop registers stay at the root driver, because moved under the loop's region they overflowed the balance reroute. Routed figures are not yet measured.
- **Top hold** (release 1.1: −0.9 ps at FF on three SRAM write-data pins, flat −19.2 ps at FF and −32.9 ps at SS in SHIFT). NIC and scan inputs are timed from flat timing's reference arrival, the ECO times changed nets on fresh parasitics with a 10 ps margin, and FF hold is repaired after global route without cells on SS-critical nets (+15.1 ps on the second development build). Not yet measured on a routed build of these inputs.
- **Top routing** (release 1.1: three M4 spacing markers at `u_inbuf_4.u_sram_hi` read-data pins). The tracks beside the notch edge are blocked, and the first development build's detailed route ended with 0 violations. Not yet proven by a release run.
- **Top electrical** (release 1.1: three slew pins, 0.375 ns against 0.32 ns). The ECO now measures slew on its own extraction and repairs the named nets in one bounded round, ending on its best round. Not yet run at the top.
- **Partition utilization** (release 1.1: 57.75%). Rows are sized for 60%; the development build's partition routed at 59.77%, inside the window, not yet by a release run.
- **Partition ECO route with check rounds**: on the partition of the first release 1.1 run the rounds met corner-spacing markers near the south pins in every round and stopped the stage, so the partition's route is plain. The cause was not found. Of the planted faults of `make eco-case`, the held wire is cleared, and a ground wire on a power rail is not seen by the checker, so that case fails.
- **Transmit clock phases with delays**: every low phase of `tx_clk` at FAST is under the 500 ps floor (493.2 ps at SS, 488.8 ps at FF on release 1.1; `make txclk-phase` shows the fall later than the rise). Three attempts, cells sized for equal rise and fall, inverter pairs for the path's buffers, and those pairs sized, did not close it: each stage's rise-to-fall ratio differs between SS and FF. The floor, half the FAST period, allows no distortion at all.
- **Link clock mux control**: the ten control registers of `u_txclk` on the raw fast link clock, ahead of the mux, are clocked at 425.1 ps at SS, delayed by the tree builder to balance them with the registers behind the mux. The requirements take link insertion through the mux, so they are reported and not judged.
- **Cells**: the top is about 2.5 times its estimate (see above).
- **Frozen RTL against the architecture**: the OR of the two gated link clocks in `rtr_txclk` is a library cell instantiated there, not behind a wrapper; the transmit FIFO is not flushed on DOWN (its entries drain while DOWN lasts 1,024 core cycles, Drammen-RTR interface, Link states); credit returns travel in the link FIFOs, not as Gray-coded counts, for the reason given in the plan (Drammen-RTR design plan, Link layer).

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), constraints, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the project's SRAM model |
| `model/` | Python reference model and Murphi models of the link exchange and the credit loop |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/`, `Makefile` | synthesis, floorplan, power grid, scan, placement, clock tree, repair, routing, ECO, finish, GDS and views |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `scripts/` | own checks: four-state simulation, floorplan, scan shift, flat timing, clock insertion and skew, model insertion, IR, ECO margins, global-route RC, placement estimate, allocation loop report, RTL equivalence, figures |
| `tests/cases/` | bad inputs that the own checks and the ECO stage must reject |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs `signoff`, the project's sign-off command, and OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13, KLayout with its Python module, Python 3 with pytest, and the ASAP7 platform in `$FLOW_HOME`. `make model` also needs rumur, which runs outside CI.

## Test command

```
bash .ci/run
```

It installs what it uses, runs the model tests, the testbench, coverage and mutants at both levels, the partition's flow through placement, the early constraint checks of both levels, the four-state check, the floorplan check and the release verdict's bad inputs, and ends with a line `N passed, N failed`.

## Building

`make place-top` rebuilds both levels through placement from a clean checkout. `make final-top` takes both levels to GDS, with each level's ECO stage (`TOP_ECO_CORNERS=` leaves the top's out), `make bumps-top` writes the top's IR feed points from its final layout into the sign-off configuration, and `make signoff` then runs the sign-off command on both levels and the own checks (`make own-checks`, every one of them even when one fails) on the final databases. It runs every level and check whatever the others end with, and exits non-zero unless both levels end SIGNOFF PASS, the top's IR feed points match its layout and every own check passes (`build/signoff/verdict.log` lists each); `make release-verdict-case` shows that judgement failing on an open verdict, a missing status and a failed own check. From an empty build folder it took 4 h 20 min with `-j2 THREADS=12` on 15 cores and 47 GB, both ECO stages included. It runs outside CI.

The ECO stage of each level repairs each mode and corner on the extracted parasitics and then routes the touched nets with the router free to move other wires. `make eco-port ECO_ROUNDS="1 2 3 4 plain 5"` routes them with every other wire held instead, followed by check rounds that stop the stage on the first marker they cannot clear, and `make eco-case` runs those rounds on three planted faults. `make eco-margins` measures the slew and capacitance difference between global-route and extracted parasitics on a routed top, from which the top's ECO margins are set, and `make rc-compare` the setup slack of the worst 500 endpoints and the capacitance and resistance by layer and wire class, from which the layer RC and the setup margin at global route are set. After the ECO's route each level extracts its result and, while a pin is over its slew or capacitance limit, repairs and routes it again in one bounded round (`ECO_SLEW_ROUNDS`), ending on its best round and naming any pin left; `make eco-slew-case` runs that on three bad inputs. `make place-compare` times the top's placement on its own estimate and on global-route parasitics of the same placement, from which the placement wire RC is set, and reports the placement gate. `make loop-report` lists the allocation loop's worst paths at placement and at the tree stage with their span and wire share, and `make loop-members` regenerates the loop's register list from it. `make hold-guard-case` plants a hold cell on the worst setup path, on which the top's hold guard must stop. `make equiv-top` proves the top's own logic, input buffers, allocator and NIC cycle-equivalent to release 1.1. `make check-cases` runs the own checks on their bad inputs.

`make timed-sim` runs the testbench's `rate_switch` and `restart` runs on the top's RTL with the routed partition netlist annotated with SDF at SS and FF, in Icarus. It needs the routed partition, takes about 45 minutes with three threads and runs outside CI. `make timed-sim-case` runs it on two bad netlists, a plain AND in place of a transmit clock gate and the fast clock gate held open, which must fail with a shorter phase and with a runt under 300 ps. `make txclk-phase` gives the rise and fall arrival of `tx_clk` stage by stage on the routed partition.

## Development build toward release 1.2

The first development build, a fresh clone with an empty build folder, built the partition at c0d0739 and the top through global route at 2546742, on 26 December 2026, and its global-route database was then routed and extracted (run records Closure work toward release 1.2, Development build, and Allocation loop toward release 1.2). The second took the partition and the top's synthesis from the first, whose inputs they share, and built the top from floorplan at 1cdb32c (run record Allocation loop toward release 1.2, Second development build). Neither is a release.

| figure | second build | first build | release 1.1 |
|---|---|---|---|
| partition utilization, routed | as first | 59.77% (3,549.3 um²) | 57.75% |
| partition setup and hold, final report (flow) | as first | +22.5 ps at SS, +6.1 ps | +23.9 ps, +6.5 ps at FF (sign-off) |
| top core_clk setup at placement, ideal clocks, placement estimate | −47.0 ps (fitted wire RC) | +8.6 ps (platform wire RC) | +1.3 ps |
| the same on global-route parasitics (`make place-compare`, gate 71 ps) | −67.5 ps | −87.6 ps | not measured |
| tree stage, insertion and skew across the hierarchy, FAST at SS | 427.0 ps, 45.6 ps | 428.0 ps, 45.4 ps | 489.9 ps, 116.7 ps |
| tree stage, SHIFT at SS | 580.8 ps, 60.0 ps | 560.2 ps, 62.2 ps | 621.2 ps, 179.0 ps |
| loop clock share, worst of 20 paths | 45.0 ps | 62.4 ps | not measured |
| core_clk setup before repair at the tree stage | −111.1 ps | −159.6 ps | −137.1 ps (fitted RC) |
| fast SS setup after the last hold session of the tree stage | −38.8 ps, no hold cell on the worst 100 paths | −137.3 ps | not measured |
| global route setup after repair, at SS | −8.8 ps (aim +41 ps) | +0.1 ps | −2.4 ps |
| global route hold at FF, after its hold stage | +15.1 ps fast, +15.0 ps shift (+2.9 and +7.7 ps before) | −10.1 ps, not repaired | not measured |
| detailed route | not run | 0 violations, 1 h 40 min at 12 threads | 3 markers |
| global route to extraction, worst 500 endpoints (`make rc-compare`) | not run | mean +14.5 ps, worst +74.3 ps | mean +13.9 ps, worst +40.9 ps (fitted RC) |

The release 1.1 column of the tree stage rows is release 1.1's tree on its own placement, measured as the own clock check measures it.

## Release 1.1

Release 1.1 is commit bb653cc, not signed off. Its build ran from an empty build folder in one command, 09:11 to 13:32 on 26 December 2026 on this machine (run record Release 1.1):

| level | verdict | final DEF (MD5, first 12) |
|---|---|---|
| `rtr_port` | SIGNOFF PASS, 26 passed | edb5ef3676b9 |
| `drammen_rtr` | SIGNOFF FAIL, 25 passed, `routing` failed, `slack` and `electrical` open | 3f52296557dc |

The own checks on that build: scan shift passes at both levels, the four-state check passes, IR passes (1.17% VDD, 0.77% VSS), the model insertion check passes, and flat timing, the clock check and the figures (partition utilization) fail with the figures above. `make timed-sim` ends TIMED SIM FAIL on the phase floor alone, with exact flit accounting. `make views` wrote the 20 views in 343 s, all made at bb653cc, and `make views-verify` passed.

`make views` collects the hand-off views of both levels from the final databases and writes `build/views/manifest.tsv`. The views are the GDS (the top's with the partition's layout merged in), the partition's abstract and its timing models at SS, TT and FF, both netlists, the parasitics per corner, and a standalone SDC for each level in the fast, compat and shift modes. The manifest lists every file with its level, view, corner or mode, the commit and run that made it, and its SHA-256. The target does not run the flow, so `make final-top` comes first. It stops if the top's flow or sign-off reads a partition file that the manifest does not list. `make views-verify` hashes the listed files again, and the integration notes (Hand-off views) describe each view. None of these files is committed.

## Release 1.0

Release 1.0 is commit 0440cbc, not signed off: the partition passed, and the top ended SIGNOFF FAIL with 24 checks passed, setup −16.4 ps on 35 endpoints, phytx output hold −14.5 ps at FF through the partition's model, a SHIFT hold miss of −21.5 ps at `scan_in[0]`, one slew pin 1.3 ps over and core_clk skew of 121.6 ps across the hierarchy (run records Release 1.0 and Top ECO on the routed database). It was built in two parts and never from an empty build folder as one command.
