Release 1.2, third build
========================

The second build of release 1.2 (run record Release 1.2, second build) signed off the partition, but its link clocks' insertion below the mux read 447.7 ps at FAST and 432.1 ps at COMPAT at SS against 420 ps, and its top stopped in the first marker round after its route passes. This record covers the mends that followed and two runs: the third build, from an empty build folder, and the second build's top, taken on from its route passes to sign-off.

The link clocks' insertion
--------------------------

The latest transmit register of the second build's final partition, ``u_txfifo.rd_position[1]``, took its clock at 443.8 ps at SS without derate (own STA on the final database and its SPEF, fast mode). Its clock path, stage by stage:

.. list-table:: the second build's path at SS (ps)
   :header-rows: 1

   * - stage
     - delay
     - note
   * - ``lnk_fast_clk`` port to ``clkbuf_0_lnk_fast_clk``
     - 43.2 + 47.1
     - the pin sits on the south edge at y = 0, the root buffer (BUFx4f after the trim) at y = 99.4 um
   * - second root buffer, ICG, OR
     - 15.4 + 18.5 + 32.2
     -
   * - ``u_txclk.u_test_mux.u_ao`` (AO22x2)
     - 89.5
     - 16.3 fF, 134.7 ps of slew at its output
   * - ``clkbuf_regs_1``, ``clkbuf_0_net490_regs``
     - 49.0 + 17.7
     - the first slowed by the mux's slew
   * - branch and leaf
     - 53.7 + 32.6
     -

The mux stood at (24.46, 130.68) um, 30 um north of its OR gate at (26.14, 100.44) um, although the tree stage had moved it amid its sinks at (25.16, 99.92) um before the tree was built. Its output had two loads: the register tree's root at y = 92.07 um and ``clkbuf_0_net490`` at y = 169.56 um, which drove one more buffer and that one nothing. The tree builder had made that branch for the ``tx_clk`` port buffer, which the tree stage then moves onto a leaf net of the register tree; the two buffers stayed behind with about 40 um of wire each way.

The tree stage now removes every buffer that drives nothing and puts the mux beside its OR gate (``flow/rtr_port/cts.tcl``). On the second build's placement, with the placement estimate and the own clock check, the latest transmit register moved as follows:

.. list-table:: latest transmit register at SS, placement estimate (own clock check, ps)
   :header-rows: 1

   * - tree
     - FAST
     - shorter ``tx_clk`` phase at FAST, SS and FF (``txclk_phase.tcl``)
   * - second build
     - 469.4
     - 486.4, 481.5
   * - unloaded buffers removed
     - 437.0
     - 480.8, 480.7
   * - and the mux beside the OR gate
     - 382.1
     - 474.8, 482.2
   * - and a BUFx12f beside each link clock pin
     - not read alone
     - 470.1, 482.3

A buffer beside each link clock pin took 4.9 ps off the rising edge at the first root buffer's output (103.0 to 98.1 ps, ``txclk_phase.tcl``) and cost 4.7 ps more of phase at SS, so it was left out. The faster tree stretches the high phase at SS: the AO22 on a short wire passes the rising edge faster than the falling one, which its 16 fF had balanced. That is for the ECO's trim to mend.

The forwarded clock's trim
--------------------------

The trim now refuses a swap that takes the latest transmit register past 395 ps at SS or FF (420 ps less the 5% late derate), so that it can no longer cost the insertion limit, as its root swaps had on the second build (+5.2 ps at FAST). Its first run on the third build (commit 1cc0c18), aiming at no error at either corner and with the mean transmit clock free to move 30 ps, ended at errors of 4.0 ps at SS and 5.0 ps at FF, shorter phases of 496.0 and 495.0 ps, below the 498.7 ps that SS had reached. The trim step alone was then run on the same routed database with other settings (``flow/lib/eco.tcl`` copied outside the tree, one thread each):

.. list-table:: trim trials on the third build's routed partition (errors in ps, fall minus rise at the tx_clk driver)
   :header-rows: 1

   * - goals SS, FF; mean shift; port driver
     - SS
     - FF
     - mean shift at SS
   * - 0, 0; 30 ps; left
     - 4.0
     - 5.0
     - 15.3
   * - 0, 5 to 7; 30 ps; left
     - 3.2
     - 5.3
     - 29.9
   * - 0, 6; 45 or 60 ps; left
     - 2.1
     - 5.2
     - 30.7
   * - 0, 6; 45 ps; swapped
     - 0.3
     - 4.9
     - 40.5

The last was taken (commit b0e4621): the ECO was stopped during its repairs and run again. Its seven swaps: ``clkbuf_0_lnk_fast_clk`` BUFx12f_L to BUFx2_R, ``u_txclk.u_or`` OR2x2_R to OR2x2_SL, the mux AO22x2_R to AO22x1_SL, ``clkbuf_regs_1`` BUFx12f_L to BUFx12f_R, ``clkbuf_0_net490_regs`` BUFx12f_L to BUFx3_L (through BUFx3_SL), and the ``tx_clk`` driver ``output494`` BUFx2_L to BUFx4f_R. The latest transmit register then stood at 373.3 ps at SS on the trim's nominal timing.

