Partition ECO on the routed database
====================================

The partition's flow now has an ``eco`` stage between the detailed route and the finish stage. It reads ``5_route.odb``, repairs hold, slew and capacitance misses, routes the nets it touched and writes ``5_eco.odb``, which the finish stage reads. It was run on a copy of the routed database of flow e100c90, whose sign-off run had ended ``SIGNOFF OPEN`` with two misses (run record Second pass):

* SHIFT hold at FF, −3.9 ps at one endpoint, ``u_rxfifo.wr_ready`` into the first stage of its synchronizer (``u_rxfifo.u_sync_wr_ready.meta``);
* slew at SS in every mode, 0.368 ns against 0.32 ns at six pins, ``u_link.read_entry`` D inputs each driven alone by an OAI21x1 over a long wire.

The figures below come from the flow of cf1128f on that copy, in the build folder of the ECO work, on 4 threads.

Stage
-----

Parasitics are extracted from the routed database in a session that writes no database, because extracting in the routing session had rewritten every wire of the block. Each mode and corner then has a session of its own, since constraints cannot be unloaded. A session reads that SPEF, counts hold, slew and capacitance misses, and writes nothing when there are none. Otherwise it runs ``repair_design`` (slew and capacitance margins of 5%) and ``repair_timing -hold`` with a 3 ps margin, the HB delay cells allowed for hold alone, inside ``global_route -start_incremental`` and ``-end_incremental``. Unchanged cells are ``LOCKED`` for the legalization and ``PLACED`` again after it. The session lists the nets whose pins changed or moved, and the new or changed cells.

The route session destroys the wires of the listed nets. The detailed router visits every tile of the die whenever any regular net has wires, and on its way out it destroys and rewrites the wire of every regular net. Every other net is therefore made special for the route and loses its guides, and its wire is detached. A net whose guides come within 3 um of a routed net keeps its shapes as a special wire and stands as an obstacle. A net whose wire has a shape below M3 over a new cell is routed again instead, because it cannot move out of the new pins' way otherwise. The preferred access points of the special nets' pins are cleared, because the router cannot write back those it did not compute (DRT-0300). After the route, the wires and guides return to their nets. The session stops with an error when the router leaves a violation, a routed net is open, or another net's wire differs from before.

Repair
------

.. list-table:: Repair sessions
   :header-rows: 1

   * - mode and corner
     - misses on the routed parasitics
     - repair
   * - FAST SS
     - 6 slew pins, hold +29.8 ps
     - 8 BUFx2 in 7 nets (``RSZ-0038``)
   * - FAST FF, COMPAT FF
     - none, hold +4.9 ps
     - none
   * - COMPAT SS, SHIFT SS
     - 4 slew pins
     - none
   * - SHIFT FF
     - hold −3.9 ps
     - 2 HB4xp67 (``RSZ-0032``)

The four slew pins of the COMPAT SS and SHIFT SS sessions are stale. The nets split by the FAST SS session keep their routed parasitics until the finish stage extracts the patched layout, so the driver still sees the whole wire. ``repair_design`` found nothing to do on them.

The route session's own lines::

    eco route: 48 nets to route (19 touched, 0 more without wires, 29 over new cells), 29 wires destroyed, 14401 nets held as obstacles, 6025 set aside
    [INFO DRT-0199]   Number of violations = 138.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    eco route: 0 violations, 48 nets routed, 0 of 20426 other nets rewired, 0 routed nets left open

The stage took 517 s when run with the recipe's commands: 126 s for extraction and the six repair sessions and 391 s for the route, of which 91 s is pin access and 2 minutes 15 seconds each of the two router passes. Through ``make eco-port``, with the earlier stages' keys set by hand on the copy, it took 548 s and wrote the same ``5_eco.odb`` byte for byte. Ten cells were added and none resized.

Results
-------

.. list-table:: ``rtr_port`` before and after the ECO, the flow's reports on fresh extraction (ps)
   :header-rows: 1

   * - figure
     - e100c90 routed
     - after the ECO
   * - hold, SHIFT FF
     - −3.9
     - +6.9
   * - hold, FAST and COMPAT FF
     - +4.9
     - +4.9
   * - hold, SHIFT SS
     - +22.6
     - +29.9
   * - hold, FAST and COMPAT SS
     - +29.8
     - +29.9
   * - setup, FAST and COMPAT SS
     - +14.5
     - +14.0
   * - slew pins over 0.32 ns at SS
     - 6 (367.7 ps at ``u_link.read_entry[79]``)
     - 0
   * - capacitance pins
     - 0
     - 0
   * - cells, utilization
     - 20,239, 66.88%
     - 20,249, 66.90%

``signoff run signoff/rtr_port.toml --only slack,electrical -j 2`` on the database before the ECO gave the same two misses as the sign-off run of record, ``hold/shift/FF`` at −3.9 ps and ``slew`` at 0.3677 ns at six pins in every mode at SS. On the database after the ECO every slack and electrical item passed, and only the two pending rows failed, since nothing failed under them any more::

    FAIL  electrical   19 of 20 items passed, 206 s
            fail pending/*: nothing fails under the pending row rtr_port:electrical: remove the row
    FAIL  slack        54 of 55 items passed, 207 s
            fail pending/*: nothing fails under the pending row rtr_port:slack: remove the row
    figures: period_ns=1.1765 setup_slack_ns=0.013958 hold_slack_ns=0.004903

The two rows are removed from the pending list.

Attempts that failed
--------------------

The first route session destroyed only the touched nets' wires and left the rest to the router. Its pin access covered every cell (3 minutes), each pass swept the whole die in 13 to 14 minutes, and after the first pass it stood at 475 violations, most of them M1 and M2 spacing at wires that the ECO had not touched. It was stopped in its second pass.

Holding the other nets as special wires without rerouting the nets over the new cells left three M2 shorts between held wires and the pins of new buffers, which the router could not repair. It ran all 64 passes in 26 minutes and then stopped with ``[ERROR DRT-0300] Preferred access point is not found``.

Setting aside the far nets while leaving the near ones as regular wires gave 442 violations after the first pass at 11 minutes a pass, and was stopped.

Not checked
-----------

The router still visits every tile in its first passes, although only the 48 nets can be routed there. The comparison of untouched wires counts each wire's path entries and shapes and does not compare coordinates. The special-net pins keep no preferred access points in ``5_eco.odb``, which a later detailed route would compute again. The stage's closing checks were not seen to fail on a bad input. The finish, report and GDS stages after the ECO were run with their recipes' commands rather than through make. DRC, LVS, antennas and the other sign-off checks were not run on the patched layout, nor was the top level rebuilt with its views.
