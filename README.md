# Drammen-RTR

Drammen-RTR is the four-port router of a 2D-torus supercomputer node, built in ASAP7 for an 850 MHz core clock. Each link is terminated by the port partition `rtr_port` (CRC-checked PHY words, crossing FIFOs, link training with INIT, credits and routing), which is hardened once and placed four times in the top level `drammen_rtr`. The top holds five packet buffers on ten `fakeregfile_128x64` SRAMs, a one-cycle input-first allocator with adaptive and escape virtual channels, a 5 × 5 crossbar, the NIC ports and a register port. The links run at 1.0 GHz (FAST) or 625 MHz (COMPAT), chosen per port, and SHIFT is scan shift.

<img src="runs/drammen_rtr_routed_grt.png" width="240" alt="drammen_rtr routed"> <img src="runs/rtr_port_routed.png" width="60" alt="rtr_port routed">

The partition `rtr_port` is signed off: `signoff run signoff/rtr_port.toml --record` ends SIGNOFF PASS on its routed database of a6b0fae (27 checks), again at 62f0fcc with the RTL change. The top is not signed off.

This pass changed the RTL once, for the top's setup report: the input buffers link a new packet behind their queue's tail without waiting for the allocator's grant (02a9d1d; sign-off's bench, coverage and mutants checks pass on it). The top's flow now balances the clock tree and repairs hold on global-route parasitics, and its repairs may size scan registers (run record Top on global-route parasitics). The top built with that flow (2dba8bf to 1cbb71f, against the partition of a6b0fae) was run through `signoff run signoff/drammen_rtr.toml --record -j 12` with `-D build=` naming its folder. Against the previous top (flow 7e8a34b to 3fcd775, run record Top rebuilt against the final partition), setup at SS went from −92.2 ps on 642 endpoints to −37.9 ps on 123, every hold miss inside the top is gone, the slew pins went from 231 to 16 at SS, and the clocks check's items now all pass, so its pending row is removed. DRC, LVS, grid, equivalence, placement, power, macros, gatesim, bench, coverage, mutants and the SDC checks pass. The run ends SIGNOFF FAIL with 23 checks passed: slack, electrical, IR and routing stay open, each with its row in `signoff/pending` and below; clocks failed only on its stale pending row; and levels failed because the partition's passing report predates the RTL change (sign-off counts `rtl/rtr_inbuf.sv`, a file of the top only, among the partition's inputs), so the partition's sign-off was run again at 62f0fcc: SIGNOFF PASS (27 checks, `--record`), after which `--only levels` on the top passes. No release commit is named, because the top is not signed off.

The top has no ECO stage in this pass. Its ECO reroutes of repaired nets, beside the held wires in the west arm's corner, left checker markers that its rounds could not clear, so the routed database is finished as it is.

## Targets

Each row names the run behind its figure. Partition: flow a6b0fae and its sign-off run with `--record` (run record Closure pass: ECO route check, PHY port buffers, clock balance and top grid). Top: flow 2dba8bf to 1cbb71f on the RTL of 02a9d1d against the partition of a6b0fae, and its sign-off run with `--record` (run record Top on global-route parasitics). "Own" marks the project's scripts (`make own-checks`) on those final databases and their extracted parasitics.

