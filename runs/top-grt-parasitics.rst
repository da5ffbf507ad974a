Top on global-route parasitics
==============================

The top was built again against the signed-off partition of a6b0fae, with one RTL change and five flow changes, each read from the sign-off run of the previous top (run record Top rebuilt against the final partition). The trials were judged after the tree, its repair and the repair at global route, and only then routed.

RTL change: slot links off the grant
------------------------------------

The previous top's setup report at SS had 320 of its 642 failing endpoints on the input buffers' slot pointers (``u_inbuf_N.slot_next``, worst −92.2 ps, TNS −16.06 ns of −24.41 ns). Each ran through the allocator's grant into the link enable, ``link = push & push_qvalid & !(push_pop & push_single)``: a head pushed behind a tail that is popped as its queue's only packet was not linked. That slot has left its queue, and its pointer is written again when the next packet is linked behind it, before it can be read as a head's successor, so the extra link is never seen. The enable is now ``push & push_qvalid`` (02a9d1d), and the grant no longer reaches the 64 pointer bits of each buffer.

Sign-off's function checks on the changed RTL, ``signoff run signoff/drammen_rtr.toml --only lock,design,bench,coverage,mutants -j 4``: 5 passed (bench 21 of 21 items, coverage 3 of 3, mutants 2 of 2).

Flow changes
------------

Margin keep-outs (e8beb58)
  The router's last marker on the previous top lay in the 2.16 um strip between the west arm's east core edge and the notch. ``pdn.tcl`` now places routing obstructions over that strip on M2, M3, M5 and M7 (the notch pins there are M4 and M6 stubs, reached straight across it) and on M2 to M7 over the strip above the notch, where no pin sits. They are written after the grid, so no strap is cut.

Tree balanced on global-route parasitics (e8beb58, c199be1)
  On placement parasitics the previous tree's free registers came out 29 ps earlier routed than balanced and the gated crossbar branch 34 ps later. ``cts.tcl`` now routes globally before the balance and reads arrivals on global-route parasitics.

Hold repaired on the same parasitics (bfa7b37)
  Each mode and corner of the repair after the tree now sees global-route parasitics, written out as SPEF and read back over placement parasitics, so that the nets the repair changes get placement parasitics. With the global route live instead, the resizer rerouted the nets of each hold cell at once, and both SHIFT repairs ran past 30 minutes and were stopped.

Scan registers sizable (da8217e)
  The worst path of the previous top started at an SDFHx1 driving 19.8 fF of routed wire (161 ps clock to output). Scan insertion swaps each DFFHQN for the SDFH of the same drive, and ``SDF*`` stays dont-use, so no repair could size it. The repairs after the tree and at global route may now size SDFH cells.

Tree trials
-----------

The balance only adds delay, so the sink that is latest on its parasitics sets the target. Each trial below ran the tree stage from the same placement; the figures are those of the stage's own report (SS, global-route parasitics, SRAM clock pins included).

.. list-table:: Tree stage on global-route parasitics
   :header-rows: 1

   * - clock gates
     - balance target
     - insertion
     - skew
     - latest sink
   * - three fixed buffers ahead of each gate (as on the previous top)
     - 506.3 ps
     - 486.7 ps
     - 170.1 ps
     - ``u_xbar.out_data[93]``
   * - on their leaves, no fixed buffers (taken)
     - 492.9 ps
     - 491.4 ps
     - 170.3 ps
     - ``u_xbar.out_data[81]``
   * - fed three levels up, onto the root mux's net
     - 594.0 ps
     - not measured
     -
     -
   * - fed two levels up
     - 515.8 ps
     - 494.5 ps
     - 181.9 ps
     - ``u_xbar.out_data[425]``

The gates sit on a tree of their own, three buffers below the root mux. Fed higher, they gained balance chains above and below (five buffers on the crossbar branch of ``_59024_``), which put the branch back where it was. Arrivals at SS alone on the taken tree, with global-route parasitics (a script run by hand on ``4_1_tree.odb``): free registers 428.1 to 477.3 ps, crossbar registers 439.5 to 486.9 ps, SRAM clock pins 394.7 to 432.9 ps.

