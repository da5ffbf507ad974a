Drammen-RTR integration notes
=============================

Drammen-RTR is delivered as one hardened block, ``drammen_rtr``, whose outline is an L. The four port partitions (``rtr_port``, hardened once and placed four times) sit in a row along the north edge, the ten ``fakeregfile_128x64`` SRAMs and the router core fill the west arm, and the southeast notch is left to the NIC. The block routes signals on M2 to M7 and takes its supply on M9.

Outline
-------

The flow derives the sizes of both levels from each other, so a rebuild of the partition moves the top's. The partition is a rectangle. Its core width of 35.64 um is a setting, chosen so that the 343 core-side pins fit on its south edge, and its core is 1.08 um in from the die on every side. The number of rows follows from the routed cell area of the last full run, at 60% utilization with taps counted at two end caps and one tap per 50 um of row.

.. list-table:: ``rtr_port`` (``flow/rtr_port/setup.tcl`` and ``floorplan.tcl``)
   :header-rows: 1

   * - quantity
     - derivation
     - value at f1a5a6a
   * - routed cell area
     - cells without taps after routing, flow e100c90
     - 3,614.3 um²
   * - rows
     - routed cell area / (0.59 × 35.64 × 0.27 − tap area per row), rounded
     - 646
   * - core
     - 35.64 um by rows × 0.27 um
     - 35.64 × 174.42 um
   * - die
     - core plus 1.08 um on every side
     - 37.80 × 176.58 um

The partition of flow f1a5a6a was routed in this outline at 58.36% utilization (19,920 cells, 3,580.6 um² without taps), against 66.88% in the 37.80 × 155.52 um outline of flow e100c90.

The top reads the partition's width and height from its LEF, and the SRAM's from the kit, and derives the rest. Its core is 2.16 um in from the die.

.. list-table:: ``drammen_rtr`` (``flow/drammen_rtr/setup.tcl`` and ``floorplan.tcl``)
   :header-rows: 1

   * - quantity
     - derivation
   * - partition pitch
     - partition width plus a 4.32 um channel, rounded down to the 0.144 um grid of the M3 and M5 tracks, so that every partition pin lies on a top track
   * - channel
     - pitch less the partition width (4.248 um with a 37.80 um partition)
   * - partition row
     - four partitions and three channels
   * - north arm height
     - partition height plus the 49.95 um corridor for the ``p2t``, ``t2p`` and ``cfg`` buses and the 3.78 um strip for the PHY port buffers, rounded up to whole rows. Every net between the west arm and the partitions crosses the inner corner below the partition row on M2, M4 and M6 (1,777 nets at flow 0c280cb), and a 33.75 um corridor left about as many tracks after the layer adjustments.
   * - PHY buffer strip
     - 3.78 um between the partitions' north edges and the core's, of which the 2.16 um macro halo leaves six rows
   * - notch height
     - five SRAMs of 33.6 um with four gaps of 4.32 um, rounded up to whole rows (185.49 um)
   * - notch width
     - the partition row
   * - west arm width
     - (cell area + 0.996 × macro area) / 0.516, less the north arm over the notch, over the core height, rounded up to 0.432 um. This is 52% utilization over the L with 0.4% allowed for taps.

With the partition of a6b0fae, whose abstract is the same as that of dc49a7f, the top's floorplan (flow 7e8a34b) has a west arm of 66.53 um, a row of 163.94 um, a notch of 163.94 × 185.49 um (31% of the box) and a die bounding box of 234.79 × 420.12 um (98,640.8 um², against at most 106,000 um²).

The partitions are placed in R0 with ``u_port_xn`` to ``u_port_yp`` from the west, the first at the west arm's east edge. Each input buffer's two SRAMs sit at one height, the low half in MY against the west core edge and the high half in R0 against the edge that faces the notch, ``u_inbuf_0`` at the top of the stack and ``u_inbuf_4`` at the south edge. A placement blockage covers the notch and its margin. The database holds the die as its bounding box and the notch as one obstruction per layer, which counts as wide metal, so a via on the last vertical track beside the notch edge breaks the M4 spacing to it although the wire itself is legal. The vertical tracks on M3, M5 and M7 within 0.1 um of that edge therefore carry routing obstructions of one wire's width each, which leaves the rest of the margin and every notch pin reachable.

