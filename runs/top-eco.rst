Top ECO on the routed database
==============================

The top's routed database of flow 2dba8bf to 1cbb71f (run record Top on global-route parasitics) was finished without an ECO stage, and its sign-off run left setup at −37.9 ps on 123 endpoints at SS and 16 slew pins at SS. This record gives the ECO stage written for the top (1f75a06, 77ca299, 97e8310, on by default since 0440cbc) and its two runs.

Stage
-----

The top's ECO stage runs the partition's repair sessions (``flow/lib/eco.tcl``) in FAST and SHIFT at SS and FF, one session a mode and corner, on the parasitics extracted from the routed database. Three things differ from the partition's stage:

Setup by sizing
  Setup is repaired at SS with up to 200 iterations (``ECO_SETUP_TOP``), by sizing and pin swaps alone (``-skip_buffering -skip_buffer_removal -skip_gate_cloning``). With buffering allowed, the repair stopped with ``[ERROR RSZ-0074] Failed to build tree from global routes`` on the net ``_01083_``: a cell added or removed inside the incremental global route makes the resizer build a tree from the routed database's partial guides.

Slew repaired last, on global-route parasitics, with the scan cases lifted
  Three probes on the routed top showed why the partition's order mends none of the top's slew pins. On the extracted parasitics alone ``repair_design`` reads wire loads for its own moves (EST-0027) and inserted nothing. The worst pins are the scan enable inputs of ``in_data[300]`` and ``in_data[301]``, whose registers were placed at (57, 97) um, about 130 um from their data driver at (153, 188) um and their scan enable buffer (a BUFx16f at (157, 196) um). Their slew read 528 ps extracted, 320 ps on placement estimates and 375 ps on global-route parasitics. ``scan_en`` is held by case analysis in every mode of the constraints, and ``repair_design`` passes over a net under a case, while sign-off's electrical check judges it. The top's stage therefore repairs slew and capacitance in SHIFT at SS alone (``eco_design_sessions``), after setup and hold, with the cases on ``scan_en``, ``test_mode`` and ``scan_in*`` lifted and the parasitics estimated from the global route, at a slew margin of 30% (``eco_slew_margin``), since global-route parasitics read long wires up to 30% under extracted.

Plain route
  The touched nets lose their wires and every other wire stays a regular wire, so the router may move it (``flow/lib/eco_plain_route.tcl``). On the previous top the partition's route, which holds the other nets as obstacles, left 448 and 87 checker markers beside the held wires in the west arm's corner. The plain route is a router pass over the whole die, and its own markers are left to sign-off as those of the first route are. The incremental global route ends with ``-allow_congestion``: after 150 buffers it had stopped with GRT-0116, and the detailed route settles the overflow.

Trial on the top of flow 2dba8bf to 1cbb71f
-------------------------------------------

The sessions ran on a copy of that top's routed database, on 6 threads, with the commands that ``make -n`` prints. The build folder of that trial was lost with its machine; the figures are the sessions' own lines, read during the trial.

.. list-table:: Repair sessions (estimated slack after each)
   :header-rows: 1

   * - session
     - before
     - moves
     - after
   * - FAST SS, setup
     - −39.0 ps
     - 41 cells resized, 21 pin swaps
     - −7.4 ps (estimated on the extracted parasitics of the unchanged nets)
   * - FAST FF, hold
     - −12.2 ps
     - none: the miss is at the ``phytx`` outputs, read through the partition's model, and no cell on those paths may change
     - −12.2 ps
   * - SHIFT SS, slew and capacitance
     - 16 slew pins
     - 150 buffers in 115 nets, 14 cells resized
     - setup +160.4 ps, hold +28.0 ps
   * - SHIFT FF
     - 
     - none
     - 

The plain route then stood at 3,590 violations after its first pass (17 minutes on 6 threads) and 301 after the second, and stopped in its third pass with ``[ERROR DRT-1231] Pin u_inbuf_1.written[51]$_SDFFE_PP0P_/SE does not have access point``. Since 97e8310 the route session reads the pin from the router's output when it stops so, adds that pin's net (or, where that net was rerouted already, every net of its cell) to the nets it reroutes, and the stage runs the session again from the same database, up to four times.

Run on the release build
------------------------

The stage ran on the release build's routed top (run record Release 1.0): its build folder was copied once the top's route had ended, and ``make final-top TOP_ECO_CORNERS="SS FF" THREADS=6`` on a clone of 97e8310 reran only the top's ECO stage and the stages after it. Since 0440cbc the same setting is the default, and ``make final-top`` at 0440cbc reads every stage of that build as unchanged. The stage took 3,748 s: extraction 4 minutes, the four repair sessions 7 minutes, the route 50 minutes.