| target | limit | measured | state |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 3% uncertainty | slack ≥ 0 | partition +17.8 ps (sign-off); top −37.9 ps on 123 endpoints, TNS −0.88 ns (sign-off, own flat timing the same) | open at the top |
| link clock setup at SS, FAST and COMPAT | slack ≥ 0 | met at both levels (sign-off) | met |
| SHIFT setup | slack ≥ 0 | partition +76.9 ps, top +65.8 ps at SS (own flat timing) | met |
| hold at SS, TT and FF | slack ≥ 0 | partition +3.2 ps at FF (sign-off); top met inside the top, −12.2 ps at FF at 112 phytx outputs through the partition's model (sign-off; own flat timing +1.8 ps), −1.4 ps at SS in SHIFT (own flat timing only) | open at the top |
| core_clk insertion and skew | ≤ 600 ps, ≤ 100 ps | 428.0 ps and 87.2 ps across the hierarchy at SS, 275.2 ps and 73.2 ps at FF; 550.1 ps and 85.3 ps on the core tree in SHIFT at SS (own) | met |
| core_clk port skew | ≤ 58.8 ps at SS | met at both levels (sign-off `clocks`, every item) | met |
| utilization | 58% partition (58 to 63%), 52% top (52 to 57%) | partition 58.36%, top 53.62% (own) | met |
| outline | partition die ≤ 6,800 um², top box ≤ 106,000 um² | 6,674.7 um² (37.80 × 176.58 um); 98,640.8 um² (234.79 × 420.12 um), channels 4.248 um (own) | met |
| ports buffered at the top | every port | 648 PHY ports with one BUFx4 each, scan ports buffered (sign-off `port_buffers` passes) | met |
| power grid | every cell and macro pin on its supply | both levels (sign-off `grid`) | met |
| static IR per rail | 1.0% partition, 2.0% top | partition 0.25% (sign-off); top VDD within 2.0%, VSS 2.279% at `u_inbuf_4.u_sram_lo` with each SRAM at 6.31 mW (sign-off) | open at the top |
| SLVT share | ≤ 25% | 4.40% partition, 10.73% top (own) | met |
| head latency, FAST | ≤ 28 ns | 21.799 ns | met on RTL and netlists |
| head latency, COMPAT | ≤ 35 ns | 26.406 ns | met on RTL and netlists |
| sustained injection | 1.0 flit per cycle | 1.000 | met |
| rate switch, no phase under 500 ps, no flit lost | RTL and netlist | passes on RTL and on the netlists without delays (sign-off gatesim, both levels); with SDF delays on the partition of a6b0fae no flit is lost or repeated, but every low phase of tx_clk at FAST is 494.0 ps at SS and 489.6 ps at FF (own) | open with delays |
| cells | 22,000 partition, 17,000 top, 105,000 total | routed 19,920 partition and 40,715 top, 120,395 in all (own) | estimates, see below |
| mutants caught | 85% of 30, 70% of 20 control | partition 26 of 30 and 19 of 20 | met |
| coverage of lines and branches | ≥ 90% | partition 97.2% and 94.9% | met on RTL, in CI |
| scan shift through every chain | every chain | 4 chains of the partition and 20 of the top pass on the final netlists (own) | met |
| four-state reset check | no control output unknown | passes on the final netlists, 612 samples (own) | met |
| flat timing | slack ≥ 0 | setup −37.9 ps at SS in FAST and COMPAT; hold −1.4 ps at SS in SHIFT, met at FF (own) | open |

The partition reaches its cell estimate only with the back end's repair and clock buffers. At synthesis it has 16,923 cells with the crossing FIFO at its largest accepted depth (15), since the CRC's zero padding folds away. The top is about twice its estimate, mostly in the five input buffers and the enable muxes of small register groups. Nothing was padded or cut.

## What is open

By class, from the sign-off runs, own checks and flow reports above. The rows of `signoff/pending` give the same items.

