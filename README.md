# Drammen-RTR

Drammen-RTR is the four-port router of a 2D-torus supercomputer node, built in ASAP7 for an 850 MHz core clock. Each link is terminated by the port partition `rtr_port` (CRC-checked PHY words, crossing FIFOs, link training with INIT, credits and routing), which is hardened once and placed four times in the top level `drammen_rtr`. The top holds five packet buffers on ten `fakeregfile_128x64` SRAMs, a one-cycle input-first allocator with adaptive and escape virtual channels, a 5 × 5 crossbar, the NIC ports and a register port. The links run at 1.0 GHz (FAST) or 625 MHz (COMPAT), chosen per port, and SHIFT is scan shift.

<img src="runs/rel-1.2b_drammen_rtr_routed.png" width="240" alt="drammen_rtr routed, release 1.2 second build"> <img src="runs/rel-1.2c_rtr_port_routed.png" width="60" alt="rtr_port routed, release 1.2 third build">

Release 1.2 is not signed off, and no run of `make signoff` from an empty build folder has reached its end. Its third build (run record Release 1.2, third build) mends the partition's link clocks, whose insertion below the mux had read 447.7 ps at FAST on the second build against 420 ps: the tree stage removes the buffers left driving nothing and puts the transmit mux beside its OR gate, and the forwarded clock's trim guards the latest transmit register as well as the mean. Its partition `rtr_port` ends SIGNOFF PASS with 27 checks passed, with link insertion of 381.9 ps at FAST and 370.3 ps at COMPAT at SS and shorter `tx_clk` phases of 499.9 ps at SS and 494.1 ps at FF (own checks). Its top stopped at the global-route hold stage: both sessions' incremental routes stopped on GRT-0183, and after their full reroutes and a second repair of each mode the hold guard found three hold cells on the worst setup paths of fast mode at SS.

The second build's top was taken on from its route passes to sign-off with the second build's partition (same run record): its route ended with no marker after one marker round, its ECO and finish ran as the flow defines them, and `signoff run` on it ends SIGNOFF FAIL. Setup at SS is −44.9 ps on 78 endpoints (release 1.1: −45.1 ps on 130), phytx output setup −13.6 ps on 148 of 512 endpoints, one clock pin has 103.4 ps of slew at TT against 60 ps, the rows for routing and electrical in `signoff/pending` had nothing left under them (both are clean) and are removed, and the `record` check reads the figures recorded on release 1.1 (cell area, exceptions, largest max delay, wire length), which a release build renews. Hold (+5.9 ps at FF), IR and every register-port bound pass there: `reg_rdata[4]` 198.3 ps at SS against 300 ps, `reg_ack` 935.4 ps at SS and 408.0 ps at FF within 400 to 1000 ps.

