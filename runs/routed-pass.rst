Routed pass and first sign-off
==============================

Both levels were rebuilt from a clean build folder on the RTL of 9054c5d and taken to GDS. The partition's flow is that of 90f42e7 (its later commits change only the top or leave the partition's netlist byte for byte the same), and the top's is that of e6c978b. ``signoff run`` then ran whole on both levels.

Partition
---------

The first detailed route of the last pass took 25 to 33 minutes a pass and stood at 722 violations after three. Its global route showed why the router struggled: two nets with hundreds of pins and too many hold buffers.

* The first word's CRC kept 490 XOR inputs on one tie cell, because ``rtr_crc`` was mapped as a module of its own and the 64 zero bits of its message never folded. The CRC instances are now flattened into their parents before synthesis, which takes the partition from 17,847 to 16,927 cells and the worst ``rx_clk`` path from +26 to +230 ps at placement.
* ``scan_en`` had 5,512 pins on one net, because its case analysis kept it out of ``repair_design``. Placement now lifts the case for that repair, as the top already did.
* Hold repair after the tree added 2,090 buffers, most on the 80 ``phyrx`` inputs, whose budget counts from ``rx_clk`` at its pin and asks about 250 ps of delay each at SS. The kit's HB delay cells, barred with the other weak cells, are freed for hold repair alone, and 700 cells now do the same work.
* Global routing keeps 0.6 of M2 and 0.45 of M3 in reserve (from 0.35 and 0.2), which moved 19,000 and 30,000 units of demand onto M4 and M5.

The router writes no maze log any more. A wider outline (45.4 um core) was tried at global route first and left M3 usage unchanged (57.8% against 55.2%), so the outline stays at 37.8 um.

.. list-table:: ``rtr_port`` by stage
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup / hold at SS, FAST (ps)
   * - placement
     - 17,793
     - 60.37%
     - +37.4 ``lnk_fast_clk`` / ideal clocks
   * - clock tree and repair
     - 18,619
     - 63.83%
     - +17.2 / +6.5
   * - global route and repair
     - 19,351
     - 65.20%
     - +39.8 / +17.7
   * - routed, extracted
     - 19,351
     - 65.20%
     - +40.0 / +16.9

The detailed route on 8 threads converged in five passes and 28 minutes::

    pass          0      1      2      3      4
    violations  6024    564    329      4      0
    minutes      6.6    9.2    6.3    3.9    0.5

Wire length is 142,744 um (M2 18,029, M3 52,455, M4 30,382, M5 41,181, M6 698). Usage at global route was 55.5% on M2, 64.3% on M3, 31.2% on M4, 45.5% on M5 and 1.0% on M6.

.. list-table:: ``rtr_port`` routed, worst slack from the flow's reports on its own extraction (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - FAST
     - +40.1
     - +16.9
     - +209.0
     - −7.8
   * - COMPAT
     - +40.1
     - +16.9
     - +209.0
     - −7.8
   * - SHIFT
     - +75.9
     - +16.9
     - +378.6
     - −7.8

Forwarded clock in the views
----------------------------

``write_timing_model`` gave ``tx_clk``, a clock output, a rising-edge and a falling-edge arc from each link clock, and the falling-edge arc carried a rise delay of −496 ps. The top read the forwarded clocks about 500 ps early, and every ``phytx`` output missed setup by up to 714 ps after the top's tree. The view writer now rewrites those arcs as one positive-unate arc from each link clock, its rise taken from the rising-edge arc and its fall from the falling-edge arc (``flow/lib/clock_output_arcs.py``, about 420 ps rise and 440 ps fall at SS). After that the top's forwarded outputs had +147 ps at placement.

Partition sign-off
------------------

