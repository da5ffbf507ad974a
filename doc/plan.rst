Drammen-RTR design plan
=======================

Drammen-RTR is the four-port router of a 2D-torus supercomputer node, built in ASAP7 at an 850 MHz core clock. It terminates four serial links, each through a port partition ``rtr_port`` that is hardened once and placed four times, and connects them and the node's NIC through five packet buffers, an allocator and a crossbar in the top level ``drammen_rtr``. Packets are buffered whole (virtual cut-through) and forwarded as soon as their head arrives. Routing is minimal and adaptive on VC1 to VC5, with VC0 as a dimension-ordered escape channel under bubble flow control. What is seen at the ports and registers is specified in the interface document (Drammen-RTR interface), and this plan gives the structure behind it, its clocks, resets, floorplan and budgets.

Structure
---------

.. list-table:: ``rtr_port``, placed as ``u_port_xn``, ``u_port_xp``, ``u_port_yn`` and ``u_port_yp``
   :header-rows: 1

   * - instance
     - module
     - clock
     - function
   * - ``u_txclk``
     - ``rtr_txclk``
     - link clocks and core
     - glitch-free transmit clock mux and the scan test mux
   * - ``u_rx``
     - ``rtr_rx``
     - ``rx_clk``
     - word capture, pair alignment, CRC check, receive FIFO write
   * - ``u_rxfifo``
     - ``rtr_afifo``
     - ``rx_clk`` to core
     - receive crossing FIFO
   * - ``u_link``
     - ``rtr_link``
     - core
     - link state, INIT exchange, framing per VC, poisoned tails, credit returns, counters' events
   * - ``u_route``
     - ``rtr_route``
     - core
     - route of each received head
   * - ``u_credit``
     - ``rtr_credit``
     - core
     - the neighbor's free escape and shared slots
   * - ``u_txfifo``
     - ``rtr_afifo``
     - core to transmit
     - transmit crossing FIFO
   * - ``u_tx``
     - ``rtr_tx``
     - transmit
     - pair build, CRC, output registers

.. list-table:: ``drammen_rtr``
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_inbuf_0`` to ``u_inbuf_4``
     - ``rtr_inbuf``
     - input buffers of the four ports and the NIC, each with two ``rtr_sram_2p``
   * - ``u_alloc``
     - ``rtr_alloc``
     - VC and switch allocation in one cycle
   * - ``u_xbar``
     - ``rtr_xbar``
     - 5 × 5 crossbar of data and flit control, registered outputs
   * - ``u_nic``
     - ``rtr_nic``
     - NIC injection and ejection stages and credits, with ``u_route_inj`` (``rtr_route``) for the route of each injected head
   * - ``u_regs``
     - ``rtr_regs``
     - register port

Clock gates, clock muxes and synchronizers are instances of ``rtr_clkgate``, ``rtr_clkmux``, ``rtr_sync`` and ``rtr_rst_sync``. The first two hold library cells (an ICG, and an inverter with an AO22), and the synchronizers are written as flops. The OR of the two gated link clocks is an OR2 cell instantiated in ``rtr_txclk`` itself. Both crossing FIFOs of a partition have ``FIFO_DEPTH`` entries, a parameter of ``rtr_port`` that is 15 in the RTL and is not overridden at the top. Depths of 8 to 15 are accepted, and 15 is the largest that the 4-bit free count and the 5-bit Gray pointers allow. ``rtr_sram_2p`` holds one ``fakeregfile_128x64`` (128 words of 64 bits, one read and one write port), with both clocks on ``core_clk`` and the write mask tied high.

Link layer
----------

Every pair received is decoded in the receive domain and, unless it is an idle pair without credit returns, written into the receive FIFO as one entry. An entry holds the kind, head, tail, VC, poison, the two return bits and 128 data bits (138 bits). A pair that fails the CRC, or a word with a wrong first-word bit while the link is UP, is written as an error entry instead. Entries are written at least two receive cycles apart, so an error in the cycle right after an entry is not written. The core reads one entry per cycle whenever the FIFO is not empty. The FIFO cannot fill, because the receive side writes at most one entry every two receive cycles (about 2 ns in FAST) and the core reads one every 1.18 ns. The link state that the receive side needs (UP or not, for pair alignment) reaches it through a two-stage synchronizer, and it is only used while the link is quiet at a change.

The transmit FIFO carries entries of the same format from the core to the transmit domain. The core writes a flit entry for every flit on ``t2p`` while UP, an INIT entry whenever it is in INIT and the FIFO is empty (and, with ack 0, during the hold after each entry into DOWN from INIT or UP that does not reset the transmit side), and a return entry (an idle pair with return bits) when returns are waiting, the link is UP and the FIFO is empty. Every entry carries up to one return of each class. The transmit side sends one pair per entry and an idle pair whenever the FIFO is empty.

