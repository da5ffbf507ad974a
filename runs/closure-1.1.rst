Closure work toward release 1.1
===============================

The changes below follow the misses of release 1.0 (run records Release 1.0 and Top ECO on the routed database), in the order in which each moves the next one's figures. Each section names the runs behind its figures. The top has not been rebuilt through routing with them, so none of the top's sign-off misses is closed here.

Top IR with the SRAMs at their own power
----------------------------------------

The locked SRAM power adder of the top is now 0.0, so that each SRAM would be taken at its Liberty power alone. Sign-off's IR check does not accept that value. ``signoff run signoff/drammen_rtr.toml --only ir`` on the post-ECO top of 0440cbc ends::

    OPEN  ir           0 of 1 items passed, 256 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

No value that the check accepts takes each SRAM at the 1.5 mW of the specification: it adds the figure to the Liberty power (4.81 mW on the workload). The row ``drammen_rtr:ir`` is therefore a tool row, and ``make ir-top`` (``scripts/ir_top.py`` and ``scripts/ir_top.tcl``, part of ``make own-checks``) stands in. It solves the top's grid with OpenROAD's PDNSim from the bump table of the sign-off configuration, each point a 2 um square on M9 that must lie on an M9 wire of its net, with each SRAM at exactly 1.5 mW, each partition at the power of its own sign-off run and the top's cells at OpenSTA's power for an input activity of 0.1 at TT. The repository keeps no workload trace, so the top's cells are taken at that stated default; it gives them 27.9 mW against the 11.4 mW of sign-off's workload, so the figure errs high.

On the post-ECO top of 0440cbc (5 min 25 s, 4.5 GB)::

    IR TOP PASS: VDD 8.08 mV (1.15%) at wire4061 (65.93, 324.27), VSS 6.16 mV (0.88%) at _58565_ (22.00, 237.06), limit 14.0 mV

.. list-table::
   :header-rows: 1

   * - item
     - VDD
     - VSS
   * - worst drop
     - 8.08 mV (1.15%) at the row ends west of ``u_port_xn``
     - 6.16 mV (0.88%)
   * - worst SRAM
     - 3.99 mV, ``u_inbuf_1.u_sram_hi``
     - 3.75 mV, ``u_inbuf_4.u_sram_lo``
   * - worst partition supply pin
     - 1.30 mV, ``u_port_yp``
     - 1.42 mV, ``u_port_yn``

The total is 67.98 mW: 27.85 mW of cells, 15 mW of SRAMs and 25.12 mW of partitions. The VDD worst is local: the row ends beside the west edge of ``u_port_xn`` have no via to the M5 strap at x = 67.39 um and reach M5 through about 4 um of rail. The layer resistances are the flow's (8.4 and 8.9 milliohm a square on M8 and M9), which sign-off's help gives as 0.01; the difference was not measured. The bad input ``tests/cases/ir_top_one_feed.sed`` feeds each net from its first bump only, and ``make ir-top-case`` passes on it (``IR TOP FAIL: VDD 247.73 mV (35.39%)``).

Repeatability of the partition
------------------------------

A second build of the partition on this machine (``make final-port THREADS=9``, commit 4b0fdd2, whose partition stage keys equal those of the release build) was compared stage by stage with the release build (3c49b33, 9 threads). Every stage key was the same. The databases were identical up to global placement and differed from scan stitching on:

.. list-table::
   :header-rows: 1

   * - database
     - release build (md5, first 12)
     - second build
   * - ``1_floorplan.odb``
     - d11eed81c6f4
     - d11eed81c6f4
   * - ``2_pdn.odb``
     - 45b3f3f61f01
     - 45b3f3f61f01
   * - ``3_1_global.odb``
     - 1b58adc2410f
     - 1b58adc2410f
   * - ``3_2_scan.odb``
     - 4f4afac8b448
     - 8c00e62e154d
   * - ``6_final.def``
     - 6a830ff7209f
     - dcac9f646059

The scan stitcher sorted the flops of each chain with ``lsort -unique`` on OpenDB handles, whose text is an address, and broke ties of the serpentine order by that list's order. The chain order, and everything placed after it, therefore changed from run to run. The flops are now sorted by name, and serpentine ties go by position and then by name (ebe8dc0). Two placement stages from the same ``2_pdn.odb`` at 3 threads then gave the same databases (``3_2_scan.odb`` 3ae8d4c025fc, ``3_place.odb`` d253ad43964a). The top uses the same stitcher.

