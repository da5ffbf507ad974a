Release 1.0: make signoff from an empty build folder
====================================================

Release 1.0 is commit 0440cbc. Its build is the one described here, followed by the top's ECO stage (run record Top ECO on the routed database).


The release build is one run of ``make -j2 signoff THREADS=9 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on a fresh clone of 3c49b33, whose ``build`` was a link to an empty folder, on a machine with 15 cores and 47 GB of memory. It started at 14:14:11 and ended at 17:54:06 (3 h 40 min). It built both levels from the RTL to GDS, ran ``signoff run`` on both and then the own checks. The top's ECO stage is off at this commit (``TOP_ECO_CORNERS`` empty), so the top's routed database was finished as it was; the partition's ECO stage ran.

Stage times
-----------

From each level's ``times.txt``, in seconds.

.. list-table::
   :header-rows: 1

   * - level
     - synthesis to placement
     - tree and its repair
     - global route
     - detailed route
     - ECO
     - finish, reports, GDS, abstract
     - total
   * - rtr_port
     - 100
     - 150
     - 293
     - 1,989
     - 476
     - 165
     - 3,173
   * - drammen_rtr
     - 373
     - 1,418
     - 421
     - 4,878 (global and detailed route stage)
     - 1 (copy)
     - 438
     - 7,529

The partition's sign-off (713 s) ran beside the top's tree and global route, and the top's sign-off (about 42 minutes) beside the own checks.

Verdicts
--------

The tool's last lines::

    SIGNOFF PASS rtr_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL drammen_rtr (not signed off): 24 passed; failed: routing; open: ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SCAN SHIFT PASS rtr_port: 4 chains on build/flow/rtr_port/6_final.odb
    SCAN SHIFT PASS drammen_rtr: 20 chains on build/flow/drammen_rtr/6_final.odb
    XCHECK PASS 612 samples
    FLAT TIMING FAIL: negative slack in fast SS, fast FF, compat SS, compat FF

``lock`` does not apply in a clone that carries only the repository; the locked limits are the copies in ``signoff/``. The top's ``routing`` check failed on one item only: ``nothing fails under the pending row drammen_rtr:routing: remove the row``. The top's detailed route ended at 0 violations, so the row is removed. ``ir``, ``slack`` and ``electrical`` stay open with their rows in ``signoff/pending``.

The own checks stopped after flat timing: ``make own-checks`` ran without ``-k``, so the clock tree and figures scripts did not run. They were run afterwards on the same build with ``make -k clock-tree figures`` (results below), and ``signoff-own`` now passes ``-k`` (mk/signoff.mk).

Figures against the README before this run
------------------------------------------

The README's figures before this run came from stage-by-stage builds: the partition of flow a6b0fae and the top of flow 2dba8bf to 1cbb71f against it. The flow of both levels is the same at 3c49b33 (the top's ECO stage off in both); the partition of this run is its own build.

