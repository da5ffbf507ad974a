Drammen-RTR interface
=====================

Drammen-RTR is the four-port router of a 2D torus. This document gives what is seen at the ports of ``drammen_rtr`` and ``rtr_port`` and at the register port. It is the reference for the testbench and for integration. The link ports are named by direction: ``xn`` (−X), ``xp`` (+X), ``yn`` (−Y) and ``yp`` (+Y). Port ``xp`` faces the neighbor at ``x + 1`` modulo the X ring size, and a packet that leaves on ``xp`` arrives at that neighbor's ``xn`` port.

Router ports and outputs are numbered 0 (``xn``), 1 (``xp``), 2 (``yn``), 3 (``yp``) and 4 (NIC). The same numbers select the outputs in a route and identify the inputs on the ejection sideband.

Packets and flits
-----------------

A packet has 1 to 8 flits of 128 data bits. Each flit carries four control fields beside its data.

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - head
     - 1
     - first flit of a packet
   * - tail
     - 1
     - last flit of a packet (a one-flit packet has head and tail set)
   * - vc
     - 3
     - virtual channel, 0 to 5. VC0 is the escape channel, VC1 to VC5 are adaptive
   * - poison
     - 1
     - the packet was cut short. Set on the tail flit that closes a truncated packet, and carried unchanged on every later hop

The head flit's data holds the destination: ``data[5:0]`` is the destination X coordinate and ``data[13:8]`` the destination Y coordinate. All other data bits are payload and are carried unchanged. VC values 6 and 7 are not used. A link port discards a flit that carries one and counts it in DROPPED, and the NIC port ignores it.

A packet is delivered whole, in order within its VC, exactly once, or it is counted as lost, except what a reset discards (Resets). A packet that arrives with ``poison`` set on its tail is damaged and must not be used.

Routing
-------

Each router has the coordinates ``my_x`` and ``my_y`` and the ring sizes ``size_x`` and ``size_y`` from the COORD register. For a head flit the router computes ``dx = (dst_x - my_x) mod size_x`` and ``dy = (dst_y - my_y) mod size_y``.

.. list-table::
   :header-rows: 1

   * - condition
     - minimal outputs in X
     - minimal outputs in Y
   * - ``d = 0``
     - none
     - none
   * - ``0 < 2d < size``
     - xp
     - yp
   * - ``2d = size``
     - xp and xn
     - yp and yn
   * - ``2d > size``
     - xn
     - yn

The minimal set is the union of the X and Y columns, or the NIC alone when ``dx = dy = 0``. The escape output follows dimension order: X first while ``dx`` is not 0 (``xp`` when ``2dx <= size_x``, otherwise ``xn``), then Y by the same rule (``yp`` or ``yn``), then the NIC. Coordinates at or above the ring size give undefined routes and must not be used.

Allocation and flow control
---------------------------

An input is one of the four ports or the NIC injection port. Each input buffer has 16 packet slots of 8 flits. Slots 0 and 1 are escape slots and hold VC0 packets only. Slots 2 to 15 are shared slots and hold VC1 to VC5 packets. Credits count free slots of each class, so a credit covers a whole packet of up to 8 flits.

In every core cycle, each input that is not sending a packet, or that sends its tail in that cycle, may offer one packet to one output. It considers the oldest packet of each of its VCs, in round-robin order starting after the VC that it last sent. A packet is eligible on an output when the output is free (or sends its tail in that cycle), the output is not held, its link is UP (ports 0 to 3), and the credit check below passes. The packet is offered to exactly one output.

.. list-table::
   :header-rows: 1

   * - packet VC
     - output
     - output VC
     - condition
   * - 1 to 5
     - a minimal output (port 0 to 3)
     - the packet's VC
     - at least 1 free shared slot downstream
   * - 1 to 5
     - the escape output (port 0 to 3), when no minimal output is eligible
     - 0
     - at least 2 free escape slots downstream
   * - 0
     - the escape output (port 0 to 3), continuing
     - 0
     - at least 1 free escape slot downstream
   * - 0
     - the escape output (port 0 to 3), entering a ring
     - 0
     - at least 2 free escape slots downstream
   * - any
     - the NIC (port 4)
     - the packet's VC
     - at least 1 ejection credit