- **Top setup** (−37.9 ps at SS on 123 endpoints, TNS −0.88 ns): the worst paths end at the input buffers' head registers, which take the allocator's grant in the same cycle (`u_nic.ej_count[0]` to `u_inbuf_4.head_esc[8]`). On the previous top (−92.2 ps on 642 endpoints) half the endpoints were the slot pointers, now off the grant (02a9d1d); tree and hold repair on global-route parasitics and sizable scan registers did the rest (−10.5 ps after the repair at global route, against −60.8 ps). A shorter path into the head registers needs a different allocator.
- **Top electrical** (16 slew pins at SS, worst 0.528 ns at the scan enable pins of `in_data[300]` and `in_data[301]`): the ECO stage's slew repair fixes such nets, but the top has no ECO stage. On the previous top its 82 buffers left 448 checker markers on the reroute.
- **Top ECO**: in two attempts on the previous top (slew and hold repair, then hold at FF alone) the repaired nets routed without a router violation, but the checker found 448 and 87 new markers beside the held wires in the west arm's corner, and the first round of routing again stood at 72 and 19 violations when it was stopped. It was not tried on the new top.
- **Top routing**: one M4 spacing marker of an SRAM read data net (`u_inbuf_2.u_sram_hi.rdata[51]`, the previous top's was `rdata[23]`) against the blockage outside the L. The router uses the 2.16 um margin between the west arm's east core edge and the notch. A routing keep-out of M2, M3, M5 and M7 over that margin was tried and taken out again: the notch pins are M4 and M6 stubs in it, and without M3 and M5 the router could not reach them (342 violations after 12 passes). Only the margin above the notch, where no pin sits, is kept out now.
- **Top IR** (VSS 2.279%): the worst drop is at the SRAMs at the south end of the west arm, and sign-off takes each SRAM at 6.31 mW, its Liberty power plus the locked `macro_mw` of 1.5 mW, while the requirement takes it at 1.5 mW. The limit is kept as locked.
- **Top hold at the PHY outputs** (−12.2 ps at FF on 112 outputs): the partition's model gives the data and the forwarded clock without their common path, so the top's 5% derate costs both arcs. Flat timing passes them (+1.8 ps).
- **Top hold in SHIFT at SS** (−1.4 ps, own flat timing only; sign-off's slack check has no such miss).
- **Transmit clock phases with delays**: the clock path from `lnk_fast_clk` to `tx_clk` passes a falling edge 6.0 ps (SS) to 10.4 ps (FF) later than a rising one, so every low phase at FAST is under the 500 ps floor, and after `lnk_rst_n` the FAST ports restart with the seventh link clock rise at the pins. The rate switch itself adds no shorter phase.
- **Cells**: the top is about twice its estimate (see above).
- **Frozen RTL against the architecture**: the OR of the two gated link clocks in `rtr_txclk` is a library cell instantiated there, not behind a wrapper; the transmit FIFO is not flushed on DOWN (its entries drain while DOWN lasts 1,024 core cycles, Drammen-RTR interface, Link states); credit returns travel in the link FIFOs, not as Gray-coded counts, for the reason given in the plan (Drammen-RTR design plan, Link layer).

The top's setup report was the reason for the one RTL change since 9054c5d (02a9d1d): 320 of the 642 failing endpoints were the input buffers' slot pointers, whose link enable waited for the allocator's grant. The remaining endpoints (head registers, read slot) take the grant itself, and a shorter path there needs a different allocator.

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

`make place-top` rebuilds both levels through placement from a clean checkout. `make final-top` takes both levels to GDS, with the partition's ECO stage (the top has none in this pass), `make bumps-top` writes the top's IR feed points from its final layout into the sign-off configuration, and `make signoff` then runs the sign-off command on both levels and the own checks (`make own-checks`) on the final databases. It takes hours and runs outside CI.

`make timed-sim` runs the testbench's `rate_switch` and `restart` runs on the top's RTL with the routed partition netlist annotated with SDF at SS and FF, in Icarus. It needs the routed partition, takes about 50 minutes with three threads and runs outside CI. `make timed-sim-case` runs it on a netlist with a plain AND in place of a transmit clock gate, which must fail.

## Release: hand-off views

`make views` collects the hand-off views of both levels from the final databases and writes `build/views/manifest.tsv`. The views are the GDS (the top's with the partition's layout merged in), the partition's abstract and its timing models at SS, TT and FF, both netlists, the parasitics per corner, and a standalone SDC for each level in the fast, compat and shift modes. The manifest lists every file with its level, view, corner or mode, the commit and run that made it, and its SHA-256. The target does not run the flow, so `make final-top` comes first. It stops if the top's flow or sign-off reads a partition file that the manifest does not list. `make views-verify` hashes the listed files again, and the integration notes (Hand-off views) describe each view. None of these files is committed. On the build of this pass, `make views` wrote 20 views and found the 13 partition files that the top reads among them.

No release commit is named yet, because the top is not signed off. `make signoff` from an empty build folder, which takes both levels to GDS and runs both sign-off runs and the own checks, has not been run as one command on one commit. The figures above come from stage-by-stage runs of the same targets. Every listed miss is in What is open, with its figure and cause.
