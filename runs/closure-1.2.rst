Closure work toward release 1.2
===============================

Release 1.1 (bb653cc) left the top ``drammen_rtr`` at SIGNOFF FAIL with setup −45.1 ps on 130 endpoints, three M4 spacing markers at an SRAM's read-data pins, hold −0.9 ps on three SRAM write pins and three slew pins, and its own checks failing on skew (133.8 ps), SHIFT insertion (638.7 ps), flat hold and the partition's utilization (57.75%). This record gives each change made since, the measurement on release 1.1's build that it rests on, and the development build that first carried them all. The global-route RC correlation has a record of its own (Global-route RC against extraction).

Partition outline
-----------------

The partition's rows were sized from 3,614.3 um² of routed cells at 59%, and 3,543.1 um² were routed. Its rows are now sized from 3,560 um² at 60%, the routed area of release 1.1 with half a percent added for the raised M5 and M6 capacitance: 625 rows, a core of 35.64 × 168.75 um (174.42 um before), with the width, the PHY pins on the north edge and the top's L unchanged. The development build's partition placed, after the tree and at global route the same cell area as release 1.1 in the shorter core (54.17%, 57.35% and 58.55% against 52.45%, 55.52% and 56.61%), and routed at 59.77% (19,865 cells, 3,549.3 um²).

Allocation path in the RTL
--------------------------

At placement of release 1.1, with ideal clocks at SS, the worst core_clk path (+1.3 ps) was ``link_state[5]`` to ``u_inbuf_0.queue_head[6]`` and the ``u_nic.ej_count`` paths were at +21.6 ps. Each runs a register, a compare (``link_up`` 136 ps, ``ej_ready`` 168 ps), the output-available gate, eligibility and the VC round robin (to 581 ps), the output arbiter (to 852 ps) and the head update (to 1,117 ps).

The credit, ejection and link checks are now registered from next-cycle values (f534bff, 2546742). The allocator computes each port's room for one shared, one escape and two escape packets from the next counts, with and without the grant of the current cycle, which selects in front of the register. The NIC sends ``ej_room_next`` and the allocator registers ``ej_ready`` less its own grant, and ``link_up`` is registered from the partitions' link state. ``make equiv-top``, a Yosys induction of the top's own logic, input buffers, allocator and NIC against release 1.1, proves 14,259 of 14,259 points, and its bad input (a check registered from the previous cycle's grant) leaves ``u_alloc.ej_ready`` unproven. The top's bench passes 21 of 21 with the release figures (21.799 ns, 26.406 ns, 1.000 flit per cycle), and its mutants pass with the known survivors 4, 5, 22 and 24.

.. list-table:: core_clk setup at placement, SS, ideal clocks (release 1.1 flow and views)
   :header-rows: 1

   * - RTL
     - before repair
     - repair to zero
     - repair to 59 ps
   * - release 1.1
     - −920.1
     - +1.3
     - +8.8
   * - registered checks
     - −728.0
     - −0.9
     - +25.2

The placement repair stopped at zero slack, so every build reached the tree within a few ps of zero whatever the RTL gave. It now repairs to 59 ps (965df79). The aim of +59 ps is not met. Two further changes were placed and dropped: the output order registered (``beats``, a new endpoint at −7.4 ps) and the head update as a grant-selected change mask (36,359 cells, +2.6 then −7.4 ps). The worst source is now the register port's hold bit ahead of the same eligibility, pick, arbiter and head update, which stay in one cycle because the allocation is single-cycle by specification.

Layer RC and margins
--------------------

The correlation record gives the fitted M5 to M7 capacitance (bd95f89) and the margins measured with it on release 1.1's routed top: the worst 500 endpoints lose up to 40.9 ps from global route to extraction, so the global-route repair holds 41 ps (9c8f385, 31b6eab), and the ECO's slew and capacitance margins are 30% and 16% (37.6% and 26.3% were needed before). Global route is now followed by a hold report at FF in fast and shift (``grt_hold_*.txt``); on release 1.1's ``5_1_grt.odb`` it read −6.4 ps in fast at ``u_inbuf_3.u_sram_hi`` ``wdata_in[11]``.

SRAM pins beside the notch
--------------------------

The three markers are VIA45s on the M5 track 84 nm west of the notch edge (x = 70.764 against 70.848 um). The database holds the L as its bounding box and the notch as one obstruction per layer, which the technology counts as wide metal (72 nm), so a wire on that track is legal while the via's M4 pad, reaching 70.787 um, is 61 nm from it. Every marker of this class so far sat at x = 70.787 um, on read-data nets of the high SRAMs that run north in the 2.16 um margin between the SRAMs and the notch. Pin access and the SRAMs' placement are not involved: every SRAM pin edge faces the logic, at least 10.52 um from an edge. The floorplan now puts a one-wire obstruction on each vertical track within 0.1 um of the notch edge on M3, M5 and M7 (469f5d3), 6 of about 140 tracks in the margin on release 1.1's outline. On release 1.1's ``4_cts.odb`` pin access gave identical access points on all 370 notch pins with and without them, and global route had no overflow. The keep-outs of e8beb58, which covered the whole margin, are not repeated.

