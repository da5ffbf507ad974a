# Drammen-RTR

Drammen-RTR is the four-port router of a 2D-torus supercomputer node, built in ASAP7 for an 850 MHz core clock. Each link is terminated by the port partition `rtr_port` (CRC-checked PHY words, crossing FIFOs, link training with INIT, credits and routing), which is hardened once and placed four times in the top level `drammen_rtr`. The top holds five packet buffers on ten `fakeregfile_128x64` SRAMs, a one-cycle input-first allocator with adaptive and escape virtual channels, a 5 × 5 crossbar, the NIC ports and a register port. The links run at 1.0 GHz (FAST) or 625 MHz (COMPAT), chosen per port, and SHIFT is scan shift.

<img src="runs/rel-1.2b_drammen_rtr_placed.png" width="240" alt="drammen_rtr placed, release 1.2 second build"> <img src="runs/rel-1.2b_rtr_port_routed.png" width="60" alt="rtr_port routed, release 1.2 second build">

Release 1.2 is not signed off. Its second build (run record Release 1.2, second build) carries three changes over the first (run record Release 1.2): the top's detailed route ends its passes at 24 and routes the nets of any marker left afresh, the `reg_rdata` registers are placed beside their pins, and the partition's ECO chooses the cells of the forwarded clock's path for its duty cycle. In that build the partition `rtr_port` ends SIGNOFF PASS with 26 checks passed, and the top `drammen_rtr` has no verdict: its detailed route ended its 24 passes with 6 markers and was routing their nets again when the build was recorded (19:10), and its ECO, finish and sign-off had not run. The first build carries four repairs over release 1.1: the receive and transmit domains take a reset without a clock edge, a port that leaves UP tells its peer with INIT pairs, `reg_rdata` is bounded to settle before `reg_ack` rises, and `make signoff` fails unless both levels pass.

The second build ran on a fresh clone with an empty build folder from 13:25 on 27 December 2026: `make -j2 abstract-port synth-top THREADS=12` at 2159d24, stopped at the partition's ECO and followed by `make -j2 signoff THREADS=12 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record` at d0a0e72 (the trim), then the same with THREADS=13 once the partition's views were written, and again at 2f71089 after the top's placement had stopped on a `reg_rdata` bit driven by a tie cell; every stage that had finished read as unchanged. `make txclk-phase` and `make timed-sim` ran on the final partition. A figure in the targets table comes from that build unless it names release 1.1 (commit bb653cc, run record Release 1.1), the first build of release 1.2 or another run. The top's sign-off figures are release 1.1's, since no later top was signed off.

## Targets

"Sign-off" marks `signoff run` on the release build; "own" marks the project's scripts (`make own-checks`, `make timed-sim`) on the same final databases and their extracted parasitics; "flow" marks the flow's own stage reports (`build/flow/LEVEL/*.txt`).

