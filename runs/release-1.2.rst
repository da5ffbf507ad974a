Release 1.2
===========

Release 1.2 is the layout and sign-off of both levels after four repairs: the transmit and receive domains take a reset without a clock edge, a port that leaves UP tells its peer, ``reg_rdata`` is bundled with ``reg_ack``, and ``make signoff`` fails unless both levels pass. It was built on a fresh clone with an empty build folder. The flow is that of the second development build (run record Allocation loop toward release 1.2) with the repairs, so the top's open items of that record stand, and this record gives the repairs, the tests that show them and the run.

Transmit reset behind a closed clock gate
-----------------------------------------

A transmit clock gate that was closed when ``lnk_rst_n`` or ``core_rst_n`` fell gave the transmit domain no clock edge, and the two plain stages of its reset synchronizer kept their value from before the reset. The domain stayed out of reset until the clock restarted after the release, so the port sent its stale word and the rest of its pair before the zero words. That happens at power-up with the fast enable at 0, and when ``lnk_rst_n`` falls inside a rate switch, after the fast enable is cleared and before the slow one is set. The receive domain, on the neighbor's clock, can be stopped as well, and each crossing FIFO side's out-of-reset flag was stale in the same way for the other side to read.

``rtr_rst_sync`` now clears all four stages at once where ``CLEAR_ALL_STAGES`` is set, in ``u_rst_tx`` and ``u_rst_rx``, so those domains enter reset without an edge and leave it on the fourth edge after the pins rise. The transmit pins are the AND of their registers and that reset, and the FIFO ready flags clear asynchronously with their side's reset (2aa767f). The flags have no scan twin and are kept out of the chains by name. The path from the reset synchronizer through the AND is now the partition's worst phytx output path (below).

The testbench's neighbor model ignored every transmit word until it had seen two zero words after the resets, which hid the fault. It now checks every word from the reset on, and ``test=resets`` drops ``lnk_rst_n`` inside a rate switch with both gates closed, once alone and once with every reset (ebab2f8).

.. list-table:: bench on the RTL before and after the repairs (``signoff run --only design,bench``)
   :header-rows: 1

   * - run
     - RTL of c8fa723
     - RTL of 2cda345
   * - ``resets``
     - fails: ``neighbor 1: transmit pins 0000000000000000/8001 with tx_clk stopped 2.00 ns, all zero expected``
     - passes
   * - ``link_down``
     - fails: ``neighbor 3: still UP 400.6 ns after the router left UP``
     - passes
   * - ``crc``, ``reset_phases``, ``registers``
     - fail: a neighbor still UP 155 to 162 ns after a receive reset
     - pass
   * - all 12
     - 17 of 22 items
     - 22 of 22 items

A neighbor that leaves UP inside a packet
-----------------------------------------

A port whose enable was cleared, or that left UP on a CRC failure, a bad INIT or a receive reset, wrote nothing into its transmit FIFO and sent idle pairs, which are legal while UP. Its peer stayed UP, kept the cut packet open and its output granted, and ``receive packet open`` read 1 for as long as the port stayed disabled. Such a port now writes an INIT pair with ack 0 whenever its transmit FIFO is empty until its DOWN hold ends, unless its transmit side is in reset, whose zero words already take the peer DOWN (2cda345). An UP peer leaves UP on it, closes the packet with a poisoned tail, counts it in LOST and frees the output. The interface states the bound, 400 ns after the port leaves UP on a link with 256 ns of flight time.

``test=link_down`` has the yp neighbor clear its enable inside an 8-flit packet to yn and stay disabled for 3 us while the NIC sends six packets to yn, and the router clear its own yp enable inside a packet, toward a neighbor that stays UP on idle pairs. The neighbor's enable clear to the poisoned tail on yn took 275.1 ns, the first NIC head followed at 277.1 ns and the last tail at 299.1 ns. The router's enable clear to the neighbor leaving UP took 265.4 ns.

The link Murphi model has the notice and the invariant "peer leaves UP": a port DOWN after its notice, with both directions empty, has no UP peer. Without the notice it fails after 2,581 states (a receive reset takes one end DOWN and the other stays UP). ``make model-link`` passes with 1,482,720 states in 127 s at 3 threads. To stay within the model's 300 s limit its CRC-failure rules were left out, since a receive reset that drops the failed pair does the same to a port in INIT or UP. That is an argument, not a checked result, and the file's opening comment lists it.

