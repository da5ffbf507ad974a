First back-end pass
===================

Both levels were taken past placement for the first time: clock trees, repair by mode and corner, global routing and detailed routing. The partition's RTL is that of commit 053c15b (the transmit clock fix of 9054c5d came after), and its flow scripts are those of 9dc5e3c. The top's scripts are those of c4ab920 and 5008840, with the RTL of a5f189c.

Partition
---------

Placement now runs a setup repair after ``repair_design``, with the SS and FF libraries loaded. The clock tree stage moves the receive and transmit clock muxes to the middle of their registers, because the placer had left them beside the scan and test pins on the south edge, 120 um from the registers along the north pins. Clock wires are estimated at M5 RC and the tree uses BUFx12f at the root. ``tx_clk``'s port buffer is fed from the transmit leaf nearest the pin, so the forwarded clock leaves with the PHY data.

Repair after the tree runs in one session for each mode and corner, because a generated clock's latency mixes the corners when several are loaded. Hold repair first added over 6,400 buffers. Most of them were on scan links that crossed between gated branches of the FIFO storage, so the chains now keep the flops of one clock net together, and the count fell to about 2,040.

.. list-table:: ``rtr_port`` by stage
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - worst setup / hold at SS, FAST (ps)
   * - placement
     - 18,507
     - 58.97%
     - +35.7 / not timed (ideal clocks)
   * - clock tree and repair
     - 19,310
     - 62.14%
     - +5.2 / +5.5
   * - global route
     - 21,372
     - 64.78%
     - +6.8 / +23.5

After the tree, COMPAT gave +68.3 / +20.6 ps and SHIFT +48.8 / +5.5 ps at SS. At FF every mode had at least +243 ps of setup and +4.5 ps of hold. Global routing had no overflow. Usage was 48% on M2, 55% on M3, 23% on M4, 35% on M5 and under 1% on M6.

.. list-table:: ``rtr_port`` clock latency after the tree, placement parasitics
   :header-rows: 1

   * - clock
     - SS latency (ps)
     - SS skew (ps)
     - FF latency (ps)
     - FF skew (ps)
   * - ``core_clk``
     - 237 to 315
     - 78
     - 132 to 181
     - 49
   * - ``rx_clk``
     - 257 to 352
     - 95
     - 143 to 209
     - 66
   * - ``lnk_fast_clk``
     - 367 to 446
     - 79
     - 194 to 255
     - 61

The link clock's 446 ps comes from the ten control registers ahead of the transmit mux, which the tree builder padded with 25 delay buffers to match the gated transmit branch. The 420 ps target is therefore not met at SS.

Detailed routing of the partition, on 5 threads, reached 70% of its first pass in 24 minutes and stopped when its session ended. A rerun on 8 threads left 9,849 violations after the first pass, 1,188 after the second and 722 after the third, each pass taking 24 to 33 minutes, and was still running when this record was written. Most violations were on M2 and M3 (short, end-of-line and spacing)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing        7    168      0    710      0    179      0    150
    Short                0    562     39    382     17    104     24    131
    eolKeepOut           0   1347      0    411      0    312      0     75

The partition is tall and narrow, and its long wires run north to south on M3 and M5, so M3 carries 70,000 um of the 152,000 um of wire after the first pass.

Top
---

The top was built against the partition's views from its clock-tree stage, so every figure here is an estimate. Placement now runs a setup repair, and ``scan_en``'s fanout is repaired with its case analysis lifted for that step (it had 4,720 loads on the port). The partitions' origins now sit on the M3 and M5 track grid and the site grid, which narrows the channel from 4.32 to 4.248 um. Before that every partition pin lay half a track off the top's tracks and pin access failed on ``u_port_xn/cfg_enable`` (DRT-0073). The 20 SRAM clock pins are taken off before the tree is built and each is hung on the nearest register leaf afterwards.

.. list-table:: ``drammen_rtr`` by stage
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - worst setup / hold at SS (ps)
   * - placement
     - 33,391
     - 52.90%
     - −121.8 / not timed
   * - clock tree, before repair
     - 34,640
     - 53.38%
     - −165.8 / −187.2
   * - global route, no repair
     - 34,640
     - 53.38%
     - −196.8 / −196.6

The placed worst path is ``u_regs.cfg_enable[3]`` to ``u_port_yp/cfg_enable``, across the die. Setup repair after the tree did not finish in 20 minutes at fast SS, twice, so the global route above has no repair after placement. The clock-tree views of the partition give the partition's clock pins 0.9 to 1.6 ns of internal latency, which the tree builder balanced with about 90 delay buffers ahead of the root mux. Those views are not fit for balancing, so these runs used ``-no_insertion_delay``. The committed script balances against the views and is untested on routed views. Global routing had no overflow after the layer reserves were cut to 0.25 on M2 and M3, 0.15 on M4 and M5 and 0.10 on M6 and M7. A first pass at 0.25 everywhere left 305 overflow, 280 of it on M6 where the corridor meets the corner.

A detailed route at full iterations was halfway through its first pass with 7,418 violations after 21 minutes and was stopped. A route capped at three passes (``ROUTE_ITERATIONS=3``, 6 threads) was started on the same database as a knowingly unclean first route for the rest of the flow. Its first pass took 47 minutes and left 15,733 violations, and its second pass was running when this record was written.

Own checks
----------

The project's scripts (``make own-checks``) ran on the clock-tree databases of both levels, the top from the run above and the partition from the partition's run, with parasitics estimated from placement.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - all 20 chains flushed through the top's ports: four top chains of about 1,120 flops, and four in each partition (1,384, 1,384 and 2,394 on ``core_clk`` and ``rx_clk``, 308 on the transmit clock); 94 synchronizer and 4 transmit-control flops left out
   * - four-state simulation on the netlists
     - pass, 612 samples
   * - ``core_clk`` insertion and skew, FAST
     - 581.9 / 400.9 ps insertion and 181.1 / 146.6 ps skew at SS / FF (limits 600 and 100), SHIFT 668.9 ps and 272.6 ps at SS
   * - link clock insertion and skew
     - 446.8 ps and 35.0 ps at SS, 267.3 ps and 35.5 ps at FF (limits 420 and 80)
   * - flat timing, FAST and COMPAT
     - setup −187.3 ps SS, +430.6 ps FF; hold −125.0 ps SS, −95.7 ps FF
   * - cells
     - partition 21,370, top 34,209, total 119,689 (estimates 22,000, 17,000 and 105,000)
   * - utilization
     - partition 64.78% against 58% (fails the check's range of 58 to 63%), top 53.19%

The worst flat hold path in SHIFT crosses the hierarchy, from ``u_xbar.out_valid`` into ``u_port_xn/t2p_valid_q``, which only flat timing shows.

Not run
-------

Fill, extraction, the per-mode reports on extracted parasitics, GDS and the routed views of both levels had not run when this record was written. The sign-off command has not been run on a routed database.
