First mutants
=============

``signoff run --only mutants`` ran at both levels on commit 7c78a24 (7.5 minutes at the top, 5 at the partition). Both fail the 85% bar over all modules and pass the control bar, and both are listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - survivors
   * - ``rtr_port``
     - 24 of 30 (80%)
     - transmit FIFO free count bit, DOWN and INIT conditions in ``rtr_link``, a synchronizer reset in the transmit FIFO, the clock gate's test enable, the clock-on status of the transmit mux
   * - ``drammen_rtr``
     - 22 of 30 (73%)
     - the route's destination compare, the register port's synchronizer reset, synchronizer and reset-synchronizer stages in the transmit mux, its rate hold, the test mux select, the allocator's VC rotation, counter saturation

Each survivor needs a directed test. The clock-gate and test-mux survivors show only in SHIFT, which no run enters yet. The counter saturation needs a run that reaches 0xFFFF.