Repair figures
--------------

Two builds ran side by side from the same tree: one without and one with sizable scan registers. Both had no overflow at global route.

.. list-table:: Setup at SS (global-route parasitics)
   :header-rows: 1

   * - build
     - after the tree's repair (FAST, SS)
     - global route, before repair
     - after repair
     - core_clk at global route
   * - previous top (placement parasitics in the repair)
     - −34.5 ps (placement parasitics)
     - −200.2 ps
     - −60.8 ps, TNS −12.53 ns
     - 509.0 ps, 174.3 ps
   * - scan registers fixed
     - −19.1 ps, TNS −0.08 ns
     - −56.5 ps
     - −9.5 ps, TNS −0.01 ns
     - 516.3 ps, 159.8 ps
   * - scan registers sizable (routed)
     - −14.0 ps, TNS −0.07 ns
     - −49.5 ps
     - +0.4 ps, TNS 0
     - 533.3 ps, 170.1 ps

The two detailed routes did not fit in memory side by side (23.7 and 21.7 GB of 47 GB), so the build with fixed scan registers was stopped at 20% of its first pass, and the build with sizable scan registers was routed alone on 7 threads.

First detailed route: keep-outs over the notch pins
----------------------------------------------------

The detailed route of the build with sizable scan registers (7 threads) went 23,666, 6,676, 6,084, 1,141, 593, 449, 415, 362, 352, 350, 342 and 342 violations in its first 12 passes, about 3 minutes a pass from the sixth, and was stopped. In the report of the 12th pass, 300 of the 342 markers are on M4, 272 are shorts, and all lie at x 60 to 80 um along the whole height of the notch edge: the notch pins (``core_clk``, NIC and register ports) are M4 and M6 stubs in the margin strip, and with M3 and M5 kept out of it the router had no via onto them. The keep-out beside the notch was removed (``pdn.tcl``); the one above the notch, where no pin sits, stays. The strip beside the notch is open to the router again, as on the previous top, so its marker there may recur.

The build was started again from the grid stage with that change, on 14 threads.

Routed build
------------

``make final-top THREADS=14 TOP=<folder>``, grid stage at 2dba8bf and placement to finish at 1cbb71f (the same flow, with the keep-out above the notch only), against the partition of a6b0fae. Synthesis and floorplan were kept from the trial build in the same folder, since their inputs had not changed (RTL of 02a9d1d). The layout picture is ``runs/drammen_rtr_routed_grt.png``.