Top clock tree
--------------

A stage-by-stage trace of release 1.1 at SS, at its tree stage and routed, found three causes. The builder laid its tree over the L's bounding box and hung the leaves of 332 registers at the south end of the west arm on up to 138 um of wire. The scan mux drove the builder's root 34 um away (71 ps at a 101 ps slew). That branch, 486.9 ps, set the balance target, and every other branch (free registers at 318 to 410 ps, gated ones at 241 to 293 ps, SRAM pins at 299 to 335 ps) was chained up to it, about 200 ps of chains on the uncommon clock paths.

.. list-table:: latest top register, release 1.1 at SS (ps)
   :header-rows: 1

   * - part
     - tree stage
     - routed
   * - port to mux wire
     - 9.6
     - 10.1
   * - scan mux
     - 71.4
     - 66.1
   * - builder root and level 0, with wire
     - 57.3
     - 55.4
   * - builder levels and leaf, with wire
     - 350.6
     - 276.4
   * - balance chains, with wire
     - 0
     - 101.5
   * - total
     - 489.3
     - 510.2

The −166.5 ps of the tree stage's setup figure was not a core_clk path but ``phytx_yp_ctl[0]``, whose forwarded capture clock took FF delays with SS and FF loaded in one session (+97.2 ps with SS alone). The worst core_clk path there was −123.9 ps, from the reset synchronizer to ``u_inbuf_4.written[1]``: 108.6 ps of its loss from +45.4 ps at placement is the reset fanout's data path on global-route parasitics, 65.2 ps the clock (17.6 ps of skew, 34.2 ps of derate on 684 ps of uncommon clock path, 13.4 ps of early and late slew). On ``u_nic.ej_count[3]`` to ``u_inbuf_4.head_min[13]`` the loss was 73.6 ps, 52 ps of it clock.

In SHIFT ``scan_clk`` reached the four partition pins on one unbuffered net, 41 ps apart with up to 210 ps of slew, and the mux input 129 ps after core_clk reaches it, while inside the partitions scan_clk takes 100.8 ps longer than core_clk. Delaying the partitions' core_clk trunk therefore cannot close SHIFT.

The tree is rebuilt (5372115). The mux drives one buffer at its output, which drives a BUFx16f for each of three register regions and a driver for the clock gates, and the builder builds a tree per region. The target is the partitions' latest register by their model, and most of the delay is one chain between the mux and the root buffer, common to every top register. ``scan_clk`` has a trunk to the four partition pins and a feed of its own to the mux, which the stage delays and sizes after the balance. The stage reports skew and insertion across the hierarchy in every mode at SS and FF, measured as the own clock check measures them.

.. list-table:: tree stage on release 1.1's placement, insertion / skew (ps)
   :header-rows: 1

   * - tree
     - FAST SS
     - FAST FF
     - SHIFT SS
     - SHIFT FF
     - core_clk setup before repair
   * - release 1.1
     - 489.9 / 116.7
     - 325.3 / 96.7
     - 621.2 / 179.0
     - 395.3 / 148.2
     - −137.1 (fitted RC)
   * - SLVT region trees
     - 419.3 / 47.0
     - 281.6 / 53.8
     - 551.4 / 55.7
     - 373.2 / 77.6
     - −129.5 (platform RC)
   * - LVT region trees
     - 423.8 / 47.7
     - 271.3 / 42.0
     - 557.4 / 56.4
     - 356.3 / 56.2
     - −107.7 (platform RC)
   * - as committed
     - 428.1 / 48.3
     - 273.5 / 47.2
     - 551.2 / 56.2
     - 339.1 / 44.4
     - −145.3 (fitted RC)

COMPAT equals FAST in every row. SLVT buffers were dropped, because their SS-to-FF ratio (1.6 against 1.75 for the LVT chains) left the most chained branches 53 ps ahead at FF. The setup aim of a loss of at most 50 ps from placement is not met on release 1.1's placement: paths that cross regions carry 48 to 66 ps of clock, since each region's own chain sits below the split. After the repair sessions of the LVT trial, SRAM inputs had +17.1 ps and crossbar-to-partition paths +39.5 ps of hold at FF in FAST.

Hold in flat timing and at the SRAM pins
----------------------------------------