Two builds of the partition at 2e0cf8e (which has this fix), each a fresh clone with an empty build folder running ``make abstract-port THREADS=6`` side by side on this machine (00:29 to 01:42 and 00:37 to 01:50), gave the same databases at every stage, the same DEF and the same views:

.. list-table::
   :header-rows: 1

   * - file
     - first build (md5, first 12)
     - second build
   * - ``3_2_scan.odb``
     - 3ae8d4c025fc
     - 3ae8d4c025fc
   * - ``3_place.odb``
     - d253ad43964a
     - d253ad43964a
   * - ``4_cts.odb``
     - 11e73f91c368
     - 11e73f91c368
   * - ``5_route.odb``
     - d0cda79b2590
     - d0cda79b2590
   * - ``6_final.def``
     - 2979928a8f1b
     - 2979928a8f1b
   * - ``6_final.odb``
     - d90567f05a83
     - d90567f05a83
   * - ``6_final.v``
     - 867e34768a2f
     - 867e34768a2f
   * - ``views/rtr_port.lef``
     - efa78687d598
     - efa78687d598
   * - ``views/rtr_port_SS.lib``
     - 95b6b3f64711
     - 95b6b3f64711

Three files differ in bytes only: the SPEF views in their ``*DATE`` line, the GDS in the date fields of its library and structure headers (every other record is equal), and the global-route databases ``5_1_grt_*.odb`` (22,495,302 against 22,495,282 bytes), whose timing figures in the logs are equal and whose detailed route gives the same database. What differs in the global-route databases was not looked into. The detailed route took 3,245 s at 6 threads with the other build running beside it, and the partition's ECO stage repaired nothing in either build (``eco check 1: 0 markers added by the route``). Whether a build on another machine of this kind gives the same DEF was not checked.

This also accounts for the difference between the release build's partition and the earlier one of the same flow (output hold +0.3 ps against +3.2 ps at FF, setup +17.2 ps against +17.8 ps): the two had different scan orders from the scan stage on. ``3_3_timing.odb`` equals ``3_2_scan.odb`` byte for byte in every build, so the incremental timing-driven placement changes nothing; this was not looked into.

Transmit clock phases
---------------------

``make txclk-phase`` (``scripts/txclk_phase.tcl``) reads the routed partition with its extracted parasitics at SS and FF, drives the link clock pin with an ideal edge as the timed simulation does, takes both derates as 1.0 and prints the rise and fall arrival of every stage from the pin to the driver of ``tx_clk``. On the release build it gives the timed simulation's low phase at SS exactly:

.. list-table:: Release build, FAST
   :header-rows: 1

   * - stage
     - fall minus rise at SS (ps)
     - at FF (ps)
   * - pin to root buffer input
     - −3.9
     - −0.7
   * - two root buffers (BUFx12f)
     - +6.4
     - +4.5
   * - clock gate (ICGx1)
     - −0.3
     - −0.3
   * - OR2x2
     - +3.7
     - +1.6
   * - mux (AO22x2)
     - −3.4
     - +1.8
   * - three tree buffers (BUFx12f)
     - +3.7
     - +3.2
   * - port buffer (BUFx2)
     - +0.8
     - +2.0
   * - at ``tx_clk``
     - +6.5 (low phase 493.5 ps)
     - +11.8 (low phase 488.2 ps)

The floor of 500 ps applies to both phases, and the testbench checks each at 499.9 ps, so it holds only if rise and fall arrive within 0.1 ps of each other at both corners. Three attempts were made:

1. Cells chosen for equal rise and fall at their loads. Every cell on the path was swapped in place for each size and threshold of its kind, two rounds, keeping the swap that lowered the larger of the two corners' errors, on the routed partition with its parasitics. The best found was −7.3 ps at SS and +7.2 ps at FF: a swap that moves one corner toward zero moves the other away, because the spread between SS and FF comes from every stage at once. Worse than as built at SS; not taken.
2. Inverter pairs in place of buffers, matched stage by stage. The buffers of the path (five after the change below) were replaced by INVx3 and INVx8 of the buffer's threshold, on the release build's tree with placement parasitics: +5.5 and +16.3 ps against +8.7 and +17.8 ps as built on the same parasitics. A small gain, since a buffer is itself such a pair.
3. The same pairs, each inverter sized for equal rise and fall at SS and FF. In the tree stage the error came to 3.1 ps (placement parasitics), but the shared stages' delay changed with the sizes, the transmit registers below them moved by up to 100 ps against their neighbours, and the global route of that partition read transmit setup at SS of −117.5 ps (``u_txfifo.rd_position[2]`` to ``u_tx.pair[108]``). Holding each stage's arrival within 2 ps of its buffer's while sizing left 4.6 ps of error with 137.8 ps of summed arrival shift after two rounds. Not taken.

