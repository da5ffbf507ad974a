Drammen-RTR integration notes
=============================

Drammen-RTR is built in two levels. The partition ``rtr_port`` is synthesized and placed on its own, and its abstract (a LEF from the placed partition and one Liberty timing model per corner) is placed four times as a macro in the top level ``drammen_rtr``. The top's outline is an L. Its north arm holds the partition row over a corridor, and its west arm holds the ten SRAMs and the input buffers' logic. The southeast notch belongs to the NIC. This document derives the sizes of both levels, and gives their pins, power grids and utilization.

The flow is a set of Tcl scripts under ``flow/`` driven by ``make``. Each level has ``setup.tcl`` (its settings), ``floorplan.tcl``, ``pdn.tcl`` and ``place.tcl``. Shared procedures (library lists, constraints, pins, scan, spares, reports and checks) are in ``flow/lib/`` and ``flow/scan.tcl``.

Flow
----

.. list-table::
   :header-rows: 1

   * - target
     - work
   * - ``synth-port``, ``synth-top``
     - Yosys synthesis at the slow corner, hierarchy kept for the count by unit, then flattened
   * - ``place-port``, ``place-top``
     - floorplan, power grid, global placement, scan stitching, timing-driven placement, repair, spares, detailed placement, and the timing report in each mode
   * - ``abstract-port``
     - the partition's LEF and its timing models at SS, TT and FF
   * - ``check-port``, ``check-top``
     - the placed level held to its constraints, macros, supplies and floorplan targets
   * - ``ci-place``
     - ``check-port``, the check that CI runs
   * - ``count-port FIFO_DEPTH=n``
     - a synthesis of the partition at another crossing FIFO depth, for the count only
   * - ``views``
     - the hand-off views of both levels and their manifest, from the final databases (see Hand-off views below)

Every stage writes its database under ``build/flow/<level>/`` and a key, the SHA-256 of its input files, the keys of the stages it reads and its settings. A stage runs again only when its key changes.

Synthesis reads the SS libraries of all three threshold voltages. The flops and clock gates are LVT, and the logic is mapped by ABC with a delay target of one core period (1176 ps). No adder cells are used. ``DFFHQx4`` is not used, so that every flop has a scan twin. Registers with a shared enable get an ``ICGx1`` clock gate (at least 4 registers a gate). Register names follow the RTL, with the Yosys cell suffix (``u_link.p2t_data[7]$_SDFF_PP0_``). Each run writes ``cells.txt`` with the count by unit and ``scan_exclude.txt`` with the instance paths of the synchronizers and of the transmit clock control.

Cell counts
-----------

The first synthesis gives the counts below, before scan, repair and taps.

.. list-table:: ``rtr_port`` by FIFO depth
   :header-rows: 1

   * - unit
     - depth 8
     - depth 12
     - depth 15
   * - ``u_rxfifo``
     - 2,635
     - 3,993
     - 5,627
   * - ``u_txfifo``
     - 2,644
     - 3,986
     - 5,627
   * - ``u_link``
     - 1,551
     - 1,536
     - 1,535
   * - ``u_tx``
     - 1,183
     - 1,183
     - 1,183
   * - ``u_rx``
     - 793
     - 793
     - 793
   * - ``u_route``
     - 223
     - 223
     - 223
   * - ``u_credit``
     - 68
     - 68
     - 68
   * - ``u_txclk``
     - 52
     - 52
     - 52
   * - partition total
     - 11,000
     - 13,685
     - 16,959

.. list-table:: ``drammen_rtr``, the partitions as black boxes
   :header-rows: 1

   * - unit
     - cells
   * - ``u_inbuf_0`` to ``u_inbuf_4``
     - 3,539 to 3,745 each, 18,464 in all
   * - ``u_xbar``
     - 4,072
   * - ``u_alloc``
     - 2,810
   * - ``u_regs``
     - 1,828
   * - ``u_nic``
     - 782
   * - top level's own cells
     - 1,386
   * - top total
     - 29,579

Each entry of a crossing FIFO adds about 820 cells to the partition. Depth 15, the largest accepted, comes nearest 22,000 cells and still leaves the partition about 5,000 short. The top is about 12,600 over its estimate of 17,000 before hold buffers and repeaters, mostly in the input buffers. With four partitions the design has 84,319 cells at depth 12 and 97,415 at depth 15, against about 105,000. The RTL uses depth 15. SLVT cells are 7.4% of the partition and 6.4% of the top after synthesis.

Partition
---------

The partition is a rectangle 37.80 um wide. Its core is 35.64 um wide, set by the pins of its south edge, and 1.08 um in from the die on every side. The south edge carries 343 pins (``p2t_*``, ``t2p_*``, ``cfg_*``, clocks, resets and test ports) at about 0.1 um, alternately on M5 and M3. A narrower partition would crowd these pins, and a wider one would lengthen the row beyond the notch of about a third (see the top level below).

