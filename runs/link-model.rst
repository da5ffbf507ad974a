Link model
==========

The Murphi model of the link exchange (``model/link.m``, run by ``make model``) failed on the exchange as first specified after 49,906 states. The trace: A sends an unacknowledged INIT, B answers with its first acknowledged INIT, and B's core is then reset, which returns its epoch to 0. A loads its credits from B's stale INIT, goes UP and sends a flit. B, starting over, loads from A's INIT because the acknowledged epoch 0 equals its own, and discards A's flit because it is still in INIT. Both ends reach UP with one of B's slots lost for good.

The fix (commit 2523378) holds every DOWN for 1,024 core cycles (1.2 us), longer than a round trip of two 256 ns flight times and both pipelines, and ignores every pair received meanwhile. Repeated acknowledged INITs report free slots less the returns still owed, and an INIT that contradicts loaded credits takes the port DOWN. With these rules the model passes: 1,982,816 states in 182 to 210 s, including a liveness check that both ends reach UP with every credit back once faults stop. The credit-loop model (``model/credit.m``, 1,594 states) passed from the start, and fails at once with only two cycles of grants subtracted.

The model leaves out, to stay within five minutes: epochs modulo 2 in place of 8, buffers of one escape and one shared slot, one-flit packets sent from one end only, and framing and poisoned tails. The two-port smoke run of the partition passes with the hold, and the testbench's ``test=resets`` covers a core reset inside the flight time.