The path therefore stays as built, and the timed_sim row stays with the release build's 493.5 ps at SS and 489.6 ps at FF. What limits it is that every stage has its own rise-to-fall ratio, which differs between SS and FF, while the floor allows no difference at all.

Restart edge
^^^^^^^^^^^^

The interface now counts the first ``tx_clk`` edge after ``lnk_rst_n`` at the transmit reset synchronizer (the eighth link clock rise there), and gives how that maps to the pins with the clock's lag behind the reset (388.9 ps at SS and 226.1 ps at FF for the fast link clock in the release build). The timed simulation reads the lag from STA per corner, and the testbench's restart check counts with it (0 on RTL). In ``make timed-sim TIMED_TESTS=restart`` on the release partition, the FAST ports restart with rise 7 at the pins and rise 8 at the synchronizer and the COMPAT ports with 8 and 8, at both corners, and the check passes (1,661 s). The check was seen to fail on RTL with a forced lag of 0.389 ns (``rise 8 ... at the pins, not 7``).

Bad inputs of the timed simulation
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make timed-sim-case`` runs two cases in ``restart`` at SS and passes only when both fail as they must (920 s):

- ``timed_sim_mux_enable`` (an AND for the fast clock gate) must give a phase shorter than the routed netlist's: ``TIMED SHORTER SS restart tx_clk xn: 0.4909 ns against 0.4935 ns``. Its margin is small.
- ``timed_sim_fast_gate_open`` holds the fast clock gate open, so both link clocks reach the OR at COMPAT, and must give a phase under 300 ps: ``TIMED RUNT SS restart tx_clk xn: 0.0971 ns, under 0.3 ns``.

A case with both handshake inputs of the mux tied low was tried first in ``rate_switch`` (2,389 s). It gave a 297.1 ps phase at its single slow-to-fast switch, and how short that phase is depends on how the two clocks line up at that switch, so it was not kept.

Allocation path
---------------

Release 1.0's top fails setup at SS by −16.4 ps on 35 endpoints (TNS −0.17 ns). STA on its final database in FAST at SS classes them as follows:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - path
   * - head and queue registers of the input buffers (``queue_head``, ``head_min``, ``head_esc``, ``head_cont``)
     - 30
     - reached 246 to 307 ps after the output arbiter's grant, through the pop logic, the enable mux and the reset gate
   * - ``u_alloc.out_free``
     - 5
     - the offer to ``u_inbuf_4`` (1,040 ps), ``tail_first`` back at 1,325 ps, the register 180 to 193 ps later

The worst path starts at ``u_regs.cfg_hold[1]``, which reaches the allocator 121 ps after its clock pin, across the die from the register-port notch. Two RTL changes were made (0ed6b6a, and 1b9d426 for Icarus):

- The allocator reads its own copy of the hold bits, ``u_regs.cfg_hold_alloc``, written by the same write, enable and reset. Both registers are kept through synthesis (Yosys merges equal flops otherwise, and a keep on the copy alone made it delete the other). The register map and read data are unchanged.
- Each input buffer computes every VC's head update with and without the pop of its pick, and the grant selects between the two in front of the head and queue registers. The allocator finds the tail of a one-flit offer from the buffers' ``head_one_flit`` flags, so ``out_free`` no longer waits for ``tail_first``, which is removed.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - head latency FAST, COMPAT (bench)
     - 21.799 ns, 26.406 ns
     - 21.799 ns, 26.406 ns
   * - injection (bench)
     - 1.000 flit per cycle
     - 1.000 flit per cycle
   * - top cells at synthesis
     - 33,631
     - 33,842
   * - gates from the grant to the head and queue registers
     - 8 to 9
     - 6 to 7
   * - core_clk setup at SS after placement (release partition views)
     - −6.1 ps on 24 endpoints
     - −0.2 ps on 1 endpoint
   * - line and branch coverage (sign-off ``coverage``)
     - 98.61%, 96.99%
     - 98.63%, 97.02%

