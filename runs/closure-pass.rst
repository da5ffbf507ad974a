Closure pass: partition outline, the top's corner, SRAM clocks and grid
=========================================================================

Both levels were rebuilt on the RTL of 9054c5d with the outline goals of the frozen design (at most 6,800 um² for ``rtr_port`` and 106,000 um² for the top's bounding box). Each change below names the report that called for it.

Partition outline
-----------------

The partition's core had been sized from its synthesized area at 58%, and repair then added about a sixth (66.88% routed at e100c90). The core is now sized from the routed cell area of the last full run (3,614.3 um² without taps) at 59%, one point above the target so that a smaller repair still lands in the 58 to 63% range. That gives 646 rows, a core of 35.64 × 174.42 um and a die of 37.80 × 176.58 um (6,674.7 um²). The floorplan check now judges the utilization that the core was sized for (58.90% with the taps) and that placement stays below it (53.11%).

.. list-table:: ``rtr_port`` routed (flow's final report)
   :header-rows: 1

   * - flow
     - die (um)
     - cells
     - cell area (um²)
     - utilization
     - HB4 hold cells
     - setup at SS, FAST
     - hold at FF
   * - e100c90
     - 37.80 × 155.52
     - 20,239
     - 3,614.3
     - 66.88%
     - 1,507
     - +14.5 ps
     - +4.9 ps
   * - 0a3bc2e
     - 37.80 × 176.58
     - 19,968
     - 3,585.4
     - 58.44%
     - 1,286
     - +9.0 ps
     - −4.4 ps

Hold cells at the receive pins
------------------------------

The hold cells were counted by the register or port that starts their chain. On the routed partition of 0a3bc2e 239 of the 1,286 sit on the 80 ``phyrx`` inputs (about three each), 280 in the transmit FIFO, 240 in the receive FIFO and 129 on ``t2p_data``. At FF in FAST ``rx_clk`` reaches the capture registers 178 ps after its pin (e100c90)::

  18.8   18.8 ^ rx_clk (in)
  35.6   54.4 ^ u_rx_clk_mux.u_ao/Y (AO22x2_ASAP7_75t_R)
  41.3   ...    delaybuf_1_rx_clk to delaybuf_4_rx_clk (BUFx12f_ASAP7_75t_L)
  30.3  177.6 ^ u_rx.capture_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The four delay buffers balance the free registers against the clock-gated FIFO rows. Capture registers on a short branch near the pins would arrive about 90 ps earlier and need about one HB4 an input in place of three, but the same 87 ps of skew would then stand on the direct register-to-register paths behind them: ``capture_data`` into ``first_data`` (64 bits) and into ``check_entry.data`` (64 bits), and ``capture_ctl`` into ``first_ctl``. Those 140 paths have one clock-to-output delay (about 42 ps) and no logic, so they would need about one HB4 each. The 80 pins are the narrowest cut of the receive pipeline, and the hold delay was left there. No change was made.

The partition's sign-off (OPEN, flow 0a3bc2e, before the items below) missed hold at FF in FAST and COMPAT by 4.4 ps at ``phytx_data[23]`` against the forwarded clock, which the flow took from the transmit leaf nearest the ``tx_clk`` pin (leaf at 220.0 ps, ``tx_clk`` at 247.9 ps; the launching register at 189.5 ps). The forwarded clock is now taken one level above that leaf. Its slew misses were two pins at 0.328 and 0.321 ns (``u_link.cred_load_esc[1]`` and the gate that drives it).

Partition ECO stage
-------------------

The last hold and slew misses are repaired by an ECO stage on the routed database (``flow/rtr_port/eco.tcl``, make stage ``eco`` between the detailed route and finish, run record Partition ECO). It keeps the phy transmit paths free of delay cells.

Top: the corner
---------------

The detailed route of 0c280cb was stopped at 112 violations after 15 passes. Its last marker report places 105 of them in a 24 × 26 um box at the inner corner (x 70 to 90 um, y 190 to 210 um), on M2 (79), M3 (20) and M4 (9): end-of-line keep-outs (60), shorts (20), spacing (15) and end-of-line spacing (15). Their nets are the crossbar's select nets (each a BUFx16f driving 30 or more AO33x2 inputs) and SRAM read data of ``u_inbuf_1`` and ``u_inbuf_4``. The box held 428 AO33x2, 243 scan flops, 220 AND3, 196 OR3 and 70 BUFx16f, 277 um² of cells in 624 um², with global-route usage at 16% and no overflow.

Every net between the west arm and the partitions crosses the line x = 77.3 um below the partition row, where the partitions block M2 to M6, so only the corridor's height carries them on M2, M4 and M6. 1,777 nets had pins on both sides of that line. A 33.75 um corridor has 937, 703 and 527 tracks on those layers, about 1,780 after the global router's adjustments (0.25, 0.15, 0.10). The corridor is now 49.95 um, and global placement pads each cell by one site on either side, which spreads the crossbar's six-input muxes.

.. list-table:: ``drammen_rtr`` floorplan
   :header-rows: 1

   * - flow
     - partition (um)
     - corridor
     - west arm
     - bounding box
   * - 0c280cb
     - 37.80 × 155.52
     - 33.75 um
     - 75.17 um
     - 243.43 × 379.08 um (92,280 um²)
   * - this pass
     - 37.80 × 176.58
     - 49.95 um
     - 68.69 um
     - 236.95 × 416.34 um (98,652 um²)

SRAM clocks
-----------

Fed from the parent of their nearest register leaf, the SRAMs were clocked about 35 ps after the registers that write them (write clock at 213.1 ps at FF against 175.9 ps at the writer, 0c280cb), while their write paths had 801 ps of setup slack and their read paths 636 ps. Each SRAM's clock buffer now hangs three tree levels above its nearest leaf. After the tree no hold cell of the FF repair ends on an SRAM pin; of the 1,741 hold cells, 925 end on scan inputs (``SI``), 784 on gate inputs and 32 on register D pins, because the repair at FF keeps a 15 ps margin on 1,822 endpoints. The SRAMs are now the early end of the core clock (see below).

SRAM grid
---------

The sign-off IR map of the routed pass, fed from whole M9 straps, had its worst points inside the SRAMs (17.45 mV on VSS at ``u_inbuf_2.u_sram_hi``, 10 to 17 mV over the stack), while the logic beside them dropped 2 to 3 mV and the partitions 2.4 mV at most. Each SRAM was joined to the grid through one core M5 strap of 0.12 um a supply and 44 via pairs to its M4 rails. A macro grid now adds M5 straps at 1.08 um over each SRAM, joined to its rails and to the M6 straps: 7 straps, 308 M4 to M5 vias and 49 M5 to M6 vias a supply for each SRAM.

Partition model at the top
--------------------------

At FF the top read hold at the ``phytx`` outputs 19.2 ps short through the partition's model, where the partition's own run with common-path credit passed them. A derate of 1.0 on the model at the top was tried (ea654d3) and taken out again: sign-off's sdc check wants 5% derates on every instance, and ``write_timing_model`` writes the same model with and without derates, so the model carries no OCV of its own. The forwarded clock's earlier leaf in the partition gives the margin instead.

Top route and sign-off
----------------------

At global route (flow ea654d3) the top had no overflow, −95.7 ps of setup before the capped repair and −17.6 ps after it (8 threads). Its detailed route converged in nine passes on 8 threads, against 15 unfinished passes at 0c280cb::

    pass          0     1     2    3    4   5   6   7   8
    violations 20904  5226  4503  484  108  18  14  14   0

The finish stage now renames nets that share an instance's name. The clock gates' delay chains had nets and buffers both named ``_58827__delay_0`` and so on, and sign-off's netlist reader stopped on them.

``signoff run signoff/drammen_rtr.toml --record`` (at e36160b, bump table of 9244072) ended ``SIGNOFF FAIL`` with 23 checks passing, among them DRC (202 of 1,008 windows), LVS, routing, clocks (clock slew now within 60 ps), power (98.6 mW), grid and the outline goal (98,652.6 um²). Its ``clocks`` and ``routing`` checks failed only because their pending rows had nothing left to cover, and ``levels`` because the partition's run of the time (before its ECO) ended FAIL.

.. list-table:: ``drammen_rtr`` sign-off, routed pass (e6c978b) against this pass
   :header-rows: 1

   * - item
     - routed pass
     - this pass
   * - setup at SS
     - −584.6 ps
     - −45.4 ps (453 endpoints)
   * - hold, worst
     - −134.1 ps at SS
     - −66.2 ps in SHIFT at SS (2 endpoints), −16.8 ps at FF (26 SRAM inputs), −19.2 ps at FF at the phytx outputs
   * - slew pins at SS
     - 984
     - 157
   * - clock slew at TT
     - 73.7 ps
     - within 60 ps
   * - IR from the bumps, VDD / VSS
     - 5.94% / 9.84%
     - 5.66% / 5.29%
   * - router violations
     - 1
     - 0

The own checks on the same databases: scan shift passes 4 chains of the partition and 20 of the top, the four-state check 612 samples, figures pass (58.44% and 53.57%, SLVT 6.89%, channels 4.248 um), and flat timing reads −45.4 ps setup and −16.8 ps hold, with the phytx outputs passing. Flat timing and the top's sign-off agree on every path but the phytx outputs, where the model's missing common-path credit costs the top 19 ps or more. The clock check counts 15,795 core_clk sinks::

    class (FAST, SS)            count   min     max  (ps)
    top registers                3865   295.6   388.4
    top behind clock gates        640   314.9   383.7
    top SRAM clock pins            20   302.1   364.2
    u_port_xn registers           702   393.1   429.7
    u_port_yn registers           702   414.9   451.5

Insertion is 451.5 ps and skew 155.9 ps at SS (126.0 ps at FF). Within the top, latency rises toward the south end of the west arm, and the partitions, with 287 to 324 ps of their own, arrive last.

Partition sign-off
------------------

The partition was rebuilt with the earlier forwarded clock and the ECO stage (dc49a7f). Its ECO repaired slew at FAST SS (3 cells) and hold at FAST FF (7 cells, −0.4 ps before) and routed 34 nets. ``signoff run signoff/rtr_port.toml --record`` ended ``SIGNOFF FAIL``: slack (+17.8 ps setup, +3.2 ps hold), electrical, LVS and IR pass, and routing and DRC fail on six markers at the nets that the ECO routed again. A first ECO route, which held only the nets within 3 um of a rerouted net, left three shorts that LVS found, so every net is now held. The remaining markers are M3 corner spacing and M2 end-of-line keep-outs against nets held as special wires, which the router does not judge by those rules.

Not done
--------

* The top was not rebuilt against the partition of dc49a7f, so the phytx hold at the top still reads the old forwarded clock.
* The top's clock was not given a trunk into the west arm, and the SRAM clocks were not placed on their own arrival targets.
* The top's phy ports have no buffer of the top's own (sign-off's port_buffers item).
* The IR drop map of this pass was read only at its worst points.
