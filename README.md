# Drammen-RTR

Drammen-RTR is the four-port router of a 2D-torus supercomputer node, built in ASAP7 for an 850 MHz core clock. Each link is terminated by the port partition `rtr_port` (CRC-checked PHY words, crossing FIFOs, link training with INIT, credits and routing), which is hardened once and placed four times in the top level `drammen_rtr`. The top holds five packet buffers on ten `fakeregfile_128x64` SRAMs, a one-cycle input-first allocator with adaptive and escape virtual channels, a 5 × 5 crossbar, the NIC ports and a register port. The links run at 1.0 GHz (FAST) or 625 MHz (COMPAT), chosen per port, and SHIFT is scan shift.

<img src="runs/drammen_rtr_routed.png" width="240" alt="drammen_rtr routed"> <img src="runs/rtr_port_routed.png" width="60" alt="rtr_port routed">

The design is not signed off. Both levels are routed to GDS. The partition's sign-off run ends OPEN, with hold at FF and in SHIFT and a few slew and capacitance misses left, all in `signoff/pending`. The top is routed with one router violation and misses setup and hold after routing, chiefly because its core clock root was estimated 300 ps faster than it routes and because hold cells landed on the PHY outputs (see What is open). The RTL is not frozen yet.

## Targets

Each row names the run behind its figure. Routed figures come from the routed pass (run record Routed pass and first sign-off): the partition's flow at 90f42e7 and the top's at e6c978b, both on the RTL of 9054c5d, with the partition's sign-off run at c088b5c and the top's at 233974e. "Own" marks the project's scripts (`make own-checks` on the final databases and their extracted parasitics). Testbench figures are from the partition's sign-off run.

| target | limit | measured | state |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 3% uncertainty | slack ≥ 0 | partition +40.0 ps (sign-off); top −199.8 ps on `core_clk` paths (flow's final report), −557.8 ps flat on the PHY outputs (own) | open at the top |
| link clock setup at SS, FAST and COMPAT | slack ≥ 0 | partition met in every mode (sign-off); at the top the forwarded outputs miss by up to 584.6 ps | open at the top |
| SHIFT setup | slack ≥ 0 | partition +75.9 ps, top +21.8 ps (flow's final reports) | met |
| hold at SS and FF | slack ≥ 0 | partition −7.8 ps at FF, −49.3 ps in SHIFT at SS (sign-off); top −134.1 ps at SS (flow), −150.8 ps flat (own) | open |
| core_clk insertion and skew | ≤ 600 ps, ≤ 100 ps | 678.6 ps and 269.7 ps across the hierarchy at SS in FAST, 438.3 ps and 193.6 ps at FF (own) | open |
| link clock insertion and skew | ≤ 420 ps, ≤ 80 ps | 405.8 ps and 26.0 ps at SS, 231.3 ps and 27.5 ps at FF (own, routed partition) | met |
| utilization | 58% partition, 52% top | partition 60.37% placed, 65.20% routed; top 52.86% placed, 53.50% routed | open in the partition |
| channels between partitions | ≤ 12 um | 4.248 um | met |
| SLVT share | ≤ 25% | 4.51% partition, 10.41% top, 6.48% in all (own) | met |
| static IR per rail | 1.0% partition, 2.0% top | partition 0.23% (sign-off); top 2.48% at `u_inbuf_2.u_sram_hi` (sign-off) | open at the top |
| head latency, FAST | ≤ 28 ns | 21.799 ns | met on RTL and netlists |
| head latency, COMPAT | ≤ 35 ns | 26.406 ns | met on RTL and netlists |
| sustained injection | 1.0 flit per cycle | 1.000 | met |
| rate switch, no phase under 500 ps, no flit lost | RTL and netlist | passes on RTL and on the synthesized and final netlists of both levels (gatesim) | met |
| cells | 22,000 partition, 17,000 top, 105,000 total | synthesis 16,923 and 33,521; routed 19,351 and 38,841, 116,245 in all | estimates, see below |
| mutants caught | 85% of 30, 70% of 20 control | partition 26 of 30 and 19 of 20; top 25 of 30 and 20 of 20 | open at the top |
| coverage of lines and branches | ≥ 90% | partition 97.2% and 94.9%; top passes (sign-off) | met on RTL |
| scan shift through every chain | every chain | 20 chains pass on the final netlists (own) | met |
| four-state reset check | no control output unknown | passes on the final netlists, 612 samples (own) | met |
| flat timing | slack ≥ 0 | setup −557.8 ps FAST SS, −215.8 ps COMPAT SS, +21.8 ps SHIFT SS; hold −150.8 ps SS, −125.8 ps FF (own) | open |

The partition reaches its cell estimate only with the back end's repair and clock buffers. At synthesis it has 16,923 cells with the crossing FIFO at its largest accepted depth (15), since the CRC's zero padding now folds away. The top is about twice its estimate, mostly in the five input buffers and the enable muxes of small register groups. Nothing was padded or cut.

## What is open

By class, from the sign-off runs and own checks above.

- **Top clock tree.** The core clock mux at the root drives an 18 to 23 fF wire to the first register buffer, 263 to 333 ps at SS on routed parasitics against the tree builder's 64 to 78 ps. The top's registers then arrive about 300 ps after the partitions' (setup skew 339 ps), which sets the worst `core_clk` setup (−199.8 ps) and hold (−134.1 ps into `in_data`). Moving the mux to its registers did not help, because the root buffer stays where the builder puts it.
- **PHY outputs at the top.** Hold repair at FF put HB4 delay cells on some `phytx` nets, which then drive the port load with a 1.06 ns slew (setup −584.6 ps). The top reads hold on these outputs pessimistically through the views.
- **Repair after global routing** stalls at the top (`repair_design` did not finish its first pass in 12 minutes), so the top has none, and sign-off finds 984 slew and 83 capacitance misses there.
- **Partition hold and slew.** Hold at FF (−7.8 ps), SHIFT hold from `scan_in` into gated FIFO rows (−49.3 ps at SS), 20 slew pins and one capacitance pin. An ECO on the routed database is scripted outside the make flow and has not finished a session.
- **Static IR at the top**: 2.48% at an SRAM against 2.0%. The sign-off configuration still feeds the top from its M9 supply pins, not from the bump array of the integration notes.
- **Routing at the top**: one M2 spacing violation left after the router's 64 iterations, in the crowded strip along the SRAMs' pins.
- **Structure at the top**: the ignored `nic_inj_side` bits and the constant `nic_ej_side` bits, which the interface gives as ignored and 0, are not yet listed as allowed.
- **Utilization** in the partition is 65% routed against 58%, from hold and clock buffers.
- **Mutants at the top**: 25 of 30. Survivors 4, 5, 22 and 24 are argued equivalent in the directed testbench record, and 17 needs a restart time for the transmit clock that the interface does not give.
- **RTL freeze.** Not declared. The top's `core_clk` paths must be judged on a corrected clock tree before the RTL is frozen, and the interface leaves open a rate rewritten during an unfinished switch. Coverage joins CI at the freeze.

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
