Clock skew: the partition's sign-off figure and the clock check
================================================================

The partition's sign-off run reports a clock skew of 296 ps on the routed pass and 294 ps on the database of flow e100c90, while the README gives the partitions' own spread as about 60 ps. The two figures measure different things. The sign-off figure is a link clock figure and not a ``core_clk`` one, and the partition's ``core_clk`` spread is about 39 ps in both sign-off and the project's clock check (``make clock-tree``). The clock check was revised at the same time, so that it proves its sink count instead of taking it from one timer query.

Sign-off's figure
-----------------

Sign-off's ``clock_skew_ns`` is the largest spread of clock arrival among the registers of one clock, in one mode and corner, measured from the partition's pins. It counts only the partition's registers. On the database of e100c90 (sign-off run at 0c280cb) the largest spread is that of ``lnk_slow_clk`` in COMPAT at SS. Its sink rows give, by clock:

.. list-table:: Partition alone, sign-off rows, COMPAT at SS (ps)
   :header-rows: 1

   * - clock
     - sinks
     - earliest
     - latest
     - spread
   * - ``core_clk``
     - 2,816
     - ``u_link.stage_data[48]``, 257.2
     - ``u_link.read_entry[133]``, 296.3
     - 39.1
   * - ``rx_clk``
     - 2,416
     - ``u_rxfifo.storage[0][36]``, 274.1
     - ``u_rst_rx.async_q1``, 295.3
     - 21.2
   * - ``lnk_slow_clk``
     - 334
     - ``u_txclk.u_rst_slow.plain_q1``, 91.8
     - ``u_tx.pair[9]``, 385.7
     - 293.9
   * - ``lnk_fast_clk`` (idle)
     - 10
     - ``u_txclk.en_fast``, 385.1
     - ``u_txclk.u_rst_fast.async_q2``, 385.6
     - 0.5

The two ends of the 293.9 ps are ``u_txclk.u_rst_slow.plain_q1$_DFF_P_/CLK`` and ``u_tx.pair[9]$_SDFFE_PN0P_/CLK``. The first is a stage of the slow side's reset synchronizer in the transmit clock mux. It runs on the raw ``lnk_slow_clk``, ahead of the mux's gate, 92 ps from the pin. The second is a transmit register behind the slow gate, the OR and the test mux. The mux's ten slow-side control registers have no synchronous load on their own clock other than their gate's enable, which is checked at the gate's clock pin, so this spread falls on no timing path. In FAST the same clock set (``lnk_fast_clk``, 334 sinks) spreads by 23.1 ps, because the fast side's control registers (385 ps) sit within the transmit registers' range (367 to 390 ps). Sign-off's ``clock_latency_ns`` of 385.4 ps is also a link clock figure, the mean arrival of the idle ``lnk_fast_clk`` at its ten control registers in COMPAT.

The 296 ps of the routed pass (295.9 ps, database of flow 90f42e7) is the same figure on the earlier database. Its sink rows are no longer kept, so its ends are not named here. Its latency figure is 385.4 ps, as in this run.

Reconciliation
--------------

.. list-table:: Skew figures at SS, FAST (ps)
   :header-rows: 1

   * - figure
     - sinks
     - spread
   * - sign-off ``clock_skew_ns``, ``lnk_slow_clk`` in COMPAT, partition alone
     - 334
     - 293.9
   * - sign-off, ``core_clk``, partition alone
     - 2,816
     - 39.1
   * - clock check, ``core_clk``, partition alone
     - 2,816
     - 38.6
   * - clock check, ``core_clk``, each copy in the flat design
     - 2,816
     - 38.6
   * - clock check, ``core_clk``, the four copies together
     - 11,264
     - 102.1
   * - clock check, ``core_clk`` across the hierarchy
     - 15,795
     - 274.5

