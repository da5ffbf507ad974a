Release 1.1
===========

Release 1.1 is commit bb653cc, built once from an empty build folder with ``make -j2 signoff THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on a fresh clone. A first run at 46d4b23 stopped in the partition's ECO stage (below), and the commits between them were made while it ran. This record gives the changes against run record Closure work toward release 1.1, each with the run that measured it, then the release run.

Changes measured before the release run
---------------------------------------

**IR limit.** The locked SRAM power adder is now 0.001 mW, the least that sign-off's IR check accepts, so each SRAM is taken at its Liberty power on the workload (4.81 mW) plus that figure. ``signoff run signoff/drammen_rtr.toml --only ir`` on the post-ECO top of 0440cbc (871 s) passed both rails, VDD 1.518% at ``u_inbuf_4.u_sram_hi`` and VSS 1.747% at ``u_inbuf_4.u_sram_lo`` against 2%, and failed only on the pending row, which was then removed. ``make ir-top`` stays as the own check, with each SRAM at the 1.5 mW of the specification.

**ECO stop on EST-0005.** The top's ECO session in SHIFT at SS repairs hold first and then slew on global-route parasitics. Once the hold repair had inserted a buffer, ``estimate_parasitics -global_routing`` stopped with "Run global_route before estimating parasitics for global routing". The routed database's global routing guides are loaded by the first call of ``grt::have_routes``, which no longer loads them once a repair has changed a net. Each repair session now calls it right after ``global_route -start_incremental`` and stops with its cause if the database holds no guides. On the routed top of 0440cbc with the constraints of 0aee028 the session then repaired the ``scan_in[0]`` hold miss (−19.1 to +22.2 ps) and 142 slew pins in 97 s. On a copy of that database with its 471,041 guides removed it stops with "the routed database holds no global routing guides".

**Partition ECO with the phytx margin.** The partition's ECO sessions now time phytx hold with the 28 ps of hold uncertainty on the forwarded clock that its repair and global route use, and the phytx data nets may take hold cells there. Only the forwarded clock's port net and its buffer stay untouched. On a copy of the routed partition of 2e0cf8e, with the constraints of 46d4b23, the FF sessions found −2.2 ps in FAST and −1.3 ps in COMPAT against the margin, added six hold cells and routed 16 nets, and the first check found nothing (ECO to GDS 750 s, 3.3 GB). The final report then gives phytx hold at FF of +21.8 ps at ``phytx_data[59]`` (+15.8 ps before), and sign-off's ``slack`` passed 54 of 54. That sign-off run failed ``electrical`` on ``scan_en``'s port buffer, which the older placement lacks (it came with 0aee028).

**Partition ECO route rounds.** The checker now runs over the die in tiles of 20 um, because one check of the whole partition took over 20 GB. The router's own last markers and any net left open count as markers. Both nets of a short and of a marker that comes back are routed again, and a returning marker has the signal wires around it ripped up, 1 um further in each round. After the fourth round a plain route lets the router move any wire, one more round follows, and a last check stops the stage naming the first marker or open net that is left.

``make eco-case`` plants faults in the routed partition (``tests/cases/eco_route_plant.tcl``) and runs the rounds on them, on the partition of 2e0cf8e at 2 threads:

.. list-table::
   :header-rows: 1

   * - case
     - planted
     - expected
     - result
   * - ``eco_short``
     - ``cred_load`` on every M2 track over ``_15723_/A1`` of ``_00172_``
     - found and cleared
     - passes: check 1 found the short (1 added, 1 left by the router), check 2 found nothing (37 min)
   * - ``eco_shield``
     - a VSS wire on those tracks
     - stage stops naming the marker
     - not finished when this record was written: the short between ``_00172_`` and VSS came back in every round (checks 1 to 4 and the check before the plain route), and the plain route was still running after 3 h at 2 threads
   * - ``eco_supply``
     - a VSS wire on a VDD rail on M2 beside that pin, and the held wire as in ``eco_short``
     - stage stops naming the marker
     - fails: the checker reports no marker between the two supply nets, so the stage ends clean after clearing the signal short (31 min). A short between supply nets is left to sign-off's grid, DRC and LVS checks

