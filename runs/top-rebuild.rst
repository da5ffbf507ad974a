Top rebuilt against the final partition
=======================================

The top was rebuilt with a plain ``make final-top`` against the partition's own folder (flow a6b0fae, signed off), so that its views are the final partition's and not the copies of dc49a7f. The RTL is that of 9054c5d. The rebuild carries three fixes from the sign-off run of the previous top (run record Closure pass: ECO route check, PHY port buffers, clock balance and top grid) and one change of the ECO stage.

Changes
-------

PHY buffer supplies
  The placement script joins the supplies before it marks the 648 PHY port buffers dont_touch, since ``global_connect`` skips dont_touch instances. On the previous top their 1,296 supply pins were on no net, so sign-off's grid check failed and its IR check could not run.

Tie cells
  One TIELO drove 15 crossbar inputs with an 839 ps slew at SS, which no repair splits. ``repair_tie_fanout`` now gives every load of a low tie cell its own (33 cells). The high tie cells drive the SRAMs' write masks along each pin edge and stay shared.

Router markers into the ECO
  The nets of the router's last markers are routed again with the ECO's first route. On this top that is ``u_inbuf_4.u_sram_hi.rdata[23]``.

ECO at FF only
  The ECO stage of this top repaired hold and slew in FAST and SHIFT at SS and FF, without setup moves. At SS its slew repair added 82 buffers and touched 180 nets. The router routed the resulting 505 nets (those touched, and those whose wires crossed a new cell) with no violation of its own, but the checker found 448 markers against the routed base, nearly all corner spacing and end-of-line keep-outs between the new wires and held ones in the west arm's corner (x 70 to 84 um, y 188 to 223 um) and along the SRAM pin edges. The first round, 180 nets with the markers' places blocked, stood at 72 violations after 17 passes (about 25 minutes) and was stopped. The stage now repairs hold at FF only.

Flow figures
------------

.. list-table:: Top flow, against the partition of a6b0fae
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - 38,000 cells, 53.08%
   * - tree and repair (four mode and corner sessions)
     - setup −34.5 ps at SS (placement parasitics), hold met at SS and FF
   * - global route
     - no overflow; setup −200.2 ps before repair, −60.8 ps after; core_clk 509.0 ps insertion and 174.3 ps skew at SS (global-route parasitics, partition latency from its view)
   * - detailed route
     - 49 passes in 2,622 s on 10 threads; 1 violation left
   * - routed, extracted
     - setup −92.2 ps at SS (FAST); hold −12.2 ps at FF in FAST and −12.8 ps in SHIFT; 231 slew pins at SS; 40,829 cells, 53.64%

The router's last violation is an M4 spacing marker of ``u_inbuf_4.u_sram_hi.rdata[23]`` against the obstruction outside the L at (70.787, 150.384), the same kind as the previous top's at ``rdata[33]`` three microns away. The west arm's high SRAMs sit against the core edge that faces the notch, and the router runs M4 in the 2.16 um margin between that edge and the notch. A routing blockage over the margin would take that track away. It is not built in this pass.

The routed setup is 14 ps worse than on the previous top (−78.3 ps), with the same flow apart from the tie cells. The worst paths are the same class, about 1,100 ps of logic from the allocator's and the input buffers' head registers into the input buffers' slot lists (``u_inbuf_4.head_esc[2]`` to ``u_inbuf_0.slot_next[46]``).

