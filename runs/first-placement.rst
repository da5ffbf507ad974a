First placement
===============

Both levels were taken through floorplan, power grid, scan stitching and detailed placement at commit 346e909 (``make place-top``), with FIFO depth 15. Timing is at SS with 5% OCV derates and 3% setup uncertainty, on placement parasitics and ideal clocks. The top is timed against the partition's timing model from its placed database and the SRAMs' typical-only Liberty with a 10% derate, so its figures are estimates.

.. image:: rtr_port_placed.png
   :width: 120

.. image:: drammen_rtr_placed.png
   :width: 240

.. list-table::
   :header-rows: 1

   * - figure
     - ``rtr_port``
     - ``drammen_rtr``
   * - outline
     - 37.80 × 155.25 um
     - L in 241.38 × 378.81 um, notch 34%
   * - placed cells
     - 17,549
     - 31,880
   * - utilization
     - 58.8%
     - 52.8%
   * - channels
     - 
     - 4.32 um

Worst setup slack by class, from ``timing_<mode>.tsv`` of each level:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - class
     - slack (ps)
     - failing endpoints
     - path
   * - rtr_port
     - fast
     - reg2reg, rx_clk
     - −830
     - 17
     - ``u_rx.capture_data[62]`` to ``u_rx.check_bad``
   * - rtr_port
     - fast
     - reg2reg, lnk_fast_clk
     - −594
     - 16
     - ``u_tx.pair[127]`` to ``u_tx.phytx_ctl[15]``
   * - rtr_port
     - fast, compat
     - reg2reg, core_clk
     - −460
     - 137
     - ``u_txfifo.u_sync_rd_gray.q[3]`` to ``u_txfifo.storage[0][14]``
   * - rtr_port
     - compat
     - reg2reg, rx_clk and lnk_slow_clk
     - −248, −12
     - 1, 1
     - the same CRC paths
   * - rtr_port
     - fast
     - ports
     - +194 or more
     - 0
     - 
   * - rtr_port
     - shift
     - all
     - +473
     - 0
     - 
   * - drammen_rtr
     - fast, compat
     - reg2reg, core_clk
     - −1,299
     - 667
     - ``tx_stop[0]`` to ``u_inbuf_4.queue_head[14]``
   * - drammen_rtr
     - fast
     - ports
     - +93 or more
     - 0
     - 
   * - drammen_rtr
     - shift
     - all
     - +162
     - 0
     - 

The top's worst path runs through 37 cells, from the captured transmit stop through the read enable, the tail read, output free, eligibility, both round robins and the grant into the VC queue's head pointer (about 2.5 ns of logic in a 1.18 ns period). The allocator was meant to work on registered state, but the output-free term still depends on this cycle's read, which depends on the stop. The planned fix is in the RTL: release the output from registered state only (the tail read registered a cycle ahead, with the stop applied to it), and take the queue update out of the grant cycle.

The partition's CRC paths are serial XOR chains about 60 cells deep. A faster ABC script cut them from 37 to 23 levels for 30% more area, which is not enough, so the CRC needs a parallel form or one more pipeline stage, which the receive latency allows (three link cycles used of four). The transmit FIFO's write path grew from −177 ps at depth 12 to −460 ps at depth 15, as the write decode now fans out to 15 entries of 138 bits.

Not run: ``repair_timing`` (only ``repair_design`` ran), clock tree, routing and the top's check with the partition's views, which reports the partitions' ``tx_clk`` register pins as unclocked because the timing model from placement loses the path through the transmit clock mux.