| target | limit | measured | state |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 3% uncertainty | slack ≥ 0 | partition +10.1 ps (sign-off, third build); top −14.1 ps after repair at global route, TNS −0.98 ns, and −24.9 ps in fast mode after the hold stage (flow), −69.7 ps at SS after the route before the ECO, TNS −7.30 ns (own STA, nominal extraction); release 1.1's top −45.1 ps on 130 endpoints (sign-off) | open at the top |
| link clock setup at SS, FAST and COMPAT | slack ≥ 0 | partition: every path met, phytx outputs +54.3 ps in FAST from the transmit reset synchronizer through the output AND (sign-off, third build); release 1.1's top: phytx outputs met in every mode (sign-off) | met at the partition |
| SHIFT setup | slack ≥ 0 | partition +116.9 ps (sign-off, third build); release 1.1's top met (sign-off) | met at the partition |
| hold at SS, TT and FF | slack ≥ 0 | partition +5.3 ps at FF in SHIFT, phytx outputs +26.8 ps at FF (sign-off, third build); top at global route +3.8 ps fast and +1.0 ps shift at FF after its hold stage (flow), −4.6 ps at FF on three scan inputs after the route before the ECO (own STA); release 1.1's top −0.9 ps at FF on 3 SRAM write-data pins (sign-off), flat −19.2 ps at FF and −32.9 ps at SS in SHIFT (own) | open at the top |
| core_clk insertion and skew | ≤ 600 ps, ≤ 100 ps | tree stage: 454.5 ps and 56.6 ps in FAST at SS, 575.3 ps and 87.8 ps in SHIFT at SS (flow); release 1.1 routed: 510.2 ps and 133.8 ps across the hierarchy at SS, 638.7 ps and 162.4 ps in SHIFT (own) | open |
| link clock insertion and skew, from the partition pin through the mux | ≤ 420 ps, ≤ 80 ps | FAST 381.9 ps and 56.8 ps, COMPAT 370.3 ps and 56.8 ps at SS, 325 sinks below the mux (own clock check on the third build's partition alone); second build 447.7 and 432.1 ps; release 1.1 FAST 408.0 ps and 33.2 ps, COMPAT 415.0 ps (own) | met at the partition |
| core_clk port skew | ≤ 58.8 ps at SS | partition 13.0 ps (sign-off `clocks`); release 1.1's top 31.8 ps | met |
| `reg_rdata` settled before `reg_ack` rises | `reg_rdata` ≤ 300 ps, `reg_ack` 400 to 1000 ps, without clock latency | at global route after the hold stage: `reg_rdata[30]` 185.7 ps at SS (worst bit), `reg_ack` 918.4 ps at SS and 395.8 ps at FF, 4.2 ps short (own STA on the global-route database), not measured after routing; first build `reg_rdata[4]` 319.3 ps at SS | open at the top |
| utilization | 58% partition (58 to 63%), 52% top (52 to 57%) | partition 60.15% (sign-off figure, third build); top 54.66% at global route (flow), release 1.1's top 53.94% (own) | met |
| outline | partition die ≤ 6,800 um², top box ≤ 106,000 um² | 6,460.4 um² (37.80 × 170.91 um, sign-off); release 1.1's top 98,640.8 um² (234.79 × 420.12 um), same floorplan | met |
| ports buffered at the top | every port | sign-off `port_buffers` passes at the partition; at the top on release 1.1 | met |
| power grid | every cell and macro pin on its supply | partition (sign-off `grid`); top on release 1.1 | met |
| static IR per rail | 1.0% partition, 2.0% top | partition 0.22% VDD, 0.22% VSS (sign-off, third build); release 1.1's top 1.52% VDD, 1.74% VSS with each SRAM at its Liberty power (sign-off), 1.17% and 0.77% with each SRAM at 1.5 mW (own `ir-top`) | met |
| routing | no violation | partition clean (sign-off); top 6 router markers after its 24 passes, the first marker round still routing when recorded (flow); the first build's top at one violation from its 22nd iteration to its 43rd, unfinished; release 1.1's top 3 metal spacing markers on M4 at an SRAM's read-data pins (sign-off) | open at the top |
| SLVT share | ≤ 25% | release 1.1: 4.43% partition, 10.44% top (own) | met on release 1.1 |
| head latency, FAST | ≤ 28 ns | 21.799 ns (sign-off bench) | met on RTL and netlists |
| head latency, COMPAT | ≤ 35 ns | 26.406 ns (sign-off bench) | met on RTL and netlists |
| sustained injection | 1.0 flit per cycle | 1.000 | met |
| rate switch, no phase under 500 ps, no flit lost | RTL and netlist | passes on RTL and on the partition's netlists without delays (sign-off gatesim); with delays on the third build the shorter phase of tx_clk at FAST is 499.9 ps at SS (the high phase) and 494.1 ps at FF (the low phase), `make txclk-phase` after the ECO's trim, against 498.7 and 491.4 ps on the second build and 493.2 and 488.8 ps on release 1.1; `make timed-sim` reads 499.9 ps at SS and 494.9 ps at FF, with every packet arriving once in all four runs (829 and 440 at SS, 860 and 422 at FF), but at SS port 0's transmit pins read partly unknown in reset on 60 samples of each run, as on the second build (own) | open with delays |
| cells | 22,000 partition, 17,000 top, 105,000 total | placed 20,084 partition (sign-off, third build); top 46,206 at global route (flow), 42,565 placed on release 1.1 | estimates, see below |
| mutants caught | 85% of 30, 70% of 20 control | partition 27 of 30 and 19 of 20 (sign-off, third build); top 26 of 30 (CI) | met |
| coverage of lines and branches | ≥ 90% | partition 97.3% and 95.3% (sign-off) | met on RTL, in CI |
| scan shift through every chain | every chain | release 1.1: 4 chains of the partition and 20 of the top pass on the final netlists (own) | met on release 1.1 |
| four-state reset check | no control output unknown | passes on the RTL (CI); release 1.1's final netlists, 612 samples (own) | met |
| partition model's core_clk insertion | within 5 ps of flat timing | release 1.1: −3.3 to −2.5 ps at SS, −0.8 to −0.4 ps at FF (own `model-insertion`) | met on release 1.1 |

The partition reaches its cell estimate only with the back end's repair and clock buffers. At synthesis it has 16,991 cells with the crossing FIFO at its largest accepted depth (15), since the CRC's zero padding folds away. The top is about twice its estimate, mostly in the five input buffers and the enable muxes of small register groups. Nothing was padded or cut.

## What is open

By class. The rows of `signoff/pending` give the top's items with release 1.1's figures, since release 1.2's top has no sign-off run.

- **Top of release 1.2 not finished**. The second build's top reached its detailed route at 16:33, 1 h 25 min after its floorplan (one stop included). The route came down from 25,106 markers after its first pass to 6 after its 24th (18:58), and its first marker round was routing their five nets again when the build was recorded (19:10), so the ECO, the finish and the sign-off had not run. The markers of the middle passes lie at the inner corner, above the notch corner and the top SRAM of the high column, where the NIC's eject pins start and the SRAM read data and crossbar data turn into the corridor (run record Release 1.2, second build). The top's slack, hold, routing, electrical and IR figures on these inputs, the own checks and the hand-off views are therefore not measured, and `make signoff` from an empty build folder takes longer than this build had: the partition 1 h 43 min to its views, the top 1 h 25 min to its route and 2 h 25 min for its route passes before the ECO and sign-off.

- **Top setup** (release 1.1: −45.1 ps at SS on 130 endpoints). The worst paths are the switch allocation loop, about 1,000 ps of cells from a unit's head registers through eligibility, VC pick, output arbiter and head update, in one cycle as the single-cycle allocation requires. The allocation checks are registered from next-cycle values, the top's placement estimate is fitted to global route (`make place-compare`: the worst 500 endpoints lose +5.1 ps on average, against +91.1 ps with the platform's wire RC), hold repair keeps its cells off SS-critical nets, and the loop's registers have a clock region of their own. The placement gate, 71 ps on global-route parasitics (the 41 ps global-route margin and a 30 ps clock-share aim), is not met: −67.5 ps on the second development build. Placing the loop as one cluster at the inner corner was tried with three different boxes: each holding the whole loop overflowed global route, because the units' read and write data turn from the west arm into the corridor there, and a core of 178 registers routed but read −139.7 ps (run record Allocation loop toward release 1.2). The global-route gate of 41 ps is also open: −8.8 ps after repair on the second development build and −12.3 ps on release 1.2 (+0.1 ps on the first development build).
- **Top core_clk tree**. At release 1.2's tree stage FAST and COMPAT read 450.2 ps and 54.5 ps at SS and SHIFT 565.3 ps and 75.3 ps, and the loop's clock share 43.0 ps against its 30 ps aim. On the second development build FAST and COMPAT were 427.0 ps and 45.6 ps at SS, and SHIFT insertion at SS read 580.8 ps against the stage's 570 ps aim: the partitions' scan_clk arrival rose to 580.8 ps at `u_port_xn` (558.3 ps on the first build) and the cause was not traced. The loop's clock share is 45.0 ps on its worst 20 paths against an aim of 30 ps, because without a cluster the loop's 777 registers on the mux net spread over the arm under one region root. Clock gates above loop registers stay at the root driver, because moved under the loop's region they overflowed the balance reroute. Routed figures are not yet measured.
- **Top hold** (release 1.1: −0.9 ps at FF on three SRAM write-data pins, flat −19.2 ps at FF and −32.9 ps at SS in SHIFT). NIC and scan inputs are timed from flat timing's reference arrival, the ECO times changed nets on fresh parasitics with a 10 ps margin, and FF hold is repaired after global route without cells on SS-critical nets (+15.1 ps on the second development build). Not yet measured on a routed build of these inputs.
- **Top routing** (release 1.1: three M4 spacing markers at `u_inbuf_4.u_sram_hi` read-data pins). The tracks beside the notch edge are blocked, and the first development build's detailed route ended with 0 violations. The first build of release 1.2 stood at one violation from its 22nd pass to its 43rd; the route now stops its passes at 24 and routes the nets of the markers left afresh, which the second build did not reach before it was recorded.
- **Top electrical** (release 1.1: three slew pins, 0.375 ns against 0.32 ns). The ECO now measures slew on its own extraction and repairs the named nets in one bounded round, ending on its best round. Not yet run at the top.
- **Register port bundling**. `reg_rdata` is bounded to 300 ps and `reg_ack` to 400 to 1000 ps, without clock latency, so that every data bit settles before the acknowledge rises (Drammen-RTR timing constraints, Exceptions). The `reg_rdata` registers now sit beside their pins: on the second build's global route the worst bit reads 185.7 ps at SS (319.3 ps on the first build). `reg_ack` reads 918.4 ps at SS and 395.8 ps at FF after the global-route hold stage, 4.2 ps under its minimum: that stage's fast session lifted it to 404.9 ps, and the shift session's full reroute after GRT-0183 took it back under (own STA on the global-route database). On the routed database before the ECO both bounds hold: `reg_rdata[4]` 198.3 ps at SS and `reg_ack` 935.8 ps at SS and 408.2 ps at FF (own STA on a nominal extraction). Not yet timed by sign-off.
- **Top hold stage on GRT-0183**. This OpenROAD stopped the incremental global route after the FF hold repair with a heap underflow in its 3D maze router (GRT-0183), and a full route in the same session then failed too. The stage now writes the repaired placement and routes it from the start in a session of its own, which each build of release 1.2 needed once (fast mode on the first, shift mode on the second). That full route changes the wires under the fast session's repairs: on the second build it took `reg_ack` at FF from 404.9 ps back to 395.8 ps.
- **Top mutants**: 26 of 30 caught, one above the bar. The four survivors (listed in run record Release 1.2) were each applied by hand and pass every run, since none shows at the pins.
- **Link model**: to finish within its 300 s limit, the link Murphi model leaves out CRC failures, taking a receive reset that drops the failed pair as the same. That is an argument, not a checked result.
- **Partition ECO route with check rounds**: on the partition of the first release 1.1 run the rounds met corner-spacing markers near the south pins in every round and stopped the stage, so the partition's route is plain. The cause was not found. Of the planted faults of `make eco-case`, the held wire is cleared, and a ground wire on a power rail is not seen by the checker, so that case fails.
- **Transmit clock phases with delays**: every phase of `tx_clk` at FAST must be at least 500 ps. On the third build the partition's ECO chooses the cells of the path's shared stages and the `tx_clk` driver for its duty cycle, and `make txclk-phase` on the final partition gives 499.9 ps at SS (the high phase) and 494.1 ps at FF (the low phase), against 498.7 and 491.4 ps on the second build and 493.2 and 488.8 ps on release 1.1; `make timed-sim` reads 499.9 and 494.9 ps, with exact flit accounting (run record Release 1.2, third build). Each stage's rise-to-fall ratio differs between SS and FF, and the floor, half the FAST period, allows no distortion at all, so the floor stays missed at FF.
- **Transmit pins unknown in reset at SS**: in `make timed-sim` at SS, port 0's PHY transmit pins read partly unknown (X) while the port is in reset, on 60 samples in each of `rate_switch` and `restart`, on the third build and, found only now in its logs, on the second build too; at FF and on the other ports they read zero. The bit pattern (low bits X, upper bits 0) fits an unknown transmit reset synchronizer output gating the data registers' outputs. The cause was not traced: a removal or recovery check of the synchronizer's cell model at assertion, or a real fault, is not yet told apart.
- **Link clock mux control**: the ten control registers of `u_txclk` on the raw fast link clock, ahead of the mux, are clocked at 433.3 ps at SS on the third build (own clock check), delayed by the tree builder to balance them with the registers behind the mux, which the tree stage then brought forward to 381.9 ps by moving the mux. The requirements take link insertion through the mux, so they are reported and not judged; the worst SHIFT setup path of the partition now runs from `u_txclk.en_fast` to its clock gate (+116.9 ps, sign-off).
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

`make place-top` rebuilds both levels through placement from a clean checkout. `make final-top` takes both levels to GDS, with each level's ECO stage (`TOP_ECO_CORNERS=` leaves the top's out), `make bumps-top` writes the top's IR feed points from its final layout into the sign-off configuration, and `make signoff` then runs the sign-off command on both levels and the own checks (`make own-checks`, every one of them even when one fails) on the final databases. It runs every level and check whatever the others end with, and exits non-zero unless both levels end SIGNOFF PASS, the top's IR feed points match its layout and every own check passes (`build/signoff/verdict.log` lists each); `make release-verdict-case` shows that judgement failing on an open verdict, a missing status and a failed own check. From an empty build folder it took 4 h 20 min for release 1.1 with `-j2 THREADS=12` on 15 cores and 47 GB, both ECO stages included; the top of release 1.2 routes more slowly (run record Release 1.2, second build). It runs outside CI.

The top's detailed route ends its passes at 24, and the nets of any marker it leaves are then routed afresh in up to two rounds of 16 passes each (`flow/lib/marker_reroute.tcl`), the top's ECO route too. The passes' database and marker report are kept under the stage's key (`5_2_passes.*`), so a rerun of an unchanged route stage, after a stop or a failed round, starts at the rounds. A round that stops on a pin without access point (DRT-1231) names that pin's net, and the recipe runs the stage again (up to four times) with it unwired in the first round, as the ECO's plain route does. At global route the top keeps 45% of M2 and 35% of M3 free (the partition 60% and 45%), and its hold stage repairs both modes once more after any session had to route from the start. The ECO stage of each level repairs each mode and corner on the extracted parasitics and then routes the touched nets with the router free to move other wires. The partition's ECO first chooses the cells of the forwarded clock's shared path for its duty cycle (`flow/lib/txclk_trim.tcl`, Drammen-RTR integration notes, Clocks). `make eco-port ECO_ROUNDS="1 2 3 4 plain 5"` routes them with every other wire held instead, followed by check rounds that stop the stage on the first marker they cannot clear, and `make eco-case` runs those rounds on three planted faults. `make eco-margins` measures the slew and capacitance difference between global-route and extracted parasitics on a routed top, from which the top's ECO margins are set, and `make rc-compare` the setup slack of the worst 500 endpoints and the capacitance and resistance by layer and wire class, from which the layer RC and the setup margin at global route are set. After the ECO's route each level extracts its result and, while a pin is over its slew or capacitance limit, repairs and routes it again in one bounded round (`ECO_SLEW_ROUNDS`), ending on its best round and naming any pin left; `make eco-slew-case` runs that on three bad inputs. `make place-compare` times the top's placement on its own estimate and on global-route parasitics of the same placement, from which the placement wire RC is set, and reports the placement gate. `make loop-report` lists the allocation loop's worst paths at placement and at the tree stage with their span and wire share, and `make loop-members` regenerates the loop's register list from it. `make hold-guard-case` plants a hold cell on the worst setup path, on which the top's hold guard must stop. `make equiv-top` proves the top's own logic, input buffers, allocator and NIC cycle-equivalent to release 1.1. `make check-cases` runs the own checks on their bad inputs.

`make timed-sim` runs the testbench's `rate_switch` and `restart` runs on the top's RTL with the routed partition netlist annotated with SDF at SS and FF, in Icarus. It needs the routed partition, takes about 45 minutes with three threads and runs outside CI. `make timed-sim-case` runs it on two bad netlists, a plain AND in place of a transmit clock gate and the fast clock gate held open, which must fail with a shorter phase and with a runt under 300 ps. `make txclk-phase` gives the rise and fall arrival of `tx_clk` stage by stage on the routed partition.

## Release 1.2, second build

Built on 27 December 2026 on this machine from an empty build folder (run record Release 1.2, second build). The partition took 1 h 43 min from synthesis to its views, with its ECO stopped once to take in the trim, and its sign-off 29 min at 4 jobs.

| level | verdict | final DEF (MD5, first 12) |
|---|---|---|
| `rtr_port` | SIGNOFF PASS, 26 passed | ac42f604409e |
| `drammen_rtr` | not run: the detailed route ended its passes with 6 markers and was in its first marker round | none |

`make timed-sim` on the final partition ends TIMED SIM FAIL on the phase floor alone: the shorter phase of `tx_clk` at FAST is 498.7 ps at SS (high) and 492.0 ps at FF (low), and every packet of the four runs arrives once (882 and 362 at SS, 863 and 470 at FF). `make txclk-phase`: FAST high 498.7 and low 501.3 ps at SS, 508.6 and 491.4 ps at FF. The own clock check on the partition alone reads the link clock's insertion below the mux at 447.7 ps (FAST) and 432.1 ps (COMPAT) at SS against 420 ps. The top's own checks, the hand-off views and `make signoff` to its end were not run, since the top did not reach its final database.

## Release 1.2, first build

Release 1.2 was first built on 27 December 2026 on this machine from an empty build folder (run record Release 1.2). The partition took 1 h 18 min from synthesis to its views, and its sign-off 21 min at 4 jobs.

| level | verdict | final DEF (MD5, first 12) |
|---|---|---|
| `rtr_port` | SIGNOFF PASS, 26 passed | 2591e48a5e86 |
| `drammen_rtr` | not run: the detailed route was still iterating at one violation | none |

`make timed-sim` on the routed partition ends TIMED SIM FAIL on the phase floor alone: the low phase of `tx_clk` at FAST is 490.3 ps at SS and 486.3 ps at FF, and every packet of the four runs arrives once (882 and 362 at SS, 890 and 470 at FF). `make txclk-phase`: FAST high 509.7 and low 490.3 ps at SS, 513.7 and 486.3 ps at FF. The own checks, the hand-off views and `make signoff` as one command were not run on release 1.2, since the top did not reach its final database.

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