``signoff run signoff/rtr_port.toml --record`` ran whole on the routed database, first with the testbench of 177df69 and again after the testbench fixes of the gate-level record were merged (c088b5c). The second run ended ``SIGNOFF OPEN``: 24 checks pass, slack and electrical fail and stand in ``signoff/pending``, and eight are not applicable (no macro, no antenna rules in the kit, nothing frozen, rebuilt, planted or aimed at, no hardened block below). The first run also failed gatesim (the testbench faults, since mended), crossings (the FIFOs' out-of-reset flags, now listed) and structure (``port_id`` unread, now listed with its reason).

.. list-table:: Failing items of the partition's second run
   :header-rows: 1

   * - class
     - item
     - figure
   * - hold
     - FAST and COMPAT at FF
     - −7.8 ps, ``u_tx.second_data[43]`` to the scan input of ``u_tx.pair[90]``, 8 endpoints
   * - output hold
     - FAST and COMPAT at FF
     - −1.9 ps at ``phytx_ctl[12]``, 3 endpoints
   * - hold
     - SHIFT at SS, TT and FF
     - −49.3, −29.6 and −21.8 ps from ``scan_in[2]`` and ``scan_in[1]`` into gated FIFO rows
   * - slew
     - every mode at SS
     - 0.461 ns against 0.32 ns at 20 pins (``u_link.read_entry`` D inputs)
   * - capacitance
     - every mode and corner
     - 23.85 fF against 23.04 fF at one driver

Figures of that run: setup +40.0 ps, core clock latency 385 ps and skew 296 ps as the command counts them (its own registers only, from the pin), port skew 24 ps, 6.22 mW on the workload, static IR 0.23% (1.6 mV) from the M6 pins, DRC clean outside the 14 rules that stock blocks break (15,699 markers not judged), lines 97.2% and branches 94.9%, 26 of 30 mutants and 19 of 20 control mutants caught.

The SHIFT misses were not seen by the flow, because ``scan_en`` holds every clock gate's test enable at 1 in SHIFT, and OpenSTA then passes no clock through the gate. The FIFO rows behind the gates were untimed in the flow's SHIFT repair, while sign-off times them. A hold ECO on the routed database was scripted and tried (one mode a session, parasitics from a separate extraction read per corner, unchanged cells locked, wires of touched nets and of wires crossing the new cells' pins destroyed). Extracting in the routing session rewrote every wire of the block, which broke two untouched nets at the router. With that fixed the FAST session matched sign-off's −7.8 ps before repair and inserted 56 cells, but its router passes each swept the whole die in 12 to 13 minutes, and no session finished in this pass. The ECO is not part of the make flow yet.

Top
---

The top was built against the routed partition's views (``make final-top``, 12 threads after the route). Three changes came from its first timing after the tree.

* Register groups under 16 flops now keep an enable mux instead of a clock gate (``CLOCK_GATE_MIN=16`` for the top's synthesis, 225 gates down to 5, 2,300 more cells). The allocator's enables reached the gates 137 ps late, because a gate's clock pin is about 150 ps ahead of the flops it feeds.
* Setup repair after the tree is capped at 250 moves. Each move updates required times over the whole top (about 2.4 s a move), and the uncapped repair had been taken for hung.
* Hold repair uses the HB delay cells, and legalizes within 2,000 sites and 400 rows. At FF about 1,400 SRAM data and address pins need a hold cell, and 64 of the 1,650 new cells found no site within the default reach.

.. list-table:: ``drammen_rtr`` by stage (SS, FAST)
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup / hold (ps)
     - ``core_clk`` insertion / skew (ps)
   * - placement
     - 35,838
     - 52.86%
     - −1.9 / ideal clocks
     -
   * - clock tree
     - 36,560
     - 53.10%
     - −96.1 / −96.9 (FF −273.0)
     - 566 / 194
   * - repair, FAST at SS, FF and SHIFT at FF
     - 38,841
     - 53.50%
     - −3.9 / +2.6 (FF +15.0)
     -
   * - global route, no repair
     - 38,841
     - 53.50%
     - −376.4 / −193.4
     - 781 / 387
   * - routed, extracted
     - 38,841
     - 53.50%
     - −584.6 / −134.1 (FF −88.0 / −119.5)
     - 713 / 343

The detailed route on 8 threads ran its full 64 iterations in 102 minutes and left one violation::

    pass         0     1     2    3    4    5    6    7    8   9  10  11  12  13  16 ... 63
    violations 22030 6322 5237 744  311  188  143  111  103  95  72  46  14   9   1 ...  1

The first passes had most violations on M2 (7,710 end-of-line keep-outs after pass 0), packed on the east edge of the west arm between 125 and 225 um up, where the SRAMs' pins face the logic and the SRAM hold cells sit. Global routing had no overflow, with 19.9% of M2 and 24.4% of M3 in use.

The timing after global routing is set by the core clock's root. ``u_core_clk_mux`` (AO22x2) drives an 18 to 23 fF wire to the first buffer of the register tree, which takes 263 to 333 ps at SS on routed parasitics against 64 to 78 ps in the tree builder's estimate. The top's registers therefore arrive about 300 ps later than the tree was balanced for, while the partitions' clock pins do not pass the mux::

    Clock core_clk
      682.5 source latency u_xbar.out_data[499]$_DFF_P_/CLK ^
     -140.5 target latency u_port_yp/core_clk ^
     -229.5 target internal clock delay
    --------------
      339.0 setup skew

The worst ``core_clk`` setup path is −199.8 ps (``in_vc[10]`` to ``u_inbuf_3.slot_poison[4]``), and the worst hold paths run from the partitions' ``p2t`` outputs into the top's input registers (−134.1 ps at ``in_data[323]``), whose clock now comes about 300 ps after the partitions' registers.

The worst setup of all is on the forwarded PHY outputs (−584.6 ps at ``phytx_yp_data[51]``, −379.6 ps on ``yn``, −144.9 ps on ``xp``). The top's hold repair at FF, which no longer kept the PHY nets untouched as placement does, put HB4 delay cells on some ``phytx`` nets, and each drives the port's load with a 1.06 ns slew::

     1   37.4  245.0  623.3  812.5 ^ u_port_yp/phytx_data[51] (rtr_port)
     1   42.6 1059.3  696.0 1508.5 ^ hold3682/Y (HB4xp67_ASAP7_75t_R)
              1191.8  206.2 1714.7 ^ phytx_yp_data[51] (out)

Those hold misses come from the views: the top sees the partition's data and forwarded clock as separate arcs with no common path credit, so it reads hold on ``phytx`` pessimistically, where the partition itself misses it by only 1.9 ps.

A run that moved the mux to the middle of its registers before the tree left global-route timing unchanged (−376.3 ps, skew 344 ps), because the root buffer stayed where the tree builder put it. Repair after global routing was tried with and without ``global_route -start_incremental`` around it, and ``repair_design`` did not finish its first pass in 12 minutes either way, so this pass has none.

Top sign-off
------------

``signoff run signoff/drammen_rtr.toml --record`` ran whole on the routed top (25 minutes at 12 jobs) and ended ``SIGNOFF FAIL``: 21 checks pass, six fail, mutants and levels are open (the partition's own run is OPEN), and four are not applicable. The testbench passes on the RTL and on both netlists (gatesim 22 of 22), coverage passes (98.6% of lines, 97.0% of branches), equivalence, RTL, crossings, DRC (190 of 950 windows, 90,850 markers in rules that stock blocks break), LVS, grid, macros, power (98.0 mW, each partition at its own 6.22 mW) and the constraint checks pass.

.. list-table:: Failing items of the top's run
   :header-rows: 1

   * - class
     - item
     - figure
   * - setup
     - ``core_clk`` at SS
     - −199.8 ps, ``in_vc[10]`` to ``u_inbuf_3.slot_poison[4]``, 950 endpoints
   * - output setup
     - ``phytx`` at SS, TT and FF
     - −584.6 ps at ``phytx_yp_data[51]``, 48 of 512 endpoints at SS
   * - hold
     - SS and TT
     - −134.1 ps, ``u_port_yn/p2t_data[67]`` to ``in_data[323]``, 604 endpoints at SS
   * - clock slew
     - every mode at TT
     - 73.7 ps against 60 ps at ``in_data[151]``, 63 of 4,511 clock pins
   * - slew and capacitance
     - every mode
     - 984 pins over 0.32 ns at SS (worst 1.47 ns at ``u_core_clk_mux.u_inv/A``), 83 pins over capacitance
   * - static IR
     - VDD and VSS
     - 2.48% and 2.49% at ``u_inbuf_2.u_sram_hi`` against 2.0%
   * - routing
     - M2 metal spacing
     - 1, the router's last violation
   * - structure
     - unread inputs and constant outputs
     - 14 and 9, the NIC side bits that the interface gives as ignored and 0
   * - mutants
     - all modules
     - 25 of 30 (83%), control 20 of 20

Own checks and flat timing
--------------------------

``make own-checks`` ran on the final databases with the extracted parasitics. Scan shift passes through all 20 chains (four top chains of 1,124 to 1,127 flops and four in each partition), the four-state check passes with 612 samples, and the others fail on the figures below.

.. list-table:: Flat timing against the top's own timing with the partition views (ps)
   :header-rows: 1

   * - mode and corner
     - flat setup
     - flat hold
     - top setup
     - top hold
   * - FAST SS
     - −557.8
     - −150.8
     - −584.6
     - −134.1
   * - FAST FF
     - −73.1
     - −125.8
     - −88.0
     - −119.5
   * - COMPAT SS
     - −215.8
     - −150.8
     - −241.6
     - −134.1
   * - SHIFT SS
     - +21.8
     - +16.9
     - +21.8
     - +4.8
   * - SHIFT FF
     - +365.9
     - −7.8
     - +452.2
     - +2.2

Flat setup on the PHY outputs is 25 to 27 ps better than the top reads it, because the flat run credits the common clock path inside the partition. Flat hold from ``p2t_data`` into ``in_data`` is 6 to 17 ps worse, as the views count the clock port's driving cell into the partition's arcs. The SHIFT hold at FF (−7.8 ps) is inside the partition, where the top cannot see it.

.. list-table:: Own figures on the routed databases
   :header-rows: 1

   * - figure
     - ``rtr_port``
     - ``drammen_rtr``
     - limit
   * - ``core_clk`` insertion and skew across the hierarchy, FAST SS
     - 
     - 678.6 ps, 269.7 ps
     - 600 ps, 100 ps
   * - ``core_clk`` insertion and skew, FAST FF
     - 
     - 438.3 ps, 193.6 ps
     - 600 ps, 100 ps
   * - link clock insertion and skew, FAST SS and FF
     - 405.8 / 231.3 ps, 26.0 / 27.5 ps
     - 
     - 420 ps, 80 ps
   * - placed cells
     - 19,351
     - 38,841 (116,245 in all)
     - 22,000, 17,000, 105,000
   * - utilization
     - 65.20%
     - 53.50%
     - 58% and 52%
   * - SLVT share
     - 4.51%
     - 10.41% (6.48% in all)
     - 25%
   * - die
     - 37.80 × 155.52 um
     - L in 243.43 × 379.08 um, 61,870 um²
     - 
   * - channels
     - 
     - 4.248 um
     - 12 um

Not run or not finished
-----------------------

The partition's ECO did not finish a session, so its hold and slew misses stand. The top has no repair after global routing and no ECO. The top's structure misses are by design and will be listed with their reason. Static IR from the bump array of the integration notes was not checked by an own script, since the sign-off run measures each level's drop; the top's run fed it from the supply pins on M9.