The worst path starts weakly. ``u_inbuf_4.head_esc[2]``, a head register of the input buffer at the south end of the west arm, drives 19.8 fF of routed wire towards ``u_inbuf_0`` at the north end from an SDFHx1 (161 ps clock to output, 254 ps slew), and the inverter after it adds 133 ps::

    0.4246 ^ u_inbuf_4.head_esc[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    0.5859 ^ u_inbuf_4.head_esc[2]$_DFFE_PP_/QN  cap 19.80 fF, slew 0.2542
    0.7191 v _49446_/Y (INVx1_ASAP7_75t_R)       slew 0.1316
    ...
    1.5692 ^ u_inbuf_0.slot_next[46]$_DFFE_PP_/D
    1.4770   data required time
   -0.0922   slack (VIOLATED)

The repair at global route had taken the path from −200.2 ps to −60.8 ps, and the wire is longer routed than the global route gave it. No repair can size the register up. Scan insertion swaps each DFFHQN for the SDFH of the same drive, and ``SDF*`` stays in the list of cells the repairs must not use, so every scan register keeps the drive that synthesis chose (SDFHx2 to SDFHx4 exist in the kit). A trial freed SDFHx1 to SDFHx4 for the setup repair at global route only, on this top's tree database with the committed global-route script otherwise unchanged (run by hand, not built further):

.. list-table:: Setup at SS after the repair at global route
   :header-rows: 1

   * - repair
     - WNS
     - TNS
     - endpoints missing (repair's count)
   * - as built
     - −60.8 ps
     - −12.53 ns
     - 478
   * - scan registers free for sizing
     - −68.9 ps
     - −8.00 ns
     - 334

The freed sizes cut the total by a third but not the worst slack, which the depth of the allocation logic sets.

ECO attempts
------------

.. list-table:: ECO stage of the top on the routed database of this pass
   :header-rows: 1

   * - repair
     - cells added
     - nets routed
     - router violations
     - checker markers added
     - first round
   * - hold at SS and FF, slew at SS, FAST and SHIFT
     - 82 at SS, 5 and 6 at FF
     - 505 (180 touched, 299 over new cells)
     - 0 after 22 passes
     - 448
     - 180 nets, 72 violations after 17 passes, stopped
   * - hold at FF, FAST and SHIFT
     - 5 and 6
     - 73 (23 touched, 50 over new cells)
     - 0
     - 87
     - 27 nets, 19 violations after 10 passes, stopped

Every new marker lies between a rerouted net and a held one. Most are corner spacing and end-of-line keep-outs on M2 to M5 in the west arm's corner, where the crossbar's and the SRAMs' read data nets cross (x 70 to 84 um, y 188 to 223 um), the same place where the detailed route of 0c280cb first stalled. The rounds block each marker's place on its layer for the next route, and there the blocks leave the rerouted nets no legal path, so the router kept 14 violations against its own blockages and 5 between nets. The partition's ECO, with 34 nets in a far less crowded die, converged in two rounds. The top is finished from its routed database in this pass (``make final-top``, whose ECO stage now copies the routed database through).

Sign-off
--------

``signoff run signoff/drammen_rtr.toml --record -j 6`` at 2a7fbc7, on a copy of this build (``-D build=``, the same netlist, DEF and reports as the build at 3fcd775), against the partition's passing run of a6b0fae.

.. list-table::
   :header-rows: 1

   * - check
     - previous top
     - this top
   * - grid
     - FAIL, 1,296 PHY buffer supply pins on no net
     - every item passes; the verdict is FAIL only because the pending row was still listed. With the row removed, ``--only grid`` at 53f0c8d on the same build passes 7 of 7
   * - ir
     - could not run
     - VDD within 2.0%, VSS 2.273% (15.9 mV) at ``u_inbuf_4.u_sram_lo``
   * - slack
     - setup −78.3 ps; hold −12.2 ps (phytx, model), −9.5 ps (SHIFT)
     - setup −92.2 ps on 642 endpoints; hold −12.2 ps (112 phytx outputs, model), −8.4 ps (3 crossbar scan inputs), −12.8 ps at FF and −2.0 ps at TT in SHIFT (``p2t_data`` input registers)
   * - electrical
     - 228 slew pins at SS, worst 0.839 ns (tie cell)
     - 231 at SS, worst 0.538 ns; 11 at TT, 7 at FF
   * - routing
     - 1 marker (``rdata[33]``)
     - 1 marker (``rdata[23]``)
   * - clocks
     - PASS
     - FAIL, core_clk port skew 69.7 ps at SS against 58.8 ps, 4 of 277 port registers, the latest ``u_xbar.out_data[631]`` at 448.9 ps (mean 379.2 ps)
   * - lock, size, structure, design, equiv, bench, placement, rtl, coverage, lvs, crossings, parasitics, corners, gatesim, power, macros, exceptions, constrained, sdc, mutants
     - PASS
     - PASS

Own checks
----------

``make own-checks`` with ``TOP`` on the same build and the partition of a6b0fae, each on the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - PASS, 4 chains of the partition and 20 of the top
   * - four-state check
     - PASS, 612 samples
   * - flat timing
     - FAIL: setup −92.2 ps at SS (FAST and COMPAT); hold −8.4 ps at FF (FAST and COMPAT), −17.5 ps at FF and −0.0 ps at SS in SHIFT
   * - clock tree
     - FAIL: core_clk insertion 458.8 ps, skew 121.3 ps at SS in every mode (``u_inbuf_3.u_sram_hi.u_mem/rclk`` at 337.6 ps to ``u_xbar.out_data[631]`` at 458.8 ps); 79.3 ps at FF
   * - figures
     - PASS: 19,920 and 40,829 cells (120,509 in all), 58.36% and 53.64%, SLVT 4.40% and 11.97%, channels 4.248 um

The figures script first failed on this top with seven channels in the partition row, because it took every instance whose name starts with ``u_port_`` for a partition, and the tie cells that ``repair_tie_fanout`` adds for the partitions' inputs are named after them (``u_port_xn_15``). It now selects the partitions by their master.

At SS the top's free registers span 353.1 to 419.9 ps, the registers behind clock gates 356.4 to 458.8 ps and the SRAM clock pins 337.6 to 372.4 ps, while the partitions' registers sit at 386.7 to 427.2 ps. The tree is balanced on placement parasitics, with clock wires taken at M5's resistance. The arrivals below (late, with the 5% derate, in ps) show that the estimate and the routed tree disagree by branch, not by stage count:

.. list-table:: core_clk arrivals at SS at the top's sinks, balanced tree (placement parasitics) against routed (extracted)
   :header-rows: 1

   * - sinks
     - tree, 3 delay stages a gate (this top)
     - tree, no delay stages (trial)
     - routed (this top)
   * - 3,871 free registers
     - 403 to 482, mean 434
     - 403 to 482, mean 434
     - 371 to 441, mean 405
   * - 128 registers behind the crossbar's gate ``_30466_``
     - 411 to 426, mean 420
     - 411 to 426, mean 420
     - 447 to 482, mean 454
   * - the other four gated branches
     - 378 to 432
     - 412 to 436
     - 374 to 447
   * - 20 SRAM clock pins
     - 386 to 461
     - 386 to 461
     - 354 to 391

The trial took the delay stages off the clock gates (flow 948523f with ``gate_delay_stages`` at 0, run to the tree only). The balance then put equal chains ahead of the gates, 53 stages in 47 chains instead of 78 in 75, and the crossbar branch arrived exactly as before. Routed, the free register tree is 29 ps faster than its estimate and the crossbar's gated branch 34 ps slower, so the skew has to be balanced on parasitics nearer the routed ones (the global route's, or the extracted ones in an ECO of the clock) rather than by the number of stages.

Not done
--------

- The margin routing blockage, scan registers free for sizing, a setup repair on the routed database and a tree balanced on global-route parasitics were not built in this pass.
- ``make signoff`` was not run as one command from an empty build folder.