A VC0 packet continues when it arrived on the port opposite to its escape output in the same dimension (input ``xn`` to output ``xp``, ``xp`` to ``xn``, ``yn`` to ``yp``, ``yp`` to ``yn``). Injected packets, dimension changes and moves from an adaptive VC to VC0 enter a ring. Where two or more minimal outputs are eligible, the one with the most free shared slots downstream (as the allocator counts them, below) is offered, and on a tie the first of ``xp``, ``yp``, ``xn`` and ``yn``. Each output grants one of its offers in round-robin order over the inputs, starting after the input that it last granted. A granted packet holds its input and its output until its tail is read. Its flits are read one per cycle when they have been written, so a packet from the link can be forwarded before it has been received whole. The input and the output are free for a new grant in the cycle in which the tail is read.

Where two inputs offer a packet to one output in one cycle, one of them is granted and the other offers again in a later cycle, possibly to another output. A credit return and a grant on one output in one cycle are both counted. The credit check of an allocation cycle uses the count from the cycle before, less every grant that count does not show yet, so a return is counted one cycle after it reaches the top.

PHY link ports
--------------

Each link port has a receive side clocked by ``rx_clk`` and a transmit side whose clock is forwarded on ``tx_clk``. A word of 64 data bits and 16 control bits is transferred on every rising edge of that clock, and two consecutive words form a pair. Every pair carries one flit, an INIT message or nothing (idle). The transmitter sends pairs back to back without gaps.

.. list-table:: Control bits of a pair
   :header-rows: 1

   * - bits
     - meaning
   * - ``w0.ctl[0]``
     - first-word bit, 1 in the first word
   * - ``w1.ctl[0]``
     - first-word bit, 0 in the second word
   * - ``w0.ctl[2:1]``
     - kind: 0 idle, 1 INIT, 2 flit, 3 not used (received as a CRC failure)
   * - ``w0.ctl[3]``
     - head (flit pairs, else 0)
   * - ``w0.ctl[4]``
     - tail (flit pairs, else 0)
   * - ``w0.ctl[7:5]``
     - VC (flit pairs, else 0)
   * - ``w0.ctl[8]``
     - poison (flit pairs, else 0)
   * - ``w0.ctl[9]``
     - returns one escape slot credit, in a pair of any kind
   * - ``w0.ctl[10]``
     - returns one shared slot credit, in a pair of any kind
   * - ``w0.ctl[14:11]``
     - 0
   * - ``w0.ctl[15]``
     - CRC bit 15
   * - ``w1.ctl[15:1]``
     - CRC bits 14 to 0

In a flit pair, ``w0.data`` is flit data bits 63 to 0 and ``w1.data`` bits 127 to 64. In an INIT pair, ``w0.data`` holds the fields below and every other data bit is 0. An idle pair has all data bits 0.

.. list-table:: INIT fields
   :header-rows: 1

   * - bits of ``w0.data``
     - field
   * - ``[2:0]``
     - epoch, the sender's exchange number
   * - ``[3]``
     - ack, set when the sender has received an INIT of the receiver's current epoch
   * - ``[6:4]``
     - ack epoch, the receiver's epoch that the sender has seen (0 when ack is 0)
   * - ``[9:8]``
     - free escape slots of the sender's input buffer, 0 to 2
   * - ``[15:12]``
     - free shared slots of the sender's input buffer, 0 to 14

The CRC is CRC-16 with the polynomial ``x^16 + x^12 + x^5 + 1`` (0x1021), initial value 0xFFFF, no reflection and no final inversion. It is computed over the 143-bit message ``{w1.data, w0.data, w0.ctl[14:0]}``, most significant bit first. In each step the feedback is ``crc[15] ^ m[i]``, the register shifts left by one, and 0x1021 is added (XOR) when the feedback is 1. All-zero words (as sent in reset) have the first-word bit 0, so they never form a pair, and while UP each is a wrong first-word bit.

Link states
~~~~~~~~~~~

Each port is DOWN, INIT or UP.