Every flat hold miss of release 1.1 starts and ends in the top: 105 NIC inputs into ``u_nic.cap_*`` (−19.2 ps at FF in FAST and COMPAT, −17.0 ps in SHIFT), ``scan_in[0]`` into a scan input (−32.9 ps at SS in SHIFT) and three SRAM write pins (−0.9 ps at FF). No path into, out of or inside a partition fails; the nearest are +49.5 ps (top into a partition, FF), +8.3 ps (partition into the top, SS) and +6.5 ps (inside).

The NIC and scan inputs are constrained from the mean clock arrival, whose reference register is taken from the design being timed. Flat timing takes it over the partitions' registers too, which arrived earlier than the top's, so its reference is earlier by 29.2 ps at FF and 60.5 ps at SS (19.3 and 36.3 ps in SHIFT), the same difference on every path of the group. ``implementation_margins`` now moves those inputs' minimum delays earlier by these leads for the corner the session has read (c0d0739), and the top's own timing of release 1.1 then reads every flat miss within 0.1 ps. The SRAM pins were missed because the ECO's SHIFT SS slew repair split ``in_data[165]``'s net while the following FF session still read the pre-ECO SPEF with the whole old wire (+7.3 ps against −0.9 ps extracted), and because the ECO's new wires added coupling to an untouched SRAM clock (7.4 to 9.3 ps). A repair session now gives every net that an earlier session changed a placement estimate, the top's ECO hold margin is 10 ps, and a session repairs hold whenever its worst slack is under that margin.

ECO slew rounds
---------------

The three slew pins of release 1.1 (``wire2785/A`` 375.0 ps, ``_30696_/A`` 369.0 ps, ``_58181_/Y`` 322.2 ps) are 136 to 190 um two-pin wires whose gap between estimate and extraction lay inside the 40% margin already used, so a higher margin alone could not clear them. The ECO now extracts its own result and, while a pin is over its limit, repairs the named nets at a margin raised to the measured gap, with their wires split shorter, routes them and extracts again (5ea2df4). At the round limit (``ECO_SLEW_ROUNDS``, 1) the stage keeps its best round, names each pin left and ends with status 0, so that finish and sign-off go on. A database without guides or a SPEF of another database still stops it. ``make eco-slew-case`` on release 1.1's partition (104 s): a held net on INVxp33 (10 pins up to 354.0 ps) ends with status 0 naming its pins, and the two broken inputs stop the stage with their cause. A round costs a plain route of the whole die, about 46 minutes at the top with 12 threads (estimated from release 1.1's ECO route, 2,571 s).

Development build
-----------------

A fresh clone of main with an empty build folder (``/var/cache``, not committed) built the partition at c0d0739 with 7 threads and the top through global route at 2546742 with 12 threads, every stage with the changes above. The partition's ECO and abstract stages are recorded at 965df79, whose flow files for them are those of c0d0739. The detailed route of the top was not started, because global route did not reach its gate (below).

.. list-table:: stage times (s)
   :header-rows: 1

   * - level
     - place
     - tree
     - repair
     - global route
     - detailed route
     - ECO
   * - ``rtr_port`` (7 threads, shared)
     - 34
     - 29
     - 113
     - 264
     - 2,395
     - 3,207
   * - ``drammen_rtr`` (12 threads)
     - 430
     - 871
     - 955
     - 432 + 52
     - not run
     - not run

**Partition.** Routed at 59.77% (19,865 cells, 3,549.3 um² in a core of 6,014.2 um²), final report +22.5 ps of setup at SS and +6.1 ps of hold, as flow figures. Its ECO added two hold cells (SHIFT at FF), and the plain route stopped once on DRT-1231 at ``u_txfifo.storage[5][105]/SE`` and routed clean on its second run, which made the ECO take 53 minutes. The slew measurement found no pin over its limit, so no round ran.

**Top placement.** The first placement of this build diverged, as given under Top placement below. With the limited ramp the top placed 39,780 cells (5,207.6 um², 53.33%) and its repair to 59 ps ended with core_clk at +8.6 ps with ideal clocks (``u_alloc.esc_two[0]`` to ``u_inbuf_3.queue_head[5]``); a PHY input path, ``phyrx_xp_data[43]``, read −29.7 ps with ideal clocks, as on every build.

**Tree stage.** The balance met the partitions' latest register (426.4 ps) after six rounds (341 stages in 308 chains), with the top's latest register at 367.5 ps before any chain. SRAM clock pins 387.3 to 394.3 ps, aim 397.9 ps.

.. list-table:: tree stage, insertion / skew across the hierarchy (ps), as the own clock check measures
   :header-rows: 1

   * - mode
     - SS
     - FF
     - limit
   * - FAST and COMPAT
     - 428.0 / 45.4
     - 269.7 / 35.9
     - 600 / 65
   * - SHIFT
     - 560.2 / 62.2
     - 349.4 / 47.8
     - 570 / 65

