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