.. list-table::
   :header-rows: 1

   * - event
     - state after
   * - any reset that reaches the port, ``enable`` cleared, a CRC failure in INIT or UP, a wrong first-word bit while UP, or, while UP, an INIT whose epoch differs from the peer epoch recorded or whose ack is 0 or whose ack epoch differs from the own epoch
     - DOWN
   * - INIT after the credits were loaded, on an INIT of the recorded peer epoch whose ack is 0 or whose ack epoch differs from the own epoch
     - DOWN
   * - DOWN for at least 1,024 core cycles since the last reset ended or the last entry into DOWN, with ``enable`` set and every open received packet closed
     - INIT
   * - INIT, after an acknowledged INIT has been sent and an INIT with ack set and ack epoch equal to the own epoch has been received, both for the current peer epoch
     - UP

Each entry into DOWN increments the own epoch (modulo 8), forgets the peer's epoch and clears the credits. A core reset sets the epoch to 0. A port that enters DOWN from INIT or UP writes an INIT pair with ack 0 into its transmit FIFO whenever the FIFO is empty until its DOWN hold ends, 1,024 core cycles after it entered DOWN or after a later reset of its receive side ended, unless its transmit side is reset. Otherwise it writes nothing in DOWN and sends idle pairs once the FIFO is empty. In DOWN it takes no INIT, return or CRC failure from what it receives. DOWN lasts at least 1,024 core cycles (1.2 us), longer than a link round trip of two flight times (256 ns each) and both ends' pipelines, so nothing that either end sent before the other could see the DOWN survives into the next exchange. The epoch alone cannot ensure this, because it restarts at 0 after a core reset. In INIT the port sends an INIT pair whenever its transmit FIFO is empty, and idle pairs otherwise.

The first INIT received in INIT state, and any INIT with a different epoch, records the peer's epoch and restarts the exchange for that epoch. The first acknowledged INIT that a port sends for a given peer epoch carries its snapshot of free slots, and slots freed later are returned by the return bits of later pairs. A later acknowledged INIT reports the free slots less the returns still owed after that pair, so a peer that loads from it and counts the returns that follow is exact as well. Return bits ride on INIT pairs after the snapshot, and return-only pairs are sent only while UP. The receiving port loads its credits from the first INIT it receives with ack set and ack epoch equal to its own epoch (for the recorded peer epoch), and counts return bits in every pair received after that one, INIT pairs included. An UP port ignores further INIT pairs that repeat the recorded peer epoch with the correct acknowledge.

A received flit is accepted only while the port is UP, and one received in DOWN or INIT is discarded and counted in DROPPED. While not UP the receiver aligns to pairs on the first-word bit and discards words with first-word bit 0 that do not follow a first word. While UP, a word with the wrong first-word bit is a CRC failure. The exception is a word with first-word bit 0 in the cycle right after a complete pair, which is discarded without effect because the receiver writes its FIFO entries at least two cycles apart.

The receiver keeps, for each VC, whether a packet is open and how many flits it has. A flit with head opens a packet, and a flit with tail closes it. An eighth flit without tail is forwarded with tail and poison set, closes the packet and is counted in LOST. A flit without head on a VC with no open packet is discarded and counted in DROPPED. A head on a VC that has an open packet is forwarded, with its own data, as a poisoned tail that closes the open packet, which is counted in LOST. The later flits of the head's packet are discarded and counted in DROPPED. On every entry into DOWN, each open packet is closed with a poisoned tail flit (data 0) and counted in LOST. A link partner may interleave packets of different VCs. A head that arrives while its class has no free slot in this port's input buffer (the peer overran its credits) is discarded with its packet and counted in DROPPED.

When a port leaves UP while a packet is being sent on it, the rest of that packet is discarded at the port and counted in LOST. Flits already in the transmit FIFO are still sent, unless a reset clears the FIFO.

A port therefore learns within a bounded time that its peer has left UP, however long the peer stays DOWN. The peer's INIT pairs with ack 0, or its all-zero words after a reset of its transmit side, take an UP port DOWN, which closes its open packets with poisoned tails, counts them in LOST and frees the outputs that they hold. This happens within 400 ns after the peer leaves UP on a link whose flight time is 256 ns, when the peer's transmit clock runs: up to 15 pairs in the peer's transmit FIFO ahead of the INIT (48 ns in COMPAT), the flight time, and both ends' pipelines and crossings.

A reset that reaches the transmit side (``lnk_rst_n`` or ``core_rst_n``) clears its outputs to all-zero words at once, whether ``tx_clk_p`` runs or not, and they stay all zero until the first pair after the reset. The clear is asynchronous and passes through the partition's reset gating, so the outputs are all zero within 1 ns of the reset pin falling (about 0.42 ns at SS on the routed partition). No word or state from before the reset is sent after it. After ``lnk_rst_n`` falls, ``tx_clk_p`` makes at most four more rising edges and then stops until the reset ends.