.. list-table:: Top flow of this build
   :header-rows: 1

   * - stage
     - figure
   * - tree (own report, SS and FF loaded)
     - balance target 469.6 ps (partitions 430.8 ps), 79 chains of 82 BUFx4; 468.7 ps insertion at SS
   * - tree's repair, FAST at SS
     - setup −90.6 ps before, −8.4 ps after (TNS −25.9 ps); hold met at SS and FF in FAST and SHIFT apart from the PHY outputs (−12.4 ps at FF through the partition's model, not repaired)
   * - global route
     - no overflow; setup −55.7 ps before repair, −10.5 ps after (TNS −13.3 ps); core_clk 475.4 ps insertion and 130.1 ps skew at SS (global-route parasitics, partition latency from its view)
   * - detailed route
     - 64 passes (the cap) in 2,998 s on 14 threads; 1 violation left
   * - routed, extracted (final reports)
     - 40,715 cells, 53.62%

.. list-table:: Routed and extracted, flow's final reports (ps)
   :header-rows: 1

   * - figure
     - signed-off build (3fcd775)
     - this build
   * - setup at SS, FAST and COMPAT
     - −92.2 (TNS −24,410)
     - −37.9 (TNS −884)
   * - hold at SS, FAST / SHIFT
     - +19.3 / +10.9
     - +12.2 / +3.5
   * - hold at FF, FAST / COMPAT / SHIFT
     - −12.2 / −11.9 / −12.8
     - −12.2 / −11.9 / +1.9
   * - core_clk insertion and skew at SS (final report)
     - 500.8, 188.0
     - 452.2, 143.0
   * - core_clk insertion and skew at FF (final report)
     - 298.3, 118.4
     - 293.2, 103.8

The worst setup path now ends at a head register, ``u_nic.ej_count[0]`` to ``u_inbuf_4.head_min[11]``, through the allocator's grant, which the RTL change does not touch. The hold misses at FF in FAST and COMPAT are the PHY outputs read through the partition's model, as on the signed-off build. The router's last violation is the same kind as before, an M4 spacing marker of ``u_inbuf_2.u_sram_hi.rdata[51]`` against the obstruction outside the L at (70.787, 162.048), in the margin beside the notch that stays open.

The final reports' skew figures take the partition's sinks from its model and are not the own clock check; the own checks and sign-off on this build are below.

Sign-off and own checks
-----------------------

``signoff run signoff/drammen_rtr.toml --record -j 12`` with ``-D build=`` naming this build's folder, started at 1d6795e (the flow of 1cbb71f; the later commits change only documents and records), against the partition's report of a6b0fae: SIGNOFF FAIL, 23 checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - previous top (3fcd775)
     - this top
   * - slack
     - setup −92.2 ps on 642 endpoints; hold −12.2 ps (112 phytx outputs, model), −8.4 ps (3 crossbar scan inputs), −12.8 ps at FF in SHIFT
     - setup −37.9 ps on 123 of 10,808 endpoints (TNS −0.884 ns), ``u_nic.ej_count[0]`` to ``u_inbuf_4.head_esc[8]``; hold −12.2 ps at FF on 112 phytx outputs (model) and nothing else
   * - electrical
     - 231 slew pins at SS, worst 0.538 ns
     - 16 at SS, 8 at TT, 7 at FF, worst 0.528 ns at the scan enable pins of ``in_data[300]`` and ``in_data[301]``
   * - clocks
     - FAIL, port skew 69.7 ps against 58.8 ps
     - every item passes; FAIL only on the pending row, which is now removed
   * - ir
     - VSS 2.273%
     - VSS 2.279% (16 mV) at ``u_inbuf_4.u_sram_lo``, VDD within 2.0%
   * - routing
     - 1 marker (``rdata[23]``)
     - 1 marker, M4 metal spacing (``u_inbuf_2.u_sram_hi.rdata[51]``)
   * - levels
     - PASS
     - FAIL: the partition's passing report predates the change of ``rtl/rtr_inbuf.sv``, a file of the top only, which sign-off counts among the partition's inputs
   * - drc, lvs, grid, equiv, design, bench, coverage, mutants, gatesim, placement, power, macros, parasitics, corners, crossings, rtl, size, structure, exceptions, constrained, sdc, goals
     - PASS
     - PASS

The partition's sign-off, run again at 62f0fcc with ``--record -j 14`` on its unchanged routed database of a6b0fae, ends SIGNOFF PASS (27 checks passed), and ``--only levels`` on the top then passes (1 of 1).

Own checks on this build with the partition of a6b0fae, on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - previous top
     - this top
   * - flat timing
     - FAIL: setup −92.2 ps at SS; hold −8.4 ps at FF, −17.5 ps at FF in SHIFT
     - FAIL: setup −37.9 ps at SS in FAST and COMPAT; hold −1.4 ps at SS in SHIFT; hold at FF met (+1.8 ps in FAST and COMPAT, phytx included, +2.8 ps in SHIFT)
   * - clock tree
     - FAIL: 121.3 ps skew at SS, 79.3 ps at FF
     - PASS: core_clk 428.0 ps insertion and 87.2 ps skew across the hierarchy at SS (from an SRAM clock pin at 340.8 ps to a partition register at 428.0 ps), 275.2 ps and 73.2 ps at FF; 550.1 ps and 85.3 ps on the core tree in SHIFT at SS
   * - figures
     - PASS: 40,829 top cells, 53.64%, SLVT 11.97%
     - PASS: 40,715 top cells, 53.62%, SLVT 10.73%, channels 4.248 um
   * - scan shift (top)
     - PASS, 20 chains
     - PASS, 20 chains
   * - four-state check
     - PASS, 612 samples
     - PASS, 612 samples