The neighbor model sends the notice too, so the ``crc`` run's corrupted acknowledged INIT reached the router while it was still DOWN and was ignored. The case now corrupts the neighbor's acknowledged INITs until the router takes one in INIT, which keeps its intent.

``reg_rdata`` and ``reg_ack``
-----------------------------

Both were bounded to 1000 ps on their own, so a layout could raise ``reg_ack`` 750 ps before a data bit settled and pass sign-off. ``reg_rdata`` is now bounded to 300 ps and ``reg_ack`` to 400 to 1000 ps, both without clock latency (8905c59). The 100 ps between them is the core_clk skew limit, which bounds the difference between the clock arrivals of their registers in ``rtr_regs``. On the top's placement the data had 28.8 ps to spare. At the tree stage the hold repair at FF put seven HB4 cells (826 ps at SS) on the ``reg_ack`` path to meet the 400 ps minimum, and the hold guard reported them on the worst 100 setup paths of that session.

``make signoff``
----------------

Each sign-off run and the own checks record their exit status, every level and check still runs, and ``scripts/release_verdict.py`` fails the target unless both levels end SIGNOFF PASS, the IR feed points match and every own check passes (b1ac900). ``make release-verdict-case``, in CI, shows the judgement failing on an open verdict, a missing status file and a failed own check.

Mutants
-------

The new RTL changed the top's mutant draw, and the top caught 25 of 30 (83.3%, at least 85) on ebab2f8. The neighbor model now checks that an idle pair comes between two INIT pairs while ``tx_clk`` runs steadily, which the survivor with bit 0 of the transmit FIFO's free count stuck at 1 breaks (applied by hand to a copy: ``neighbor 3: INIT pairs back to back at 1255.500 ns``). The top then caught 26 of 30 (052792e). The four left were each applied by hand to a copy and every run passed:

- bit 0 of the receive FIFO's free count stuck at 1, which nothing reads, and the FIFO cannot fill
- the route's NIC bit for a packet to this router on ``xp``, whose escape output is the NIC with the same credit check and VC
- the reset of the top's captured ``evt_crc``, whose source is reset on the same edge
- the receiver's open-packet reset in ``yp``, which DOWN clears within 8 cycles of the 27-cycle minimum reset

The run
-------

A fresh clone of 8905c59, ``build`` linked to an empty folder under /var/cache, and ``make -j2 final-top THREADS=12`` from 07:55. While it ran, the clone was fast-forwarded to f95345c at 09:06 (testbench, bench lists, link model and documents, none of them a stage input) and the partition's sign-off was started once its views were written: ``make signoff-port SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` (21 min), then ``make timed-sim TIMED_THREADS=2`` and ``make txclk-phase``.

At 09:57 the top's hold stage after global route stopped the build: the FF hold repair of fast mode inserted 106 hold buffers, and the incremental global route then ended with ``[ERROR GRT-0183] Net net11233: heap underflow during 3D maze routing`` on a net that the repair made. A full route in the same session after catching it failed too (``GRT-0171 Invalid index for position (135, 333)``, 90dde18). Since a351d8c the session writes the repaired placement with a mark and the stage routes it from the start in a session of its own. The clone was fast-forwarded to a351d8c and ``make route-top THREADS=12`` went on from 10:04, every earlier stage reading as unchanged: fast mode was rerouted once, FF hold read +10.3 ps (fast) and +15.1 ps (shift), and fast mode at SS read −19.3 ps with no hold cell on its worst 100 paths.

.. list-table:: stage times (s)
   :header-rows: 1

   * - level
     - place
     - tree
     - repair
     - global route
     - detailed route
     - ECO
   * - ``rtr_port``
     - 36
     - 33
     - 136
     - 268
     - 1,857
     - 2,030
   * - ``drammen_rtr``
     - 314
     - 786
     - 957
     - 457 (and 214 for the hold stage)
     - not finished (over 2 h 10 min)
     - not run

.. list-table:: verdicts
   :header-rows: 1

   * - level
     - verdict
     - final DEF, MD5
   * - ``rtr_port``
     - SIGNOFF PASS, 26 passed
     - 2591e48a5e86…
   * - ``drammen_rtr``
     - not run
     - none