After ``lnk_rst_n`` rises, the first rising edge of ``tx_clk_p`` comes from the eighth rising edge of the selected link clock (``lnk_fast_clk`` in FAST, ``lnk_slow_clk`` in COMPAT) that reaches the reset synchronizer of the transmit clock mux after the release has reached it. This holds when the release reaches the synchronizer at least 100 ps away from a rising edge of that clock there, and the rate in PORT_CTRL does not change while the reset is low.

Inside ``rtr_port`` the link clock reaches the synchronizer later than ``lnk_rst_n`` does, by the lag in the table below. A rising edge that comes at the pins less than the lag before the release therefore reaches the synchronizer after the release and is the first edge counted there. ``tx_clk_p`` then restarts with the seventh rising edge after the release at the pins, and after any other release with the eighth. Without delays the lag is 0. A lag under 100 ps, as for ``lnk_slow_clk``, leaves the eighth edge for every release that meets the margin above.

.. list-table:: Delay from each pin to the first stage of the mux's reset synchronizer, Release 1.0
   :header-rows: 1

   * - link clock
     - corner
     - link clock (ps)
     - ``lnk_rst_n`` (ps)
     - lag (ps)
   * - ``lnk_fast_clk``
     - SS
     - 427.2
     - 38.3
     - 388.9
   * - ``lnk_fast_clk``
     - FF
     - 245.6
     - 19.5
     - 226.1
   * - ``lnk_slow_clk``
     - SS
     - 88.3
     - 39.0
     - 49.3
   * - ``lnk_slow_clk``
     - FF
     - 44.6
     - 20.1
     - 24.5

The delays are read by STA from the routed partition and its extracted parasitics, with each pin driven by the driving cell of the partition's constraints, taking late delays at SS and early delays at FF. Another layout has its own figures. At the ports of ``drammen_rtr`` the top's own link clock and reset trees add to both delays.

Timing at the PHY pins
~~~~~~~~~~~~~~~~~~~~~~

Receive words are captured on the rising edge of ``rx_clk`` at the pins, with input delay from 60 ps to 45% of the link period. Transmit words change no earlier than 60 ps after each rising edge of ``tx_clk`` at its pin and are settled 40% of the period before the next rising edge (output delay 400 ps in FAST and 640 ps in COMPAT, with a minimum of −60 ps). ``rx_clk`` runs at the selected rate with up to ±200 ppm offset.

NIC ports
---------

The NIC ports are synchronous to ``core_clk``, with inputs valid 410 ps after the edge and outputs required 410 ps before the next.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``nic_up``
     - out
     - 1
     - 0 while the core domain is in reset, 1 from the fifth ``core_clk`` edge after ``core_rst_n`` rises (the sixth when the release comes too close to the first edge)
   * - ``nic_inj_valid``
     - in
     - 1
     - an injected flit is on ``nic_inj_flit`` and ``nic_inj_side``
   * - ``nic_inj_flit``
     - in
     - 128
     - flit data
   * - ``nic_inj_side``
     - in
     - 16
     - ``[0]`` head, ``[1]`` tail, ``[4:2]`` VC, ``[5]`` poison, other bits ignored
   * - ``nic_inj_credit``
     - out
     - 2
     - one-cycle pulses: ``[0]`` one escape slot freed, ``[1]`` one shared slot freed
   * - ``nic_ej_valid``
     - out
     - 1
     - an ejected flit is on ``nic_ej_flit`` and ``nic_ej_side``
   * - ``nic_ej_flit``
     - out
     - 128
     - flit data
   * - ``nic_ej_side``
     - out
     - 16
     - ``[0]`` head, ``[1]`` tail, ``[4:2]`` VC, ``[5]`` poison, ``[8:6]`` input it came from (0 to 4), other bits 0
   * - ``nic_ej_credit``
     - in
     - 1
     - one-cycle pulse: one packet place freed in the NIC's ejection buffer