The third build ran on a fresh clone with an empty build folder from 19:52 on 27 December 2026: `make THREADS=8 SIGNOFF_JOBS=4 signoff` at 1cc0c18, with later commits pulled in before the first stage that reads their files, the ECO stopped and run again at b0e4621, and the top run again from its hold stage at d4f58bf and 586574a (`make -j2 -o signoff-port THREADS=9 SIGNOFF_JOBS=3 signoff`, the partition's sign-off run already done on the same database); every stage that had finished read as unchanged. A figure in the targets table comes from that build unless it names the second build's top, release 1.1 (commit bb653cc, run record Release 1.1), the first or second build of release 1.2 or another run.

A fourth build (fresh clone of 3f22d77 with an empty build folder, from 06:26 on 28 December 2026, `make -j2 THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record signoff`, later commits pulled in before the stages that read them) did not reach its end either. Its partition ends SIGNOFF PASS with 26 checks (setup +10.1 ps, hold +5.3 ps, 20,084 cells at 60.15%, its figures recorded in `runs/signoff.csv`). Its top passed the tree stage with the new clock slew pass (two clock gate pins at 129.3 and 153.5 ps at SS on global-route wires left over before the balance, none after it) and global route at +17.1 ps at SS. Its hold stage was rerouted once (GRT-0183 on `_28624_`); the new round after the reroute read the slacks again and took out two hold cells, and, run by hand on that database at 2581059 after the stage had stopped on a bug of the removal (mended in 3c236e7 and 2581059), it repaired both modes to +3.7 ps at FF and the hold guard then found no hold cell on the worst 100 setup paths. The stage has not run as a whole at 2581059, and the route, ECO and sign-off of the top did not run. `make timed-sim` on this partition no longer finds unknown transmit pins in reset (the zero check now waits the 1 ns that the interface specification gives; the pins clear 0.42 ns after `lnk_rst_n` at SS) but still fails on tx_clk phases (see `signoff/pending`).

## Targets

"Sign-off" marks `signoff run` on the release build; "own" marks the project's scripts (`make own-checks`, `make timed-sim`) on the same final databases and their extracted parasitics; "flow" marks the flow's own stage reports (`build/flow/LEVEL/*.txt`).

| target | limit | measured | state |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 3% uncertainty | slack ≥ 0 | partition +10.1 ps (sign-off, third build); top −44.9 ps on 78 endpoints, TNS −1.18 ns (sign-off on the second build's top); third build's top +11.9 ps after repair at global route (flow); release 1.1's top −45.1 ps on 130 endpoints (sign-off) | open at the top |
| link clock setup at SS, FAST and COMPAT | slack ≥ 0 | partition: every path met, phytx outputs +54.3 ps in FAST from the transmit reset synchronizer through the output AND (sign-off, third build); second build's top: phytx outputs −13.6 ps at SS on 148 of 512 endpoints with the second build's partition (sign-off); release 1.1's top: met in every mode | open at the top |
| SHIFT setup | slack ≥ 0 | partition +116.9 ps (sign-off, third build); second build's top +18.1 ps (flow's final report), met (sign-off) | met |
| hold at SS, TT and FF | slack ≥ 0 | partition +5.3 ps at FF in SHIFT, phytx outputs +26.8 ps at FF (sign-off, third build); second build's top +5.9 ps at FF, +29.1 ps at SS (sign-off); third build's top stopped at its hold stage (run record Release 1.2, third build) | met on the second build's top |
| core_clk insertion and skew | ≤ 600 ps, ≤ 100 ps | second build's finished top: 503.8 ps and 103.0 ps across the hierarchy in FAST and COMPAT at SS, 621.7 ps and 115.3 ps in SHIFT at SS (own clock check); third build's tree stage: 458.7 ps and 45.4 ps in FAST at SS, 568.7 ps and 68.9 ps in SHIFT (flow); release 1.1 routed: 510.2 ps and 133.8 ps, 638.7 ps and 162.4 ps in SHIFT (own) | open |
| link clock insertion and skew, from the partition pin through the mux | ≤ 420 ps, ≤ 80 ps | FAST 381.9 ps and 56.8 ps, COMPAT 370.3 ps and 56.8 ps at SS, 325 sinks below the mux (own clock check on the third build's partition alone); second build 447.7 and 432.1 ps; release 1.1 FAST 408.0 ps and 33.2 ps, COMPAT 415.0 ps (own) | met at the partition |
| core_clk port skew | ≤ 58.8 ps at SS | partition 13.0 ps (sign-off `clocks`); release 1.1's top 31.8 ps | met |
| `reg_rdata` settled before `reg_ack` rises | `reg_rdata` ≤ 300 ps, `reg_ack` 400 to 1000 ps, without clock latency | `reg_rdata[4]` 198.3 ps at SS (worst bit), `reg_ack` 935.4 ps at SS and 408.0 ps at FF, in every mode (sign-off on the second build's top) | met on the second build's top |
| utilization | 58% partition (58 to 63%), 52% top (52 to 57%) | partition 60.15% (sign-off figure, third build); second build's top 54.72% finished (flow), release 1.1's top 53.94% (own) | met |
| outline | partition die ≤ 6,800 um², top box ≤ 106,000 um² | 6,460.4 um² (37.80 × 170.91 um, sign-off); release 1.1's top 98,640.8 um² (234.79 × 420.12 um), same floorplan | met |
| ports buffered at the top | every port | sign-off `port_buffers` passes at the partition; at the top on release 1.1 | met |
| power grid | every cell and macro pin on its supply | partition (sign-off `grid`); top on release 1.1 | met |
| static IR per rail | 1.0% partition, 2.0% top | partition 0.22% VDD, 0.22% VSS (sign-off, third build); second build's top 1.78% VDD, 1.74% VSS with each SRAM at its Liberty power (sign-off), 0.91% and 0.65% with each SRAM at 1.5 mW (own `ir-top`); release 1.1's top 1.52% VDD, 1.74% VSS with each SRAM at its Liberty power (sign-off), 1.17% and 0.77% with each SRAM at 1.5 mW (own `ir-top`) | met |
| routing | no violation | partition clean (sign-off, third build); second build's top clean after one marker round and its ECO (sign-off); release 1.1's top 3 metal spacing markers on M4 (sign-off) | met on the second build's top |
| SLVT share | ≤ 25% | release 1.1: 4.43% partition, 10.44% top (own) | met on release 1.1 |
| head latency, FAST | ≤ 28 ns | 21.799 ns (sign-off bench) | met on RTL and netlists |
| head latency, COMPAT | ≤ 35 ns | 26.406 ns (sign-off bench) | met on RTL and netlists |
| sustained injection | 1.0 flit per cycle | 1.000 | met |
| rate switch, no phase under 500 ps, no flit lost | RTL and netlist | passes on RTL and on the partition's netlists without delays (sign-off gatesim); with delays on the third build the shorter phase of tx_clk at FAST is 499.9 ps at SS (the high phase) and 494.1 ps at FF (the low phase), `make txclk-phase` after the ECO's trim, against 498.7 and 491.4 ps on the second build and 493.2 and 488.8 ps on release 1.1; `make timed-sim` reads 499.9 ps at SS and 494.9 ps at FF, with every packet arriving once in all four runs (829 and 440 at SS, 860 and 422 at FF), but at SS port 0's transmit pins read partly unknown in reset on 60 samples of each run, as on the second build (own) | open with delays |
| cells | 22,000 partition, 17,000 top, 105,000 total | placed 20,084 partition (sign-off, third build); second build's top 46,390 finished (flow), 42,565 placed on release 1.1 | estimates, see below |
| mutants caught | 85% of 30, 70% of 20 control | partition 27 of 30 and 19 of 20 (sign-off, third build); top 26 of 30 (CI) | met |
| coverage of lines and branches | ≥ 90% | partition 97.3% and 95.3% (sign-off) | met on RTL, in CI |
| scan shift through every chain | every chain | second build's finished top: 4 chains of the partition and 20 of the top pass on the final netlists, after the check learned the crossing FIFOs' out-of-reset flags (own) | met on the second build's top |
| four-state reset check | no control output unknown | passes on the RTL (CI); the second build's final netlists, 612 samples (own) | met |
| partition model's core_clk insertion | within 5 ps of flat timing | second build's top: −3.8 to −2.4 ps at SS, −0.5 to +0.3 ps at FF (own `model-insertion`) | met on the second build's top |

The partition reaches its cell estimate only with the back end's repair and clock buffers. At synthesis it has 16,991 cells with the crossing FIFO at its largest accepted depth (15), since the CRC's zero padding folds away. The top is about twice its estimate, mostly in the five input buffers and the enable muxes of small register groups. Nothing was padded or cut.

## What is open

By class. The rows of `signoff/pending` give the top's sign-off items with the figures of the second build's top, taken on to sign-off, and the own checks' items with the latest figures each names.

- **No full run to its end**. The third build's top stopped at its global-route hold stage (next item), so its route, ECO, sign-off, the own checks on it and the hand-off views did not run. The second build's top, taken on from its route passes to sign-off, carries the second build's partition, whose link insertion misses 420 ps, so it is not the release layout either. On this machine the third build's partition took 1 h 38 min to its views and its top 44 min from floorplan to the hold stage on 8 threads; the second build's top route took 2 h 25 min for its passes, 67 min for its marker round (three stops on DRT-1231 included) and 1 h 45 min for its ECO.
- **Top hold stage on GRT-0183**. This OpenROAD stops the incremental global route after the FF hold repair with a heap underflow in its 3D maze router (GRT-0183), on plain two-pin signal nets, and a full route in the same session then fails too. The stage routes the repaired placement from the start in a session of its own and then repairs both modes once more (again_fast, again_shift). On the third build both sessions were rerouted; the second repairs left hold at FF at +14.9 and +15.0 ps, and the hold guard then stopped the stage on three hold cells (349.7 ps in all) on the worst 100 setup paths of fast mode at SS, because the full reroutes moved the wires under repairs that had kept off critical nets by the earlier wires' slack.
- **Top setup**: −44.9 ps at SS in FAST and COMPAT on 78 endpoints, TNS −1.18 ns, from `u_alloc.ej_ready` to `u_inbuf_2.queue_head[13]` (sign-off on the second build's top; release 1.1: −45.1 ps on 130 endpoints). The worst paths are the switch allocation loop, about 1,000 ps of cells from a unit's head registers through eligibility, VC pick, output arbiter and head update, in one cycle as the single-cycle allocation requires. The allocation checks are registered from next-cycle values, the top's placement estimate is fitted to global route (`make place-compare`), hold repair keeps its cells off SS-critical nets, and the loop's registers have a clock region of their own. Placing the loop as one cluster at the inner corner was tried with three different boxes: each holding the whole loop overflowed global route, and a core of 178 registers routed but read −139.7 ps (run record Allocation loop toward release 1.2). The third build's global route read +11.9 ps after repair, before its hold stage stopped.
- **Top phytx output setup**: −13.6 ps at SS in FAST on 148 of 512 endpoints, `u_port_yn/phytx_data[43]` to `phytx_yn_data[43]`, on the second build's top with that build's partition, whose model gives 892.9 ps from `lnk_fast_clk` to the data pin and 352.8 ps to `tx_clk`. Release 1.1's top met every phytx output. The third build's partition has 28.6 ps more phytx setup of its own (+54.3 ps against +25.7 ps, sign-off), but no top has been timed with it.
- **Top clock slew**: 103.4 ps at TT against 60 ps at `u_xbar.out_data[595]` CLK, one pin of a five-sink leaf of a crossbar clock gate at the inner corner, driven from 25 um away (sign-off on the second build's top). The ECO leaves clock nets alone.
- **Top core_clk tree**. At the third build's tree stage FAST and COMPAT read 458.7 ps and 45.4 ps at SS and SHIFT 568.7 ps and 68.9 ps, and the loop's clock share 46.2 ps against its 30 ps aim (flow). Across the hierarchy on the second build's routed top the own clock check has not run yet (see the own checks below). Clock gates above loop registers stay at the root driver, because moved under the loop's region they overflowed the balance reroute.
- **Top route time**. The first pass of the second build's route left 25,106 markers, mostly end-of-line and short faults on M2 to M4 in the west arm's dense column and at the inner corner. The top's global route now keeps 45% of M2 and 35% of M3 free; on the third build's hold-stage database the first two passes, run apart, left 18,985 and 5,629 markers (25,106 and 9,332 on the second build) in 12 and 20 min on 8 threads, on a placement that differs in other ways too.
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

## Release 1.2, third build

Built on 27 December 2026 on this machine from an empty build folder (run record Release 1.2, third build). The partition took 1 h 38 min from synthesis to its views, with its ECO stopped once to take in the trim's settings, and its sign-off 19 min at 3 jobs. The top took 44 min from its floorplan to its global-route hold stage on 8 threads and stopped there. In the same record, the second build's top was taken on from its route passes: 67 min for the marker round, 1 h 45 min for the ECO and 29 min of sign-off before its DRC.

| level | verdict | final DEF (MD5, first 12) |
|---|---|---|
| `rtr_port` | SIGNOFF PASS, 27 passed | f46447b0b209 |
| `drammen_rtr` | not reached: stopped at the global-route hold stage | none |

## Release 1.2, second build

Built on 27 December 2026 on this machine from an empty build folder (run record Release 1.2, second build). The partition took 1 h 43 min from synthesis to its views, with its ECO stopped once to take in the trim, and its sign-off 29 min at 4 jobs.

| level | verdict | final DEF (MD5, first 12) |
|---|---|---|
| `rtr_port` | SIGNOFF PASS, 26 passed | ac42f604409e |
| `drammen_rtr` | not run in that session (its route was in its first marker round); taken on later to SIGNOFF FAIL: setup, phytx output setup and one clock slew pin, with two pending rows left empty (run record Release 1.2, third build) | b7b8cdac853f |

`make timed-sim` on the final partition ends TIMED SIM FAIL on the phase floor and, as its logs show, on port 0's transmit pins reading partly unknown in reset at SS (60 samples a run): the shorter phase of `tx_clk` at FAST is 498.7 ps at SS (high) and 492.0 ps at FF (low), and every packet of the four runs arrives once (882 and 362 at SS, 863 and 470 at FF). `make txclk-phase`: FAST high 498.7 and low 501.3 ps at SS, 508.6 and 491.4 ps at FF. The own clock check on the partition alone reads the link clock's insertion below the mux at 447.7 ps (FAST) and 432.1 ps (COMPAT) at SS against 420 ps. The top's own checks, the hand-off views and `make signoff` to its end were not run, since the top did not reach its final database.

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
