Drammen-RTR design review
=========================

The plan was reviewed before design work by reading the requirements and the plan and working concrete cases through them, which gave DR-1 to DR-10. DR-11 was found while the specification was written, DR-12 to DR-17 come from a second review of the plan, DR-18 from model checking of the link protocol, CR-1 to CR-4 from a reading of the closure plan for release 1.1 against release 1.0's figures, RB-1 and RB-2 from a reading of the closure work's run records between the levels, RL-1 to RL-5 from a reading of the closure plan for release 1.2 against release 1.1's records, and CP-1 to CP-9 are that plan's items. AL-1 to AL-8 come from two readings of the allocation loop plan against the records of the development build of fd6b870, LP-1 to LP-6 are that plan's items, and RT-1 to RT-4 come from a reading of the interface's reset, link-state and register-port rules and of the release scripts against release 1.1's RTL. Each finding below has its failing case, its severity, the fix now in the specification (Drammen-RTR design plan and Drammen-RTR interface) or the reason for none, and the test, assertion or run that answers it. Testbench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A head with two productive directions is offered to both outputs, both grant it, and the packet is delivered twice.
     - high
     - Allocation is input first. An input offers its chosen packet to exactly one output and output VC.
     - Testbench scoreboard (each packet once) in every run, the directed two-direction packet in ``test=latency``, and the allocator's assertion on an input granted twice.
   * - DR-2
     - Every VC1 head around a ring needs a shared slot that no neighbor has, the input keeps offering VC1, and the escape traffic behind it stops (deadlock).
     - high
     - An input offers only a packet that passes the credit and bubble checks on a free output.
     - ``test=workload`` phase with the neighbors' shared slots held full while escape traffic moves.
   * - DR-3
     - An input that is free again only after its tail reads 8 flits in 9 cycles and one-flit packets at half rate.
     - medium
     - The input and the output are free for a new grant in the cycle that reads the tail.
     - FIGURE ``inject_flits_per_cycle`` in ``test=workload``, with back-to-back packets of every length.
   * - DR-4
     - A granted packet waits behind a full transmit FIFO beyond the allocator's subtraction window, the count still shows its slot, and a second packet is granted into it.
     - high
     - Each grant sends its slot class to ``rtr_credit`` as a strobe a fixed number of cycles after the grant, and ``rtr_credit`` counts strobes.
     - Neighbor models assert credit overflow in both classes in every run, ``test=compat`` with short packets at full load, and the credit-loop Murphi model.
   * - DR-5
     - A port reset takes one end DOWN, its INIT is ignored by the UP peer, and the link hangs with a slot held.
     - high
     - INIT carries an acknowledge. An UP port that receives an INIT without the right acknowledge goes DOWN.
     - ``test=resets`` (each reset alone in mid-traffic, retraining, scoreboard and LOST counts) and the link Murphi model.
   * - DR-6
     - A receive reset released on the second word of a pair joins words across pairs, every pair fails CRC and the link never comes UP.
     - high
     - Every word has a first-word bit. The receiver aligns on it while not UP. While UP a wrong bit is a CRC failure.
     - ``test=crc`` (release and relock on each word phase, a dropped word while UP).
   * - DR-7
     - The rate switch idles only one direction, and a packet from the far end is lost when the near end switches.
     - high
     - Both ends are held until both transmit sides are idle, the flight time has passed and neither receiver has an open packet, then both are disabled, switched and enabled.
     - ``test=rate_switch`` with traffic both ways on the switched link and on the other ports.
   * - DR-8
     - One pair returns three shared slots and a Gray-coded count steps three codes at once across the crossing.
     - high
     - A pair carries at most one return of each class. Returns now cross in FIFO entries (DR-11), so no count crosses outside the FIFO.
     - ``test=compat`` bursts of slot frees, with the neighbor model's check of at most one return of each class per pair.
   * - DR-9
     - The plan's top area cannot hold the corridor, channels and SRAMs.
     - high
     - Utilization is taken over the true L with partitions and SRAMs as macros. The corner holds allocator and crossbar, SRAM pairs sit side by side in the west arm, and the outline follows from the SRAMs and the corridor.
     - The floorplan check script and the placed utilization and channel figures of both levels in the run records.
   * - DR-10
     - The planned units may fall short of the cell estimates.
     - medium
     - Both levels are counted at first synthesis, FIFO_DEPTH is set in range to come nearest 22,000 cells per partition, and the sizes are corrected from the counts. Nothing is padded or cut.
     - The first synthesis record under runs/.
   * - DR-11
     - Credit returns crossed into the core as Gray counts outside the FIFO. A return released just after the snapshot INIT was written could be sent in a pair ahead of it, and after a DOWN, returns still waiting in the transmit domain could follow the next snapshot, so one slot is counted twice.
     - high
     - INIT words, flits and credit returns share the crossing FIFO of each direction, so they keep their order from core to core.
     - The link Murphi model (no overflow) and the neighbor models' overflow assertions.
   * - DR-12
     - A truncated packet is closed with a poisoned tail, but the link word has no poison bit, so the next router receives an ordinary tail and ejects a short packet as good.
     - high
     - The flit pair carries a poison bit under the CRC, kept on every hop and shown on ``nic_ej_side``.
     - ``test=crc`` truncated packet, checked poisoned at the neighbor model and at the NIC.
   * - DR-13
     - A reset asserted asynchronously reaches the synchronous-reset logic between edges, so a pointer takes a mix of reset and next values, and a mux enable can cut a clock pulse.
     - high
     - ``rtr_rst_sync`` has two stages with asynchronous clear followed by two plain stages, and every register takes its reset from the last plain stage. The mux enables are reset through it in their own domains. In the receive and transmit domains, whose clocks can be stopped when a reset arrives, all four stages clear asynchronously, the transmit outputs and the FIFO out-of-reset flags clear with it, and the registers behind it are held in reset for the edges that follow.
     - ``test=resets`` with resets asserted in each cycle phase, and the shortest-phase assertion on every ``tx_clk_p``.
   * - DR-14
     - A core reset alone restarts the router's NIC credit counters while the NIC keeps its own, so the router over-fills the NIC or the NIC loses injection credits for good.
     - high
     - ``nic_up`` is 0 during reset. When it rises both sides start from no credits and each receiver returns credits for its free room.
     - ``test=resets`` core reset with the NIC model holding credits, and an injection in the first cycle after ``nic_up`` rises.
   * - DR-15
     - A CRC failure of the first acknowledged INIT restarts only the receiver, the sender's next INIT reports a slot that it also returns, and the slot is counted twice.
     - high
     - INIT carries the sender's epoch and the acknowledged epoch. Only an acknowledge of the current epoch counts, and a new epoch restarts the snapshot and the returns.
     - ``test=crc`` corruption of the first acknowledged INIT, and the link Murphi model.
   * - DR-16
     - The idle check before a rate switch misses a flit that has left the transmit side but not reached the far receiver.
     - high
     - After both transmit sides are idle, software waits for the link's flight time (256 ns) before checking for open packets.
     - ``test=rate_switch`` with a one-way link delay near the flight time.
   * - DR-17
     - The top's static IR run sees only its own cells and the SRAMs, while the partitions draw most of the current through the top's grid.
     - high
     - Each ``rtr_port`` instance is loaded with its own sign-off run's power, which sign-off takes by default for a hardened block.
     - The top's sign-off ``ir`` check, once both levels are routed.
   * - DR-18
     - Found by the link model after DR-15's fix. A port answers with an acknowledged INIT, its core is reset within a flight time, and its epoch returns to 0. The peer loads from the stale INIT, goes UP and sends a flit, which the restarted port discards, and one slot is lost for good.
     - high
     - DOWN lasts at least 1,024 core cycles and ignores what it receives, longer than a round trip. Repeated acknowledged INITs report free slots less the returns still owed, and an INIT that contradicts loaded credits takes the port DOWN.
     - The link Murphi model (``make model``), and ``test=resets`` with a core reset inside the flight time of an acknowledged INIT.
   * - CR-1
     - The top's core_clk skew across the hierarchy cannot close on the gated crossbar branch alone: at SS the SRAM clock pins arrive at 330.4 to 386.3 ps and the partitions' registers at 403.7 to 441.0 ps.
     - high
     - One clock change ahead of the setup and hold work: the SRAM clock pins in a narrow window nearer the register target, the gated crossbar branch on the target, checked on SRAM input hold, crossbar-to-partition hold, t2p setup and SHIFT insertion.
     - Open. The change is made (a83dc25); at the tree stage on the release 1.0 placement skew at SS fell from 118.9 to 49.9 ps (run record Closure work toward release 1.1, Top clock tree at the tree stage). On release 1.1 (bb653cc) the own clock check reads 133.8 ps at SS and 115.4 ps at FF, 638.7 ps of insertion in SHIFT: the tree stage balanced to 486.9 ps, set by the top's own latest registers, while the partitions arrive at 376.5 to 410.8 ps, and the top's registers end at up to 510.2 ps (run record Release 1.1, The release run). The tree is rebuilt (5372115): at the development build's tree stage skew across the hierarchy is 45.4 ps at SS and 35.9 ps at FF (CP-5), not yet routed.
   * - CR-2
     - The setup margin before the route is sized from the ECO's gap to sign-off (16.3 ps), while the global-route estimate missed sign-off by 27.4 and 27.8 ps.
     - high
     - At least +28 ps estimated at global route on the allocation paths of core_clk, which the two allocation-path RTL changes shorten, with FF hold checked after it.
     - Open. Release 1.1 (bb653cc) read −2.4 ps at global route after repair and −45.1 ps at sign-off on 130 endpoints, with FF hold at sign-off −0.9 ps on three SRAM write-data pins; the late top register tree under CR-1 costs these paths (run record Release 1.1, The release run). The development build read +0.1 ps after the global-route repair against a 41 ps margin (CP-6).
   * - CR-3
     - A 13 ps hold margin at the partition's phytx outputs leaves the top at about −1.5 ps, because the top's model of the partition carries no common-path credit.
     - high
     - At least 18 ps of margin at FF in the partition's implementation, made by the transmit clock structure, checked at SS and TT.
     - Partition sign-off of release 1.1 (bb653cc), whose ECO now times the margin: phytx output hold +22.3 ps at FF, +54.5 ps at TT; the top's sign-off through the model reads +10.8 ps at FF (−14.5 ps on release 1.0) (run record Release 1.1). The model-to-flat difference is given in the integration notes (Timing views and their limits).
   * - CR-4
     - Duty-cycle work on the transmit clock path moves the phytx hold margin, since both share the forwarded clock's path.
     - medium
     - The duty-cycle attempts come before the phytx margin, each checked for link clock insertion and skew, with no claim on the data window.
     - ``make txclk-phase`` per attempt (run record Closure work toward release 1.1, Transmit clock phases); no attempt was taken, so the margin was set on the path as built. Release 1.2's ECO trims the path's cells with ``tx_clk`` held within 3 ps of the transmit registers' mean and the latest register under 395 ps: on the third build phytx output hold reads +26.8 ps at FF and setup +54.3 ps at SS (partition sign-off), link insertion 381.9 ps at FAST at SS (own clock check), shorter phases 499.9 and 494.1 ps (run record Release 1.2, third build).
   * - RB-1
     - The top's tree balances core_clk to the partitions' insertion as their timing model states it (229.8 to 277.1 ps at SS on release 1.0), while the own clock check read 278.5 to 313.2 ps from the partition pins.
     - high
     - The model is written with core_clk at the slew that the top's trunk gives at the pins (70.0 ps at SS), since at an ideal edge the test mux behind the pin was 12.8 ps faster at SS and 5.0 ps at FF. The check's 278.5 to 313.2 ps were its partition-alone rows, which count a BUFx4 driving cell from the pin. The top balances to the model as it now reads.
     - ``make model-insertion`` (own checks): release 1.0's model fails all 16 rows (11.5 to 12.6 ps early at SS), the rewritten model passes within 1.3 ps of flat timing; its bad input swaps the model's min and max tree paths (run record Release 1.1, Partition insertion in its model). On release 1.1 (bb653cc) it passes, −3.3 to −2.5 ps at SS and −0.8 to −0.4 ps at FF; the top's skew stays open for the reason under CR-1.
   * - RB-2
     - Link clock insertion read 367 to 390 ps at SS in the own clock check and 427 ps in the transmit clock's stage-by-stage STA.
     - medium
     - The 427 ps are ten mux control registers on the raw fast link clock, ahead of the mux, which the tree builder delays to balance them. The own check now takes every register, clock gate and output below the mux output, found in the netlist at both rates; no sink there is over 420 ps, so none was moved; the control registers are listed. The README's targets table has the link clock row.
     - The trace against the check's sink list on the partition of 2e0cf8e (334 sinks, equal arrivals in both tools) and the bad input ``clock_tree_late_sink`` (583.6 ps, fails) (run record Release 1.1, Link clock insertion). On release 1.1: FAST 408.0 ps and 33.2 ps, COMPAT 415.0 ps and 33.2 ps at SS over 325 sinks below the mux; the control registers at 425.1 ps are listed in the README. Release 1.2's second build read 447.7 ps at FAST, over the limit, from an unloaded tree branch on the mux output and the mux 30 um from its OR gate; the third build, with both mended, reads 381.9 ps at FAST and 370.3 ps at COMPAT at SS, skew 56.8 ps (run record Release 1.2, third build).
   * - RL-1
     - A round limit in the top's ECO stops the stage, which ends the release run before sign-off; slew repair on global-route parasitics cannot clear what the estimate understates.
     - high
     - The ECO extracts its own result and repairs named pins at a margin raised to the measured gap in bounded rounds, ending on its best round with a log line per pin left and status 0. Broken inputs (no guides, a SPEF of another database) still stop it.
     - ``make eco-slew-case`` on release 1.1's partition: a held net ends at the limit with status 0 naming its 10 pins, and the two broken inputs stop the stage with their cause (run record Closure work toward release 1.2, ECO slew rounds). Not yet run at the top.
   * - RL-2
     - The RC correction changes both levels after the builds that judge it, and the ECO's margins, taken from the same M6 underestimate, would count it twice.
     - high
     - The correction is derived per layer and per wire class on release 1.1's routed top and landed before the partition build; the global-route setup margin and the ECO's margins are measured again with it.
     - ``make rc-compare`` and ``make eco-margins`` on release 1.1 (run record Global-route RC against extraction): M5 to M7 fitted, margins 41 ps, 30% and 16%. The development build's partition and top were built with it (run record Closure work toward release 1.2, Development build). On the development build's routed top, with the correction: long nets 1.038 and the worst paths' nets 1.033 of extraction, the worst 500 endpoints lose +14.5 ps on average and +74.3 ps at most, on endpoints with 57 to 75 ps of slack at global route, mostly through the clock; slew margin 17.1% and capacitance 0.0% needed (run record Allocation loop toward release 1.2).
   * - RL-3
     - The tree-stage gates were stated in a method that the clock check does not use, and the stated setup loss came from another build.
     - medium
     - The tree stage reports skew and insertion across the hierarchy as the own clock check measures them, in every mode at SS and FF, and the worst core_clk setup before repair against the same build's placement figure.
     - Development build's tree stage: every window met (worst 62.2 ps of skew, SHIFT insertion 560.2 ps); setup −159.6 ps against +8.6 ps at placement, a loss of 168.2 ps against the aim of 50 ps (open).
   * - RL-4
     - Delaying the partition trunk cannot close SHIFT, since the core_clk trunk carries nothing in SHIFT.
     - medium
     - An earlier top register tree aimed at the partitions, and a buffered scan_clk trunk to the partitions' pins with its own feed to the top's mux, delayed after the balance.
     - The stage-by-stage trace of release 1.1 and the development build's tree stage: SHIFT 560.2 ps and 62.2 ps at SS, 349.4 and 47.8 ps at FF (run record Closure work toward release 1.2, Top clock tree). Routed figures still to come.
   * - RL-5
     - The SRAM routing fix was placed after the route, and a keep-out there has failed before.
     - medium
     - The cause, a via on the last vertical track beside the notch edge, found on release 1.1's routed database before the tree work; one-wire obstructions on the tracks within 0.1 um of that edge, landed with the other inputs.
     - Release 1.1: the router's own check finds exactly sign-off's three markers, and pin access and global route are unchanged with the obstructions (run record Closure work toward release 1.2, SRAM pins beside the notch). The development build's detailed route ended with 0 violations, none beside the notch (run record Allocation loop toward release 1.2).
   * - CP-1
     - Partition outline: 57.75% routed against 58 to 63%.
     - medium
     - Rows sized for 60% from release 1.1's routed area.
     - Development build: 59.77% routed. Met on that build; the release run is still to confirm it.
   * - CP-2
     - The allocation path keeps +1.3 ps at placement with ideal clocks.
     - high
     - Credit, ejection and link checks registered from next-cycle values; placement repairs to 59 ps.
     - ``make equiv-top`` (14,259 points) and the top bench with the release figures. Not met: +8.6 ps on the development build, +25.2 ps at best on release 1.1's placement, after three RTL attempts.
   * - CP-3
     - Global-route RC against extraction.
     - high
     - Layer RC of M5 to M7 fitted; global-route margin 41 ps; ECO margins 30% and 16%.
     - As RL-2.
   * - CP-4
     - SRAM pin routing.
     - medium
     - As RL-5.
     - As RL-5.
   * - CP-5
     - The top's core_clk tree.
     - high
     - As RL-3 and RL-4.
     - As RL-3 and RL-4. Windows met at the tree stage; the setup loss is not.
   * - CP-6
     - Setup margin through the route (CR-2).
     - high
     - Global-route repair to 41 ps, detailed route only when it reads that, FF hold checked after it.
     - Not met: +0.1 ps after repair on the development build, FF hold −10.1 ps, so the route was not started. A 118 ps hold cell from the FF-only repair session sits on the worst path before repair. 500 iterations gave −3.3 ps and removing the 228 rebuffer cells first −13.2 ps; the limit is the allocation cycle's logic depth.
   * - CP-7
     - Hold at the SRAM write pins and in flat timing.
     - high
     - NIC and scan inputs timed from flat timing's reference; fresh parasitics for changed nets in the ECO; ECO hold margin 10 ps.
     - On release 1.1 the top's own timing with the new margins reads every flat miss within 0.1 ps. Not yet measured on a routed build.
   * - CP-8
     - Slew after the ECO.
     - high
     - As RL-1.
     - As RL-1.
   * - CP-9
     - The release 1.2 run.
     - high
     - From an empty build folder, both ECO stages on.
     - First build (run record Release 1.2): partition SIGNOFF PASS, the top's detailed route stood at one marker and did not finish, and its ECO was left out. Second build (run record Release 1.2, second build), both ECO stages on: partition SIGNOFF PASS; the top's detailed route ended its 24 passes with 6 markers and was in its first marker round when the build was recorded; its ECO, finish and sign-off did not run.
   * - AL-1
     - A placement gate of +59 ps does not pay for the loop's clock share and the 41 ps global-route margin.
     - high
     - The gate is the global-route margin plus the clock-share aim, 71 ps, on global-route parasitics of the placed database (``make place-compare``).
     - Not met: −75.5 ps on the first build's placement placed again with the fitted estimate, −67.5 ps on the second build (run record Allocation loop toward release 1.2).
   * - AL-2
     - Two corners in one session stop in ``implementation_margins`` and mix the forwarded clocks, and a SHIFT session never sees SS setup, so a hold repair can still put a cell like hold6954 on the loop.
     - high
     - One mode and corner a session; the SS setup slack of every net is written after each fast SS session, and every later hold repair holds the nets that cannot pay for a hold cell plus the global-route margin.
     - As LP-3.
   * - AL-3
     - Routing the old build in the background could not finish in time and took the trials' cores.
     - high
     - Only its detailed route and extraction, at 12 threads, before the trials.
     - Routed in 1 h 40 min with 0 violations, then extracted for ``make rc-compare`` and ``make eco-margins``; its ECO and sign-off were not run (run record Allocation loop toward release 1.2, Detailed route of the development build).
   * - AL-4
     - A placement RC correction after the floorplan trials, or in the shared layer RC, repairs the trials against the old estimate or reopens the partition.
     - medium
     - The correction is the top's own placement wire RC (0.235 fF/um), landed before the trials; the shared layer RC is unchanged.
     - As LP-1.
   * - AL-5
     - Moving SRAM pairs and NIC pins around a cluster in the northwest breaks fixed floorplan rules.
     - medium
     - The L, the stack, the pin edges and the channels stay; a cluster may only sit beside the inner corner.
     - Every trial kept them (run record Allocation loop toward release 1.2, Cluster attempts).
   * - AL-6
     - A landing test of global route within 10 ps of extraction cannot pass, and a margin taken from it is too small.
     - high
     - The 10 ps test is dropped; the global-route gate stays at 41 ps until a routed build of the new floorplan gives its losses to extraction and to sign-off.
     - ``make rc-compare`` on the development build's route: worst loss +74.3 ps, 150 of 500 within 10 ps, against 41 ps (FAIL, listed). No routed build of the new inputs yet.
   * - AL-7
     - A cluster and clock region taken by module leave out loop sources such as the register port's hold bit, and the tree builds regions by height.
     - medium
     - Members are the start and end registers of the worst paths at placement and at the tree stage (825 registers, scripts/loop_members.py), and the tree builds the loop's region from them.
     - As LP-2 and LP-4.
   * - AL-8
     - A hold gate that accepts a named hold path lets a 118 ps cell through, and the ECO adds cells after the gate.
     - medium
     - No hold cell on any net of the worst 100 SS setup paths, checked at global route, after its hold stage and after the ECO; delay past the fork on the hold path's own load.
     - As LP-3.
   * - LP-1
     - Placement timing read as global route reads it.
     - high
     - ``make place-compare`` and the top's placement wire RC fitted to global route.
     - Mean loss of the worst 500 endpoints from +91.1 to +2.3 ps (303 within 10 ps), worst +55.4 ps; its bad input fails (run record Allocation loop toward release 1.2).
   * - LP-2
     - The allocation loop made compact.
     - high
     - Measured with ``make loop-report``; a placement region for the loop beside the inner corner (``loop_cluster``).
     - Not met: the whole loop in a box overflowed global route (759 to 4,318 against 68) or, as a 178-register core, read −139.7 ps against −75.5 ps without it; three boxes tried, left off (run record Allocation loop toward release 1.2, Cluster attempts).
   * - LP-3
     - Hold repair that sees SS setup.
     - high
     - As AL-2, with the hold-cell check at global route, after the hold stage and after the ECO, and FF hold repaired after global route.
     - First build's tree: fast SS after the last hold session −137.3 to −44.9 ps, 0 hold cells on the worst 100 paths against 2; ``make hold-guard-case`` stops on a planted cell. Second build: 0 hold cells on the worst 100 paths at the tree stage and after the global-route hold stage, FF hold +15.1 ps (fast) and +15.0 ps (shift) before the route. Not yet judged after an ECO of a new build.
   * - LP-4
     - One clock region for the loop.
     - high
     - The tree's loop region from the register list, with its clock share reported; clock gates stay at the root (``loop_clock_gates 0``).
     - First build's placement, provisional list: share 62.4 to 16.2 ps with every window met. Second build, 825-register list without a cluster: share 45.0 ps (aim 30 ps, not met) and SHIFT insertion 580.8 ps at SS (aim 570 ps, not met). Moving gates under the region overflowed the balance reroute or read SHIFT insertion 575.1 ps, so that part is not met.
   * - LP-5
     - The new build through global route and its route.
     - high
     - As LP-1 to LP-4.
     - Second development build through global route (1cdb32c): −67.5 ps at placement on global route, −111.1 ps at the tree stage, −8.8 ps after the global-route repair against 41 ps, FF hold +15.1 and +15.0 ps, no hold cell on the worst 100 paths. Not met, so the route was not started. The loop clock share (45.0 ps) and SHIFT insertion at the tree stage (580.8 ps against 570) are missed too.
   * - LP-6
     - The release 1.2 run.
     - high
     - From an empty build folder, both ECO stages on.
     - First build (run record Release 1.2): partition SIGNOFF PASS, the top's detailed route stood at one marker and did not finish, and its ECO was left out. Second build (run record Release 1.2, second build), both ECO stages on: partition SIGNOFF PASS; the top's detailed route ended its 24 passes with 6 markers and was in its first marker round when the build was recorded; its ECO, finish and sign-off did not run.
   * - RT-1
     - A transmit clock gate that is closed when ``lnk_rst_n`` or ``core_rst_n`` falls (power-up with the fast enable at 0, or ``lnk_rst_n`` inside a rate switch) gives the transmit domain no edge to take its reset, so after the restart the port sends a word and a pair from before the reset. The receive domain, on a clock that a neighbor can stop, and each FIFO side's out-of-reset flag have the same hazard.
     - high
     - The receive and transmit domains' reset synchronizers clear every stage at once, the transmit pins are the AND of their registers and that reset, and the FIFO flags clear asynchronously with their side's reset (Drammen-RTR design plan, Resets).
     - The neighbor model checks every transmit word from each reset on, and ``test=resets`` drops ``lnk_rst_n`` inside a rate switch with both gates closed, alone and with every reset. It fails on the RTL before the fix with a word 0000000000000000/8001 on stopped pins.
   * - RT-2
     - A neighbor that clears its enable inside a packet sends idle pairs, which are legal while UP, so the router's port stays UP, the cut packet stays open and its output stays granted for as long as the neighbor stays disabled. The router's own enable cleared inside a packet leaves the neighbor stuck the same way.
     - high
     - A port that leaves INIT or UP sends INIT pairs with ack 0 during its DOWN hold unless its transmit side is reset, and an UP peer leaves UP on them within 400 ns (Drammen-RTR interface, Link states).
     - ``test=link_down``, both directions: yn freed 275.1 ns after the neighbor's enable clear, the neighbor down 265.4 ns after the router's. It fails on the RTL before the fix. The link Murphi model holds that a port that stays DOWN after its notice, with both directions empty, has no UP peer (it fails without the notice).
   * - RT-3
     - ``reg_ack`` and ``reg_rdata`` were each bounded to 1000 ps on their own, so a layout could raise ``reg_ack`` 750 ps before a data bit settled and still pass sign-off.
     - medium
     - ``reg_rdata`` is bounded to 300 ps and ``reg_ack`` to at least 400 ps, both without clock latency, with the core_clk skew limit between them (Drammen-RTR timing constraints, Exceptions).
     - Sign-off's slack check times both bounds in every mode and corner, and the hand-off SDC carries them. No top of release 1.2 was signed off. On the first build's global route, STA of the same constraints read ``reg_rdata[4]`` 19.3 ps over at SS. The second build places the ``reg_rdata`` registers beside their pins, and on its global route the worst bit reads 185.7 ps at SS, while ``reg_ack`` reads 918.4 ps at SS and 395.8 ps at FF, 4.2 ps under its minimum after the hold stage's reroute. On the routed database before the ECO both bounds hold (``reg_rdata[4]`` 198.3 ps at SS, ``reg_ack`` 408.2 ps at FF, own STA; run record Release 1.2, second build), but no sign-off has timed them, so the item is open.
   * - RT-4
     - ``make signoff`` ended with status 0 after SIGNOFF FAIL, after a failed own check, or without the sign-off command.
     - medium
     - Each run records its status, every level and check still runs, and the target fails unless both levels end SIGNOFF PASS and every own check passes.
     - ``make release-verdict-case`` in CI: an open verdict, a missing status and a failed own check each fail the judgement.

Noted below the serious level
-----------------------------

A packet waiting to enter an escape ring can wait behind continuing traffic, which follows from the bubble rule. For one-flit packets the 14 shared slots do not cover a credit loop of about 45 ns at the fast link rate, so such traffic runs below link rate. The slot count is fixed by the requirements.
