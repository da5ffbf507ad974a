# Drammen-RTR

Drammen-RTR is the four-port router of a 2D-torus supercomputer node, built in ASAP7 for an 850 MHz core clock. Each link is terminated by the port partition `rtr_port` (CRC-checked PHY words, crossing FIFOs, link training with INIT, credits and routing), which is hardened once and placed four times in the top level `drammen_rtr`. The top holds five packet buffers on ten `fakeregfile_128x64` SRAMs, a one-cycle input-first allocator with adaptive and escape virtual channels, a 5 × 5 crossbar, the NIC ports and a register port. The links run at 1.0 GHz (FAST) or 625 MHz (COMPAT), chosen per port, and SHIFT is scan shift.

<img src="runs/drammen_rtr_routed.png" width="240" alt="drammen_rtr routed"> <img src="runs/rtr_port_routed.png" width="60" alt="rtr_port routed">

Release 1.0 is commit 0440cbc; the commits after it change only documents, run records and the rows of `signoff/pending`. It is not signed off. The partition `rtr_port` ends SIGNOFF PASS; the top `drammen_rtr` ends SIGNOFF FAIL with 24 checks passed (its `routing` check failed only on a stale pending row, now removed, and passes alone with `--only routing`), and its misses (setup at SS, hold at the PHY outputs and at one scan input, one slew pin, IR drop on VSS) are listed under What is open and in `signoff/pending`.

The release build was made in two steps (run records Release 1.0 and Top ECO on the routed database). First, `make -j2 signoff THREADS=9 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record` on a fresh clone of 3c49b33 with an empty build folder built both levels to GDS and ran both sign-off runs and the own checks in 3 h 40 min; at that commit the flow is that of 0440cbc with the top's ECO stage off. Second, the top's ECO stage and the stages after it ran on that build (`make final-top TOP_ECO_CORNERS="SS FF"`, 97e8310), followed by the top's sign-off (`--record`) and the own checks; at 0440cbc, where that setting is the default, `make final-top` reads every stage of that build as unchanged. A single `make signoff` from an empty build folder at 0440cbc has not been run. The partition's figures below come from the first step, the top's from the second.

## Targets

"Sign-off" marks `signoff run` on the release build described above; "own" marks the project's scripts (`make own-checks`) on the same final databases and their extracted parasitics.

| target | limit | measured | state |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 3% uncertainty | slack ≥ 0 | partition +17.2 ps (sign-off); top −16.4 ps on 35 endpoints, TNS −0.17 ns (sign-off, own flat timing the same) | open at the top |
| link clock setup at SS, FAST and COMPAT | slack ≥ 0 | partition: every path met in every mode (sign-off, worst +17.2 ps overall); top: rx_clk inputs +264.6 ps, forwarded-clock outputs +140.5 ps in FAST (sign-off) | met |
| SHIFT setup | slack ≥ 0 | partition +87.6 ps at SS (final report of its flow), top +78.7 ps at SS (own flat timing) | met |
| hold at SS, TT and FF | slack ≥ 0 | partition +0.3 ps at FF at its `phytx_ctl[8]` output, +8.6 ps inside (sign-off); top −14.5 ps at FF at 152 phytx outputs through the partition's model (sign-off; own flat timing −1.5 ps), −21.5 ps at SS and −7.8 ps at TT in SHIFT from `scan_in[0]` (sign-off, one endpoint), −2.6 ps at FF into `u_port_xn/t2p_data_q[32]` (own flat timing) | open at the top |
| core_clk insertion and skew | ≤ 600 ps, ≤ 100 ps | 453.5 ps and 121.6 ps across the hierarchy at SS, 284.5 ps and 89.8 ps at FF; 584.0 ps and 121.6 ps on the core tree in SHIFT at SS (own) | skew open |
| core_clk port skew | ≤ 58.8 ps at SS | partition 16.5 ps, top 39.0 ps (sign-off `clocks`, every item passes) | met |
| utilization | 58% partition (58 to 63%), 52% top (52 to 57%) | partition 58.34%, top 53.66% (own) | met |
| outline | partition die ≤ 6,800 um², top box ≤ 106,000 um² | 6,674.7 um² (37.80 × 176.58 um); 98,640.8 um² (234.79 × 420.12 um), channels 4.248 um (own) | met |
| ports buffered at the top | every port | sign-off `port_buffers` passes at both levels | met |
| power grid | every cell and macro pin on its supply | both levels (sign-off `grid`) | met |
| static IR per rail | 1.0% partition, 2.0% top | partition 0.23% VDD, 0.25% VSS (sign-off); top VDD within 2.0%, VSS 2.279% at `u_inbuf_4.u_sram_lo` with each SRAM at 6.31 mW (sign-off) | open at the top |
| SLVT share | ≤ 25% | 4.41% partition, 10.45% top (own) | met |
| head latency, FAST | ≤ 28 ns | 21.799 ns | met on RTL and netlists |
| head latency, COMPAT | ≤ 35 ns | 26.406 ns | met on RTL and netlists |
| sustained injection | 1.0 flit per cycle | 1.000 | met |
| rate switch, no phase under 500 ps, no flit lost | RTL and netlist | passes on RTL and on the netlists without delays (sign-off gatesim, both levels); with SDF delays on the release build's partition no flit is lost or repeated, but every low phase of tx_clk at FAST is 493.5 ps at SS and 489.6 ps at FF (own) | open with delays |
| cells | 22,000 partition, 17,000 top, 105,000 total | routed 19,910 partition and 40,907 top, 120,547 in all (own) | estimates, see below |
| mutants caught | 85% of 30, 70% of 20 control | partition 26 of 30 and 19 of 20 (sign-off) | met |
| coverage of lines and branches | ≥ 90% | partition 97.2% and 94.9% (sign-off) | met on RTL, in CI |
| scan shift through every chain | every chain | 4 chains of the partition and 20 of the top pass on the final netlists (own) | met |
| four-state reset check | no control output unknown | passes on the final netlists, 612 samples (own) | met |
| flat timing | slack ≥ 0 | setup −16.4 ps at SS in FAST and COMPAT; hold −2.6 ps at FF in FAST and COMPAT; SHIFT met (own) | open |