Every window is met. Worst core_clk setup before repair at SS with OCV is −159.6 ps against +8.6 ps at placement, a loss of 168.2 ps against the aim of 50 ps. The worst path, ``u_inbuf_2.head_esc[0]`` to ``u_inbuf_4.rd_out[1]``, runs from a register of the north arm region (clock at 423.2 ps) to one of the corner region (392 ps late, 373 ps early and derated) over 1,245 ps of data, with cells such as an INVx1 (97.8 ps) and an AO32x1 (117.4 ps) driving wires across the west arm on global-route parasitics.

**Repair after the tree.** FAST at SS went from −130.1 to −0.5 ps of setup and every session ended with hold at +15.0 ps or better (FAST FF +15.0, SHIFT SS +15.0, SHIFT FF +15.0).

**Global route.** Before its repair the global route read −149.7 ps (TNS −44.6 ns), and after it +0.1 ps against the 41 ps margin, with 65 endpoints short of the margin when the repair's 150 iterations ran out. FF hold after it reads −10.1 ps in FAST and SHIFT (TNS −40.0 ps), on scan chain paths such as ``u_regs.reg_rdata[29]`` to ``u_inbuf_2.slot_poison[13]``. The worst path before repair, ``u_alloc.link_up[3]`` to ``u_inbuf_4.rd_ovc[2]``, carries a hold cell of 118.1 ps (``hold6954``, HB4xp67) on the register's output net. The FF hold repair after the tree put it there in a session that loads FF alone and so sees no SS setup, and the repair sessions time every net that they change on placement parasitics, which hid it until the global route. The gate for the detailed route (+41 ps at global route after repair) is not met, so the route was not started.

The repair was run again on the same ``4_cts.odb`` with 500 iterations in place of 150 (11 min 16 s at 8 threads, not committed). It ended at +1.6 ps inside the repair with 38 endpoints short of the margin, and at −3.3 ps once the stage estimated the parasitics again, so more iterations do not reach the margin. The worst paths after repair run from the registered ``u_alloc.link_up`` through the output-available gate, eligibility, pick, arbiter and head update, which is the whole allocation cycle of about 1,100 ps. About a dozen of the cells on it are buffers that earlier repairs inserted to shield other loads (``rebuffer*``). A third run removed all 228 of them before the global route (``remove_buffers``; removing them inside the incremental global route crashed OpenROAD with signal 11): the route then read −398.8 ps before repair and −13.2 ps after it, so those buffers serve other paths and are not the limit either.

.. list-table:: attempts at the global-route margin, same ``4_cts.odb`` (ps)
   :header-rows: 1

   * - attempt
     - before repair
     - after repair
   * - 41 ps margin, 150 iterations (the flow)
     - −149.7
     - +0.1
   * - 41 ps margin, 500 iterations
     - −149.7
     - −3.3
   * - 41 ps margin, 150 iterations, rebuffer cells removed first
     - −398.8
     - −13.2

.. code-block:: text

    Startpoint: u_alloc.link_up[2]$_SDFF_PN0_
    Endpoint: u_inbuf_2.queue_head[15]$_SDFFE_PN0P_
              0.1   slack (MET)


Top placement
-------------

With the registered allocation checks and the 60% partition outline, the top's global placement diverged in its last 40 iterations at the default density penalty ramp: wirelength rose from 486,000 to 1,201,000 um while overflow fell from 0.19 to 0.10, the logic spread over the whole west arm, repair_design inserted 12,415 buffers (3,781 on release 1.1) and core_clk read −564.7 ps with ideal clocks. The run repeats exactly at 6 and 12 threads. The placement now limits the ramp to 2% an iteration (``-max_phi_coef 1.02``, 17cbe5a), the remedy that the placer's own divergence message names, and the same input converged at iteration 1,172 with 477,000 um (release 1.1: 488,000 um at iteration 425).


Not run or not checked
----------------------

- The top's detailed route, ECO, finish and sign-off on the development build, so the notch obstructions, the slew rounds, the new hold handling and the routed clock figures are not yet measured on a routed top.
- ``make rc-compare`` on a build made with the fitted RC.
- The own checks (clock tree, flat timing, model insertion, figures) on the development build, which has no final top.
- The partition's bench and mutants after the RTL change were not rerun on their own, since its RTL did not change; the top's bench, coverage and mutants passed (``signoff run`` with ``--only lock,design,bench,coverage,mutants``, 12 min 30 s at 2 jobs), and CI passed on 2546742 (9 passed, 0 failed, 17 min 36 s under load).
- The hold repair after the tree at FF cannot see SS setup, which put the 118.1 ps hold cell on the worst path. Loading both corners in those sessions was not tried, because the implementation margins are set per corner and a forwarded clock's latency mixes the loaded corners.