The core height is set for 58% utilization (cells and taps over the core) from the cell area after the scan flops are swapped in. Taps are counted at two end caps and one tap for each 50 um of row. At FIFO depth 15 the cells take 3,117 um2, so the core is 35.64 um by 153.09 um and the die is 37.80 um by 155.25 um. A change of depth changes only the height (at depth 12 the die was 130.68 um high).

.. list-table:: ``rtr_port`` pins
   :header-rows: 1

   * - edge
     - order (west to east)
     - layers
   * - north
     - ``phyrx_ctl``, ``phyrx_data`` with ``rx_clk`` amid them, then ``phytx_data``, ``phytx_ctl`` with ``tx_clk`` amid them
     - M5
   * - south
     - ``p2t_*``, ``cfg_*``, ``core_clk``, ``lnk_fast_clk``, ``lnk_slow_clk``, ``scan_clk``, ``core_rst_n``, ``lnk_rst_n``, ``rx_rst_n``, ``test_mode``, ``scan_en``, ``port_id``, ``scan_in``, ``scan_out``, ``t2p_*``
     - M5, M3

Pins are spread evenly over their stretch of the edge in bus order and moved to the nearest track. Signals route on M2 to M6. The power grid has M1 and M2 rails, M5 straps (0.12 um) and M6 straps (0.288 um), both at a 5.4 um pitch. The M6 straps are the supply pins. Taps are placed every 25 um by ``tapcell``, so no cell is more than 30 um from one.

Top level
---------

The top's core is an L, 2.16 um in from the die on every side. Its sizes follow from the partition, the SRAMs and the corridor.

Partition row
  Four partitions of 37.80 um with three channels of 4.248 um make a row of 163.94 um. The partition pitch is rounded down to the 0.144 um step of the M3 and M5 tracks, because a partition placed off that grid has its pins half a track off the top's tracks, and some of them then have no access point. The macro halo (2.16 um) covers each channel, so the channels hold no rows and carry only wires.

Corridor
  The corridor below the row carries 324 signals from each partition (159 ``p2t``, 139 ``t2p`` and 26 ``cfg``), 1,296 where it enters the corner. M2, M4 and M6 give 25.9, 20.8 and 15.6 tracks per um of height. Taking half of M2 and 70% of M4 and M6 (the rest is left to cells, repeaters and the M6 straps) gives 38.4 wires per um, so the corridor is 33.75 um high (1,296 / 38.4).

North arm
  The partition height and the corridor give 189.00 um, rounded up to whole rows.

West arm and notch
  The five SRAM pairs are stacked from the south edge with 4.32 um between them, 185.28 um in all. The notch is as high as this stack, rounded up to whole rows (185.49 um), and as wide as the partition row.

The west arm's width then follows from the 52% utilization. Utilization is cells, taps and macros over the L core, so the core area is the cell area plus the macro area (ten SRAMs of 280.9 um2 and four partitions) over 0.52, less an allowance of 0.4% for taps. The west arm is that area, less the north arm east of the corner, over the core height.

.. list-table:: Top-level sizes at FIFO depth 15, from the synthesis of commit 346e909
   :header-rows: 1

   * - quantity
     - value
   * - cell area after scan swap
     - 3,912 um2
   * - macro area
     - 26,283 um2
   * - L core area
     - 58,327 um2
   * - west arm width
     - 72.90 um
   * - north arm height
     - 189.00 um
   * - core bounding box
     - 237.06 um by 374.49 um
   * - die bounding box
     - 241.38 um by 378.81 um
   * - notch
     - 164.16 um by 185.49 um, 34% of the bounding box

The floorplan script works these sizes out again from each synthesis. With the RTL of a5f189c and the channel of 4.248 um, it gives a west arm of 75.17 um and a notch of 33%.

The notch comes out at about a third. At depth 12 the shorter partitions gave 37%, and a third would then have needed partitions of about 30 um width, which the pin pitch on their south edge rules out.

Macros
  The partitions are placed in R0 with their north edges on the core's north edge, ``u_port_xn`` to ``u_port_yp`` from the west, the first one at the corner's east edge. Each input buffer's pair of SRAMs sits at one height, ``u_inbuf_0`` at the top and ``u_inbuf_4`` at the south edge. The low half (``u_sram_lo``) is flush with the west core edge in MY, and the high half (``u_sram_hi``) is flush with the core edge that faces the notch in R0, so both have their pins toward the input buffer's logic between them.