.. list-table:: Repair sessions (the sessions' own lines; "after" is estimated with the new nets unextracted)
   :header-rows: 1

   * - session
     - before
     - moves
     - after
   * - FAST SS, setup
     - setup −36.9 ps (151 endpoints), 13 slew pins
     - 66 cells resized (28 up, 38 to a faster Vt), pins swapped on 30; 185 nets touched; RSZ-0062, not every endpoint repaired
     - setup −0.1 ps
   * - FAST FF, hold
     - hold −14.5 ps (185 endpoints)
     - one hold buffer; the ``phytx`` misses are read through the partition's model and their nets may not change (RSZ-0064)
     - hold −14.5 ps
   * - SHIFT SS, slew and capacitance last
     - 10 slew pins; setup +143.1 ps, hold +22.2 ps
     - 176 buffers in 133 nets, 12 cells resized (142 slew violations found with the cases lifted); 301 nets touched
     - setup +187.7 ps, hold +6.2 ps
   * - SHIFT FF
     - setup +512.2 ps, hold +7.3 ps, no slew pin
     - nothing to repair
     - 

The route's own lines::

    eco route (plain): 488 nets touched, 0 wires destroyed, 538 nets to route
    [INFO DRT-0199]   Number of violations = 4078.
    [INFO DRT-0199]   Number of violations = 355.
    [INFO DRT-0199]   Number of violations = 247.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.
    eco route (plain): 0 violations, 0 nets left open

The repair sessions had already removed the touched nets' wires, so the route session destroyed none. Pin access took 3 minutes, the first pass 22 minutes and the second 19 (24 GB peak, 6 threads); the router did not stop on a pin without access, so the retry of 97e8310 was not exercised.

Sign-off and own checks after the ECO
-------------------------------------

``signoff run signoff/drammen_rtr.toml -j 8 --record`` on that build (the partition's passing report of the release build copied beside it, since the partition's database is the same) ended::

    SIGNOFF FAIL drammen_rtr (not signed off): 24 passed; failed: routing; open: ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

``routing`` failed only on its stale pending row, as in the release build. With the row removed (d0d2ddc), ``signoff run signoff/drammen_rtr.toml --only routing -j 4`` on the same build ended ``PASS  routing  6 of 6 items passed``. DRC, LVS, grid, macros and every other check pass on the patched layout.

.. list-table:: Before and after the top's ECO stage (sign-off unless marked own)
   :header-rows: 1

   * - figure
     - release build, no ECO
     - after the ECO stage
   * - setup at SS, FAST and COMPAT
     - −36.9 ps, 156 endpoints, TNS −1.48 ns
     - −16.4 ps, 35 endpoints, TNS −0.17 ns (``u_regs.cfg_hold[1]`` to ``u_inbuf_4.head_esc[8]``)
   * - output hold at FF, ``phytx``
     - −14.5 ps, 152 outputs
     - −14.5 ps, 152 outputs
   * - hold in SHIFT, ``scan_in[0]`` to ``u_xbar.out_data[639]`` SI
     - −21.7 ps SS, −7.9 ps TT, −0.6 ps FF
     - −21.5 ps SS, −7.8 ps TT, met at FF
   * - slew pins over 0.32 ns
     - 13 at SS (worst 0.406 ns), 4 at TT and FF
     - 1 at SS (``_58525_/Y``, 0.3213 ns), none at TT and FF
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - IR, VSS
     - 2.279%
     - 2.279%
   * - cells, cell area (own figures; sign-off)
     - 40,730, 5,426.2 um²
     - 40,907, 5,452.3 um²
   * - flat timing (own)
     - setup −36.9 ps; hold −2.8 ps at FF
     - setup −16.4 ps; hold −2.6 ps at FF
   * - core_clk skew across the hierarchy at SS (own)
     - 122.1 ps
     - 121.6 ps

The ECO's setup session estimated −0.1 ps; sign-off reads −16.4 ps on the extracted layout. The worst paths left in the report end at an input buffer's head register (from ``u_regs.cfg_hold[1]``), at the allocator's ``out_free`` and at ``u_inbuf_0.queue_head`` (from ``u_alloc.grant_nic``); the report lists the worst path of each group only, so the 35 endpoints were not all classed. The session resized what it could (RSZ-0062) without adding or removing cells. The hold miss in SHIFT at ``scan_in[0]`` is not seen by the ECO's SHIFT sessions (hold +22.2 ps at SS before repair), whose view of the scan inputs differs from sign-off's. Sign-off's path references the input's delay to the clock pin of ``in_data[460]`` (484.8 ps at SS), and the capturing register ``u_xbar.out_data[639]`` sits behind the clock gate ``_59023_`` at 587.4 ps: the late gated crossbar branch that also sets the own clock script's 121.6 ps of skew. The one slew pin left, 1.3 ps over, was read at 30% margin on global-route parasitics during the repair.