**Partition.** 20,089 placed cells at 60.17% (the window is 58 to 63%), 6,460.4 um² (37.80 × 170.91 um). The ECO's plain route met DRT-1231 at ``u_txfifo.storage[8][67]``'s SE pin on a net it had not touched, rerouted that net in a second run and ended with 0 violations. Sign-off::

    slack        setup/fast/SS          pass  0.003604 ns, cfg_size_x[5] to cfg_size_x_q[5]$_DFF_P_/D
    slack        output_setup/fast/SS   pass  0.027286 ns, u_rst_tx.rst_n_sync$_DFF_PN0_/QN to phytx_data[43]
    slack        hold/fast/FF           pass  0.009167 ns, u_txfifo.storage[9][43]$_DFF_P_/QN to u_txfifo.storage[9][104]$_DFF_P_/SI
    slack        output_hold/fast/FF    pass  0.021299 ns, u_tx.word_data[50]$_SDFF_PN0_/QN to phytx_data[50]
    slack        recovery/fast/SS       pass  0.66912 ns, u_rst_rx.rst_n_sync$_DFF_PN0_/QN to u_rxfifo.wr_ready$_DFF_PN0_/RESETN
    slack        removal/fast/FF        pass  0.033466 ns, u_rst_core_tx.rst_n_sync$_DFF_P_/QN to u_txfifo.wr_ready$_DFF_PN0_/RESETN
    ir           drop/VDD               pass  0.22171 % (at most 1)
    mutants      all                    pass  90 % (at least 85), 27 of 30 caught
    crossings                           pass  10 of 10

The phytx outputs now start from the transmit reset synchronizer through the AND: +27.3 ps at SS in FAST, against +131.2 ps from the output registers on release 1.1.

**Top through global route.** 41,936 cells at placement (53.86%), with core_clk setup +64.9 ps on ideal clocks and the placement estimate; phyrx inputs read −9.8 ps in FAST there, met after the tree. At the tree stage FAST insertion and skew at SS were 450.2 ps and 54.5 ps on the window of the stage's aim, SHIFT 565.3 ps and 75.3 ps, and the loop's clock share 43.0 ps on its worst 20 paths (aim 30). core_clk setup at SS read −82.7 ps before repair. The tree stage's last session read −98.7 ps in fast mode at SS, and its hold guard found seven HB4 cells (826.4 ps at SS) on the worst 100 paths, all on the path to ``reg_ack``: the 400 ps minimum at FF puts them there, and the 1000 ps maximum makes that path one of the worst at SS. Global route read −97.5 ps before repair and −12.3 ps after it (TNS −0.73 ns), with no hold cell on the worst 100 paths, and 46,138 cells at 54.64%.

STA of the register-port bounds on the global-route database, with the release constraints (own session, not sign-off)::

    reg_rdata[4] (output)   300.0  319.3  -19.3 (VIOLATED)   SS, max
    reg_rdata[20] (output)  300.0  301.0   -1.0 (VIOLATED)   SS, max
    reg_ack (output)       1000.0  945.3   54.7 (MET)        SS, max
    reg_ack (output)        400.0  416.3   16.3 (MET)        FF, min

``reg_rdata[4]`` leaves ``u_regs`` through a BUFx12f that drives 126.5 ps of wire to its pin on the notch edge.

**Top route.** The detailed route started at 10:10 on 12 threads. It stood at 11,193 violations after its first pass, 980 after the fourth optimization iteration, 121 after the thirteenth (11:51), 14 after the 21st and one from the 22nd to the 40th (12:32), with most of the violations of the middle iterations ``eolKeepOut`` and shorts on M2 to M4, and it was still iterating toward its limit of 64, about 3 minutes an iteration, when this record was written. Its finish and sign-off, the own checks and ``make views`` did not run. Once the route ends, ``make final-top TOP_ECO_CORNERS=`` and ``make -j2 signoff -o signoff-port`` on the same clone would finish the build without the top's ECO, which was left out so that sign-off could start sooner.

Not checked on release 1.2
--------------------------

- the top's sign-off and the own checks, which need its final database
- ``make signoff`` as one command from an empty build folder: the partition's sign-off ran as ``make signoff-port`` on the clone at f95345c, whose testbench lacks the INIT-spacing check of 052792e
- the timed simulation ran with the testbench of f95345c too, compiled once at its start
- the hand-off views