The partition reaches its cell estimate only with the back end's repair and clock buffers. At synthesis it has 16,923 cells with the crossing FIFO at its largest accepted depth (15), since the CRC's zero padding folds away. The top is about twice its estimate, mostly in the five input buffers and the enable muxes of small register groups. Nothing was padded or cut.

## What is open

By class, from the runs above. The rows of `signoff/pending` give the same items.

- **Top setup** (−16.4 ps at SS on 35 endpoints, TNS −0.17 ns): the worst paths end at the input buffers' head and queue registers and at the allocator's `out_free`, from the allocator's grant and `u_regs.cfg_hold`: logic that takes the grant in the same cycle. The top's ECO stage took the release build from −36.9 ps on 156 endpoints to this by sizing alone; its estimate was −0.1 ps. Adding cells inside the ECO stopped the repair (RSZ-0074). A shorter path into the head registers needs a different allocator.
- **Top hold at the PHY outputs** (−14.5 ps at FF on 152 outputs): the partition's model gives the data and the forwarded clock without their common path, so the top's 5% derate costs both arcs. Flat timing reads them 13 ps better (−1.5 ps at `phytx_xp_ctl[8]`); the partition's own output hold there is +0.3 ps in this build, against +3.2 ps in the earlier one. No delay cell goes on a PHY net.
- **Top hold in SHIFT at `scan_in[0]`** (−21.5 ps at SS, −7.8 ps at TT, one endpoint, `u_xbar.out_data[639]` SI): new in the release build. Sign-off references the input's delay to the clock pin of `in_data[460]` (484.8 ps at SS), and the capturing crossbar register sits on a gated branch clocked at 587.4 ps, the late branch of the skew item below. Neither the ECO's SHIFT sessions nor the own flat timing, each with its own view of the scan inputs' delay, see it.
- **Top electrical** (one slew pin at SS, `_58525_/Y` at 0.3213 ns against 0.32 ns): left by the ECO's slew repair, which read global-route parasitics at a 30% margin; 13 pins before it.
- **Top IR** (VSS 2.279%): the worst drop is at the SRAMs at the south end of the west arm, and sign-off takes each SRAM at 6.31 mW, its Liberty power plus the locked `macro_mw` of 1.5 mW, while the requirement takes it at 1.5 mW. The limit is kept as locked.
- **core_clk skew across the hierarchy** (121.6 ps at SS, own): from the top's earliest SRAM clock pin (332.0 ps) to its latest gated crossbar register (453.5 ps). The earlier top read 87.2 ps with the same scripts; which step of the top's tree moved the two branches apart in this build was not looked into.
- **Flat timing** (own): setup as above; hold −2.6 ps at FF from `u_xbar.out_data[32]` into `u_port_xn/t2p_data_q[32]`, a path that neither level's sign-off times whole, and −1.5 ps at the PHY outputs.
- **Transmit clock phases with delays**: the clock path from `lnk_fast_clk` to `tx_clk` passes a falling edge later than a rising one, so every low phase at FAST is under the 500 ps floor (493.5 ps at SS, 489.6 ps at FF), and after `lnk_rst_n` the FAST ports restart with the seventh link clock rise at the pins. The floor is half the FAST period and leaves no room for any duty-cycle distortion. The rate switch itself adds no shorter phase.
- **Repeatability**: the release build's partition is not the earlier build's, though the flow is the same: output hold at `phytx_ctl[8]` of +0.3 ps against +3.2 ps, setup +17.2 ps against +17.8 ps. The cause was not looked into (run record Release 1.0).
- **Cells**: the top is about twice its estimate (see above).
- **Frozen RTL against the architecture**: the OR of the two gated link clocks in `rtr_txclk` is a library cell instantiated there, not behind a wrapper; the transmit FIFO is not flushed on DOWN (its entries drain while DOWN lasts 1,024 core cycles, Drammen-RTR interface, Link states); credit returns travel in the link FIFOs, not as Gray-coded counts, for the reason given in the plan (Drammen-RTR design plan, Link layer).