Because INIT words, flits and credit returns pass through one FIFO in each direction, they keep their order from one port's core to the other's. The INIT exchange relies on that order, because the snapshot of free slots in the first acknowledged INIT and the returns in later pairs must add up to the sender's free slots. The receive FIFO, the transmit FIFO and the link itself lose or reorder nothing except on a CRC failure, and a CRC failure restarts the exchange with a new epoch. The exchange and the allocator's credit loop are model-checked in the Murphi models under ``model/`` (``make model``).

Returns do not cross into the core as separate Gray-coded counts, because a return could then overtake the INIT word whose snapshot already held it. The epoch and the acknowledge epoch keep a CRC failure during INIT from counting one slot twice.

Input buffer and allocation
---------------------------

Each ``rtr_inbuf`` stores 16 slots of 8 flits in two ``rtr_sram_2p`` side by side, the low and high 64 bits of each flit at the address ``slot × 8 + flit``. For each slot it keeps, in registers, the number of flits written, whether the tail has arrived, the tail's poison bit, the route, whether a VC0 packet continues in its ring (it arrived on the port opposite its escape output), and the next slot of its VC's queue. Each VC keeps its packets in order as that linked list of slots, and the route of its oldest packet in registers of its own, so that allocation starts from flops. A head takes the lowest free slot of its class, escape slots 0 and 1 for VC0 and shared slots 2 to 15 for the others. The partition never passes up a head for a class without a free slot, and the NIC never injects one, so a slot is always free.

The top's pipeline, in core cycles, is as follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - I
     - flit captured from ``p2t`` (or, for the NIC, from the injection stage after ``u_route_inj``), written into the SRAM, slot state updated
   * - A (I + 1 at the earliest)
     - allocation on registered state, with each grant registered into its input buffer's read state
   * - R (A + 1 onward)
     - one read address per cycle for each granted input, if the flit has been written and the output is not stopped
   * - R + 1
     - SRAM data through the crossbar into its output registers, which drive ``t2p`` and the ejection port

A packet's input and output are released in the cycle R that reads its tail, so the allocator may grant them again in that cycle and the next packet's first read follows in the next cycle. Back-to-back packets of any length, one-flit packets included, then pass one flit per cycle. Each input buffer predicts a cycle ahead whether its next read is a written tail that no transmit stop holds, and the allocator's input-ready and output-free flags are registered from that prediction, so allocation starts from flops. A transmit stop therefore holds reads from the second cycle after the top captures it. A slot is freed at the end of the cycle that reads its tail, and its credit strobe leaves from a register in the next.

The grant's credit strobe ``t2p_grant_*`` is driven by the grant register in cycle A + 1. The partition's capture register holds it in A + 2, its count register shows it in A + 3, and the top's capture register shows that count in A + 4. The credit check starts from a register, so the allocation in a cycle c uses the count that the top holds in c − 1, less the grants of cycles c − 4 to c − 1, which that count cannot show yet. A credit return is therefore counted one cycle later than the count shows it. Because the strobe is tied to the grant, not to the head flit, a grant whose flits wait behind a stopped transmit FIFO is still charged at once.

The checks themselves are registered, so that no count is compared inside the allocation cycle. In each cycle the allocator works out, from the counts of the next cycle, whether every port has room for one shared packet, for one escape packet and for two, and which port has more free shared slots than another. The room checks are taken with and without the grant that the port may receive in the current cycle, and that grant selects between them in front of the register. The NIC likewise sends whether its ejection count of the next cycle holds at least one credit and at least two, and the allocator registers the ejection check less its own grant. Each port's link state is compared with UP as it is captured from ``p2t``. An output is then available through one gate of registers (free, not held, link UP or ejection room). The registered checks equal the checks on the captured counts in every cycle, which ``make equiv-top`` proves against release 1.1.

Latency
-------

.. list-table:: Uncontended head flit, PHY receive pin to another port's transmit pin
   :header-rows: 1

   * - segment
     - cycles
     - FAST (ns)
     - COMPAT (ns)
   * - capture, pairing, CRC and FIFO write
     - 4 link
     - 4.0
     - 6.4
   * - write pointer into the core
     - 3 core
     - 3.5
     - 3.5
   * - FIFO read to transmit FIFO write
     - 10 core
     - 11.8
     - 11.8
   * - write pointer into the transmit domain
     - 3 link
     - 3.0
     - 4.8
   * - read and first word out
     - 3 link
     - 3.0
     - 4.8
   * - total
     -
     - 25.3
     - 31.3

The core segment is the FIFO read register, the route stage and the ``p2t`` register in the partition, the top's capture register, cycles I, A, R and R + 1 at the top, and the ``t2p`` capture and FIFO write in the partition. The limits are 28 ns in FAST and 35 ns in COMPAT.

Clocks
------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - source
     - period (ns)
     - clocks
   * - ``core_clk``
     - port
     - 1.1765
     - the core domain of both levels
   * - ``lnk_fast_clk``, ``lnk_slow_clk``
     - ports
     - 1.000, 1.600
     - the transmit clock mux of each ``rtr_port``
   * - ``rx_clk_p`` (top), ``rx_clk`` (``rtr_port``)
     - PHY
     - 0.9998 FAST, 1.5996 COMPAT
     - one port's receive domain
   * - ``scan_clk``
     - port
     - 10
     - every scan register, in SHIFT only
   * - ``tx_fwd_clk_p`` (top), ``tx_fwd_clk`` (``rtr_port``)
     - generated on ``tx_clk_p`` or ``tx_clk``
     - its master's
     - PHY transmit ports