On the release run at 46d4b23 the partition's ECO added ten cells (seven hold cells at FF in FAST, two slew buffers at SS, one hold cell at FF in SHIFT for ``scan_in[0]``) and routed 30 nets. The rounds then met corner-spacing markers near the partition's south pins, around x = 17 um, y = 2 to 8 um, in every round: 3 added markers, then 1, 6, 2, 6, 12 after the plain round, and 5 at the last check, which stopped the stage as it must::

    Error: eco.tcl, 419 eco check final: 5 markers and 0 open nets left after the last route, first Corner Spacing on M2, nets p2t_vc[0] and net869, at (16.7270, 2.3580) - (16.7300, 2.3760)

That ended the run after 1 h 31 min. Most markers lay between nets that the ECO had not touched, next to the routed ones, so holding the other wires appears to disturb their neighbours, and widening the rip-up moved the markers rather than clearing them. The cause was not found. The partition's route is now plain by default, as the top's has been since release 1.0: the router routes the touched nets with every other wire its own to move, and judges the result itself, so the checker's corner-spacing markers are left to sign-off's DRC check. The rounds stay available with ``ECO_ROUNDS="1 2 3 4 plain 5"`` and in ``make eco-case``.

Partition insertion in its model (RB-1)
---------------------------------------

The top's tree stage balances core_clk to each partition pin's arrival plus the internal insertion that the partition's timing model states, 229.8 to 277.1 ps at SS on release 1.0. The 278.5 to 313.2 ps read against it were the own clock check's rows for the partition alone, which time the partition with its own constraints: those drive every input through a BUFx4 driving cell, whose 26.3 ps at SS belongs to the top's trunk, and compare the earliest late arrival with the model's earliest early one. Neither is the flat figure. Flat timing of the release 1.0 build, less the pin arrival that the top reads, gives 241.3 to 289.7 ps at SS and 142.9 to 181.9 ps at FF. The model was written with an ideal edge at core_clk, while the trunk gives the partition pins 66 to 70 ps of slew at SS, at which the test mux behind the pin (``u_core_clk_mux.u_ao``) is 12.8 ps slower at SS and 5.0 ps at FF. Derates, corner, parasitics and the pin's load account for less than 1.2 ps.

