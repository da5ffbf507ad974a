Timed simulation of the rate switch
===================================

The sign-off gate-level runs have no delays, so they cannot show the phases that the transmit clock mux gives ``tx_clk`` once its cells and wires have delay. ``make timed-sim`` runs the testbench's ``rate_switch`` and ``restart`` runs on the top's RTL with the four ``rtr_port`` instances replaced by the partition's routed netlist, annotated with SDF from the extracted parasitics at SS and at FF. The runs below used the routed partition of flow e100c90 (the saved copy of 6_final.v and its SPEF), the scripts of c722c84 and seed 1::

    make timed-sim TIMED_NETLIST=/var/cache/drammen/saved/rtr_port-e100c90/6_final.v \
      TIMED_SPEF=/var/cache/drammen/saved/rtr_port-e100c90/views/rtr_port_CORNER.spef TIMED_OUT=build/timed/final

Without the two variables the target reads ``build/flow/rtr_port/6_final.v`` and ``build/flow/rtr_port/views/rtr_port_{SS,FF}.spef`` of the current build.

How it is built
---------------

OpenROAD writes the SDF in one session per corner, with the Liberty of that corner, the netlist, the SPEF, the mode constraints' driving cell and output load, and no clock or case analysis, so that every arc of the mux is written. SS takes the late values of its SDF and FF the early ones. Icarus 13 is the only installed simulator that annotates SDF, and ``scripts/timed_sdf.py`` prepares the file for it:

- Conditional IOPATH entries are dropped where the cell has an unconditional one, and merged into the slowest (SS) or fastest (FF) value where it has none, because Icarus 13 rejects COND. Only XOR and XNOR cells at SS are merged (2,914 paths). Every cell on the transmit clock path has an unconditional arc.
- Timing checks are left out (209,570 of them), because Icarus does not evaluate them.
- Values are written in ns, because Icarus 13 misreads ``(TIMESCALE 1ps)``, and with it no annotated output ever changed.
- Dots inside the flattened names become double underscores in both the netlist and the SDF, because Icarus 13 splits every name at a dot, escaped or not.
- Fillers and taps are left out of the netlist. Icarus finds each SDF instance by a linear search of its parent's children, and with them annotation took 3 minutes for the IOPATH entries of one partition alone.

``scripts/timed_models.py`` writes the cell models from the SS Liberty: a continuous assignment per output, a specify path with zero delay per timing arc, flip-flops from their ``ff`` groups (asynchronous set and reset included) and the ICG from its state table, a latch open while CLK is low. Flip-flops and latches start at a random value, as they do under Verilator. All 70 cell types in the netlist are modelled with 197 paths. Each partition receives 20,222 cells with 36,452 IOPATH and 53,294 INTERCONNECT entries, and Icarus reports no unmatched instance, port or path (any SDF message fails the run). Annotation takes about 8 minutes for the four partitions.

The testbench compiles under Icarus as well as Verilator. The scoreboard keeps one plain array per packet field in place of an associative array of structures, the sources share one send queue, functions with output arguments became tasks, the run is chosen by an if chain instead of a case over a string, and ``$assertoff`` is left out under Icarus, whose registers start unknown so that the design's checks wait for the reset. ``signoff run signoff/drammen_rtr.toml --only bench`` still passes 21 of 21 items on Verilator with the same figures (1.000 flits per cycle, 21.799 ns FAST, 26.406 ns COMPAT). A first version drew the neighbors' first epoch from ``$urandom``, which shifts the random stream, and ``test=crc`` then failed on Verilator with ``port 2: traffic through it did not stop``. The epoch now starts at 0 and the stream is unchanged. That failure under another random stream was not traced. ``tb/rtr_tb_timed.sv`` annotates the four partitions, records the shortest high and low phase of each ``tx_clk_p`` while the testbench checks phases, and counts every packet of the run as delivered once, lost, repeated or damaged.

Results
-------

Both runs fail at both corners on the testbench's phase assertion, and ``restart`` also on the restart edge count. The flit accounting is exact in every run.

.. list-table::
   :header-rows: 1

   * - corner
     - run
     - shortest high, every port (ns)
     - shortest low, every port (ns)
     - phases under 500 ps (xn, xp, yn, yp)
     - packets delivered once
     - time (s)
   * - SS
     - ``rate_switch``
     - 0.5099
     - 0.4901
     - 53,252, 17,801, 53,252, 53,252
     - 794 of 794
     - 2,250
   * - SS
     - ``restart``
     - 0.5099
     - 0.4901
     - 3,737, 3,737, 4,044, 4,044
     - 437 of 437
     - 911
   * - FF
     - ``rate_switch``
     - 0.5104
     - 0.4896
     - 52,731, 17,251, 52,731, 52,731
     - 893 of 893
     - 2,286
   * - FF
     - ``restart``
     - 0.5104
     - 0.4896
     - 3,837, 3,837, 4,144, 4,144
     - 400 of 400
     - 875

Each time includes about 8 minutes of annotation. The whole target took 53 minutes with two threads (``TIMED_THREADS=2``), and an earlier run of the same commit with three threads took 37 minutes and gave the same figures.

Short phases
------------