Injection follows the credit rules of a link. The NIC sends a head only with a credit of the packet's class (VC0 escape, VC1 to VC5 shared), sends the flits of one packet in order with any gaps, and does not interleave packets. When ``nic_up`` rises, the NIC holds no credits and the router returns all 16 through ``nic_inj_credit``, one of each class per cycle (2 escape and 14 shared, within 14 cycles). A slot is freed, and its credit returned, in the cycle after its tail is read out.

For ejection, the router holds no credits when ``nic_up`` rises. The NIC then pulses ``nic_ej_credit`` once for each free packet place, at most 15 in all, and again for each place it frees. The router starts an ejected packet only with a credit and then sends its flits in order, not interleaved with another packet, possibly with gaps.

While ``nic_up`` is 0 the router ignores ``nic_inj_valid`` and ``nic_ej_credit``, holds ``nic_ej_valid`` and ``nic_inj_credit`` at 0, and the NIC abandons any open packet in either direction.

Register port
-------------

The register port is an asynchronous four-phase handshake. The requester sets ``reg_we``, ``reg_addr`` and ``reg_wdata``, then raises ``reg_req``, and holds them until ``reg_ack`` rises. The router performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid when ``reg_ack`` rises and is held while it is high. The requester then lowers ``reg_req`` and the router lowers ``reg_ack``. A new request may start once ``reg_ack`` is low. A write loads ``reg_rdata`` with the register's value from before the write.

``reg_req`` passes a two-stage synchronizer into ``core_clk``. The access takes place on the third core clock edge after ``reg_req`` rises (the fourth if the first stage misses it), where a write takes effect and ``reg_ack`` and ``reg_rdata`` are loaded. ``reg_ack`` falls on the third or fourth edge after ``reg_req`` falls. While the core domain is in reset, ``reg_ack`` is 0 and no access takes place. After the reset ends, a request is taken only once ``reg_req`` has been seen low, so a request that was high through the reset is never performed and never acknowledged. The requester must lower ``reg_req`` and start again. The core domain leaves reset when ``nic_up`` rises, and a request raised before then counts as high through the reset.

.. list-table:: Registers (``reg_addr`` is a word address)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x44520001
     - identification
   * - 0x01
     - COORD
     - RW
     - 0x04040000
     - ``[5:0]`` my_x, ``[13:8]`` my_y, ``[21:16]`` size_x, ``[29:24]`` size_y
   * - 0x04 + p
     - PORT_CTRL (port p)
     - RW
     - 0
     - ``[0]`` enable, ``[1]`` rate (0 FAST, 1 COMPAT), ``[2]`` hold
   * - 0x08 + p
     - PORT_STATUS (port p)
     - RO
     - 0x18
     - ``[1:0]`` link state (0 DOWN, 1 INIT, 2 UP), ``[2]`` rate in use (1 COMPAT), ``[3]`` clock on at the written rate, ``[4]`` transmit idle, ``[5]`` receive packet open
   * - 0x0C + p
     - CRC_ERRORS (port p)
     - RW
     - 0
     - ``[15:0]`` CRC failures while INIT or UP, and wrong first-word bits while UP
   * - 0x10 + p
     - DROPPED (port p)
     - RW
     - 0
     - ``[15:0]`` received flits discarded
   * - 0x14 + p
     - LOST (port p)
     - RW
     - 0
     - ``[15:0]`` packets closed with a poisoned tail at the receiver, and packets of which a flit reached the port after it left UP

Unused bits read 0. Other addresses read 0 and ignore writes, and are acknowledged. PORT_STATUS takes its reset value once the transmit clock runs at FAST. The counters saturate at 0xFFFF. A write to a counter loads the written value, and an event in the same cycle as the write is not counted.

COORD must not change while any port is enabled or the NIC injects. A packet already in a buffer keeps the route computed when its head arrived.

