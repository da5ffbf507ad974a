# Drammen-RTR

Drammen-RTR is the four-port router of a 2D-torus supercomputer node, built in ASAP7 for an 850 MHz core clock. Each link is terminated by the port partition `rtr_port` (CRC-checked PHY words, crossing FIFOs, link training with INIT, credits and routing), which is hardened once and placed four times in the top level `drammen_rtr`. The top holds five packet buffers on ten `fakeregfile_128x64` SRAMs, a one-cycle input-first allocator with adaptive and escape virtual channels, a 5 × 5 crossbar, the NIC ports and a register port. The links run at 1.0 GHz (FAST) or 625 MHz (COMPAT), chosen per port, and SHIFT is scan shift.

<img src="runs/drammen_rtr_routed.png" width="240" alt="drammen_rtr routed"> <img src="runs/rtr_port_routed.png" width="60" alt="rtr_port routed">

The design is not signed off. The partition is routed to GDS and its sign-off run ends OPEN with one SHIFT hold endpoint (−3.9 ps) and six slew pins left, both in `signoff/pending`. The top's clock has been rebuilt (core clock mux at its pin, a fixed trunk to the partitions, delay ahead of the clock gates, own buffers for the SRAMs), which takes it to −17.4 ps setup and +33.2 ps hold at global route, but that top's detailed route was stopped before it converged. The top's routed figures below are therefore still those of the previous routed pass. The RTL is ready to freeze at 9054c5d.

The pictures show the top of the routed pass and the partition of this pass; `runs/drammen_rtr_placed.png` is the top of this pass after placement.

## Targets

Each row names the run behind its figure. The partition's figures come from its flow at e100c90 and its sign-off run at 0c280cb (run record Second pass). The top's routed figures come from the routed pass, with the top's flow at e6c978b and its sign-off run at 233974e (run record Routed pass and first sign-off); its global-route figures from the flow of 0c280cb are given where they differ. Both levels use the RTL of 9054c5d. "Own" marks the project's scripts (`make own-checks` on the final databases and their extracted parasitics).

