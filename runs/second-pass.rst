Second pass: top clock trunk, partition hold and bump feed
==========================================================

Both levels were rebuilt on the RTL of 9054c5d. The partition's flow is that of e100c90 and the top's that of 0c280cb (the later commits change only records, checks and documents). The changes answer the misses of the routed pass and its sign-off runs (run record Routed pass and first sign-off).

Partition
---------

Three repair changes, each from a sign-off item:

* In SHIFT, ``scan_en`` held every clock gate's test enable at 1, so the flow passed no clock through the gates and left the FIFO rows behind them untimed (sign-off: −49.3 ps at SS from ``scan_in[2]``). The SHIFT repair sessions now hold ``scan_en`` at the scan flops' SE pins only and refer the scan inputs again to the mean clock arrival of all registers. The SHIFT session at SS then started from −59.9 ps and ended at +18.3 ps.
* Hold at FF missed by 7.8 ps after routing with a 5 ps margin on placement estimates. A 15 ps margin after the tree took 3,578 hold buffers at FF and stopped at the utilization cap (RSZ-0025), so the margin after the tree stays 5 ps and a second global-route session repairs hold at FF with 12 ps (−7.4 ps before, +10.6 ps after, 803 cells).
* ``repair_design`` at global route has slew and capacitance margins of 20% and 10%.

.. list-table:: ``rtr_port`` sign-off, before and after (ps)
   :header-rows: 1

   * - item
     - routed pass (90f42e7)
     - this pass (e100c90)
   * - setup at SS
     - +40.0
     - +14.5
   * - hold at FF, FAST and COMPAT
     - −7.8
     - +4.9
   * - hold in SHIFT at SS
     - −49.3
     - +22.6
   * - hold in SHIFT at FF
     - −21.8
     - −3.9 (one endpoint)
   * - slew pins over 0.32 ns
     - 20 (0.461 ns)
     - 6 (0.368 ns)
   * - capacitance pins
     - 1
     - 0
   * - cells, utilization
     - 19,351, 65.20%
     - 20,239, 66.88%

``signoff run signoff/rtr_port.toml --record`` ended ``SIGNOFF OPEN`` with 24 checks passing. The last hold miss is ``u_rxfifo.wr_ready`` into the first stage of its synchronizer in SHIFT at FF (−3.9 ps), and the slew misses are six ``u_link.read_entry`` D inputs, each driven alone over a long wire by an OAI21x1 (0.368 ns). Both are left for an ECO on the routed database, which is not yet part of the make flow.

Top clock
---------

On the routed pass the core clock mux sat among its 4,500 registers, 70 um from the ``core_clk`` pin. It was one sink of the port's tree, on a leaf shared with a partition pin, and that leaf reached it with a 430 ps slew::

     3   61.6   20.6   24.3  101.6 ^ clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
               431.8  144.5  246.1 ^ u_core_clk_mux.u_ao/A1 (AO22x2_ASAP7_75t_R)
     2   18.3  163.8  150.7  396.8 ^ u_core_clk_mux.u_ao/Y (AO22x2_ASAP7_75t_R)

With the mux fixed beside the pin, the tree builder still balanced the partitions' pins against the register tree without their own latency and clocked them 268 ps after the pin. The top's clock is now built in four parts:

* the mux is placed beside ``core_clk`` before global placement;
* the four partition pins hang on a fixed trunk of three BUFx16f (one at the pin, one between each pair of partitions), so they are clocked about 150 to 200 ps after the pin;
* the tree builder runs only below the mux and on the link clocks;
* the five clock gates each get three BUFx4 ahead of their clock pin, because their branches came 75 ps ahead of the free ones, and each SRAM gets a BUFx16f of its own beside the leaves of its nearest branch, because its two clock pins of 25 fF each made the far leaves 130 ps late.

``test_mode`` is buffered in placement with its case lifted, as ``scan_en`` was, placement and the repairs after the tree use slew and capacitance margins of 25% and 15%, and the PHY nets stay untouched in every repair. Setup repair on global-route estimates (capped at 150 moves) now runs at the top: it took 7 minutes.

.. list-table:: ``drammen_rtr`` at global route, SS, FAST (ps)
   :header-rows: 1

   * - run
     - setup
     - hold
     - ``core_clk`` insertion / skew
   * - routed pass (e6c978b)
     - −376.3
     - −148.5
     - 742 / 344
   * - mux beside the pin, trunk, delay ahead of the mux (17fb2e7, partition views of the routed pass)
     - −109.2
     - −66.3
     - 552 / 194
   * - trunk with two BUFx4 at its head (f2b595c)
     - −119.0
     - +33.1
     - 514 / 201
   * - plain trunk (0c280cb), before and after setup repair
     - −68.2, then −17.4
     - +33.2
     - 454 / 136

The second row's partitions ran about 100 ps ahead of the top's registers, and the third row's 45 ps behind. On the third run, with the trunk's delay, the top's registers arrived 350 to 450 ps after the pin and the partitions' registers 390 to 500 ps on global-route estimates. The last run was judged by the flow's figures only (454 ps insertion, 136 ps skew).

The detailed route of the last run (10 threads) was stopped before it converged, after 15 passes and 2 hours 37 minutes, so the top has no routed database, sign-off run, flat timing or clock figures of its own in this pass::

    pass          0     1     2     3    4    5    6    7    8    9   10   11   12   13   14   15
    violations 23321  6949  6796  1515  803  562  438  389  272  268  233  180  144  125  120  112

The routed pass reached 111 violations by its seventh pass and ran all 64 passes in 102 minutes on 8 threads. These passes averaged about 10 minutes, and in pass 15 one worker held the pass for 14 minutes in one region. The markers are end-of-line keep-outs, shorts and spacing on M2 and M3 (144 after pass 12: 51 and 15 keep-outs, 24 and 8 shorts). The region was not located before the run was stopped. The figures of the top in the README stay those of the routed pass, marked as such.

Bump feed and grid
------------------

The top's IR check is now fed from the bump array of the integration notes. ``flow/lib/bumps.py`` reads the final DEF and writes one feed point per bump on its net's nearest M9 strap into the sign-off configuration (``make bumps-top``), and ``make signoff-top`` stops if the configuration and the layout disagree. On the routed database of the routed pass the drop rose from 2.48% (whole straps) to 5.94% on VDD and 9.84% on VSS, worst at the SRAM stack in the west arm, where the VSS bumps stand in one column. The M8 and M9 straps are now 2.0 um wide at 10.8 um, the widest strap the layout rules allow on those layers, against 1.6 um at 21.6 um.

Other changes
-------------

* The top's structure check lists the NIC side bits and the register bits that the interface gives as ignored or 0 (structure passes on the routed pass's database).
* The interface now gives the transmit clock's restart after ``lnk_rst_n`` (the eighth edge of the selected link clock) and the handling of a rate written during an unfinished switch, and the testbench checks both (run record Directed testbench runs). The top catches 26 of 30 mutants, with 17 now caught.
* Coverage joins CI.