Writes to PORT_CTRL act at once. Clearing ``enable`` takes the link DOWN, cutting any packet in progress. Setting ``hold`` stops new grants to the output, and a packet in progress completes. Writing ``rate`` starts the transmit clock switch at once. If the port is enabled at the time, the link will usually fail and retrain, and packets may be lost and counted. ``clock on`` is 1 when the transmit clock runs at the rate last written. ``transmit idle`` is 1 when no packet is granted to the output, no flit has been read for it or granted to it in the last 7 core cycles (the crossbar and ``t2p`` stages and the partition's lag in reporting its FIFO empty), and the transmit FIFO is empty. ``receive packet open`` is 1 while any VC of the receiver has an open packet.

Rate switch
~~~~~~~~~~~

A link changes rate with both ends idle and the core running. Software at both ends does the following.

1. Set ``hold`` in PORT_CTRL at both ends.
2. Wait until ``transmit idle`` is 1 at both ends.
3. Wait for the link's flight time, 256 ns, the longest time from a transmit pin through the PHYs and channel to the far receive FIFO.
4. Wait until ``receive packet open`` is 0 at both ends.
5. Clear ``enable`` at both ends, write the new ``rate`` at both ends, and wait until ``clock on`` is 1 at both ends.
6. Set ``enable`` at both ends, wait until the link state is UP, and clear ``hold``.

The transmit clock switch stops the old source at a clock edge, waits until that is seen in the new source's domain, then starts the new source. No phase of ``tx_clk`` is shorter than 500 ps. It completes within 16 cycles of the slower source.

A rate written while a switch is still under way is taken 32 core cycles after the rate before it was taken, and the clock then switches to it. ``clock on`` is 1 only once the clock runs at the rate last written.

Resets
------

All resets are active low and asynchronous at the pins. The receive and transmit domains enter reset at once, without a clock edge, and every other clock domain that a reset reaches enters it within three cycles of its clock. Each domain leaves reset on the fourth or fifth edge of its clock after the reset pin rises.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it resets
     - seen outside
   * - ``core_rst_n``
     - 32 ns
     - every core register of both levels (buffers, allocator, credits, registers, NIC stages), every receive and transmit domain, and both sides of every crossing FIFO
     - ``nic_up`` 0, no ``reg_ack``, all links DOWN, transmit outputs all zero
   * - ``lnk_rst_n``
     - 32 ns
     - the four transmit domains, the transmit clock mux control, and both sides of the transmit FIFOs
     - every link DOWN, ``tx_clk_p`` stopped while the reset is low (see PHY link ports), then restarted at the rate in PORT_CTRL
   * - ``rx_rst_n_p``
     - 32 ns
     - port p's receive domain and both sides of its receive FIFO
     - link p DOWN, and its open packets closed with poisoned tails

The minimum covers 20 periods of the slowest clock that the reset reaches (1.6 ns). A reset discards what the FIFOs and buffers that it clears hold, and a packet that was wholly inside them is not counted. Words that arrive while a receive domain is in reset are ignored and not counted. A reset of one domain alone leaves the other domains running. The links that it reaches retrain through INIT and the rest of the router carries on. The core registers are reset only by ``core_rst_n``, so a port reset keeps the register values, counters included. The transmit clocks keep running through a core reset. PORT_CTRL returns to rate 0, so a port that ran at COMPAT switches its transmit clock to FAST as after a rate write.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - relation
   * - ``core_clk``
     - 850 MHz
     - main clock
   * - ``lnk_fast_clk``
     - 1.0 GHz
     - asynchronous
   * - ``lnk_slow_clk``
     - 625 MHz
     - asynchronous
   * - ``rx_clk_p``
     - the link rate ±200 ppm
     - asynchronous to all
   * - ``scan_clk``
     - 100 MHz
     - shift only

In FAST every link runs from ``lnk_fast_clk``, in COMPAT from ``lnk_slow_clk``. Each port selects its own rate, so ports may differ. Both link clocks must run for at least 32 ns while ``lnk_rst_n`` is low. Afterwards ``lnk_slow_clk`` may stop while every port is at FAST. In SHIFT, ``test_mode`` and ``scan_en`` are 1 and ``scan_clk`` clocks every scan register.

Top-level ports
---------------

.. list-table:: ``drammen_rtr`` (p is ``xn``, ``xp``, ``yn`` or ``yp``)
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
   * - ``core_clk``, ``lnk_fast_clk``, ``lnk_slow_clk``, ``scan_clk``
     - in
     - 1 each
     -
   * - ``core_rst_n``, ``lnk_rst_n``
     - in
     - 1 each
     - asynchronous
   * - ``rx_clk_p``, ``rx_rst_n_p``
     - in
     - 1 each
     -
   * - ``phyrx_p_data``, ``phyrx_p_ctl``
     - in
     - 64, 16
     - ``rx_clk_p``
   * - ``tx_clk_p``
     - out
     - 1
     - forwarded transmit clock
   * - ``phytx_p_data``, ``phytx_p_ctl``
     - out
     - 64, 16
     - ``tx_clk_p``
   * - NIC ports as above
     -
     -
     - ``core_clk``
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - asynchronous handshake
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - asynchronous handshake
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static in each mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - ``scan_clk``; chains 0 to 3 are the top's, chain ``4 + 4k + j`` is chain j of the k-th partition (``xn``, ``xp``, ``yn``, ``yp``)

Partition ports
---------------

``rtr_port`` has the PHY ports without the suffix (``rx_clk``, ``rx_rst_n``, ``phyrx_data``, ``phyrx_ctl``, ``tx_clk``, ``phytx_data``, ``phytx_ctl``), the clocks and resets ``core_clk``, ``lnk_fast_clk``, ``lnk_slow_clk``, ``scan_clk``, ``core_rst_n`` and ``lnk_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]`` (chains 0 and 1 core, 2 receive, 3 transmit), ``port_id[1:0]`` (0 ``xn`` to 3 ``yp``, tied at the top and not used inside ``rtr_port``) and the buses below. Its one parameter, ``FIFO_DEPTH``, sets the depth of both crossing FIFOs (Drammen-RTR design plan, Structure). Every ``p2t_*`` and ``cfg_*``/``t2p_*`` signal is driven by a register on one level and captured in a register on the other, with only wire and buffers between.

