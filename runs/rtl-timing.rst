RTL timing fixes at placement
=============================

The first placement missed the core period at the top by 1.3 ns and the link periods in the partition by up to 0.83 ns (First placement). Three RTL changes followed, each aimed at the path class that the placed reports named. The figures below are at SS with 5% OCV derates and 3% uncertainty, on placement parasitics and ideal clocks, from ``make place-top`` at commit 09a63f4 (the partition's RTL is unchanged from a5f189c).

Partition
---------

The CRC was written in its bit-serial form, and synthesis kept the 143 steps as XOR chains about 60 cells deep on the receive check and on the transmit control word. ``rtr_crc`` now works out, at elaboration, which message bits feed each CRC bit, which leaves a balanced XOR tree per bit. A Verilator and an Icarus comparison against the serial form over 20,000 random messages, all zeros and all ones gave no mismatch.

The transmit FIFO's write enable fans out to 15 rows of 138 bits, and it was gated by a free count computed from the synchronized read pointer in the same cycle. The free count is now registered. It counts this cycle's write, and a read shows a cycle later, so it never overstates the room. The first version also registered the read side's ready flag into the count, which delayed it a cycle after reset and tripped the FIFO's overflow assertion in four testbench runs. The ready flag is now applied after the register.

.. list-table:: ``rtr_port``, worst setup slack by clock (ps), no timing repair
   :header-rows: 1

   * - clock, mode
     - 346e909
     - 09a63f4
   * - ``rx_clk``, FAST
     - −830
     - +31.6
   * - ``lnk_fast_clk``, FAST
     - −594
     - +118.6
   * - ``core_clk``, FAST and COMPAT
     - −460
     - +81.3
   * - ``rx_clk``, COMPAT
     - −248
     - +613.4
   * - ``lnk_slow_clk``, COMPAT
     - −12
     - +546.9
   * - SHIFT, all clocks
     - +473
     - +468.8

The partition grew from 16,959 to 17,847 cells at synthesis and 18,498 placed, mostly in the CRC trees. Utilization is 58.95%.

Top
---

The top's worst path ran from the captured transmit stop through the read enable, the tail read, output free, eligibility and both round robins into the VC queue's head. The allocator now starts from registers only:

- Input ready and output free are registered a cycle ahead from the input buffers' tail predictions. A transmit stop takes effect on reads in the second cycle after the top captures it, so the stop threshold rose from 6 to 7 free entries for the extra flit in flight (Drammen-RTR interface, Partition port).
- The head packet's route is held in registers of its own, not looked up by the queue head.
- Both round robins are AND-OR arbiters over the last granted position.
- The one-flit test for a new grant and the write into the packet being read no longer wait for this cycle's slot decode, because a granted head was always written in an earlier cycle.

New assertions in ``rtr_alloc`` and ``rtr_inbuf`` compare each registered or shortened term with its full form in every cycle of every run. The testbench passes all 8 runs with the same figures as before (head latency 20.815 ns FAST and 26.37 ns COMPAT, injection 1.000).

.. list-table:: ``drammen_rtr``, worst ``core_clk`` setup slack between the top's own flops (ps)
   :header-rows: 1

   * - state
     - slack
     - path
   * - 346e909, placed
     - −1,299
     - ``tx_stop[0]`` to ``u_inbuf_4.queue_head[14]``, 37 cells
   * - a5f189c, placed
     - −825
     - ``u_inbuf_2.just_granted`` to ``u_inbuf_2.queue_head[16]``, 35 cells
   * - a5f189c, setup repair pass
     - −76.9
     - ``u_nic.inj_vc[0]`` to ``u_alloc.out_free[4]``
   * - 09a63f4, placed
     - −866
     - ``u_alloc.grant_nic`` to ``u_inbuf_0.queue_head[11]``
   * - 09a63f4, setup repair pass
     - −50.6
     - ``in_vc[2]`` to ``u_inbuf_0.written[58]``, the slot write decode

The repair pass is ``repair_timing -setup`` on the placed database with the flow's derates and parasitic estimate, run as a separate OpenROAD session at this commit; the placement stage takes it over in the next flow change. After it, 26 of the top's 4,511 flops still miss (−0.48 ns in total), the worst within 5% of the period.

Paths into the partitions' ``core_clk`` pins read −114 ps after the repair pass, because the partition's timing view from placement gives its clock 917 ps of insertion with no tree built. They are judged again against the views of the routed partition.

Not run here: hold, the clock trees and routing.
