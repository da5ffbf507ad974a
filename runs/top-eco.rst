Top ECO on the routed database
==============================

The top's routed database of flow 2dba8bf to 1cbb71f (run record Top on global-route parasitics) was finished without an ECO stage, and its sign-off run left setup at −37.9 ps on 123 endpoints at SS and 16 slew pins at SS. This record gives the ECO stage written for the top (1f75a06, 77ca299, 97e8310) and its trials.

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
