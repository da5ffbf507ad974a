Directed testbench runs
=======================

Three runs were added to the testbench (``test=counters``, ``test=clocks`` and ``test=restart``), and the existing runs gained directed checks for the mutant survivors listed in the first mutant record. The eleven runs take 15.5 s of CPU time together on Verilator.

.. list-table::
   :header-rows: 1

   * - run
     - added checks
   * - ``clocks``
     - ``scan_clk`` under ``test_mode`` with ``scan_en`` low: every ``tx_clk_p`` follows ``scan_clk`` edge for edge and stops with it, and a register request waits for ``scan_clk``. A rate change while the old link clock is stopped starts no new clock. A rate written back during a switch. ``clock on`` is checked against the period measured at the pin in every run.
   * - ``counters``
     - one corrupted flit on every link at once gives exactly one CRC failure, one lost packet and one dropped flit per port, then counting from 0xFFFE, saturation and the carry from 0x7FFF on all twelve counters
   * - ``restart``
     - after ``lnk_rst_n``, each port's clock restarts at its own rate (COMPAT ports show no phase under 0.8 ns)
   * - ``registers``
     - the write and increment collision located in core cycles from ``reg_ack`` (a write in the event's cycle keeps its value), and requests raised before ``nic_up`` are never performed
   * - ``latency``
     - held packets on VC1 to VC5 of each input leave in round-robin order after the VC last sent
   * - ``rate_switch``
     - no flit leaves a port after PORT_STATUS shows transmit idle under hold, with xp at the slow rate
   * - ``crc``
     - exact CRC_ERRORS, DROPPED, LOST and epoch on a link kept free of random traffic for each case
   * - ``resets``, ``reset_phases``
     - ports outside a reset count nothing, DROPPED is bounded by the flits of damaged packets, each entry into DOWN steps the epoch by one, a core reset returns it to 0, and a core reset with a packet open at every receiver

Result
------

``signoff run signoff/drammen_rtr.toml --only bench`` gave 19 of 21 items (report under ``build/signoff/bench``). The figures were 1.000 flits per cycle, 20.806 ns FAST and 26.422 ns COMPAT.

``test=restart`` fails on the RTL. A port at COMPAT forwards one ``lnk_fast_clk`` pulse after ``lnk_rst_n`` rises, before ``lnk_slow_clk`` starts::

    edge port0 1 at 153.500 lnk_rst_n 1
    %Error: tx_clk port 0: phase of 0.5000 ns

The fast side's rate synchronizer resets to FAST, so the fast enable is set for one cycle before the synchronized rate reaches it. The interface document requires the clock to restart at the rate in PORT_CTRL. The run is kept as a miss. While it fails, the mutant and coverage checks cannot run with it listed, because they need every run to pass without a mutant.

The clock item fails because ``scan_clk`` is now toggled at 10 ns while the design description gives its period as null.

Not checked
-----------

The mutant and coverage checks were not rerun on this commit, and gate-level simulation was not run. Each new check was meant to be seen failing once on a broken copy of the RTL in a scratch folder, and those builds did not finish. Only the restart check has been seen to fail, on the RTL itself. The bench makes no hierarchical reference into the design, so it needs no change for netlists.

Follow-up
---------

The restart failure was fixed in the RTL at 9054c5d: the fast side's rate synchronizer now resets to COMPAT, so the fast gate waits for the synchronized rate. The design files give ``scan_clk`` its 10 ns period. With both, ``--only bench`` passes 21 of 21 items (11 runs), with 1.000 flits per cycle, 21.799 ns FAST and 26.406 ns COMPAT.

Mutants at 9054c5d: ``rtr_port`` catches 26 of 30 (87%), with the control mutants met, so its pending row was removed. ``drammen_rtr`` catches 23 of 30 (77%), with the control mutants met. Its survivors are the escape-VC eligibility when no minimal output is free (95, 106), a blocking term of the round robin (104), an output-read term (96), synchronizer and credit resets (5, 24), the rate-switch hold in the clock-on status (15), a reset synchronizer stage (17), a close-VC bit (21), the receive FIFO's free count (22) and a route bit (4). Which check caught which mutant was not traced, so apart from ``test=restart`` the new checks have not each been seen to fail on a bad input.

Top-level mutant survivors
--------------------------

At b0aa29b the top still caught 23 of 30 mutants over all modules and 16 of 20 in control logic, with survivors 4, 5, 15, 17, 21, 22 and 24 over all modules and 95, 96, 104 and 106 in control logic. Each survivor was traced to the behaviour that the interface document gives for the mutated line, and a check was added where a port or register shows that behaviour. Every check was first seen failing on a scratch copy of the RTL with the mutant applied by hand, and passing on the RTL.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutated behaviour
     - check that catches it
     - run
   * - 21
     - the poisoned tail that closes an open packet on DOWN names the wrong VC when only VC4 or VC5 is open on yp, and the link never leaves DOWN
     - the corrupted rounds cut packets on VC1, VC4, VC5 and VC0
     - ``counters``
   * - 104
     - input round robin grants nothing when VC3 was sent last and only VCs before it wait
     - ``vc_order`` holds packets on chosen VCs after a chosen last VC, wrapping through VC0, and compares the departure order with the rule of the interface document (Allocation and flow control)
     - ``latency``
   * - 95, 106
     - one input's adaptive packets on one VC never fall back to the escape VC
     - ``escape_fallback`` holds every shared slot of the xp and yp neighbors, then every input sends a packet on every adaptive VC whose only minimal output is one of them, and all 25 must leave on VC0
     - ``latency``
   * - 96
     - reads from the NIC input do not keep xp busy, so transmit idle reads 1 while the tail is still inside the router
     - ``idle_sweep`` spaces the flits of a NIC packet by 12 cycles and reads PORT_STATUS 0 to 23 cycles after the tail is injected, on every port. No flit may leave after transmit idle was read.
     - ``rate_switch``
   * - 15
     - clock on rises during the rate hold, so a rate written right after it waits for the hold
     - ``prompt_switch`` writes the rate back as soon as clock on reads 1 and requires the new clock at the pin within 16 slow cycles (25.6 ns) of the access. The RTL takes at most 12.8 ns, the mutant 27.5 ns.
     - ``clocks``

The NIC model gained a fixed gap between the flits of a packet (``nic_gap_cycles``) for the transmit idle sweep.

Four survivors show nothing at any port or register of the top under legal stimulus, and are left as they are.

* 4 clears the NIC bit of the minimal route on xp for a packet addressed to this router. The escape output of such a packet is the NIC as well, the allocator grants the NIC on the same ejection credit either way and keeps the packet's VC, and the minimal route reaches nothing else at the top. The partition's own mutant check sees the bit on ``p2t_route_min``.
* 5 removes the reset of the top's capture of ``p2t_evt_crc``. A port is DOWN for at least 1,024 core cycles after a core reset and counts no CRC failure while DOWN, and CRC_ERRORS itself is reset, so no event can reach the counter through the missing reset.
* 22 holds bit 0 of the receive FIFO's free count at 1 on yp. The count only matters when it is 0, and the receive FIFO never fills, because the core reads an entry in every cycle in which it is not empty and the receive side writes at most one entry per pair. While a reset clears one side, the other is cleared with it and the link is DOWN.
* 24 removes the core reset of the open-packet flags on yp. The link state is reset to DOWN, and a DOWN port closes one open VC per cycle, so all six are closed within the 20 or more cycles of a minimum-length core reset, and the poisoned tails and LOST events that this makes are held in reset too.

Survivor 17 holds the first stage of the reset synchronizer of xp's slow mux control at 1, so that domain leaves ``lnk_rst_n`` one slow cycle early and a COMPAT clock on xp restarts 1.6 ns sooner. The interface document gives the release as four to five cycles after the pin rises, but no figure for the time from that release to the first ``tx_clk`` edge, so a check on the restart time would have to be taken from the RTL. It is left open.

.. list-table:: ``signoff run signoff/drammen_rtr.toml --only mutants``
   :header-rows: 1

   * - commit
     - all modules
     - control logic
     - survivors
   * - b0aa29b
     - 23 of 30 (77%)
     - 16 of 20 (80%)
     - 4, 5, 15, 17, 21, 22, 24, 95, 96, 104, 106
   * - 197fde6
     - 25 of 30 (83%)
     - 20 of 20 (100%)
     - 4, 5, 17, 22, 24

At 197fde6, ``--only bench`` passes 21 of 21 items with the eleven runs, which take 6.0 s of CPU time together (1.000 flits per cycle, 21.799 ns FAST, 26.406 ns COMPAT). ``signoff run signoff/rtr_port.toml --only bench,mutants`` passes 18 of 18 bench items and catches 26 of 30 and 19 of 20 mutants, as before.

The top stays below the 85% bar, because four of its five survivors cannot be seen at its ports and the fifth needs a figure that the interface does not give. A rate that is written back while the previous switch has not finished is also not covered by a figure. The RTL holds such a write for 31 core cycles, so the old rate returns up to 41 ns after the second write, beyond the 16 slow cycles that the interface gives for a switch. The interface document should say what a rate write during a switch does, and how soon after a reset the transmit clock restarts.

Transmit clock restart and rate bounce
--------------------------------------

The interface document now gives the restart of ``tx_clk_p`` after ``lnk_rst_n`` (Link states) and the outcome of a rate written during a switch (Rate switch). At 0fb0cf0 ``restart_rates`` in ``test=restart`` checks the restart on every port, with xn and xp at COMPAT and yn and yp at FAST. The release of ``lnk_rst_n`` is delayed until it lies at least 100 ps from every rising edge of both link clocks, and the first rising edge of each ``tx_clk_p`` is compared with the rising edges of that port's link clock after the release. On the RTL every port restarts with the eighth edge::

    lnk_rst_n released at 147.297 ns
    port 0: tx_clk restarted with rise 8 of the rate 1 link clock
    port 1: tx_clk restarted with rise 8 of the rate 1 link clock
    port 2: tx_clk restarted with rise 8 of the rate 0 link clock
    port 3: tx_clk restarted with rise 8 of the rate 0 link clock

``rate_bounce`` in ``test=clocks`` already required the clock at the written-back rate in the end, but its final wait for ``clock on`` passed over a status with ``clock on`` set and the old rate in use. It now polls PORT_STATUS from the write-back until ``clock on`` reads 1, and fails on such a status or on a pin period other than the written rate's.

Both checks were seen failing on scratch copies of the RTL outside the repository. With the first stage of ``rtr_rst_sync`` bypassed everywhere, and then only in the fast mux control, the restart run fails::

    port 0: tx_clk restarted with rise 7 of the rate 1 link clock, not the eighth
    port 2: tx_clk restarted with rise 7 of the rate 0 link clock, not the eighth

With the rate comparison removed from ``clock on``, ``test=clocks`` fails with ``port 0: clock on with rate 1 in use after rate 0 was written back``, while the bench of e3f9341 passes all 21 items on the same copy. Top mutant 17 (the first stage of xp's slow reset synchronizer stuck at 1) is now caught by ``test=restart`` with rise 7 on port 1, so the top meets its mutant bar. The first mutant run failed only on its pending row (``nothing fails under the pending row drammen_rtr:mutants: remove the row``). The row was removed, and the rerun passes 2 of 2 items. The runs were::

    signoff run signoff/drammen_rtr.toml --only bench -j 4
    signoff run signoff/drammen_rtr.toml --only mutants -j 4
    signoff run signoff/rtr_port.toml --only bench,mutants -j 4

.. list-table::
   :header-rows: 1

   * - check
     - 197fde6
     - 0fb0cf0
   * - top bench
     - 21 of 21
     - 21 of 21 (7.6 s of simulation)
   * - top mutants, all modules
     - 25 of 30
     - 26 of 30 (87%), survivors 4, 5, 22 and 24
   * - top mutants, control logic
     - 20 of 20
     - 20 of 20
   * - partition bench
     - 18 of 18
     - 18 of 18
   * - partition mutants, all modules
     - 26 of 30
     - 26 of 30 (87%), survivors 5, 12, 15 and 19
   * - partition mutants, control logic
     - 19 of 20
     - 19 of 20, survivor 110

Gate-level simulation and coverage were not run. The time at which a rate written during a switch is taken (32 core cycles after the one before it) has no check of its own, and only its outcome, the final rate and ``clock on``, is tested.