.. list-table:: insertion from the partition pin, earliest and latest register, release 1.0 (ps)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - model as written, read by the tree stage
     - 229.8 / 277.1
     - 137.2 / 175.9
   * - partition with a BUFx4 driving cell (the check's partition rows)
     - 265.6 / 313.2
     - 148.8 / 187.6
   * - flat timing, less the pin arrival
     - 241.3 / 289.7
     - 142.9 / 181.9
   * - model written at the trunk's slew
     - 242.4 / 289.9
     - 142.1 / 180.9

``flow/lib/abstract.tcl`` now sets core_clk's input transition to 70.0 ps at SS, 60.6 ps at TT and 56.2 ps at FF, the largest pin slews on the routed release 1.0 top, before it writes the model. Only core_clk's arcs move. The new check ``make model-insertion`` (in ``make own-checks``) adds the model's stated insertion to each partition pin's arrival, as the tree stage does, and compares it with flat timing per partition at SS and FF, failing on a gap over 5 ps. On release 1.0's views it fails all 16 rows (the model 11.5 to 12.6 ps early at SS, 5.6 to 6.0 ps at FF), on the rewritten views it passes within 1.3 ps, and with the model's min and max tree paths swapped (``tests/cases/model_insertion_min_max.sed``) it fails.

Hold at the partition inputs
----------------------------

The model also states the partition's input hold times at nominal delay, while flat timing derates the partition's clock tree by 5%. On the routed release 1.0 top at FF in FAST, hold into ``u_port_xn/t2p_data[32]`` reads:

.. list-table::
   :header-rows: 1

   * - timing of the same top
     - slack
   * - release 1.0 model
     - +10.6 ps
   * - model written at the trunk's slew
     - +5.6 ps
   * - that model, hold checks of the partitions scaled by 1.05
     - −0.1 ps
   * - flat timing (release 1.0's run)
     - −2.6 ps

The top's repair, global-route and ECO sessions now scale the partitions' hold checks by 1.05 (``implementation_margins`` in the top's setup, ``set_timing_derate -cell_check -early``), so that hold is repaired against about what flat timing reads. Setup checks are not scaled; the top's inputs to the partitions have over 500 ps of setup slack.

Link clock insertion (RB-2)
---------------------------

The two figures counted different registers. ``make txclk-phase`` took every register of the link clock, and its latest at 427.1 ps at SS were the ten fast mux control registers of ``u_txclk`` (the synchronizers, ``fast_stop``, ``en_fast`` and the fast reset synchronizer), which sit on the raw ``lnk_fast_clk`` ahead of the clock gate and which the tree builder delayed by 21 buffers to balance them against the registers behind the mux. The own clock check judged only the registers behind the mux, from a list of groups. On the partition of 2e0cf8e both give the same arrival for each of the 334 registers.

.. list-table:: link clock sinks, partition of 2e0cf8e, latest arrival at SS / FF (ps)
   :header-rows: 1

   * - sinks
     - count
     - FAST
     - COMPAT
   * - behind the mux: transmit registers and their synchronizers
     - 324
     - 414.7 / 228.1
     - 411.5 / 226.0
   * - ``tx_clk`` output
     - 1
     - 378.3 / 202.6
     - 
   * - mux control on the raw clock, reported only
     - 10
     - 427.1 / 252.3
     - 88.6 / 46.4

The own check now finds the mux output in the netlist, as the one net where the networks of both link clocks meet (``u_txclk.mux_clk``), and judges every register, clock gate and output below it at both rates against 420 ps and 80 ps. A register below the mux that another clock reaches fails the check. The bad input ``tests/cases/clock_tree_late_sink.sed`` puts eight buffers before one transmit register's clock pin, and the check fails with "partition fast SS lnk_fast_clk insertion 583.6 ps above 420" (620 s on the release 1.0 build). No sink below the mux is over 420 ps on either build, so none was moved. The ten control registers at 427 ps are not behind the mux, and the requirements take link insertion through it; they are listed under What is open in the README. ``make txclk-phase`` now labels its line as taken over every register.

ECO slew and capacitance margins
--------------------------------

``make eco-margins`` compares, pin by pin, the slew and capacitance of a routed top on its global-route guides with its extracted SPEF, at SS in SHIFT with the scan cases lifted (as the ECO's design session) and at FF in FAST. On release 1.0 (171 s), extracted slew exceeded the global-route estimate by up to 39.1% of the limit, on the crossbar's ``out_data`` nets to ``u_port_yp``: two-pin nets of about 200 um on M6, whose capacitance global route reads low (36.4 against 57.1 fF for ``out_data[424]``). A margin of 38.7% takes every pin that is over its limit on extracted parasitics into repair on global route, the worst being ``_58525_/Y``, the pin left 1.3 ps over at release 1.0's sign-off. Capacitance differed by up to 22.7% of its limit, and no pin was over. The top's ECO margins are now 40% for slew and 25% for capacitance (30% and 5% before); at SS 500 nets are flagged on global route against 145 at 30%. A SPEF of another database stops the script (``eco-margins-case``).

The release run
---------------

A fresh clone of bb653cc, ``build`` linked to an empty folder under /var/cache, and ``/usr/bin/time -v make -j2 signoff THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``, with both ECO stages on by default. It ran from 09:11 to 13:32 (4 h 20 min) and ended with exit status 0, since ``make signoff`` records a failing verdict without stopping. The largest process, the top's ECO route, reached 27.8 GB. ``make timed-sim`` and ``make txclk-phase`` ran beside it once the partition's views were written.

.. list-table:: stage times (s)
   :header-rows: 1

   * - level
     - place
     - tree
     - repair
     - global route
     - detailed route
     - ECO
   * - ``rtr_port``
     - 113
     - 43
     - 116
     - 213
     - 1,319
     - 1,169
   * - ``drammen_rtr``
     - 444
     - 529
     - 1,011
     - 364
     - 4,617
     - 2,930

.. list-table:: verdicts
   :header-rows: 1

   * - level
     - verdict
     - final DEF, MD5
   * - ``rtr_port``
     - SIGNOFF PASS, 26 passed
     - edb5ef3676b9…
   * - ``drammen_rtr``
     - SIGNOFF FAIL, 25 passed; failed ``routing``; open ``slack``, ``electrical``
     - 3f52296557dc…

**Partition.** The ECO added ten cells and routed 30 nets with the plain route (0 violations after its own iterations). Sign-off::

    slack setup/fast/SS        pass 0.023856 ns, cfg_my_y[5] to cfg_my_y_q[5]$_DFF_P_/D
    slack output_setup/fast/SS pass 0.13115 ns, u_tx.second_word$_SDFF_PN0_/QN to phytx_ctl[0]
    slack hold/fast/FF         pass 0.00646 ns, u_link.stage_data[104]$_DFF_P_/QN to u_link.p2t_data[104]$_SDFF_PP0_/D
    slack output_hold/fast/FF  pass 0.022327 ns, u_tx.phytx_ctl[1]$_SDFF_PN0_/QN to phytx_ctl[1]
    ir drop/VDD pass 0.22286 %, drop/VSS pass 0.24557 %

Phytx output hold at FF is +22.3 ps, above the 18 ps that review item CR-3 asks for (+15.8 ps on the partition of 2e0cf8e, whose ECO did not time the margin).

**Top at global route.** Setup at SS read −148.8 ps before repair and −2.4 ps after it (TNS −7.7 ps), hold at SS +30.4 ps, with 210.3 ps of core_clk skew and 588.0 ps of insertion by the flow's own figures. The tree stage had balanced to 486.9 ps, a target set by the top's own latest registers, while the partitions' latest registers arrive at 419.5 ps by the model; its figures were 166.1 ps of skew at SS and setup −166.5 ps before repair. Review item CR-2 asks for +28 ps on the allocation paths at global route, so the detailed route started short of it.

**Top route and ECO.** The detailed route ended with 3 markers after 64 iterations, metal spacing on M4 between ``u_inbuf_4.u_sram_hi`` read-data wires and the SRAM's obstruction at x = 70.79 um. The ECO found setup −46.0 ps at SS in FAST, which sizing alone (129 cells) left at −45.1 ps, hold −20.9 ps and −16.5 ps at FF in FAST and SHIFT (five hold cells), and 24 slew pins in SHIFT at SS, for which the design session at a 40% margin added 554 buffers and resized 151 cells on global-route parasitics. Its plain route over the die ended with the same 3 markers. Sign-off::

    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M4: 3
    OPEN  slack        58 of 63 items passed
            fail setup/fast/SS: -0.04505 ns, u_nic.ej_count[3]$_SDFF_PN0_/QN to u_inbuf_4.head_min[13]$_DFFE_PP_/D; 130 of 10816 endpoints miss, by 0.9714 ns in all
            fail hold/fast/FF: -0.00093 ns, in_data[165]$_DFF_P_/QN to u_inbuf_1.u_sram_lo.u_mem/wdata_in[37]; 3 of 10804 endpoints miss
    OPEN  electrical   10 of 19 items passed
            fail slew/fast/SS: 3 pins over; worst wire2785/A 0.375 ns (at most 0.32), _30696_/A 0.369 ns
    PASS  ir           drop/VDD 1.5243 %, drop/VSS 1.7371 % (at most 2)
    PASS  clocks       port_skew/fast/SS/core_clk 0.031812 ns (at most 0.058825)
    slack output_hold/fast/FF pass 0.01083 ns, u_port_xp/phytx_ctl[1] to phytx_xp_ctl[1]

The phytx outputs, −14.5 ps at FF through the model on release 1.0, read +10.8 ps. The SHIFT hold miss at ``scan_in[0]`` is gone. Setup is worse than release 1.0's −16.4 ps, and the clock check below shows why.

.. list-table:: own checks on the release build
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - passes, 4 chains of the partition and 20 of the top
   * - four-state check
     - passes, 612 samples
   * - flat timing
     - fails: setup −45.0 ps at SS in FAST and COMPAT, hold −19.2 ps at FF in FAST and COMPAT, −32.9 ps at SS and −17.0 ps at FF in SHIFT
   * - clock check
     - fails 7 limits: core_clk 510.2 ps and 133.8 ps of skew at SS, 342.2 ps and 115.4 ps at FF, from ``u_port_yp/u_link.read_entry[115]`` (376.5 ps) to ``u_inbuf_4.queue_tail[19]`` (510.2 ps); SHIFT 638.7 ps and 162.4 ps at SS; link clocks met, FAST 408.0 ps and 33.2 ps, COMPAT 415.0 ps and 33.2 ps at SS, 325 sinks below ``u_txclk.mux_clk``
   * - model insertion
     - passes: the model's insertion within −3.3 to −2.5 ps of flat timing at SS, −0.8 to −0.4 ps at FF
   * - figures
     - fails: partition utilization 57.75% against 58 to 63%; top 53.94%; 121,797 placed cells; SLVT 4.43% and 10.44%
   * - IR (each SRAM at 1.5 mW)
     - passes: VDD 8.20 mV (1.17%), VSS 5.41 mV (0.77%)

The partitions now arrive where their model says (the model check passes), but about 100 ps before the top's latest registers. The tree stage took its target from the top's own registers (486.9 ps) rather than from the partitions (419.5 ps) and did not pull those registers in, and after the repair, route and ECO they end at up to 510.2 ps. Why the top's register tree ends that late was not looked into in this run.

**Timed simulation and transmit clock.** ``make timed-sim`` on the release partition (42 min at 3 threads) ends TIMED SIM FAIL on the phase floor alone: every low phase of ``tx_clk`` at FAST is 493.2 ps at SS and 489.8 ps at FF, no flit is lost or repeated (859 and 415 packets at SS, 893 and 400 at FF), and the transmit clock restarts as the interface states. ``make txclk-phase``: FAST high 506.8 and low 493.2 ps at SS, 511.2 and 488.8 ps at FF; its every-register insertion is 425.1 ps at SS.

**Views.** ``make views`` on the release build wrote the 20 views in 343 s, with the top reading 13 listed partition files, and ``make views-verify`` passed. The manifest names bb653cc for every view.

Placement step that placed nothing
----------------------------------

Every build had ``3_3_timing.odb`` equal to ``3_2_scan.odb``. The step was ``global_placement -incremental -timing_driven``, which places only unplaced instances, and after scan stitching every instance is placed, so it logged GPL-0156 ("Identified all instances as placed. Skipping incremental mode") and did nothing. It is removed at both levels (c1785f0, after the release commit). Without it the partition's ``3_place.odb`` of 46d4b23 is the same to the byte. A timing-driven first placement was measured in its place and not taken:

.. list-table:: timing-driven first placement, measured at placement
   :header-rows: 1

   * - level
     - as built
     - timing-driven
   * - ``rtr_port`` (46d4b23), worst setup after placement repair, ideal clocks
     - +89.6 ps, 17,630 cells
     - +144.5 ps, 17,040 cells
   * - ``drammen_rtr`` (bb653cc), core_clk register paths in FAST
     - +1.3 ps, 0 failing
     - −4.5 ps, 19 failing

The partition would gain setup it does not need and lose 590 cells, which moves its routed utilization further under the window it was sized for; the top loses.

What was not run
----------------

``make eco-margins`` was not run on this build, nor the top's ECO at another margin. The hold scaling at the partition inputs and the model's core_clk slew were measured on release 1.0 before this run and are in it. ``make check-cases`` was not run as a whole on this build: its new cases ran alone on earlier builds, as stated above. The ground-wire-over-a-pin case of ``make eco-case`` had not finished.