``u_txclk`` makes each port's transmit clock. It has one ICG for each link clock, whose enable is a register in that clock's domain. The rate request ``rate_sel`` follows ``cfg_rate`` in the core domain and is held for 31 cycles after each change, so a rate written during a switch is taken 32 core cycles after the one before it. The fast enable is set only when the synchronized rate selects FAST and the slow enable, passed through a synchronizer into the fast domain, is seen clear, and the slow side is the mirror image. The gated clocks are ORed, so a source stops at the end of a whole pulse and the other starts on a whole pulse only after that is seen. A test mux then selects ``scan_clk`` under ``test_mode``. The result clocks the transmit domain and is forwarded on ``tx_clk``.

``lnk_rst_n`` clears both enables through a reset synchronizer in each link domain, one cycle after the reset arrives, and the clock stays stopped until the reset ends. The transmit domain does not depend on those edges to take its reset (Resets). The fast domain's copy of the rate resets to COMPAT, so that after the reset the fast gate waits for the synchronized rate instead of opening for the cycles that the synchronizer takes. The rate request and the status bits ``rate_now`` and ``clk_on`` are reset by ``lnk_rst_n`` synchronized into the core, not by ``core_rst_n``. The mux's enables and their synchronizers are left out of scan.

Each level muxes ``scan_clk`` into its own clock roots under ``test_mode``, so ``rtr_port``'s ``core_clk`` pin carries only ``core_clk``. In FAST and COMPAT, case analysis on ``test_mode`` and on the idle source's gate enable selects the source, and no generated clock is made at the mux.

Resets
------

Each reset is synchronized in each clock domain that it reaches by ``rtr_rst_sync``. It has two stages with asynchronous clear, so the reset is taken while a clock is stopped, followed by two more stages in the same domain. In the core and link clock domains these two are plain, and every other register uses a synchronous reset from the last stage or none, so a reset both asserts and releases on a clock edge of that domain, and no register sees its reset change between edges.

The receive and transmit clocks can be stopped when a reset arrives (a transmit clock gate that is closed, or a neighbor whose transmit clock is stopped), so in those two domains all four stages clear asynchronously and the domain's reset asserts at once. The transmit outputs are the AND of their registers and that reset, so they are all zero at once, and each crossing FIFO's out-of-reset flag on either side clears asynchronously with its side's reset, so the other side never reads a stale flag. The other registers of the domain take the reset on the clock edges that follow while it is held, and the reset releases on an edge when they are all clear. A crossing FIFO side is reset by the AND of both sides' resets, synchronized into its own clock, together with the synchronizers of the pointer that it receives. Either side's reset therefore clears both sides, each before its own reset releases.

The minimum low time of each reset (32 ns, in the interface document) covers 20 periods of the slowest clock it reaches. In the core domain the synchronized reset falls on the second edge and the registers behind it take it on the third (4.8 ns at 625 MHz), so both sides of a FIFO are in reset together for at least 27 ns, and no pointer from before the reset survives on either side. Each side also waits until it sees the other side out of reset before it accepts a write or reports an entry, because a side whose clock starts late (the transmit clock after ``lnk_rst_n``) would otherwise leave a stale pointer behind. The register port's request synchronizer is reset to 1, so that a request still high when the reset ends is not taken as new.

Floorplan
---------

The outline is an L whose southeast notch, about a third of its bounding box, holds the NIC. The partition row sits on the north edge of the north arm, ``u_port_xn`` to ``u_port_yp`` from west, east of the northwest corner that holds the allocator and the crossbar. A corridor below the row carries the ``p2t`` and ``t2p`` buses west into the corner. The west arm holds the ten SRAMs as five pairs, the two SRAMs of a pair side by side at one height, with their pins facing the logic, and the NIC stages and the register block on its east edge facing the notch. The sizes are derived in the integration notes (Drammen-RTR integration notes, Outline).

Power
-----

``rtr_port`` has M1 and M2 rails, M5 and M6 straps and its supply pins on M6. The top has the same in its own area, M7 straps over the whole die that join the partitions' M6 pins, and an M8 and M9 mesh. Static IR drop is held to 2.0% at the top (bumps to cells and partition pins) and 1.0% in ``rtr_port`` (its pins to its cells), 3% per rail in all, with each SRAM taken at 1.5 mW. The top's run loads each ``rtr_port`` instance with the power of the partition's own sign-off run on the workload, since the partitions draw most of the current through the top's grid. The feed points are the bump array of the integration notes (Power grid).

Test
----

Both levels declare their scan ports in the RTL. Chains stay inside one clock domain and leave out synchronizer stages, reset-synchronizer stages, the crossing FIFOs' out-of-reset flags and the transmit mux's control. Clock gates are ICG cells whose test enable is ``scan_en``.