The third build
---------------

A fresh clone of 1cc0c18 at /var/cache, with an empty build folder, ran ``make THREADS=8 SIGNOFF_JOBS=4 signoff`` from 19:52 on 27 December 2026 (UTC). The commits that followed were pulled into the clone while it ran, each before the first stage that reads its files: 1049eea (the top's layer adjustments and hold stage) and 130763e (DRT-1231 in the marker rounds) during the partition's detailed route, and b0e4621 (the trim's settings) after the ECO had been stopped, followed by ``make -j2 THREADS=8 SIGNOFF_JOBS=3 signoff``; every stage that had finished read as unchanged.

The partition took 1 h 38 min from synthesis to its views, with 25 min of detailed route (0 markers after the fourth pass) and 38 min of ECO, whose plain route stopped once on DRT-1231 at ``u_txfifo.storage[3][4]`` SI and was run again with that net unwired.

``make signoff-port`` ends SIGNOFF PASS, 27 passed (1,119 s at 3 jobs):

.. list-table::
   :header-rows: 1

   * - figure
     - third build
     - second build
   * - setup at SS (FAST, COMPAT)
     - +10.1 ps, ``cfg_my_x[2]`` to its register
     - +3.6 ps
   * - hold
     - +5.3 ps at FF in SHIFT
     - +1.6 ps
   * - phytx output setup, hold
     - +54.3 ps at SS, +26.8 ps at FF
     - +25.7 ps, +27.1 ps
   * - SHIFT setup
     - +116.9 ps, ``u_txclk.en_fast`` to its clock gate
     - +113.4 ps
   * - IR, VDD and VSS
     - 0.22%, 0.22%
     - 0.22%, 0.21%
   * - cells, utilization
     - 20,084, 60.15%
     - 20,102, 60.19%
   * - mutants
     - 27 of 30, 19 of 20 control
     - 27 of 30

The own clock check on the final partition alone gives link insertion below the mux of 381.9 ps at FAST and 370.3 ps at COMPAT at SS, skew 56.8 ps, and 211.7 and 212.3 ps at FF; the latest register is ``u_txfifo.rd_position[1]`` at SS. Its ten mux control registers stand at 433.3 ps at SS, where the tree builder balanced them against the slower tree. ``make txclk-phase`` gives shorter FAST phases of 499.9 ps at SS (the high phase) and 494.1 ps at FF (the low phase). ``make scan-shift-port`` with the mended reader (below) passes its 4 chains.

The third build's top
---------------------

The top took the new partition's views from 21:31 and reached its global-route hold stage at 22:15 on 8 threads: placement 5 min, tree 12 min, its repairs 22 min, global route 8 min. The global route kept 45% of M2 and 35% of M3 free (commit 1049eea) and ended with no overflow on any layer; its repair left setup at +11.9 ps at SS with no negative slack (the second build: −14.1 ps, TNS −0.98 ns).

The hold stage did not pass. The fast session's incremental route stopped on GRT-0183 (``Net net416: heap underflow during 3D maze routing``), and its full reroute read −21.1 ps of hold at FF and stopped the stage (the reroute session repairs nothing). With the again sessions (commits 30bca83, d4f58bf, 586574a) the shift session's incremental route stopped on GRT-0183 too (``_13937_``), and its reroute read −15.0 ps; again_fast and again_shift then repaired hold at FF to +14.9 and +15.0 ps. The hold guard, fast mode at SS, then found three hold cells on the worst 100 setup paths, 349.7 ps in all (``hold8809`` HB4xp67 on the path to ``u_alloc.out_free[3]``, 123.0 ps; ``hold8838`` to ``u_inbuf_4.slot_poison[3]``, 106.3 ps; ``hold11125`` to ``u_inbuf_2.head_min[21]``, 120.4 ps), and stopped the stage at 22:49. Both nets that GRT-0183 named are plain signal nets of two pins without a non-default rule. The full reroutes move the wires under repairs that the earlier sessions chose on other wires, and the setup slacks from which the repair keeps its cells off critical nets are those of the earlier wires. Not mended yet; the build stands there.

The first pass of the detailed route was run apart on the hold stage's last database (``5_1_hold_again_shift.odb``, one session, 8 threads, ``-droute_end_iter 1``, not a stage): 18,985 markers after it, against 25,106 on the second build, in 12 min 13 s and 1 h 31 min of CPU time (the second build: 19 min 33 s on 13 threads, 3 h 30 min of CPU), and 5,629 after the second pass, against 9,332, in 19 min 32 s. The placement under it is not the second build's (other partition views, other hold repairs), so the layer adjustments are not shown alone to have made the difference.

The second build's top, taken on to sign-off
--------------------------------------------

The second build's clone (/var/cache, commit 2f71089, its partition signed off and its top through its 24 route passes, run record Release 1.2, second build) was kept as it was, and only the route stage's files were brought up to date: ``flow/drammen_rtr/route.tcl``, ``flow/lib/marker_reroute.tcl``, ``flow/lib/eco_plain_route.tcl``, ``mk/top.mk`` and ``mk/flow.mk`` of 130763e. The passes' database that the second build had written after its 24th pass (6 markers) and its last marker report were put in place as the new checkpoint (``5_2_passes.*``) under the route stage's new key, computed as the stage macro computes it; this is the one step done by hand, since those files' passes are the same code. Then ``make -o signoff-port -o eco-port THREADS=7 SIGNOFF_JOBS=4 signoff-top signoff-own`` ran from 19:49.

The route resumed after its passes. Its first marker round stopped on DRT-1231 three times, at ``u_xbar.out_data[600]`` SE (net7781) before the handling existed, then again at the same pin and at a pin of ``cfg_hold_alloc[2]``; each stop added the net to the round and ran the stage again. The round routed seven nets again (``_15358_``, ``cfg_hold_alloc[2]``, ``net4294``, ``net4324``, ``net4398``, ``net4514``, ``net7781``): 425 markers after its first pass, 14, 9 and then none (21:26). The stage took 67 min.

The ECO then repaired as the flow defines it: fast mode at FF added 40 hold cells (hold −5.5 ps before), fast at SS resized or moved 151 cells (setup −70.8 ps before), shift at SS added 87 cells. Its plain route stopped once on DRT-1231 at ``u_xbar.out_data[600]`` SE again and ended with no marker and no open net; the slew round found two pins over their limit on extraction (``wire4979/A`` 367.0 ps, ``wire5211/A`` 332.9 ps, against 320 ps), repaired them with five cells and routed again, and ended with none. The ECO took 1 h 45 min, most of it in its two plain routes. The finished top has 46,390 cells at 54.72%.

``signoff run`` on it (1,745 s before its last check):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - open: setup −44.9 ps at SS in FAST and COMPAT on 78 of 10,802 endpoints (TNS −1.18 ns), ``u_alloc.ej_ready`` to ``u_inbuf_2.queue_head[13]``; phytx output setup −13.6 ps at SS in FAST on 148 of 512 endpoints (TNS −1.00 ns), ``u_port_yn/phytx_data[43]`` to ``phytx_yn_data[43]``; hold +5.9 ps at FF (``u_nic.inj_data[54]`` to an SRAM write-data pin), +29.1 ps at SS
   * - register port
     - ``reg_rdata[4]`` 198.3 ps at SS (slack +101.7 ps against 300 ps), ``reg_ack`` 935.4 ps at SS (+64.6 ps against 1,000 ps) and 408.0 ps at FF (+8.0 ps against 400 ps), in every mode
   * - clocks
     - fail: slew 103.4 ps at TT against 60 ps at ``u_xbar.out_data[595]`` CLK, one pin
   * - routing, electrical
     - clean; each fails only on its row in ``signoff/pending``, which had nothing left under it
   * - ir, gatesim, mutants, lvs, equiv, crossings, bench, power, grid, macros, sdc, exceptions
     - pass

In the phytx path the partition model gives 892.9 ps from ``lnk_fast_clk`` to ``phytx_data[43]`` and 352.8 ps to ``tx_clk``, and the budget at the top's pins is 400 ps before the forwarded edge. The clock pin with the slew is a five-sink leaf of a crossbar clock gate at (64.3, 190.4) um, in the inner corner, driven from (42.5, 176.3) um.

The own checks on that top (``make signoff-own``, with the partition's SS view SPEF and the top's final SPEF):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - failed at first on both levels with four structural problems, ``u_rxfifo`` and ``u_txfifo`` ``wr_ready`` and ``rd_ready`` (DFFASRHQNx1), "neither a scan flop nor excluded": synthesis lists the crossing FIFOs' out-of-reset flags as ``flag`` exclusions since the reset repair of release 1.2's first build, and the check's reader took every kind but ``sync`` as a module path. With the reader mended (it now also stops on a line it cannot read, seen on a bad exclusion file), 4 chains of the partition and 20 of the top pass
   * - four-state reset (xcheck)
     - pass, 612 samples
   * - flat timing
     - setup −44.9 ps at SS in FAST and COMPAT; hold +5.9 ps at FF in FAST and COMPAT, +0.9 ps at FF and +23.5 ps at SS in SHIFT
   * - clock tree
     - core_clk across the hierarchy 503.8 ps and 103.0 ps at SS in FAST and COMPAT, 621.7 ps and 115.3 ps in SHIFT; link clocks 447.7 and 432.1 ps (that build's partition)
   * - model insertion
     - pass, −3.8 to −2.4 ps at SS, −0.5 to +0.3 ps at FF
   * - figures
     - pass
   * - ir-top
     - pass, VDD 0.91%, VSS 0.65% with each SRAM at 1.5 mW