The top's setup report was the reason for the one RTL change since 9054c5d (02a9d1d): 320 of the 642 failing endpoints were the input buffers' slot pointers, whose link enable waited for the allocator's grant. The remaining endpoints take the grant itself, and a shorter path there needs a different allocator.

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

It installs what it uses, runs the model tests, the testbench, coverage and mutants at both levels, the partition's flow through placement, the early constraint checks of both levels, the four-state check and the floorplan check, and ends with a line `N passed, N failed`.

## Building

`make place-top` rebuilds both levels through placement from a clean checkout. `make final-top` takes both levels to GDS, with each level's ECO stage (`TOP_ECO_CORNERS=` leaves the top's out), `make bumps-top` writes the top's IR feed points from its final layout into the sign-off configuration, and `make signoff` then runs the sign-off command on both levels and the own checks (`make own-checks`, every one of them even when one fails) on the final databases. From an empty build folder it took 3 h 40 min with `-j2 THREADS=9` on 15 cores and 47 GB without the top's ECO stage, which adds about 65 minutes at 6 threads (24 GB at its peak). It runs outside CI.

`make timed-sim` runs the testbench's `rate_switch` and `restart` runs on the top's RTL with the routed partition netlist annotated with SDF at SS and FF, in Icarus. It needs the routed partition, takes about 50 minutes with three threads and runs outside CI. `make timed-sim-case` runs it on a netlist with a plain AND in place of a transmit clock gate, which must fail.

## Release 1.0

Release 1.0 is commit 0440cbc, not signed off: the partition passes, the top has the misses under What is open, each with its figure and cause.

`make views` collects the hand-off views of both levels from the final databases and writes `build/views/manifest.tsv`. The views are the GDS (the top's with the partition's layout merged in), the partition's abstract and its timing models at SS, TT and FF, both netlists, the parasitics per corner, and a standalone SDC for each level in the fast, compat and shift modes. The manifest lists every file with its level, view, corner or mode, the commit and run that made it, and its SHA-256. The target does not run the flow, so `make final-top` comes first. It stops if the top's flow or sign-off reads a partition file that the manifest does not list. `make views-verify` hashes the listed files again, and the integration notes (Hand-off views) describe each view. None of these files is committed. On the release build, `make views` wrote the 20 views in 289 s and `make views-verify` passed. Its manifest names 3c49b33 for the partition's layout, abstract, models and parasitics, 97e8310 for the top's layout and parasitics (its ECO stage and after), and 0440cbc for the netlists and SDC that `make views` writes itself.

`make timed-sim` on the release build's routed partition ends TIMED SIM FAIL on the phase floor alone (run record Timed simulation). Every miss of the release is listed under What is open.