.. list-table::
   :header-rows: 1

   * - figure
     - README before (stage-by-stage builds)
     - release build
   * - partition setup at SS (sign-off)
     - +17.8 ps
     - +17.2 ps (``cfg_my_x[0]`` to ``cfg_my_x_q[0]``)
   * - partition hold (sign-off)
     - +3.2 ps at FF
     - +0.3 ps at FF, output hold at ``phytx_ctl[8]``; +8.6 ps at FF inside the partition
   * - partition power, die, cell area
     - 6.29 mW, 6,674.7 um², 3,580.6 um²
     - 6.28 mW, 6,674.7 um², 3,579.6 um²
   * - top setup at SS (sign-off)
     - −37.9 ps on 123 endpoints, TNS −0.88 ns
     - −36.9 ps on 156 endpoints, TNS −1.48 ns
   * - top hold at FF (sign-off)
     - −12.2 ps at 112 ``phytx`` outputs
     - −14.5 ps at 152 ``phytx`` outputs
   * - top hold in SHIFT (sign-off)
     - met
     - −21.7 ps at SS, −7.9 ps at TT, −0.6 ps at FF, one endpoint: ``scan_in[0]`` to ``u_xbar.out_data[639]`` SI
   * - top slew pins at SS (sign-off)
     - 16, worst 0.528 ns
     - 13, worst 0.406 ns (``wire577/A``)
   * - top IR, VSS (sign-off)
     - 2.279%
     - 2.279% at ``u_inbuf_4.u_sram_lo``
   * - top router markers
     - 1
     - 0
   * - top power, cell area (sign-off)
     - 98.92 mW, 5,425.3 um²
     - 98.88 mW, 5,426.2 um²
   * - flat timing (own)
     - setup −37.9 ps at SS; hold −1.4 ps at SS in SHIFT, +1.8 ps at FF
     - setup −36.9 ps at SS; hold −2.8 ps at FF in FAST and COMPAT (``u_xbar.out_data[32]`` to ``u_port_xn/t2p_data_q[32]``); SHIFT met (+14.3 ps at SS)
   * - timed simulation, shortest low phase of ``tx_clk`` (own)
     - 494.0 ps at SS, 489.6 ps at FF
     - 493.5 ps at SS, 489.6 ps at FF (run record Timed simulation)

The release's partition differs from the one of a6b0fae in its detailed route: its output hold at ``phytx_ctl[8]`` is 2.9 ps smaller, and the top reads that through the partition's model at its ``phytx`` outputs (−14.5 ps against −12.2 ps). The earlier partition was built in a build folder that no longer exists, so the two routes cannot be compared step by step; whether the thread count or the machine made the difference was not looked into. The top's new SHIFT hold miss starts at the ``scan_in[0]`` port; the own flat timing, which sets the scan inputs' delay from its own reference, does not see it.

Clock tree (own, run afterwards)
--------------------------------

``make -k clock-tree`` on the release build ends ``CLOCK TREE FAIL: 3 limits missed``: core_clk skew across the hierarchy is 122.1 ps at SS in FAST, COMPAT and SHIFT (limit 100 ps), against 87.2 ps on the earlier top. Insertion is within its limit (452.5 ps at SS, 583.1 ps on the core tree in SHIFT at SS, 284.4 ps at FF; limit 600 ps), and skew at FF is 90.8 ps (70.5 ps in SHIFT). The ends of the 122.1 ps::

    core  fast  SS  core_clk  15795  452.5  122.1  600/100
      earliest u_inbuf_3.u_sram_lo.u_mem/rclk (top SRAM clock pins, 330.4)
      latest   u_xbar.out_data[485]$_DFF_P_/CLK (top behind clock gates, 452.5)

By class at SS: the top's SRAM clock pins 330.4 to 386.3 ps, its free registers 354.1 to 412.2 ps, its registers behind clock gates 396.8 to 452.5 ps, and the partitions' registers 403.7 to 441.0 ps. The partitions' internal spread is the same as before (278.5 to 313.2 ps from their pins). The top's tree and its balance ran with the same scripts as on the earlier top, against this build's partition views; which of its steps moved the SRAM branch 30 ps earlier and the gated crossbar branch later was not looked into in this run. The miss has a row (``clock_tree``) in ``signoff/pending``.

After this run
--------------

- ``make timed-sim`` and ``make timed-sim-case`` ran on this build's routed partition (run record Timed simulation).
- ``make views`` on this build wrote 20 views in 378 s, and ``make views-verify`` ended ``VIEWS PASS build/views/manifest.tsv: 20 views match their sha256``. Every stage of the top after the partition's sign-off was recorded as ``3c49b33+modified``, since ``--record`` had rewritten ``runs/signoff.csv`` in that clone; no flow file differed. Since 5077e22 a change under ``runs/`` no longer marks a stage.
- The build folder up to the top's route was copied, and the top's ECO stage ran on the copy (run record Top ECO on the routed database). That build is the release's. ``make views`` on it wrote the 20 views in 289 s, and ``make views-verify`` passed.