The bench of both levels passes (21 of 21 and 18 of 18). A Yosys equivalence of the old and new input buffers, allocator and register port, with the SRAM as a stub and the copy matched to ``cfg_hold``, proves all 9,771 points; two planted bugs failed it. The Icarus rewrite (1b9d426) was checked by the bench only. The first 110 ps of the ``grant_nic`` paths are the round trip to ``rtr_nic`` for ``ej_ready``, which was left as it is.

Phytx hold margin of the partition
----------------------------------

The top reads phytx hold through the partition's model at −14.5 ps at FF, 14.8 ps below the partition's own +0.3 ps, because the model carries the data and the forwarded clock without their common path. ``tx_clk`` is now taken two tree levels above its nearest transmit leaf (one before), and the flow's repair and global-route sessions of the partition add 18 ps to the forwarded clock's hold uncertainty in FAST and COMPAT (2e0cf8e). The locked budget is unchanged. At global route on the release build's placement:

.. list-table::
   :header-rows: 1

   * - figure
     - release build (sign-off, routed)
     - global route of this flow
   * - phytx hold at FF against the constraints
     - +0.3 ps
     - +26.9 ps (+8.9 ps against the implementation's 28 ps of uncertainty)
   * - phytx output setup in FAST at SS
     - +140.5 ps
     - +111.0 ps

Port delays in SHIFT
--------------------

Sign-off reads SHIFT hold at SS of −21.5 ps from ``scan_in[0]`` to the SI pin of ``u_xbar.out_data[639]`` on the post-ECO top of 0440cbc, where the ECO's SHIFT sessions had read +22.2 ps. The +22.2 ps was another path: the flow's SHIFT sessions never timed this one. Both levels held ``scan_en`` at 1 on the port in SHIFT, and with the ICG's timing model OpenSTA then passes only the falling ``scan_clk`` edge through every clock gate, so 648 register clock pins of the top (640 scan flops behind gates) had no rising edge. Sign-off's session passes the rising edge, times those registers and counts them in the mean clock arrival to which the scan ports' delays refer. Every place where the two differed, from sessions on the post-ECO top and the release partition (early and late arrival of the reference pin):

.. list-table::
   :header-rows: 1

   * - where
     - flow
     - sign-off
     - effect
   * - top constraints, ``scan_en`` held at the port in SHIFT
     - 648 register clock pins without a rising edge in every SHIFT session (tree repair, ECO, final report, routed reports, SDC view)
     - 4,533 clock pins timed
     - ``scan_in[0]`` miss never seen or repaired
   * - top constraints, reference of the ``scan_clk``-referred ports (``phyrx_*``, ``nic_*``, ``scan_in*``, ``scan_out*``) in SHIFT
     - SS ``u_inbuf_0.slot_esc[39]`` 479.5/549.6 ps; FF ``u_regs.dropped[55]`` 274.7/313.1 ps
     - SS ``in_data[460]`` 484.8/553.8 ps; FF ``u_inbuf_2.slot_next[24]`` 275.5/312.9 ps
     - these ports 5.3 ps early at SS
   * - top constraints in FAST and COMPAT
     - as sign-off
     - as sign-off
     - none
   * - partition constraints, the same mechanism at 31 FIFO-row gates, and the repair and ECO sessions timing the rows only after the reference was picked
     - SS ``u_link.stage_vc[0]`` 313.6/366.4 ps; FF ``u_credit.cred_esc[1]`` 176.5/204.4 ps
     - SS ``u_txfifo.storage[10][88]`` 318.5/374.0 ps; FF ``u_txfifo.storage[8][14]`` 176.8/205.6 ps
     - ``phyrx_*``, ``t2p_*``, ``cfg_*``, ``port_id``, ``p2t_*`` and ``scan_out*`` referred to another register
   * - ``time_gated_scan_rows`` (``-min -add_delay`` with a new reference)
     - re-referred ``scan_in*`` only, both bounds
     - one reference for every port
     - the other ports stayed on the old register
   * - top ECO (``eco_gated_scan_rows 0``)
     - the rows procedure never called
     - 
     - first row in full
   * - both levels' global-route sessions
     - reference picked on placement parasitics, timing on global-route ones (top: ``u_alloc.last_in[6]``, 396.8 ps against 389.4 ps for the register nearest the mean)
     - one set of parasitics
     - top setup before repair −37.0 ps read as −42.7 ps after the change; after repair −0.3 ps as +0.5 ps
   * - top tree stage, SS and FF loaded together
     - reference nearest the mean at both corners
     - one corner a session
     - ``tree.txt`` figures only; not changed
   * - ECO sessions, extraction of the routed database before the ECO
     - parasitics of the pre-ECO route
     - final extraction
     - 2.4 ps on the ``scan_in[0]`` path (−19.1 against −21.5 ps); not changed
   * - SDC view for integration, SS only
     - SS reference pins at every corner (FF ``in_data[460]`` 278.6/317.7 ps in SHIFT)
     - per corner
     - hand-off SDC only; not changed
   * - own flat timing, partitions' gates held through ``u_port_*/scan_en``
     - the partitions' FIFO rows untimed in flat SHIFT
     - 
     - changed with the constraints (below)

``scan_en`` is now held at the scan flops' SE pins (and at the partitions' ``scan_en`` pins at the top, at the transmit mux gates' SE pins in the partition), and the port gets the scan input delay, so the gates' SE checks are timed and every session picks sign-off's reference register (0aee028). ``time_gated_scan_rows`` now only stops a session in which a scan flop takes no rising clock edge in SHIFT; on the old constraints it stops with ``640 scan flops take no rising clock edge in shift``. Both levels' global-route sessions read their constraints on global-route parasitics. The partition buffers ``scan_en`` at its port with the case lifted, because ``buffer_ports`` skips an input under a case. The own flat timing now holds ``scan_en`` inside the partitions as their constraints do.

.. list-table:: Top SHIFT at SS on the post-ECO top of 0440cbc, a session set up as the ECO's
   :header-rows: 1

   * - session
     - reference pin (early arrival)
     - ``scan_in[0]`` to ``out_data[639]`` SI, hold
   * - old constraints, final parasitics
     - ``u_inbuf_0.slot_esc[39]`` (479.5 ps)
     - not timed (worst hold +20.4 ps elsewhere)
   * - new constraints, final parasitics
     - ``in_data[460]`` (484.8 ps)
     - −21.5 ps
   * - sign-off (release build)
     - ``in_data[460]`` (484.8 ps)
     - −21.5 ps at SS, −7.8 ps at TT, +0.3 ps at FF

``signoff run signoff/drammen_rtr.toml --only timing`` on that top with the new constraints passes its constraint checks (``sdc``, ``constrained``, ``exceptions``, ``clocks``, ``corners``, ``parasitics``); the timed endpoints go from 33,986 to 33,991 and the exceptions from 17 to 18, and slack and electrical stay open with unchanged figures. On the release partition the same run failed ``port_buffers`` on ``scan_en``, which the buffering change addresses; that was not shown on a rebuilt partition. A session of the top's ECO that repairs this hold miss at SHIFT SS put one hold buffer on the path (−19.1 to +22.2 ps on the pre-ECO extraction) and then stopped in its slew repair with EST-0005 (no global route for the new buffer); the ECO stage must handle that before the top's next route.

The partition of 2e0cf8e (the first of the two builds above) was signed off with ``signoff run signoff/rtr_port.toml -j 6``: ``SIGNOFF PASS rtr_port: 27 passed`` (setup +15.8 ps, hold +6.6 ps, 6.29 mW). Its phytx outputs read, in FAST:

.. list-table::
   :header-rows: 1

   * - figure
     - release build
     - 2e0cf8e
   * - output hold at FF
     - +0.3 ps (``phytx_ctl[8]``)
     - +15.8 ps (``phytx_data[58]``)
   * - output hold at TT
     - 
     - +44.5 ps
   * - output hold at SS
     - 
     - +93.9 ps
   * - output setup at SS
     - +140.5 ps
     - +134.3 ps (``phytx_ctl[0]``)

The routed margin at FF is 2.2 ps short of the 18 ps aimed at: the route took 11 ps of the global-route estimate, and the partition's ECO stage times with the constraints' 10 ps alone, so it did not restore the margin. ``make txclk-phase`` on this partition gives low phases of 493.1 ps at SS and 488.1 ps at FF in FAST, against 493.5 and 488.2 ps on the release build.

Top at global route
-------------------

The top of 0aee028 (the allocation-path RTL, the SHIFT port delays and the scan order above, with the release build's partition views) was built to global route with ``make grt-top THREADS=3`` in a fresh clone (01:26 to 02:25). The tree is worse than the release build's, and it decides the figures:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - release build
     - 0aee028
   * - balance target of the tree (partitions' latest)
     - 477.0 ps (445.3 ps)
     - 539.3 ps (439.4 ps)
   * - latest register at the tree stage
     - 491.6 ps, ``u_xbar.out_data[449]``
     - 555.9 ps, ``u_xbar.out_data[22]``
   * - core_clk insertion and skew at global route
     - 501.8 ps, 163.0 ps
     - 598.1 ps, 217.6 ps
   * - setup at global route, before and after its repair
     - −37.0 ps, −0.3 ps
     - −164.9 ps, −16.3 ps (TNS −0.22 ns)
   * - setup after the tree's FAST SS repair
     - −10.6 ps
     - −14.0 ps

The gated crossbar branch ends 64 ps later than in the release build at the tree stage, and every other branch is chained up to it, so the allocation paths' gain (−6.1 to −0.2 ps at placement) is lost in the skew. The CR-2 aim of +28 ps at global route on the allocation paths was not judged, because the tree has to change first (CR-1); the top's route was not started.

Top clock tree at the tree stage
--------------------------------

The old balance pass planned every chain from one timing pass taken before any chain existed, and the tree then moved. On the release placement three BUFx4 stages ahead of the gated tree loaded the scan mux less, so the register tree's root input moved from 153.5 to 133.1 ps, and mirroring and the incremental reroute after the balance shortened the upper nets that the first global route had detoured (``clknet_0_clk_regs`` 102.0 to 75.8 um), so the SRAMs, hung three levels above their leaves, came 25 to 56 ps earlier than planned and only 5 of 10 got a chain. The target had been set by the free registers before any chain (477.0 ps, 32 ps above the partitions), and the gated crossbar branch was chained toward it at 27 to 33 ps a BUFx4 stage against the 25 ps assumed. Each chain's instance and net also had the same name, which cost every release repair session 1,001 STA-1652 warnings.

The tree stage now mirrors before the global route and routes every clock net once more alone, drives the gated tree from the scan mux through one fixed BUFx6f with the chains below it, gives registers hung beside buffers a leaf buffer of their own, and balances in up to four rounds, timed again after each, without derates, to the larger of the partitions' latest (pin arrival plus the Liberty internal insertion) and the latest top register that no chain delays. Chains use BUFx6f at 25 ps a step; after each round the last stage of every chain and each SRAM's driver are resized to land nearest the target without passing it. The SRAM lead is 28 ps at SS, from the 16.8 ps of SRAM input hold at FF without a lead, the late derate and the measured SS-to-FF ratio of the tree (1.74). Chain nets are named ``<stage>_y``.

Both columns are ``flow/drammen_rtr/cts.tcl`` on the release build's placement and partition views, measured on the stage's global-route parasitics without derates, the partitions' registers as pin arrival plus the Liberty insertion:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - skew and insertion at SS
     - 118.9 ps, 465.5 ps
     - 49.9 ps, 435.3 ps
   * - SRAM clock pins at SS
     - 346.6 to 398.3 ps
     - 394.5 to 407.2 ps
   * - gated crossbar registers at SS
     - 409.8 to 465.5 ps
     - 409.8 to 434.6 ps (target 435.3 ps)
   * - skew and insertion at FF
     - 81.3 ps, 280.7 ps
     - 69.4 ps, 285.6 ps
   * - SRAM input hold at FF (pins under 0 ps)
     - −21.6 ps (107)
     - −11.1 ps (19)
   * - crossbar to t2p hold at FF
     - +19.8 ps
     - +11.2 ps (7 endpoints under 15 ps)
   * - t2p setup at SS
     - +520.2 ps
     - +534.7 ps
   * - SHIFT insertion at SS, FF
     - 594.7 ps, 323.4 ps
     - 564.9 ps, 322.9 ps
   * - setup at SS before repair, TNS
     - −107.4 ps, −22.9 ns
     - −96.5 ps, −23.8 ns
   * - tree stage time
     - 402 s
     - 759 s

Two runs gave identical logs, reports and instance masters, places and clock-net pins. Only the tree stage was run: its repair, the route, sign-off and the own checks on this tree were not, and COMPAT, TT and falling edges were not measured. The stage's own ``tree.txt`` (derated) reads 110.2 ps of skew at SS against 184.3 ps before. The partitions' Liberty views give 229.8 to 277.1 ps of internal insertion at SS, while the routed flat check read 278.5 to 313.2 ps, so the own clock check on a routed top may see the partitions about 36 ps later than the tree was balanced for. (Run record Release 1.1, Partition insertion in its model, found the 278.5 to 313.2 ps to be the check's partition-alone rows with a driving cell, and the model 12 ps short at SS.)
