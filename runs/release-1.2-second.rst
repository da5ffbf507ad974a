Release 1.2, second build
=========================

The first build of release 1.2 (run record Release 1.2) signed off the partition, but its top stopped in detailed route at one marker, so no layout of the whole design carried the repaired partition or the new register-port bounds, and ``reg_rdata`` was 19.3 ps over its bound at global route. This record covers three changes toward finishing release 1.2 and the second build from an empty build folder, which carried all three.

The top's detailed route
------------------------

On the first build the router stood at one marker from its 22nd pass to its 43rd, one to four minutes a pass, with its limit at 64. Its passes now end at 24 (the top's ECO route too), and the nets of any marker left are routed afresh in up to two rounds of 16 passes (``flow/lib/marker_reroute.tcl``, 212479b). A round destroys the wires of every signal net that a marker names and runs the router again; the rounds stop once the router counts no marker, when a round leaves as many as it found, or when no marker names a signal net. The count is the router's own (DRT-0199), and its absence stops the stage. The partition sets no rounds.

``reg_rdata`` beside its pins
-----------------------------

``reg_rdata`` has 300 ps from its registers' clock pins to its pins. On the first build's global route ``reg_rdata[4]`` read 319.3 ps at SS through 126.5 ps of wire, since the placer left the registers among ``rtr_regs``' logic. After global placement each ``reg_rdata`` register and the inverter between it and its pin now go beside the pin on the notch edge and are legalized with the rest (1b6b4dd). Two bits read as constants and are driven from a tie cell through a buffer; the first try stopped the placement on ``reg_rdata[23]`` (``no register within three single-input cells of its pin``), and since 2f71089 those bits are counted and left in place, so 30 registers move.

The forwarded clock's duty cycle
--------------------------------

``make txclk-phase`` on this build's routed partition before its ECO, with the ECO's nominal extraction at both corners, gives the first build's figures again: low phases of 490.4 ps at SS and 486.5 ps at FF (490.3 and 486.3 ps on the first build, with a SPEF per corner). Against release 1.1's stage table (run record Closure work toward release 1.1, Transmit clock phases), the stages add, fall minus rise at SS:

.. list-table:: fall minus rise at SS by stage (ps)
   :header-rows: 1

   * - stage
     - release 1.1
     - release 1.2, before the trim
   * - pin to root buffer input
     - −3.9
     - −4.0
   * - two root buffers (BUFx12f)
     - +6.4
     - +6.8
   * - clock gate (ICGx1)
     - −0.3
     - 0.0
   * - OR2x2
     - +3.7
     - +4.9
   * - mux (AO22x2)
     - −3.4
     - −4.2
   * - tree buffers (BUFx12f)
     - +3.7 (three)
     - +4.0 (two)
   * - port buffer (BUFx2)
     - +0.8
     - +2.1
   * - at ``tx_clk``
     - +6.5
     - +9.6

The layout moved the phase. The repaired RTL gave the tree builder another set of transmit sinks, and its tree has two levels below the mux where release 1.1's had three: the net that feeds the port buffer leaves the tree's first level about 80 um from it (17.7 ps of wire at SS), and the tree stage left the mux about 30 um north of its OR gate (4.0 ps of wire). The OR stage and the port buffer carry 2.5 of the 3.1 ps lost. The reset logic itself is not on the path.

The partition's ECO now begins by choosing the cells of the stages that the transmit registers share with ``tx_clk`` (``ECO_STEP=txclk``, ``flow/lib/txclk_trim.tcl``, d0a0e72). Each stage is tried, in path order and for two rounds, with every size and threshold of its kind that the flow may use, on the extracted parasitics with SS and FF loaded and an ideal link clock edge, and a swap is kept when it lowers the larger excess of either corner's error over release 1.1's (6.8 ps at SS, 11.2 ps at FF). A swap is refused when it moves the transmit registers' mean clock arrival by more than 15 ps or ``tx_clk`` against them by more than 3 ps. The port's own driver is left as it is. This is the fourth attempt at this cause; the first of release 1.1 swapped every stage toward the smallest error at both corners alike, which moved SS away from its figure.

On this build's routed partition the step swapped five cells in 4 minutes and took the error from +9.6 to −0.7 ps at SS and from +13.2 to +8.9 ps at FF (its own nominal extraction), moving the transmit registers' mean arrival by +2.9 ps at SS and +1.6 ps at FF:

.. list-table:: swaps of the trim
   :header-rows: 1

   * - cell
     - from
     - to
   * - ``clkbuf_0_lnk_fast_clk`` (root)
     - BUFx12f_ASAP7_75t_L
     - BUFx4f_ASAP7_75t_R
   * - ``clkbuf_1_0__f_lnk_fast_clk`` (root)
     - BUFx12f_ASAP7_75t_L
     - BUFx12f_ASAP7_75t_SL
   * - ``u_txclk.u_or``
     - OR2x2_ASAP7_75t_R
     - OR2x2_ASAP7_75t_SL
   * - ``clkbuf_regs_1_lnk_fast_clk`` (tree)
     - BUFx12f_ASAP7_75t_L
     - BUFx12f_ASAP7_75t_R
   * - ``clkbuf_0_net490_regs`` (tree)
     - BUFx12f_ASAP7_75t_L
     - BUFx12f_ASAP7_75t_SL

``make txclk-phase`` on the final partition, with its SPEF per corner: FAST high 498.7 ps and low 501.3 ps at SS, high 508.6 ps and low 491.4 ps at FF, so the shorter phase is 498.7 ps at SS and 491.4 ps at FF, against 493.2 and 488.8 ps on release 1.1 and 490.3 and 486.3 ps on the first build. COMPAT: 798.2 ps and 789.6 ps shortest, against 800 ps. The floor of 500 ps is still missed at FAST, by 1.3 ps at SS and 8.6 ps at FF.

The trim session's own slack lines (``slack eco txclk after``, setup −128.1 ps at SS and hold −157.4 ps at FF) are not the repair's figures: that session loads both corners, where the forwarded clock's generated latency mixes them, and reads with derates of 1.0 and an ideal link clock edge. The trim itself reads only the link clock's arrivals, which carry their corner; the repair sessions that follow read setup +2.9 ps at SS and hold −1.4 ps (fast) and −4.5 ps (shift) at FF before their repair, which added 13 and 1 hold cells.

The own clock check on the partition alone (``scripts/clock_tree.py --port-odb``, not the whole ``make clock-tree``, which needs the top) shows what the trim and the new tree did to the link clock's insertion below the mux, which the requirements bound at 420 ps:

.. list-table:: link clock below the mux at SS, own clock check, partition alone
   :header-rows: 1

   * - database
     - FAST insertion, skew
     - COMPAT insertion, skew
     - ``tx_clk`` FAST, COMPAT
   * - routed, before the ECO (nominal extraction)
     - 442.5 ps, 60.7 ps
     - 438.0 ps
     - 381.9 ps, 377.3 ps
   * - final, after the trim (nominal extraction, as the views)
     - 447.7 ps, 62.7 ps
     - 432.1 ps, 62.7 ps
     - 385.0 ps, 369.4 ps
   * - release 1.1, final
     - 408.0 ps, 33.2 ps
     - 415.0 ps, 33.2 ps
     - not listed

Release 1.2's tree already missed the 420 ps bound before any trim (the first build did not measure it), and the trim's root buffer swaps added 5.2 ps at FAST while its tree buffer swaps took 5.9 ps off COMPAT. The latest sinks are the transmit FIFO's read registers behind their clock gates (``u_txfifo.rd_position[1]``). The trim bounds the shift of the mean transmit arrival (15 ps) and of ``tx_clk`` against it (3 ps), not the latest insertion, so it did not guard this bound; it stays a listed miss.

The partition
-------------

20,102 placed cells at 60.19% (the window is 58 to 63%) in the outline of the first build, 6,460.4 um² (37.80 × 170.91 um). The ECO's plain route met DRT-1231 at ``u_txfifo.storage[8][67]``'s SE pin, as on the first build, routed that net in a second run and ended with 0 violations. Stage times (s): place 27, tree 28, tree repair 125, global route 330, detailed route 2,422, ECO 2,875 (the first try of the ECO, stopped after its extraction to take in the trim, not counted). Final DEF ``ac42f604409e``.

``make signoff-port`` ran twice on the same partition. The first run (15:08 to 15:29) ended SIGNOFF PASS with 26 passed, and its folder was emptied by the second, started when the build was restarted at 15:30 after the top's placement stop; the second (15:30 to 15:59) ended SIGNOFF PASS with 26 passed too, and its figures are these::

    slack        setup/fast/SS          pass  0.003626 ns, cfg_size_x[5] to cfg_size_x_q[5]$_DFF_P_/D
    slack        output_setup/fast/SS   pass  0.025707 ns, u_rst_tx.rst_n_sync$_DFF_PN0_/QN to phytx_data[43]
    slack        hold/shift/FF          pass  0.001584 ns, u_txfifo.wr_ready$_DFF_PN0_/QN to u_txfifo.u_sync_wr_ready.meta$_SDFF_PN0_/D
    slack        output_hold/fast/FF    pass  0.027077 ns, u_tx.word_data[8]$_SDFF_PN0_/QN to phytx_data[8]
    slack        recovery/fast/SS       pass  0.6691 ns, u_rst_rx.rst_n_sync$_DFF_PN0_/QN to u_rxfifo.wr_ready$_DFF_PN0_/RESETN
    slack        removal/fast/FF        pass  0.033466 ns, u_rst_core_tx.rst_n_sync$_DFF_P_/QN to u_txfifo.wr_ready$_DFF_PN0_/RESETN
    ir           drop/VDD               pass  0.22171 % (at most 1)
    ir           drop/VSS               pass  0.21486 % (at most 1)
    mutants      all                    pass  90 % (at least 85), 27 of 30 caught
    crossings                           pass  10 of 10

Hold at FF in SHIFT is +1.6 ps (+5.7 ps on the first build), on the FIFO's write-ready flag into its synchronizer.

The timed simulation (``make timed-sim``, 2 threads, 15:59 to 17:12) ends TIMED SIM FAIL on the phase floor alone. Every run's shortest phase of ``tx_clk`` at FAST: 498.7 ps high and 501.3 ps low at SS, 508.0 ps high and 492.0 ps low at FF, with every packet arriving once (882 and 362 at SS, 863 and 470 at FF) and the transmit clock restarting as the interface states (rise 7 or 8 at the pins, 8 at the synchronizer). ``make txclk-phase`` reads 491.4 ps at FF where the simulation reads 492.0 ps; at SS the two agree.

The top
-------

Floorplan from the new partition's abstract: west arm 65.66 um, row 163.94 um, notch 163.94 × 185.49 um (32% of the box), die box 233.93 × 414.45 um (96,951 um²). 42,029 cells at placement (53.88%); ``keep-outs: 1613 cells moved out`` of the notch before legalization, and the placement message ``at their pins: the registers of 30 ports matching reg_rdata*, 2 more driven by tie cells``.

.. list-table:: the top through global route
   :header-rows: 1

   * - figure
     - this build
     - first build of release 1.2
   * - cells and utilization at placement
     - 42,029, 53.88%
     - 41,936, 53.86%
   * - tree stage, FAST at SS, insertion and skew across the hierarchy
     - 454.5 ps, 56.6 ps
     - 450.2 ps, 54.5 ps
   * - tree stage, SHIFT at SS
     - 575.3 ps, 87.8 ps
     - 565.3 ps, 75.3 ps
   * - loop clock share, worst of 20 paths (aim 30 ps)
     - 43.2 ps
     - 43.0 ps
   * - core_clk setup at SS before the tree stage's repair
     - −92.8 ps
     - −82.7 ps
   * - global route, setup at SS before and after repair
     - −82.9 ps, −14.1 ps (TNS −0.98 ns)
     - −97.5 ps, −12.3 ps (TNS −0.73 ns)
   * - FF hold after the global-route hold stage
     - +3.8 ps fast, +1.0 ps shift (−0.3 ps before)
     - +10.3 ps fast, +15.1 ps shift
   * - fast mode at SS after the hold stage
     - −24.9 ps, no hold cell on the worst 100 paths
     - −19.3 ps, no hold cell on the worst 100 paths
   * - cells and utilization after global route
     - 46,206, 54.66%
     - 46,138, 54.64%

The hold stage's fast session finished its incremental route with congestion (GRT-0115), and its shift session stopped on GRT-0183 (``Net net9109: heap underflow during 3D maze routing``) and was routed from the start in a session of its own, as the stage provides. A full global route of the final database, run apart with the flow's layer adjustments (1 thread, not a stage), ends with no overflow on any layer, as does that of the database before the hold stage.

STA of the register-port bounds on the global-route databases, with the release constraints and global-route parasitics (own session, not sign-off)::

    after the setup repair (5_1_grt_setup.odb)
    reg_rdata[30] (output)   300.0  185.7  114.3 (MET)   SS, max, worst bit
    reg_ack (output)        1000.0  924.5   75.5 (MET)   SS, max
    reg_ack (output)         400.0  399.7   -0.3 (VIOLATED)   FF, min
    after the hold stage (5_1_grt.odb)
    reg_rdata[30] (output)   300.0  185.7  114.3 (MET)   SS, max, worst bit
    reg_rdata[30] (output)   300.0   93.8  206.2 (MET)   FF, max
    reg_ack (output)        1000.0  918.4   81.6 (MET)   SS, max
    reg_ack (output)         400.0  395.8   -4.2 (VIOLATED)   FF, min

``reg_rdata[30]`` is driven from the register named ``u_regs.reg_rdata[22]``, which synthesis shares between the two bits. The hold stage's fast session lifted ``reg_ack`` to 404.9 ps at FF with hold cells (its report), and the shift session's full reroute after GRT-0183 changed the wires under it, which left 395.8 ps. The ECO's FF sessions repair hold on the extracted parasitics with a 10 ps margin; they have not run on this build.

**Top route.** The detailed route started at 16:33 on 13 threads. Pin access and track assignment took about 30 minutes, and the passes then read:

.. list-table:: markers after each pass of the top's detailed route
   :header-rows: 1

   * - pass
     - markers
     - minutes
   * - 0
     - 25,106
     - 19.6
   * - 1
     - 9,332
     - 16.2
   * - 2
     - 8,403
     - 9.2
   * - 3
     - 2,436
     - 7.8
   * - 4
     - 1,324
     - 4.2
   * - 5
     - 991
     - 3.7
   * - 6
     - 749
     - 3.5
   * - 7
     - 627
     - 3.8
   * - 8
     - 505
     - 5.1
   * - 9
     - 412
     - 5.2
   * - 10
     - 318
     - 6.8
   * - 11
     - 201
     - 6.7
   * - 12
     - 153
     - 5.2
   * - 13
     - 123
     - 8.0
   * - 14
     - 92
     - 13.3
   * - 15
     - 59
     - 4.8
   * - 16
     - 52
     - 4.1
   * - 17
     - 52
     - 7.8
   * - 18
     - 35
     - 3.0
   * - 19
     - 22
     - 1.9
   * - 20
     - 19
     - 1.2
   * - 21
     - 12
     - 0.8
   * - 22
     - 10
     - 0.5
   * - 23
     - 10
     - 0.7
   * - 24
     - 6
     - 0.3

The first build read 11,193 after its first pass and 980 after its fourth, so this one began with more than twice the markers and came down to the same count by its fifth pass; why it began higher was not traced. The middle passes' markers lie at the inner corner: after pass 12, 121 of the 153 lie within x 68.8 to 73.4 um and y 189.0 to 195.4 um, just above the notch's corner (69.98, 185.49) and the top SRAM of the high column (``u_inbuf_0.u_sram_hi``, whose top edge is at y 187.44 um), mostly end-of-line keep-out and shorts on M2 and M4, on nets such as ``in_data[81]`` and ``u_inbuf_0.u_sram_hi.rdata[56]``. That is where the NIC's eject pins start on the notch edge and where the SRAM's read data and the crossbar's data turn into the corridor. The passes ended at 18:58 with 6 markers (2 h 25 min for the stage so far), and the first marker round destroyed the wires of the five signal nets they name (``_15358_``, ``net4294``, ``net4324``, ``net4398``, ``net4514``) and was routing them again when this record was written (19:10); its result, the ECO and everything after had not run.

Own STA of the routed database after the passes (``5_2_route.odb``, with the six markers), on a nominal extraction of it with the release constraints in fast mode (not sign-off, and before the ECO)::

    SS  setup  -69.7 ps  u_inbuf_2.queue_head[13] D (TNS -7.30 ns)
    SS  hold   +24.5 ps
    FF  hold    -4.6 ps  u_inbuf_2.head_esc[5] SI, and two more scan inputs under 0
    SS  reg_rdata[4]  198.3 ps of 300 (worst bit), reg_ack 935.8 ps of 1000
    FF  reg_rdata[4]   97.0 ps, reg_ack 408.2 ps (at least 400)

So the register-port bounds hold after routing at both corners, with 101.7 ps to spare on the data and 8.2 ps over the acknowledge minimum; sign-off has not timed them.

Not checked on this build
-------------------------

- the top's ECO, finish, sign-off, own checks and hand-off views, and ``make signoff`` to its end (the route had not ended when this record was written)
- sign-off's timing of the routed top; setup, hold and the register-port bounds after the route were read only by the own STA above, on the database before the marker rounds