Pins
----

Pins are spread evenly over their stretch of an edge in bus order and moved to the nearest track.

.. list-table:: ``drammen_rtr`` (p is ``xn``, ``xp``, ``yn`` or ``yp``)
   :header-rows: 1

   * - edge
     - ports, in order
     - layers
   * - north, over each partition
     - ``phyrx_p_ctl``, ``phyrx_p_data`` with ``rx_clk_p`` amid them on the west half, then ``phytx_p_data``, ``phytx_p_ctl`` with ``tx_clk_p`` amid them on the east half
     - M5
   * - north, over the channel between ``u_port_xp`` and ``u_port_yn``
     - ``lnk_fast_clk``, ``lnk_slow_clk``
     - M5
   * - west, from the notch's height to the north corner
     - ``core_rst_n``, ``lnk_rst_n``, ``rx_rst_n_*``, ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - M4, M6
   * - west arm's east edge, facing the notch, from the inner corner south
     - ``core_clk``, ``nic_ej_*``, ``nic_up``, ``reg_*``, ``nic_inj_*``
     - M4, M6

The notch pins are drawn in the database directly, because the pin placer knows only the die's bounding box.

Every port of the top has a buffer of the top's own. Each PHY port (``phyrx_*``, ``phytx_*``, ``rx_clk_*``, ``tx_clk_*``) has one BUFx4_ASAP7_75t_R in the strip between its pin and the partition, the same cell for data and clocks, so that the forwarded and receive clocks keep their place against their data. These 648 buffers and their nets are never repaired or resized, because a delay cell on a PHY net would break the interface budgets. The other ports are buffered by the flow, the scan ports with their case settings lifted.

Each ``reg_rdata`` register, with the inverter between it and its pin, is moved beside its pin on the notch edge after global placement and legalized with the rest, because ``reg_rdata`` has 300 ps from the register's clock pin to the top's pin (Drammen-RTR timing constraints, Exceptions). Their data inputs come from the read mux over the whole core cycle.

.. list-table:: ``rtr_port``
   :header-rows: 1

   * - edge
     - ports, in order
     - layers
   * - north
     - ``phyrx_ctl``, ``phyrx_data`` with ``rx_clk`` amid them, then ``phytx_data``, ``phytx_ctl`` with ``tx_clk`` amid them
     - M5
   * - south
     - ``p2t_*``, ``cfg_*``, ``core_clk``, ``lnk_fast_clk``, ``lnk_slow_clk``, ``scan_clk``, ``core_rst_n``, ``lnk_rst_n``, ``rx_rst_n``, ``test_mode``, ``scan_en``, ``port_id``, ``scan_in``, ``scan_out``, ``t2p_*``
     - M5, M3

The scan chains and the use of every port are given in the interface document (Drammen-RTR interface, Top-level ports).

Partition abstract
------------------

``make abstract-port`` writes the partition's views from its routed database and extracted parasitics, one OpenROAD session per corner.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - ``rtr_port.lef``
     - outline, pins and obstructions, written at SS with occupied layers bloated, so M1 to M6 are blocked over the partition except at its pins
   * - ``rtr_port_SS.lib``, ``rtr_port_TT.lib``, ``rtr_port_FF.lib``
     - timing models from ``constraints/rtr_port/views.sdc``, with every clock through the muxes and no case analysis, so that the top selects the mode at the partition pins
   * - ``6_final.gds``
     - the partition layout, merged into the top's GDS

The top is floorplanned from the LEF and timed from the Liberty files. ``make import-port PORT_SOURCE=DIR`` takes the views from another build of the partition. A new LEF reruns the top from its floorplan, and new timing views rerun it from its placement.

