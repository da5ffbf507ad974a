Clock-on check in the testbench
===============================

``wait_clock_on`` polled PORT_STATUS until ``clock on`` (bit 3) was set with the written rate in use (bit 2). A poll that showed ``clock on`` with the other rate in use counted as "not yet", so that state was never judged, and ``prompt_switch`` had the same loop. The interface sets ``clock on`` only once the transmit clock runs at the rate last written, so the two bits must agree whenever bit 3 is set.

Every poll now goes through ``check_clock_on``. With ``clock on`` set, the rate in use must be the one written and ``tx_clk`` at the pin must run at that rate. ``wait_clock_on``, ``rate_bounce`` and ``prompt_switch`` use it, and ``prompt_switch`` also fails when the clock never comes on (commit dd710ea).

Broken copy
-----------

The check was run on a copy of the RTL in the build folder, never committed, in which ``rtr_txclk`` sets ``clk_on`` as soon as the old source is off, without waiting for the new one::

    clk_on <= (rate_sel == cfg_rate) && (hold_count == 5'd0) && !other_on;

Both benches were built by hand with Verilator 5.046 on that copy and run with ``+period_ns=1.1765``.

.. list-table::
   :header-rows: 1

   * - run
     - testbench before
     - testbench after
   * - ``test=clocks``
     - BENCH PASS
     - fails at 846 ns
   * - ``test=rate_switch``, ``restart``, ``compat``, ``resets``
     - BENCH PASS
     - BENCH PASS

The failing line::

    %Error: rtr_tb_pkg.sv:116: Assertion failed in rtr_tb_pkg.fail: port 0: clock on with rate 0 in use, rate 1 written (status 00000018)

It comes from ``paused_switch``, where the old clock is held stopped and the new one starts only after it resumes. A first broken copy, with the rate in use three cycles late, passed both benches, because ``clk_on`` waits for the 31-cycle rate hold and the rate in use has settled by then.

CI bench
--------

The bench step of ``.ci/run`` (``signoff run ... --only lock,design,bench,coverage,mutants -j 4``) passed at both levels on the RTL of 9054c5d with this testbench.

.. list-table::
   :header-rows: 1

   * - level
     - bench items
     - lines, branches
     - mutants, control mutants
   * - ``rtr_port``
     - 18 of 18
     - 97.2%, 94.9%
     - 26 of 30, 19 of 20
   * - ``drammen_rtr``
     - 21 of 21
     - 98.6%, 97.0%
     - 26 of 30, 20 of 20

The figures are unchanged: 1.000 flits per cycle, 21.799 ns FAST and 26.406 ns COMPAT.

The other runs were not tried on the broken copy, and gate-level simulation was not run.