.. list-table:: Configuration and ``t2p`` (top to partition, ``core_clk``)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cfg_enable``, ``cfg_rate``
     - 1, 1
     - PORT_CTRL enable and rate
   * - ``cfg_my_x``, ``cfg_my_y``, ``cfg_size_x``, ``cfg_size_y``
     - 6 each
     - COORD fields
   * - ``t2p_valid``, ``t2p_head``, ``t2p_tail``, ``t2p_vc``, ``t2p_poison``, ``t2p_data``
     - 1, 1, 1, 3, 1, 128
     - flit to transmit
   * - ``t2p_grant_esc``, ``t2p_grant_sh``
     - 1, 1
     - one-cycle strobe in the cycle after the top's allocation cycle that granted this output, with the slot class taken
   * - ``t2p_free_esc``, ``t2p_free_sh``
     - 1, 1
     - one-cycle strobe: a slot of this port's input buffer was freed

.. list-table:: ``p2t`` (partition to top, ``core_clk``)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``p2t_valid``, ``p2t_head``, ``p2t_tail``, ``p2t_vc``, ``p2t_poison``, ``p2t_data``
     - 1, 1, 1, 3, 1, 128
     - received flit
   * - ``p2t_route_min``, ``p2t_route_esc``
     - 5, 3
     - with a head: minimal outputs (bit per output, bit 4 the NIC) and the escape output number
   * - ``p2t_cred_esc``, ``p2t_cred_sh``
     - 2, 4
     - the neighbor's free escape and shared slots, less every grant strobe seen while the link is UP, each shown two cycles after its strobe
   * - ``p2t_tx_stop``
     - 1
     - the top must read no flit for this output from the second cycle after it captures the stop
   * - ``p2t_link_state``
     - 2
     - 0 DOWN, 1 INIT, 2 UP
   * - ``p2t_rate_now``, ``p2t_clk_on``
     - 1, 1
     - transmit rate in use, and the transmit clock runs at ``cfg_rate``
   * - ``p2t_tx_empty``, ``p2t_rx_open``
     - 1, 1
     - transmit FIFO empty, a received packet open
   * - ``p2t_evt_crc``, ``p2t_evt_drop``, ``p2t_evt_lost``
     - 1 each
     - one-cycle strobes that increment the counters

A grant strobe reaches the top's view of ``p2t_cred_*`` four cycles after its allocation cycle. The allocation in a cycle c uses the count that the top captured for cycle c − 1, less the grants of cycles c − 4 to c − 1, so a grant is never made past the neighbor's room. The transmit FIFO raises ``p2t_tx_stop`` while fewer than 7 entries are free after this cycle's write. The top reads no flit for the output from the second cycle after it captures the stop, and a read reaches the FIFO three cycles after it is made, so at most 5 flits are written after the cycle that raises the stop and at least one entry is left over. The free count is registered, so it shows a read a cycle late and never overstates the room.
