Routed pass and first sign-off
==============================

Both levels were rebuilt from a clean build folder on the RTL of 9054c5d and taken to GDS. The partition's flow is that of 90f42e7 (its later commits change only the top or leave the partition's netlist byte for byte the same), and the top's is that of bc63d46. ``signoff run`` then ran whole on the partition.

Partition
---------

The first detailed route of the last pass took 25 to 33 minutes a pass and stood at 722 violations after three. Its global route showed why the router struggled: two nets with hundreds of pins and too many hold buffers.

* The first word's CRC kept 490 XOR inputs on one tie cell, because ``rtr_crc`` was mapped as a module of its own and the 64 zero bits of its message never folded. The CRC instances are now flattened into their parents before synthesis, which takes the partition from 17,847 to 16,927 cells and the worst ``rx_clk`` path from +26 to +230 ps at placement.
* ``scan_en`` had 5,512 pins on one net, because its case analysis kept it out of ``repair_design``. Placement now lifts the case for that repair, as the top already did.
* Hold repair after the tree added 2,090 buffers, most on the 80 ``phyrx`` inputs, whose budget counts from ``rx_clk`` at its pin and asks about 250 ps of delay each at SS. The kit's HB delay cells, barred with the other weak cells, are freed for hold repair alone, and 700 cells now do the same work.
* Global routing keeps 0.6 of M2 and 0.45 of M3 in reserve (from 0.35 and 0.2), which moved 19,000 and 30,000 units of demand onto M4 and M5.

The router writes no maze log any more. A wider outline (45.4 um core) was tried at global route first and left M3 usage unchanged (57.8% against 55.2%), so the outline stays at 37.8 um.

.. list-table:: ``rtr_port`` by stage
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup / hold at SS, FAST (ps)
   * - placement
     - 17,793
     - 60.37%
     - +37.4 ``lnk_fast_clk`` / ideal clocks
   * - clock tree and repair
     - 18,619
     - 63.83%
     - +17.2 / +6.5
   * - global route and repair
     - 19,351
     - 65.20%
     - +39.8 / +17.7
   * - routed, extracted
     - 19,351
     - 65.20%
     - +40.0 / +16.9

The detailed route on 8 threads converged in five passes and 28 minutes::

    pass          0      1      2      3      4
    violations  6024    564    329      4      0
    minutes      6.6    9.2    6.3    3.9    0.5

Wire length is 142,744 um (M2 18,029, M3 52,455, M4 30,382, M5 41,181, M6 698). Usage at global route was 55.5% on M2, 64.3% on M3, 31.2% on M4, 45.5% on M5 and 1.0% on M6.

.. list-table:: ``rtr_port`` routed, worst slack from the flow's reports on its own extraction (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - FAST
     - +40.1
     - +16.9
     - +209.0
     - −7.8
   * - COMPAT
     - +40.1
     - +16.9
     - +209.0
     - −7.8
   * - SHIFT
     - +75.9
     - +16.9
     - +378.6
     - −7.8

Forwarded clock in the views
----------------------------

``write_timing_model`` gave ``tx_clk``, a clock output, a rising-edge and a falling-edge arc from each link clock, and the falling-edge arc carried a rise delay of −496 ps. The top read the forwarded clocks about 500 ps early, and every ``phytx`` output missed setup by up to 714 ps after the top's tree. The view writer now rewrites those arcs as one positive-unate arc from each link clock, its rise taken from the rising-edge arc and its fall from the falling-edge arc (``flow/lib/clock_output_arcs.py``, about 420 ps rise and 440 ps fall at SS). After that the top's forwarded outputs had +147 ps at placement.

Partition sign-off
------------------

``signoff run signoff/rtr_port.toml --record`` ran whole on the routed database, first with the testbench of 177df69 and again after the testbench fixes of the gate-level record were merged (c088b5c). The second run ended ``SIGNOFF OPEN``: 24 checks pass, slack and electrical fail and stand in ``signoff/pending``, and eight are not applicable (no macro, no antenna rules in the kit, nothing frozen, rebuilt, planted or aimed at, no hardened block below). The first run also failed gatesim (the testbench faults, since mended), crossings (the FIFOs' out-of-reset flags, now listed) and structure (``port_id`` unread, now listed with its reason).

.. list-table:: Failing items of the partition's second run
   :header-rows: 1

   * - class
     - item
     - figure
   * - hold
     - FAST and COMPAT at FF
     - −7.8 ps, ``u_tx.second_data[43]`` to the scan input of ``u_tx.pair[90]``, 8 endpoints
   * - output hold
     - FAST and COMPAT at FF
     - −1.9 ps at ``phytx_ctl[12]``, 3 endpoints
   * - hold
     - SHIFT at SS, TT and FF
     - −49.3, −29.6 and −21.8 ps from ``scan_in[2]`` and ``scan_in[1]`` into gated FIFO rows
   * - slew
     - every mode at SS
     - 0.461 ns against 0.32 ns at 20 pins (``u_link.read_entry`` D inputs)
   * - capacitance
     - every mode and corner
     - 23.85 fF against 23.04 fF at one driver

Figures of that run: setup +40.0 ps, core clock latency 385 ps and skew 296 ps as the command counts them (its own registers only, from the pin), port skew 24 ps, 6.22 mW on the workload, static IR 0.23% (1.6 mV) from the M6 pins, DRC clean outside the 14 rules that stock blocks break (15,699 markers not judged), lines 97.2% and branches 94.9%, 26 of 30 mutants and 19 of 20 control mutants caught.

The SHIFT misses were not seen by the flow, because ``scan_en`` holds every clock gate's test enable at 1 in SHIFT, and OpenSTA then passes no clock through the gate. The FIFO rows behind the gates were untimed in the flow's SHIFT repair, while sign-off times them. A hold ECO on the routed database was scripted and tried (one mode a session, parasitics from a separate extraction read per corner, unchanged cells locked, wires of touched nets and of wires crossing the new cells' pins destroyed). Extracting in the routing session rewrote every wire of the block, which broke two untouched nets at the router. With that fixed the FAST session matched sign-off's −7.8 ps before repair and inserted 56 cells, but its router passes each swept the whole die in 12 to 13 minutes, and no session finished in this pass. The ECO is not part of the make flow yet.