| target | limit | measured | state |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 3% uncertainty | slack ≥ 0 | partition +14.5 ps (sign-off); top −199.8 ps on the routed pass, −17.4 ps at global route with the flow of 0c280cb | open at the top |
| link clock setup at SS, FAST and COMPAT | slack ≥ 0 | partition met in every mode (sign-off); top −584.6 ps on the forwarded outputs on the routed pass, +147.4 ps after the tree with the rebuilt clock (17fb2e7) | open at the top |
| SHIFT setup | slack ≥ 0 | partition +163.4 ps (flow's final report), top +21.8 ps (routed pass) | met |
| hold at SS and FF | slack ≥ 0 | partition −3.9 ps at one SHIFT endpoint at FF, met elsewhere (sign-off); top −134.1 ps on the routed pass, +33.2 ps at SS at global route with the flow of 0c280cb | open |
| core_clk insertion and skew | ≤ 600 ps, ≤ 100 ps | 678.6 ps and 269.7 ps across the hierarchy at SS on the routed pass (own); 454.1 ps and 135.5 ps at global route with the flow of 0c280cb (flow) | open |
| link clock insertion and skew | ≤ 420 ps, ≤ 80 ps | 405.8 ps and 26.0 ps at SS, 231.3 ps and 27.5 ps at FF (own, routed pass) | met |
| utilization | 58% partition, 52% top | partition 66.88% routed (flow, e100c90); top 53.72% at global route (0c280cb) | open in the partition |
| channels between partitions | ≤ 12 um | 4.248 um | met |
| SLVT share | ≤ 25% | 4.51% partition, 10.41% top, 6.48% in all (own, routed pass) | met |
| static IR per rail | 1.0% partition, 2.0% top | partition 0.23% (sign-off, routed pass); top 5.94% on VDD and 9.84% on VSS fed from the bump array (sign-off items on the routed pass's database) | open at the top |
| head latency, FAST | ≤ 28 ns | 21.799 ns | met on RTL and netlists |
| head latency, COMPAT | ≤ 35 ns | 26.406 ns | met on RTL and netlists |
| sustained injection | 1.0 flit per cycle | 1.000 | met |
| rate switch, no phase under 500 ps, no flit lost | RTL and netlist | passes on RTL and on the synthesized and final netlists of the partition (sign-off, this pass) and of the top (routed pass), without delays; with SDF delays on the partition of e100c90 no flit is lost, but every low phase of tx_clk at FAST is 490.1 ps at SS and 489.6 ps at FF (own, run record Timed simulation of the rate switch) | open with delays |
| cells | 22,000 partition, 17,000 top, 105,000 total | synthesis 16,923 and 33,521; partition 20,239 routed, top 39,846 at global route | estimates, see below |
| mutants caught | 85% of 30, 70% of 20 control | partition 26 of 30 and 19 of 20; top 26 of 30 and 20 of 20 | met |
| coverage of lines and branches | ≥ 90% | partition 97.2% and 94.9%; top passes (sign-off) | met on RTL, in CI |
| scan shift through every chain | every chain | 20 chains pass on the final netlists (own, routed pass) | met |
| four-state reset check | no control output unknown | passes on the final netlists, 612 samples (own, routed pass) | met |
| flat timing | slack ≥ 0 | setup −557.8 ps FAST SS, hold −150.8 ps SS (own, routed pass) | open |

The partition reaches its cell estimate only with the back end's repair and clock buffers. At synthesis it has 16,923 cells with the crossing FIFO at its largest accepted depth (15), since the CRC's zero padding folds away. The top is about twice its estimate, mostly in the five input buffers and the enable muxes of small register groups. Nothing was padded or cut.

## What is open

By class, from the sign-off runs, own checks and flow reports above.

- **Top detailed route.** With the rebuilt clock, the router stood at 112 violations after 15 passes and 2 hours 37 minutes, mostly M2 and M3 end-of-line keep-outs and shorts, and was stopped. The region that holds it up is not located yet. Until the top is routed again, its sign-off, flat timing, clock figures and pictures are those of the routed pass.
- **Top timing** on the routed pass: `core_clk` setup −199.8 ps and hold −134.1 ps, both from the clock root that the rebuilt clock replaces, and −584.6 ps on the PHY outputs from hold cells on the PHY nets, which repair now leaves untouched. At global route the new flow has −17.4 ps left on an internal path (`in_vc` to `u_inbuf_3.slot_poison`) which at f2b595c had 80 ps of skew inside the top's own tree.
- **core_clk skew across the hierarchy**: 135.5 ps at global route against 100 ps. The top's register tree alone spans about 100 ps, and the partitions' own latency spans about 60 ps.
- **Electrical and clock slew at the top** on the routed pass (984 slew pins, clock slew 73.7 ps at TT). The new flow buffers `test_mode` and repairs with margins, not yet judged on a routed top.
- **Static IR at the top**, fed from the bump array: 5.94% on VDD and 9.84% on VSS on the routed pass's grid, worst at the SRAM stack of the west arm. The M8 and M9 straps are now twice as dense and at the widest the layout rules allow; not yet judged.
- **Partition hold and slew**: one SHIFT hold endpoint at FF (−3.9 ps, into a synchronizer's first stage) and six slew pins (0.368 ns). They are for an ECO on the routed database, which is not part of the make flow yet.
- **Utilization** in the partition is 66.88% routed against 58%, from hold and clock buffers.
- **Routing at the top** on the routed pass: one M2 spacing violation.
- **Cells**: the top is about twice its estimate (see above).
- **Transmit clock phases with delays**: the clock path from `lnk_fast_clk` to `tx_clk` passes a falling edge 9.9 ps (SS) to 12.1 ps (FF) later than a rising one, so every low phase at FAST is under the 500 ps floor, and after `lnk_rst_n` the FAST ports restart with the seventh link clock rise at the pins instead of the eighth. The rate switch itself adds no shorter phase. Both follow from how the specification states its limits, which is not changed here.

The RTL is ready to freeze at 9054c5d. No run, review finding or failing test of this pass called for an RTL change: the top's remaining `core_clk` miss at global route is a placement and clock matter, and the interface's open points (the transmit clock's restart after `lnk_rst_n`, a rate written during an unfinished switch) were settled in the interface document and the testbench. Coverage runs in CI from this freeze on.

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

`make place-top` rebuilds both levels through placement from a clean checkout. `make final-top` takes both levels to GDS, `make bumps-top` writes the top's IR feed points from its final layout into the sign-off configuration, and `make signoff` then runs the sign-off command on both levels and the own checks (`make own-checks`) on the final databases. It takes hours and runs outside CI.

`make timed-sim` runs the testbench's `rate_switch` and `restart` runs on the top's RTL with the routed partition netlist annotated with SDF at SS and FF, in Icarus. It needs the routed partition, takes about 40 minutes with three threads (53 with two) and runs outside CI. `make timed-sim-case` runs it on a netlist with a plain AND in place of a transmit clock gate, which must fail.