No LEF or Liberty view of ``drammen_rtr`` itself is written. The block is handed over as its final GDS, DEF, netlist and extracted SPEF, with the constraints of the three modes (``constraints/drammen_rtr``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - root
     - clocks
   * - ``core_clk``, 850 MHz
     - notch edge, at the inner corner
     - ``u_core_clk_mux`` beside the pin for the top's registers. The partitions' ``core_clk`` pins hang on a fixed trunk of four BUFx16f (one at the pin, one at the row's middle and one between each pair of partitions), and each partition has its own root mux.
     - the core domain of both levels
   * - ``lnk_fast_clk``, 1.0 GHz, and ``lnk_slow_clk``, 625 MHz
     - north edge, middle channel
     - the transmit clock mux ``u_txclk`` of each partition
     - the transmit domain, forwarded on ``tx_clk_p``
   * - ``rx_clk_p``, the link rate ±200 ppm
     - north edge, over partition p
     - ``u_rx_clk_mux`` in that partition
     - port p's receive domain
   * - ``scan_clk``, 100 MHz
     - west edge
     - every root mux, under ``test_mode``, on a trunk of its own to the four partition pins and a feed to the top's mux
     - every scan register, in SHIFT only

The input clocks are asynchronous to each other. Each level muxes ``scan_clk`` into its own roots, so the partitions' ``core_clk`` pins carry only ``core_clk``.

The top's registers are split into three regions, the lower and upper halves of the west arm and the band above the notch. The root mux drives one BUFx12f at its output, which drives a BUFx16f at the centre of each region (with a repeater where the centre lies over 100 um away) and one driver for the clock gates, and the tree builder builds a tree of its own in each region. The target of the balance is the latest ``core_clk`` register of a partition, taken as the arrival at the partition's pin plus the ``max_clock_tree_path`` of its SS model. Most of the delay that the top's registers need to reach it is one chain between the mux and the root buffer, common to every top register, and each branch that is still early by one stage or more gets a chain of its own ahead of its driver, so that every top register ends within one stage (25 ps at SS) of the target. The SRAM clock pins aim 28 ps ahead of it, which keeps the hold of their inputs without delay cells. The tree is balanced on global-route parasitics, because balanced on placement parasitics (top of 3fcd775) the crossbar's gated branch came out 34 ps slower routed than its estimate.

In SHIFT the partitions take ``scan_clk`` at their own pins and the top's registers take it through the root mux. ``scan_clk`` runs from its port buffer on a trunk of its own to the four partition pins, and the mux input has its own feed, which the tree stage delays and sizes after the balance so that the top's registers stand to the partitions in SHIFT as they do in FAST. The tree stage reports insertion and skew across the hierarchy at SS and FF in FAST, COMPAT and SHIFT (``core_clk_window_*`` in ``tree.txt``), measured as the own clock check measures them.

The forwarded clock ``tx_clk_p`` leaves each partition with its PHY data, and the PHY budgets are taken against it at the top's pin (Drammen-RTR timing constraints, Interfaces).

In the partition the link clocks' gates, their OR and the transmit mux are placed amid the transmit registers before the tree is built. After the tree is built the mux stands about 30 um from the OR gate, and the branch that the tree builder made for the ``tx_clk`` port buffer drives nothing once the flow has moved that buffer to a leaf net of the register tree. The tree stage therefore removes every buffer left driving nothing and puts the mux beside the OR gate, so that the mux drives only the register tree's root.

Each stage of the forwarded clock's path passes a rising and a falling edge with delays of its own, which stretches one phase of ``tx_clk`` and shortens the other. The partition's ECO stage therefore first chooses the cells of the stages that the transmit registers share with ``tx_clk`` (root buffers, clock gate, OR, test mux and tree buffers), and the driver of ``tx_clk`` itself, among the sizes and thresholds of their kind, on the routed partition's extraction at SS and FF with an ideal link clock edge, aiming at no error at SS and at most 6 ps at FF (shorter phases of 500 and 494 ps). A choice that moves the transmit registers' mean clock arrival by more than 45 ps, or ``tx_clk`` against them by more than 3 ps, is refused, since the PHY outputs are timed from those registers against ``tx_clk``, and so is one that takes the latest transmit register past 395 ps at SS or FF, which with the 5% late derate is the 420 ps insertion limit. The repair sessions that follow time the changed nets as after any edit.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``, ``scan_en``
     - case settings inside the partition
     - case settings at the top
   * - FAST
     - 0, 0
     - ENA of ``u_txclk.u_gate_slow`` at 0
     - ``scan_clk`` at 0, ``lnk_slow_clk`` stopped at the partition pins
   * - COMPAT
     - 0, 0
     - ENA of ``u_txclk.u_gate_fast`` at 0
     - ``scan_clk`` at 0, ``lnk_fast_clk`` stopped at the partition pins
   * - SHIFT
     - 1, 1
     - none, ``scan_clk`` reaches every root
     - ``core_clk`` and ``rx_clk_*`` at 0, both link clocks stopped at the partition pins

Each port selects its rate in PORT_CTRL, so ports may run in different link modes at once. Because every link domain is asynchronous to the rest, the FAST and COMPAT constraints also cover mixed rates.

Resets
------

Every reset is active low, asserts asynchronously and is released synchronously by ``rtr_rst_sync`` in each clock domain that it reaches. The minimum low time covers 20 periods of the slowest clock that the reset reaches (1.6 ns).

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - minimum low time
     - clears
   * - ``core_rst_n``
     - chip
     - 32 ns
     - the core domain of both levels, and through it every link domain and crossing FIFO
   * - ``lnk_rst_n``
     - SerDes PLL lock
     - 32 ns
     - the four transmit domains and the transmit clock muxes, whose clocks stop until it ends
   * - ``rx_rst_n_p``
     - PHY receiver of port p
     - 32 ns
     - port p's receive domain and both sides of its receive FIFO

What each reset does at the ports is given in the interface document (Drammen-RTR interface, Resets).

Power grid
----------

Both levels share one supply pair, VDD and VSS.

.. list-table::
   :header-rows: 1

   * - layer
     - ``rtr_port``
     - ``drammen_rtr``
   * - M1, M2
     - rails on every row
     - rails on every row in the top's own area
   * - M5, M6
     - straps of 0.12 um and 0.288 um at 5.4 um. The M6 straps are the supply pins.
     - the same, in the top's own area. Over each SRAM a macro grid adds M5 straps at 1.08 um, joined to the SRAM's 44 M4 rails of each supply and to the M6 straps.
   * - M7
     -
     - straps of 0.544 um at 10.8 um over the whole die, joining the partitions' M6 pins
   * - M8, M9
     -
     - straps of 2.0 um at 7.2 um, the widest that the layout rules allow, with the 1.6 um spacing of the earlier grid. The M9 straps are the supply pins.

Vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 one of 0.114 um, because the default via arrays break the via spacing rules there.

Static IR drop is held to 3% per rail, split as 2.0% for the top (from the bumps to its cells and the partitions' pins) and 1.0% for the partition (from its M6 pins to its cells), because the two drops add. Each SRAM is to be taken at 1.5 mW, and each partition at the power of its own sign-off run on the workload. Sign-off adds its SRAM figure (``macro_mw``) to the power that the SRAM's Liberty view gives on the workload (4.81 mW). With the earlier locked figure of 1.5 mW it took each SRAM at 6.31 mW, and with the present 0.0 its IR check does not run (``fakeregfile_128x64 must be a macro of the layout, with a power above zero``). The top's IR is therefore judged by the own check ``make ir-top``, which takes each SRAM at 1.5 mW in all, each partition at its sign-off power and the top's cells at an input activity of 0.1: VDD 1.15% and VSS 0.88% on the post-ECO top of release 1.0 (run record Closure work toward release 1.1). With each SRAM at 1.5 mW in all, OpenROAD's solver had put the drop of the layout of ea654d3 with the new grid at 0.97% on VDD and 0.77% on VSS (run record Top IR drop).

The chip's bumps are not known yet, so the top's IR figures assume two interleaved bump arrays at a 50 um pitch, VDD at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um from the die origin, wherever they fall over the L. Over the west arm each net has one column of bumps (VDD at x = 25 um, VSS at x = 50 um).

Each bump is modelled as a square pad 20 um across, centred on its array point. It feeds every M9 strap of its net whose centre line lies under the pad, over the length of strap that the pad covers. ``flow/lib/bumps.py`` writes these feed points from the final DEF into the ``[power]`` table of ``signoff/drammen_rtr.toml``, one point per strap width along each strap under a pad (``make bumps-top``), and ``make signoff-top`` stops if the table and the layout differ. The pad size is the script's ``--pad`` setting. With ``--pad 0`` each bump is a single point on its net's nearest M9 strap, which puts the whole current of a bump into one 2 um strap and more than doubles the drop. The table in the repository was written from the layout of ea654d3 and must be written again for a new outline or grid.

.. list-table:: Measured static IR drop
   :header-rows: 1

   * - level
     - run
     - drop
     - limit
   * - ``rtr_port``
     - sign-off of the routed pass (flow 90f42e7), 6.22 mW on the workload
     - 0.23% (1.6 mV)
     - 1.0%
   * - ``drammen_rtr``, one point a bump
     - sign-off of the layout of ea654d3, 98.6 mW
     - 5.66% on VDD, 5.29% on VSS
     - 2.0%
   * - ``drammen_rtr``, 20 um pads
     - the same layout
     - 2.64% on VDD, 4.13% on VSS
     - 2.0%

In both top runs the worst drop is at the SRAMs of ``u_inbuf_4`` at the south end of the west arm, and the grid had M8 and M9 straps at 10.8 um. With 20 um pads a VSS bump of the west arm then covers one M9 strap of its net and a VDD bump two. The M8 and M9 pitch of 7.2 um puts three straps of each net under every pad. On the same layout with only that grid changed, OpenROAD's solver gave 1.96% on VDD and 2.23% on VSS (run record Top IR drop). On the top routed with this grid (flow 7e8a34b to 3fcd775), sign-off reads VDD within 2.0% and VSS at 2.273% (15.9 mV) at ``u_inbuf_4.u_sram_lo``, with each SRAM at 6.31 mW (run record Top rebuilt against the final partition).

Timing views and their limits
-----------------------------

The top is timed with the partition's Liberty models and the SRAM's kit model. Both leave out things that a flat run sees.

Forwarded clock arcs
  ``write_timing_model`` gives ``tx_clk``, a clock output, a rising-edge and a falling-edge arc from each link clock, and the falling-edge arc carried a rise delay of −496 ps. The top then read the forwarded clocks about 500 ps early and every ``phytx`` output missed setup by up to 714 ps. ``flow/lib/clock_output_arcs.py`` rewrites them as one positive-unate arc per link clock, its rise from the rising-edge arc and its fall from the falling-edge arc (about 420 ps and 440 ps at SS). The forwarded outputs then had +147 ps at the top's placement (run record Routed pass and first sign-off).

Common clock path
  The model holds the ``phytx`` data and the forwarded clock as separate arcs, so the top gets no credit for their common path inside the partition. On the routed pass flat setup at the PHY outputs was 25 to 27 ps better than the top read it, and flat hold from ``p2t_data`` into the top's input registers was 6 to 17 ps worse. Hold at the PHY outputs is read pessimistically at the top. On the routed top of ea654d3 (partition views of 0a3bc2e) the top's sign-off read −19.2 ps at FF at ``phytx_xn_ctl[6]``. With the forwarded clock one level earlier in the partition and the top's PHY buffers, it read −12.2 ps at ``phytx_yn_data[55]`` on the tops of df5be3a and 3fcd775, while flat timing of the same databases passed every phytx output at +1.8 ps (``phytx_yn_data[13]``). The model therefore reads phytx hold 14 ps worse than flat timing, which is the common path's derate that the model cannot credit. On the release build (run record Release 1.0), whose partition has +0.3 ps of output hold at ``phytx_ctl[8]`` in its own sign-off, the top's sign-off read −14.5 ps at FF on 152 outputs and flat timing −1.5 ps at ``phytx_xp_ctl[8]``, a difference of 13 ps. ``write_timing_model`` writes the same model with and without derates, so the model's arcs are nominal and the top's 5% derate is their only OCV.

Clock pin slew
  The model is written with core_clk at the slew that the top's trunk gives at the partition pins (70.0 ps at SS, 60.6 ps at TT, 56.2 ps at FF, the largest of the four on the routed top of release 1.0, ``flow/lib/abstract.tcl``). Written at an ideal edge, it stated the partition's insertion 12.8 ps short at SS and 5.0 ps at FF, because the test mux behind the pin is slower with a real slew, and the top's tree was balanced that much early. ``make model-insertion`` compares the model's insertion with flat timing of the same build at SS and FF and fails on a gap over 5 ps. A change of the top's trunk calls for new figures.

Hold checks at the partition inputs
  The model states its input hold times at nominal delay, while flat timing derates the partition's clock tree by 5%. The top's repair, global-route and ECO sessions therefore scale the partitions' hold checks by 1.05 (``implementation_margins`` in the top's setup). On the routed top of release 1.0 at FF, hold into ``u_port_xn/t2p_data[32]`` read +5.6 ps with the model above, −0.1 ps with the checks scaled and −2.6 ps in flat timing. Sign-off reads the model unscaled.

Reference arrival of the NIC and scan inputs
  The NIC ports and, in SHIFT, the scan inputs are constrained from the mean clock arrival, and the reference register that stands for it is chosen from the design being timed. Flat timing counts the partitions' registers too, and while they arrive earlier than the top's its reference is earlier, so flat hold into ``u_nic.cap_*`` read 29.2 ps worse at FF and 60.5 ps worse at SS than the top's own timing on release 1.1 (19.3 and 36.3 ps in SHIFT), the same on every path. The top's repair and ECO sessions therefore move these inputs' minimum delays earlier by those leads (``mean_arrival_lead`` in the top's setup), which made the top's timing of release 1.1 read every flat miss within 0.1 ps. The leads follow the tree and must be measured again when it changes.

Paths inside the partition
  The model has no internal paths, so the top's slack leaves them out (on the routed pass, a SHIFT hold miss of −7.8 ps at FF inside the partition). The partition's own sign-off and the project's flat timing cover them.

SRAM views
  ``fakeregfile_128x64`` has a typical Liberty view only. The top derates its cell delays by 10% early and late in every corner, and every figure that rests on it (the input buffers' read paths and the SRAMs' hold at FF) is an estimate. Each SRAM's clock buffer hangs three tree levels above its nearest register leaf, so that no hold cell is needed at its inputs. The SRAM's power (1.5 mW) is an assumption as well.

Estimates
  The top's timing, clock and IR figures rest on the partition abstract, the typical-only SRAM view and the assumed bump array, and are estimates. So are the cell counts.

Hand-off views
--------------

``make views`` collects the views of both levels from the final databases and writes ``build/views/manifest.tsv``. It never runs the flow. A stage that has not passed (``finish``, ``gds`` or ``abstract`` of the partition, ``finish`` or ``gds`` of the top) stops it, so ``make final-top`` comes first. The partition's views are handed off where its flow wrote them, and these are the same files that the top's flow (``TOP_VIEWS`` and ``PORT_VIEWS``), its GDS merge and its sign-off configuration read. The target stops when any of those readers names a partition file that the manifest does not list.

.. list-table::
   :header-rows: 1

   * - view
     - ``rtr_port``
     - ``drammen_rtr``
     - written by
   * - GDS
     - ``build/flow/rtr_port/6_final.gds``
     - ``build/flow/drammen_rtr/6_final.gds``, with the partition's layout merged in
     - ``final-port``, ``final-top``
   * - abstract
     - ``build/flow/rtr_port/views/rtr_port.lef``
     -
     - ``abstract-port``
   * - timing model
     - ``build/flow/rtr_port/views/rtr_port_{SS,TT,FF}.lib``
     -
     - ``abstract-port``
   * - netlist
     - ``build/views/rtr_port/rtr_port.v``
     - ``build/views/drammen_rtr/drammen_rtr.v``
     - ``views``
   * - parasitics
     - ``build/flow/rtr_port/views/rtr_port_{SS,TT,FF}.spef``
     - ``build/flow/drammen_rtr/6_final.spef``
     - ``final-port``, ``final-top``
   * - constraints
     - ``build/views/rtr_port/rtr_port_{fast,compat,shift}.sdc``
     - ``build/views/drammen_rtr/drammen_rtr_{fast,compat,shift}.sdc``
     - ``views``

The abstract has the partition's signal pins, obstructions on M1 to M6 and the supply pins VDD and VSS on M6. The netlists leave out fillers and taps, and the top's netlist instantiates ``rtr_port`` as a module. The kit has one set of extraction rules, so every corner has the same parasitics. The partition's three SPEF files differ only in their ``*DATE`` line, and the top's one file serves all three corners.

The timing models are written from the routed partition and its parasitics with every clock running through the transmit mux and no case analysis, so that the top selects the mode at the partition's pins. ``tx_clk`` carries the forwarded clock. ``write_timing_model`` models it as data launched by both edges of each link clock, and the falling-edge arc then has a negative rise delay, which would make the top see the forwarded clock about 500 ps early. Each link clock (``lnk_fast_clk``, ``lnk_slow_clk``) and ``scan_clk`` therefore has one positive-unate combinational arc to ``tx_clk``, its rise taken from the rising-edge arc and its fall from the falling-edge arc. ``make views`` stops on a model whose ``tx_clk`` still has clock-edge arcs.

The project's constraints source the sign-off helper and set mode variables, so the hand-off SDC is written afresh. For each level and mode, one OpenSTA session reads the routed database, the SS libraries, the parasitics and the mode's constraints, propagates the clocks and runs ``write_sdc``. The port delays then name the register clock pin that the helper chose at SS as their reference pin. A fresh session reads the file back without the helper and must give no warning, the same clocks and the same worst setup slack, hold slack and setup TNS at SS.

Each line of the manifest gives the file, its level, its view, its corner or mode, the commit and the run that made it, and its SHA-256. The run is the stage and the first 12 digits of its key. Every stage records the commit that was checked out when it started, marked ``+modified`` when tracked files outside ``runs/`` differed from it (``--record`` rewrites ``runs/signoff.csv`` during a build). A build made before stages kept that record needs its commits on the command line, as in ``make views PORT_COMMIT=e100c90 TOP_COMMIT=e6c978b``. ``make views-verify`` hashes every listed file again and fails on a missing or changed one. ``make check-views-cases`` runs the bad inputs of ``tests/cases/views_*.sed`` (an altered abstract, a missing layout, an SDC naming a gate the layout lacks, and a sign-off configuration that reads another partition build), and each must be rejected.

The manifest does not show that the top's database was built against the partition views that it lists. A top routed against an earlier partition keeps that partition's abstract and timing in its database and that partition's layout in its GDS. The keys of the top's floorplan, clock tree and GDS stages cover the partition's abstract stage, timing models and layout, so ``make final-top`` reruns them when those views change.