.. list-table:: ``drammen_rtr`` pins
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - north, over each partition
     - that partition's ``phyrx_p_*``, ``rx_clk_p``, ``phytx_p_*`` and ``tx_clk_p``, in the partition's own order
     - M5
   * - north, at the middle channel
     - ``lnk_fast_clk``, ``lnk_slow_clk``
     - M5
   * - west, beside the corner
     - resets, ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in``, ``scan_out``
     - M4, M6
   * - notch, west side, from the inner corner south
     - ``core_clk``, ``nic_ej_*``, ``nic_up``, ``reg_*``, ``nic_inj_*``
     - M4, M6

The notch's pins are drawn directly in the database, because the pin placer only knows the die's bounding box. A placement blockage covers the notch and its margin, since the global placer spreads cells over the bounding box.

Signals route on M2 to M7. The power grid has M1 and M2 rails and M5 and M6 straps in the top's own area as in the partition, M7 straps (0.544 um at 10.8 um) over the whole die that join the partitions' M6 pins, and an M8 and M9 mesh (2.0 um straps at 10.8 um, the widest strap that the layout rules allow on those layers). Vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 one of 0.114 um, because the default via arrays break the via spacing rules. The SRAMs' M4 rails are joined from the M5 straps over them. The M9 straps are the top's supply pins.

Static IR drop is taken from a bump array, not from the whole M9 straps. The bumps form two interleaved arrays at a 50 um pitch, VDD at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um, wherever they fall over the L. Each bump feeds its net's nearest M9 strap at the bump's height. Each SRAM is taken at 1.5 mW.

Scan
----

Every flop becomes an ``SDFH`` scan flop of the same drive and threshold voltage, except the stages of ``rtr_sync`` and ``rtr_rst_sync`` and the transmit clock control, whose registers in the link domains stay plain. Its core-domain registers are scanned. The test enable of every clock gate is ``scan_en``. After the first global placement the flops of each clock domain are ordered in a serpentine of 10 um bands from the south edge and stitched from ``scan_in[i]`` to ``scan_out[i]``. The scan flops have only QN, so the data is inverted at every stage.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - domain (clock in the fast mode)
   * - ``rtr_port``
     - 0, 1
     - ``core_clk``, cut from one serpentine in two equal parts
   * - ``rtr_port``
     - 2
     - ``rx_clk``
   * - ``rtr_port``
     - 3
     - the transmit clock (``lnk_fast_clk`` or ``lnk_slow_clk`` through the mux)
   * - ``drammen_rtr``
     - 0 to 3
     - ``core_clk``, four equal parts

Spare cells
-----------

After repair, each level gets clusters of six spare gates (``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``) with one tie cell each, six clusters in the partition and eight at the top. Their inputs are tied low and they are marked dont_touch. There are no spare flops.

Checks
------

``flow/lib/check_placed.tcl`` fails the run when the constraints name an object that does not exist, when an endpoint is unconstrained or unclocked in the fast mode (the port of a forwarded clock excepted), when the placement is not legal, when a macro lies outside the die, in the notch, off the manufacturing grid or over another macro, or when a supply pin is not connected or a supply net fails ``check_power_grid``.

``scripts/check_floorplan.py`` reads the placed database and the level's settings.

.. list-table::
   :header-rows: 1

   * - item
     - ``rtr_port``
     - ``drammen_rtr``
   * - placed utilization
     - 58% to 63%
     - 52% to 57%
   * - instances
     - inside the core
     - inside the L core
   * - pin sides
     - as in the pin table
     - as in the pin table
   * - signal layers
     - M2 to M6, pins at most on M6, supply pins on M6
     - M2 to M7, pins at most on M7
   * - SRAM orientation
     -
     - MY at the west edge, R0 at the notch edge, each flush with its edge
   * - partition orientation
     -
     - R0
   * - chains
     - 4, each from ``scan_in`` to ``scan_out``, one clock root each, no synchronizer stage, every scan flop once
     - the same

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

Each line of the manifest gives the file, its level, its view, its corner or mode, the commit and the run that made it, and its SHA-256. The run is the stage and the first 12 digits of its key. Every stage records the commit that was checked out when it started, marked ``+modified`` when tracked files differed from it. A build made before stages kept that record needs its commits on the command line, as in ``make views PORT_COMMIT=e100c90 TOP_COMMIT=e6c978b``. ``make views-verify`` hashes every listed file again and fails on a missing or changed one. ``make check-views-cases`` runs the bad inputs of ``tests/cases/views_*.sed`` (an altered abstract, a missing layout, an SDC naming a gate the layout lacks, and a sign-off configuration that reads another partition build), and each must be rejected.

The manifest does not show that the top's database was built against the partition views that it lists. A top routed against an earlier partition keeps that partition's abstract and timing in its database and that partition's layout in its GDS. The keys of the top's floorplan, clock tree and GDS stages cover the partition's abstract stage, timing models and layout, so ``make final-top`` reruns them when those views change.