Sign-off and the clock check name the same two registers for the partition's ``core_clk`` spread (``u_link.stage_data[48]`` and ``u_link.read_entry[133]``) and agree on it to 0.5 ps. Their arrivals differ by about 7 ps. Sign-off extracts its own parasitics and keeps its derates, while the clock check reads the flow's SPEF without derates. The README's "about 60 ps" for the partitions compares with 51.3 ps per copy that the clock check measured on the routed pass. The figure that the limit applies to is the last row. It spans from ``u_port_yn/u_link.stage_data[48]$_DFF_P_/CLK`` (390.6 ps) to ``u_inbuf_0.u_sram_lo.u_mem/rclk`` (665.1 ps), because the top's registers and SRAM clock pins arrive 585 to 665 ps after ``core_clk`` and the partitions' 391 to 493 ps.

The clock check
---------------

The check traces every clock port of both netlists through buffers, inverters, the test muxes, the clock gates and into each partition, and collects every register and SRAM clock pin. It fails when a register clock pin is reached from no clock port, when a traced sink gets no arrival in any session, and when the timer's own register list for a clock in FAST or COMPAT differs from the trace. Each sink is classed by its level and as a plain register, a register behind a clock gate, a synchronizer stage (inside ``rtr_sync`` or ``rtr_rst_sync``, found from the RTL) or an SRAM clock pin.

.. list-table:: ``core_clk`` sinks
   :header-rows: 1

   * - class
     - top
     - each partition
   * - registers
     - 3,865
     - 702
   * - behind clock gates
     - 640
     - 2,070
   * - synchronizer stages
     - 6
     - 44
   * - SRAM clock pins
     - 20
     -
   * - all
     - 4,531
     - 2,816

All 15,795 are behind a test mux, and the timer's list equals the trace. In the partition alone the trace also finds 2,416 ``rx_clk`` sinks, 324 transmit registers behind the mux and ten control registers on each raw link clock.

