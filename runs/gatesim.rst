Gate-level simulation of the synthesized netlists
=================================================

The gate-level check runs every testbench run on a level's synthesized netlist from three random start states and from all ones. On the partition level the four ``rtr_port`` instances are the netlist and the top is RTL. On the top level it is the other way round. The first partition run, at b0aa29b, failed 11 of 11 runs on the synthesized netlist. No failure came from the netlist itself. Every one came from the testbench judging the design's random start state, in three ways.

Causes
------

**Design assertions before the first reset.** Every run from seed 3 and from all ones stopped at the first core edge::

    [1000000] %Error: rtr_inbuf.sv:414: Assertion failed in drammen_rtr_tb.dut.u_inbuf_0: input 0 ready out of step

The design's assertions are qualified by the synchronized reset. The two plain stages of ``rtr_rst_sync`` have no reset, so from a random start the synchronized reset can read 1 for the first edges, and the testbench asserts the reset pins only 2 to 8 ns into the run. The assertions then judged random buffer state. The Drammen-RTR interface (Resets) defines behaviour only from the reset on, and a domain enters reset within three cycles of its clock, so nothing before that is a fault. The same class stops the top level's runs at 2 ns in ``rtr_link.sv:329`` and ``330`` when the partitions are RTL. The assertions are correct after reset and need no change.

**Words sent before the transmit side's reset.** ``test=rate_switch`` failed from every start::

    [242000000] %Error: rtr_tb_pkg.sv:114: Assertion failed in rtr_tb_pkg.fail: neighbor 1: link down on a quiet link (crc)

In that run port xp has a 240 ns link. The neighbor model samples ``tx_clk`` from time zero. From seed 1 the transmit clock of xp runs on random mux enables, with a falling edge at 2.0 ns (``phytx_xp_ctl`` 0x7d72, a second word). The reset pins fall at 6.478 ns. The pair that word completes reaches the neighbor 239.95 ns later, at 241.95 ns, when the neighbor is already in INIT, and it fails the CRC. On the RTL from seed 2 the same failure comes from a pair cut by the reset itself: an idle first word (ctl 0x8001) launched at 6.5 ns, 22 ps after the pins fell, is followed by an all-zero word at 7.5 ns, and the CRC fails at 247.95 ns. The shorter links deliver such words while their neighbors are still DOWN, which is why only xp in this run showed it.

**A phantom packet in the scoreboard.** ``test=crc`` from seed 1 stopped at 5,738 ns. A print added to a scratch copy of the testbench listed what it waited for::

    DBG busy packet 358360352 src 0 vc 0 len 0 sent 0 dst (0,0) at_risk 0 time_in 0.0
    [5738000000] %Error: rtr_tb_pkg.sv:114: Assertion failed in rtr_tb_pkg.fail: port 0: traffic through it did not stop

Packet 358360352 is 0x155c2520, the upper half of the word 0x155c2520cfacfae0 with ctl 0x008d (first word, flit, head) that xp launched at 6.5 ns from its random state. The neighbor passed the head's id to the latency probe, whose test ``!packets.exists(id) || !packets[id].timed`` was evaluated in full by Verilator, and the read created an entry with default fields. Its source 0 made ``isolate(0)`` wait for it until the time-out.

Ruled out
---------

The transmit clock path (two ICGs, the OR and the AO22 test mux) has no zero-delay race. In the flattened partition netlist none of the 324 registers on the muxed transmit clock (``u_tx``, the read side of ``u_txfifo`` and ``u_rst_tx``) has a data input from a register on ``lnk_fast_clk`` or ``lnk_slow_clk``. The synthesis-inserted clock gates on the FIFO rows capture the value from before the edge in Verilator, and every flit passes the scoreboard. No register that the function needs is left without a reset, and the netlist behaves as the RTL does. After the fixes below all 44 runs pass on both netlists, and so do 110 more runs from seeds 4 to 8. The RTL from random starts showed the same three classes before the fixes (``neighbor 3: flit fields set in a pair of kind 1`` at 25 ns from seed 1, the ``rtr_link`` assertion at 2 ns from seed 2).

Fixes
-----

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - 307a18b
     - The design's assertions are off from time zero and on again 6 ns after the reset pins fall. The core and receive domains, which hold the assertions, are in reset by then, and their own reset term keeps them quiet until the reset ends.
   * - 02caded
     - A neighbor model receives only from the second consecutive all-zero word after the run's first reset. The interface document (PHY link ports) gives all-zero words as what a transmit side in reset sends, so two of them in a row show that its reset has acted. A transmit side that never sends them leaves its link down, and the run fails.
   * - c17f706
     - The latency probe and the bubble-rule lookup test ``exists()`` in a statement of their own, so an unknown id no longer adds a packet, and the unknown-packet check in the scoreboard stays effective.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - testbench
     - synthesized netlist
     - failing runs
   * - ``rtr_port``
     - b0aa29b
     - 0 of 11 runs
     - every run (assertion at 1 ns), ``rate_switch`` and ``crc`` (above)
   * - ``rtr_port``
     - 307a18b
     - 9 of 11
     - ``rate_switch`` from every start, ``crc`` from seed 1
   * - ``rtr_port``
     - c17f706
     - 11 of 11
     -
   * - ``drammen_rtr``
     - b0aa29b
     - 0 of 11
     - ``rtr_link`` assertion at 2 ns from seeds 2 and 3, ``rate_switch`` from seed 1 and all ones
   * - ``drammen_rtr``
     - c17f706
     - 11 of 11
     -

With the directed checks of the mutant work merged (c088b5c), the partition's whole sign-off run passed gatesim with 22 of 22 items, 11 runs on the synthesized and 11 on the final netlist of the routed partition.

``--only bench`` on the RTL passes 21 of 21 items at c17f706, with 1.000 flits per cycle, 21.799 ns FAST and 26.406 ns COMPAT, and ``--only design`` passes.

Not checked
-----------

The top's final netlist was not simulated when this record was written (see the routed pass record). The top-level run above read the partition's Liberty and LEF views from the routed partition of the main build, because this build holds only the synthesized netlists. The gate-level check gives no delays, so it says nothing about timing on the transmit clock path.