Every phase under 500 ps is a low phase of the FAST clock, and every one has the same length (177,557 assertions at SS, all at 0.4901 ns, and 175,444 at FF, all at 0.4896 ns)::

    ERROR: tb/rtr_tb_pkg.sv:117: tx_clk port 0: phase of 0.4901 ns

The cause is duty-cycle distortion in the transmit clock path, not the switch. The testbench drives ``lnk_fast_clk`` at exactly 50% duty, and the path from the pin through the tree, ``u_gate_fast``, ``u_or``, ``u_test_mux`` and the ``tx_clk`` tree passes a falling edge later than a rising one. OpenSTA on the same netlist and parasitics gives:

.. list-table::
   :header-rows: 1

   * - corner
     - ``lnk_fast_clk`` to ``tx_clk``, rising (ps)
     - falling (ps)
     - low phase at FAST (ps)
   * - SS
     - 417.0
     - 427.0
     - 490.1
   * - FF
     - 228.7
     - 240.8
     - 487.9

The simulated low phase at SS is the one that STA predicts, and no phase in any run is shorter than the steady-state phase of its clock, so the rate switch itself adds no short phase. The specification's floor of 500 ps at FAST is half the period, and it leaves no room for any duty-cycle distortion in the partition or in the source. Meeting it would need either a source with more than 50% high time or a floor stated against the source's phases. That is a change to the specification and is not made here.

Restart edge count
------------------

After ``lnk_rst_n``, the two ports at FAST restart with the seventh ``lnk_fast_clk`` rise counted at the pins, at both corners, where the interface document gives the eighth. The ports at COMPAT restart with the eighth::

    port 2: tx_clk restarted with rise 7 of the rate 0 link clock
    ERROR: tb/rtr_tb_pkg.sv:117: port 2: tx_clk restarted with rise 7 of the rate 0 link clock, not the eighth

The testbench releases ``lnk_rst_n`` at least 100 ps from every link clock rise at the pins (here 141 ps after a FAST rise). Inside the partition the FAST domain's reset synchronizer is clocked 391.8 ps (SS) and 228.0 ps (FF) after the pin, while ``lnk_rst_n`` reaches its RESETN pins after 42.3 ps and 22.6 ps. The release therefore reaches the registers ahead of the clock edge that preceded it at the pins, and the count at the pins is one lower. The count at the registers is unchanged. The eighth edge at the pins holds only for a release that falls at least the clock insertion after a rise.

Bad input
---------

``make timed-sim-case`` applies ``tests/cases/timed_sim_mux_enable.sed``, which replaces the ICG of ``u_gate_fast`` with a plain AND2, so the fast enable, which changes just after a rising edge, is no longer held across the edge. It runs ``restart`` at SS and must end with the phase assertion and with a phase shorter than the routed netlist's shortest at the same corner (``--reference`` with the summary of the earlier three-thread run, whose phases are those above). Every port then shows a high phase of 440.1 ps when its fast enable rises, against 490.1 ps on the routed netlist::

    CASE PASS timed_sim_mux_enable: TIMED SHORTER SS restart tx_clk xn: 0.4401 ns against 0.4901 ns

On the release build
--------------------

``make timed-sim`` ran again on the routed partition of the release build (flow 3c49b33, see run record Release 1.0), with three threads, in 3,186 s. It ends ``TIMED SIM FAIL: 20 problems in 4 runs``, all of them the phase floor: the shortest low phase of ``tx_clk`` at FAST is 493.5 ps at SS and 489.6 ps at FF on every port. Flit accounting is exact in every run::

    TIMED SS rate_switch accounting: packets 929 once 929 lost 0 repeated 0 damaged 0 PASS
    TIMED SS restart accounting: packets 384 once 384 lost 0 repeated 0 damaged 0 PASS
    TIMED FF rate_switch accounting: packets 893 once 893 lost 0 repeated 0 damaged 0 PASS
    TIMED FF restart accounting: packets 408 once 408 lost 0 repeated 0 damaged 0 PASS

``make timed-sim-case`` on the same build (1,587 s) passes: with the AND2 in place of the fast clock gate the shortest phase at SS is 490.9 ps, against 493.5 ps on the routed netlist::

    CASE PASS timed_sim_mux_enable: TIMED SHORTER SS restart tx_clk xn: 0.4909 ns against 0.4935 ns

On this netlist the forced enable shortens the phase by 2.6 ps only, against 50.0 ps on the earlier one; why the enable's arrival at the AND2 moved so close to the edge was not looked into.

Not covered
-----------

- The top is RTL without delays, so the partition pins see ideal clocks and inputs. Duty-cycle distortion and skew of the top's own link clock tree are not included.
- The second level, the top's routed netlist with the partitions' netlists, was not run. The top's routed netlist is from an older pass.
- Setup, hold, recovery and removal checks are not simulated (Icarus does not evaluate them), and conditional delays of XOR and XNOR cells at SS are merged into their worst value.
- ``tx_clk`` of port yp is unknown once, at 9.2 ns, during the first reset, where the top's registers are still unknown under Icarus. The count of unknown edges starts at the first release of ``lnk_rst_n`` and stayed at 0 after it.
- Only seed 1 was run, and only the two runs named in the specification's rate-switch target.
- The annotation check (any SDF message fails a run) was seen failing while the SDF preparation was written, but it has no bad input of its own in ``tests/cases/``.