Each session loads one mode and one corner, SS or FF, with the routed netlists and extracted parasitics (one copy of the partition's SPEF under each instance). Derates are removed, and the figure is the late arrival of the rising edge. In FAST and COMPAT the constraints' case settings are kept (``test_mode`` and ``scan_en`` at 0, the idle link clock's gate enable at 0). In SHIFT, ``test_mode`` stays at 1 and ``scan_en`` is released, because OpenSTA passes no clock through an ICG whose test enable is held at 1, and the 2,070 gated rows of each partition and 640 at the top would lose their clock. The SHIFT figures are therefore the core tree carrying ``scan_clk``, measured from the ``scan_clk`` port.

The limits are applied as follows. The ``core_clk`` limits (600 ps insertion, 100 ps skew) hold over all 15,795 sinks together, from the top's ``core_clk`` port, at SS and FF in FAST, COMPAT and SHIFT. The link limits (420 ps, 80 ps) hold over the 324 transmit registers from the partition's link clock pin, at SS and FF in FAST and COMPAT. The mux's control registers, ``rx_clk`` and the partition's ``core_clk`` from its pin are reported without a limit.

Figures
-------

The check ran at 5fd8f25 on the routed partition of flow e100c90 with its extracted SPEF and the routed top of the routed pass (flow e6c978b) with its SPEF. That top was built against the partition of the routed pass, so its trunk was balanced for that partition's clock pins and not for these.

.. list-table:: ``core_clk`` by class, FAST (ps)
   :header-rows: 1

   * - class
     - count
     - SS min
     - SS max
     - FF min
     - FF max
   * - top registers
     - 3,865
     - 585.5
     - 657.8
     - 373.6
     - 418.8
   * - top, behind clock gates
     - 640
     - 609.7
     - 655.7
     - 389.7
     - 427.8
   * - top synchronizer stages
     - 6
     - 597.8
     - 625.4
     - 384.6
     - 404.1
   * - top SRAM clock pins
     - 20
     - 619.7
     - 665.1
     - 397.3
     - 426.2
   * - partition registers (four copies)
     - 2,808
     - 390.6
     - 492.7
     - 235.4
     - 322.5
   * - partitions, behind clock gates
     - 8,280
     - 392.2
     - 477.5
     - 228.2
     - 303.9
   * - partition synchronizer stages
     - 176
     - 399.3
     - 485.6
     - 236.9
     - 316.2

.. list-table:: Insertion and skew (ps)
   :header-rows: 1

   * - tree
     - mode
     - SS
     - FF
     - earliest and latest sink at SS
     - state
   * - ``core_clk``, 15,795 sinks
     - FAST, COMPAT
     - 665.1 / 274.5
     - 427.8 / 199.5
     - ``u_port_yn/u_link.stage_data[48]``, ``u_inbuf_0.u_sram_lo.u_mem/rclk``
     - missed
   * - core tree on ``scan_clk``
     - SHIFT
     - 598.1 / 115.8
     - 363.8 / 93.2
     - ``u_inbuf_4.head_esc[5]``, ``u_port_yp/u_link.read_entry[133]``
     - skew missed at SS
   * - ``lnk_fast_clk``, 324 transmit registers
     - FAST
     - 400.2 / 24.8
     - 229.2 / 26.7
     - ``u_tx.second_data[43]``, ``u_tx.pair[9]``
     - met
   * - ``lnk_slow_clk``, 324 transmit registers
     - COMPAT
     - 396.4 / 24.8
     - 227.5 / 26.7
     - ``u_tx.second_data[43]``, ``u_tx.pair[9]``
     - met
   * - ``rx_clk``, 2,416 sinks
     - FAST, COMPAT
     - 301.8 / 18.8
     - 173.5 / 17.7
     - ``u_rxfifo.storage[0][36]``, ``u_rst_rx.async_q1``
     - reported
   * - mux control, 10 sinks on each link clock
     - FAST, COMPAT
     - 391.8 / 0.6 fast, 93.8 / 0.2 slow
     - 228.0 / 0.6 fast, 47.5 / 0.2 slow
     - ``u_txclk.en_fast``, ``u_txclk.u_rst_fast.async_q2``
     - reported

The check ends with ``CLOCK TREE FAIL: 7 limits missed``. The SRAM clock pins' arrivals rest on the SRAMs' typical-only Liberty (pin capacitance), so the top's insertion at SS is an estimate.

Before and after
----------------

The previous check took its sinks from the timer's ``core_clk`` register list in FAST and COMPAT, and reused that list in SHIFT. On this pair it counted the same 15,795 sinks and gave the same figures, so no sink was left out here. It could not show that, though. On a partition netlist in which the first clock gate on a ``core_clk`` leaf loses its clock (``tests/cases/clock_tree_gate_cut.sed``), that register list holds 2,678 of the 2,816 sinks, and the previous check would have measured those without a word.

.. list-table:: Previous and revised check, same databases
   :header-rows: 1

   * - item
     - previous
     - revised
   * - ``core_clk`` sinks counted
     - 15,795 (timer's list)
     - 15,795 (trace, equal to the timer's list)
   * - FAST at SS, insertion / skew (ps)
     - 665.1 / 274.5
     - 665.1 / 274.5
   * - SHIFT at SS (ps)
     - 598.1 / 115.8
     - 598.1 / 115.8
   * - gated row cut from its clock
     - 2,678 sinks a partition, no failure
     - ``CLOCK TREE FAIL: 138 register clock pins of rtr_port reached from no clock port``
   * - skew ends, classes, ``rx_clk``
     - ends only
     - ends with class, table by class, ``rx_clk`` and mux control reported

Not checked
-----------

The newer top of flow 0c280cb has no routed database, so the check was not run on it. ``make check-cases`` was not run as a whole for this record. Its two clock cases were run by direct command, the gate cut case on the final databases above and the no-tree case on their placed databases, and both stop with their FAIL line. TT and falling edges were not measured. The link clocks are measured from the partition's pins, not through the top's link clock trunk.
