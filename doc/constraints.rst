Drammen-RTR timing constraints
==============================

Each level has one SDC file per mode under ``constraints/rtr_port`` and ``constraints/drammen_rtr``. A mode file (``fast.sdc``, ``compat.sdc``, ``shift.sdc``) sets ``sdc_mode`` and reads the level's ``common.sdc``, which holds every constraint of the level. ``views.sdc`` in ``constraints/rtr_port`` sets the mode for the partition's timing model views. The mode files are read by the flow and by sign-off. Times are in ps and capacitances in fF, as in the ASAP7 Liberty files.

The files name only ports, clocks, library cells and leaf pins, because sign-off reads each level flat. At the top, the four partitions are hardened blocks timed by their Liberty model and the ten SRAMs are macros, so nothing inside either is named there.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - transmit clock
     - clocks created
   * - FAST
     - 0
     - 0
     - ``lnk_fast_clk``
     - ``core_clk``, ``lnk_fast_clk``, ``lnk_slow_clk``, ``rx_clk``, ``tx_fwd_clk``
   * - COMPAT
     - 0
     - 0
     - ``lnk_slow_clk``
     - as FAST
   * - SHIFT
     - 1
     - 1 at the scan registers
     - ``scan_clk``
     - ``scan_clk``, ``lnk_fast_clk``, ``lnk_slow_clk``, ``tx_fwd_clk``

In SHIFT every clock root of both levels selects ``scan_clk``, so ``core_clk`` and ``rx_clk`` reach no register and are not created. The link clocks are still created because the transmit mux's enables, their synchronizers and the link reset synchronizers in ``u_txclk`` stay on the raw link clocks, out of scan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period FAST
     - period COMPAT
     - period SHIFT
     - setup uncertainty
   * - ``core_clk``
     - port ``core_clk``
     - 1176.5
     - 1176.5
     -
     - 35.3
   * - ``lnk_fast_clk``
     - port ``lnk_fast_clk``
     - 1000
     - 1000
     - 1000
     - 30
   * - ``lnk_slow_clk``
     - port ``lnk_slow_clk``
     - 1600
     - 1600
     - 1600
     - 48
   * - ``rx_clk`` (partition), ``rx_clk_xn`` to ``rx_clk_yp`` (top)
     - port of the same name
     - 999.8
     - 1599.6
     -
     - 30 FAST, 48 COMPAT
   * - ``tx_fwd_clk`` (partition), ``tx_fwd_clk_xn`` to ``tx_fwd_clk_yp`` (top)
     - generated on ``tx_clk`` or ``tx_clk_p``, divide by 1
     - from ``lnk_fast_clk``
     - from ``lnk_slow_clk``
     - from ``scan_clk``
     - as its master
   * - ``scan_clk``
     - port ``scan_clk``
     -
     -
     - 10000
     - 300

Hold uncertainty is 10 ps on every clock in every mode, and in SHIFT the setup uncertainty of every clock is 300 ps. The receive clocks are timed at the fast end of their ±200 ppm range. Every clock is asynchronous to every other, except that a forwarded clock follows its master. No clock groups are declared. The paths between unrelated clocks are bounded by the crossing exceptions below, so each one is still timed.

Transmit clock mux
~~~~~~~~~~~~~~~~~~

``u_txclk`` gates each link clock with an ICG (``u_gate_fast``, ``u_gate_slow``), ORs the gated clocks in ``u_or`` and selects ``scan_clk`` in ``u_test_mux`` under ``test_mode``. No generated clock is made at the mux. In FAST the ENA pin of the ICG in ``u_gate_slow`` is held at 0 by case analysis, and in COMPAT the one in ``u_gate_fast``, so that only the selected link clock reaches the transmit registers and ``tx_clk``. The selected gate's enable is left free. OpenSTA passes no rising edge through an ICG whose enable is held at 1, so holding it would leave the transmit domain untimed in the flow, and a free enable keeps the ICG's clock gating check against the register that drives it (``en_fast`` or ``en_slow``).

At the top, the partitions' clock muxes are inside their timing model, which has arcs from every clock pin. A clock that the mode leaves unused at the top is held at 0 by case analysis on its port (``scan_clk`` in FAST and COMPAT, ``core_clk`` and ``rx_clk_p`` in SHIFT). The link clock that the transmit muxes leave out is stopped at the partitions' pins by ``set_sense -stop_propagation`` (``lnk_slow_clk`` in FAST, ``lnk_fast_clk`` in COMPAT, both in SHIFT), because inside the partition it runs only the mux's own control.

Timing model views
~~~~~~~~~~~~~~~~~~

The partition's Liberty views must be written from ``constraints/rtr_port/views.sdc``. It creates ``core_clk``, ``rx_clk`` (at its FAST period), ``scan_clk`` and both link clocks with no case analysis, no generated clock, no driving cell, no uncertainty and no derate, so that every clock reaches the transmit registers and ``tx_clk`` and the top can select the mode at the partition pins. Outputs keep the 5 fF load, and no port budget or exception is set, because the views take only the partition's own arcs. A view written from a mode file lacks the arcs of the other modes, and the generated clock on ``tx_clk`` turns that output into a clock pin of the model with no clock at the top.

Interfaces
----------

Every input has a BUFx4_ASAP7_75t_R driving cell and every output a 5 fF load. Budgets marked "mean" count from the clock's mean arrival at the level's registers (``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``), the others from the clock at its pin.

.. list-table:: Functional modes
   :header-rows: 1

   * - ports
     - level
     - clock
     - input max / min
     - output max / min
     - reference
   * - ``phyrx_*``
     - both
     - ``rx_clk`` of the port
     - 450 / 60 FAST, 720 / 60 COMPAT
     -
     - pin
   * - ``phytx_*``
     - both
     - ``tx_fwd_clk`` of the port
     -
     - 400 / -60 FAST, 640 / -60 COMPAT
     - pin
   * - ``nic_*``
     - top
     - ``core_clk``
     - 410 / 0
     - 410 / 0
     - mean
   * - ``t2p_*``, ``cfg_*``, ``port_id``
     - partition
     - ``core_clk``
     - 790 / 0
     -
     - mean
   * - ``p2t_*``
     - partition
     - ``core_clk``
     -
     - 790 / 0
     - mean
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - top
     - none
     - at most 1000
     -
     - set_max_delay
   * - ``reg_rdata``
     - top
     - none
     -
     - at most 300
     - set_max_delay
   * - ``reg_ack``
     - top
     - none
     -
     - 400 to 1000
     - set_max_delay, set_min_delay
   * - ``core_rst_n``, ``lnk_rst_n``, ``rx_rst_n`` (``rx_rst_n_p`` at the top)
     - both
     - none
     - at most 1000
     -
     - set_max_delay
   * - ``scan_in``, ``scan_out``
     - both
     - none
     - held at 0
     - at most 1000
     - set_max_delay

In SHIFT every data port of both levels (PHY, NIC, core side, ``scan_in``, ``scan_en`` and ``scan_out``) has 4000 ps in and out with a minimum of 0, against ``scan_clk`` at its mean arrival, and ``phytx_*`` against the forwarded clock at its pin. The register port and the resets keep their functional bounds.

Port delay references
---------------------

A budget against a mean arrival is set with ``at_mean_arrival``. Before the clock tree is built it gives the ideal clock edge. Once the tree is built it names the clock pin of one register as ``-reference_pin``, and each path then counts the port delay from that pin's arrival, the early one for hold and the late one for setup. The register is the one whose rising-edge arrival, midway between early and late, lies nearest the mean of the level's register clock pins at every loaded corner, with every clock propagated. Macros and clock gates are not counted. The arrival at the chosen pin follows any later change of the tree or the parasitics, but the choice is made once, when the constraints are read.

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk`` mean arrival
     - ``scan_clk`` mean arrival
     - clock at its pin
   * - FAST, COMPAT
     - ``nic_*`` (top), ``t2p_*``, ``cfg_*``, ``port_id``, ``p2t_*`` (partition)
     -
     - ``phyrx_*`` (receive clock), ``phytx_*`` (forwarded clock)
   * - SHIFT
     -
     - ``phyrx_*``, ``nic_*``, ``t2p_*``, ``cfg_*``, ``port_id``, ``p2t_*``, ``scan_in``, ``scan_en``, ``scan_out``
     - ``phytx_*`` (forwarded clock)

Sign-off reads the constraints on its own extraction of the final layout, one mode and corner a session, after ``clock_tree_built`` is set. Every flow session that times a built tree sets ``clock_tree_built``, loads its parasitics and then reads the constraints, so it chooses the register that sign-off would choose on the same parasitics.

.. list-table::
   :header-rows: 1

   * - session
     - parasitics when the constraints are read
     - corners loaded
   * - floorplan, placement, placed-database checks and reports, ``signoff run --early``
     - none, ideal clocks
     - SS
   * - top clock tree, after the tree is built (figures only)
     - global-route estimate
     - SS and FF together
   * - repair after the tree (``repair.tcl``)
     - global-route estimate (top), placement estimate (partition)
     - one a session
   * - global route (``global_route.tcl``)
     - global-route estimate (top), placement estimate (partition)
     - SS
   * - ECO on the routed database (``eco.tcl``)
     - extraction of the routed database before the ECO
     - one a session
   * - final reports and sign-off
     - extraction of the final database
     - one a session
   * - hand-off SDC (``sdc_view.tcl``)
     - extraction of the final database
     - SS, whose reference pins the file keeps for every corner

A session that loads two corners chooses the register that is nearest the mean at both, and a session that moves to another estimate after reading the constraints keeps its first choice.

Scan enable in SHIFT
~~~~~~~~~~~~~~~~~~~~

In SHIFT ``scan_en`` is held at 1 on the SE pin of every scan register, on the partitions' ``scan_en`` pins at the top and on the transmit mux's ICGs in the partition, but not at the port and not at the other clock gates. The ASAP7 ICG has a falling arc from CLK to GCLK under the condition ``ENA + !ENA * SE``, and OpenSTA disables the unconditional arc, which carries the rising edge, whenever that condition is held true. With SE held at 1, every register behind a clock gate would take no rising edge of ``scan_clk``, so it would drop out of the timing and out of the mean arrival that the port delays count from. The ``scan_en`` port is timed as a scan input instead, which gives the gates' SE pins their clock gating checks. The repair sessions after the tree and the partition's ECO sessions stop in SHIFT when any scan register takes no rising clock edge (``time_gated_scan_rows`` in ``flow/lib/scan_timing.tcl``).

Port budgets of rtr_port
------------------------

Every ``p2t_*``, ``t2p_*`` and ``cfg_*`` signal runs from a register on one level to a register on the other in one core cycle. The cycle is 1176.5 ps, and after 35.3 ps of setup uncertainty 1141.2 ps remain between the two registers' mean clock arrivals. The top takes 790 ps of this and the partition 351.2 ps.

The partition's part is its boundary register's clock-to-output and the port buffer for ``p2t``, or the port buffer and the capture register's setup for ``t2p`` and ``cfg``. Its core-side pins all lie on its south edge, so its boundary registers can be placed close to their pins. The top's part carries the corridor, which for ``u_port_yp`` spans the other three partitions and their channels to reach the northwest corner, and the skew between the two levels' clock trees, up to 100 ps, which falls on these paths because each level counts from its own mean arrival. The same split is used in both directions, so ``set_input_delay`` and ``set_output_delay`` are both 790 ps, and the partition's slack on these ports must be read together with the top's.

The minimum delays are 0. The partition therefore meets hold at its pins by itself, with the top's wire counted as zero, and the hold of the whole path is checked at the top against the partition's model.

``port_id`` is tied at the top and drives nothing inside ``rtr_port``. It is given the ``cfg_*`` budget so that no input of the partition is left unconstrained.

Derates
-------

Cells and nets carry a derate of 5% early and late at both levels. The ``fakeregfile_128x64`` cells at the top have a typical view only and carry 10% on their cell delays instead. Figures that rest on that view are estimates.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - level and mode
     - reason
   * - ``set_case_analysis`` on ``test_mode``, and on ``scan_en`` (FAST, COMPAT) or the SE pins of the scan registers, the partitions and the transmit mux's ICGs (SHIFT)
     - both, every mode (0 functional, 1 SHIFT)
     - They are static in each mode. ``test_mode`` selects the clock roots and ``scan_en`` the scan path of every scan register. The other clock gates keep SE free in SHIFT, as described under Scan enable in SHIFT.
   * - ``set_case_analysis 0`` on ENA of ``u_txclk.u_gate_slow`` (FAST) or ``u_txclk.u_gate_fast`` (COMPAT)
     - partition, functional
     - The idle link clock is kept off the transmit domain and ``tx_clk``.
   * - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold`` between ``rx_clk`` and ``core_clk``
     - partition, functional
     - Receive FIFO pointers and out-of-reset flags through ``rtr_sync``, FIFO words released by them, and the link state into the receive side through ``u_rx.u_sync_up``.
   * - the same between ``core_clk`` and each link clock
     - partition, functional
     - Transmit FIFO pointers, out-of-reset flags and words, the rate request ``rate_sel`` into both link domains, and the mux enables ``en_fast`` and ``en_slow`` back into the core.
   * - the same between ``lnk_fast_clk`` and ``lnk_slow_clk``
     - partition, every mode
     - Each mux enable is synchronized into the other link domain before the other gate may open.
   * - the same between ``scan_clk`` and each link clock
     - partition, SHIFT
     - The core side of ``u_txclk`` runs on ``scan_clk`` in SHIFT while its link side stays on the link clocks.
   * - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold`` from the reset ports
     - both, every mode
     - The resets are asynchronous at the pins and each is taken by ``rtr_rst_sync`` in every domain it reaches.
   * - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold`` from ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - top, every mode
     - The register port is an asynchronous four-phase handshake. ``reg_req`` passes ``rtr_sync``, and the other inputs are held from before it rises until ``reg_ack`` rises, so they are settled when the synchronized request takes them.
   * - ``set_max_delay 300 -ignore_clock_latency`` and ``set_false_path -hold`` to ``reg_rdata``, ``set_max_delay 1000`` and ``set_min_delay 400 -ignore_clock_latency`` to ``reg_ack``
     - top, every mode
     - ``rtr_regs`` loads ``reg_rdata`` and ``reg_ack`` on one ``core_clk`` edge, and the requester may take ``reg_rdata`` as soon as ``reg_ack`` rises. The 100 ps between the data's latest delay and the acknowledge's earliest covers the difference between the clock arrivals of their registers, which the ``core_clk`` skew limit (100 ps) bounds, so every data bit settles at the pins before ``reg_ack`` rises, at every corner.
   * - ``set_case_analysis 0`` on ``scan_in``, and ``set_max_delay 1000 -ignore_clock_latency`` with ``set_false_path -hold`` to ``scan_out``
     - both, functional
     - The chains carry no data while ``scan_en`` is 0, and nothing samples ``scan_out`` outside shift. Shift is timed in SHIFT.
   * - ``set_case_analysis 0`` on ``scan_clk`` (functional) or on ``core_clk`` and ``rx_clk_p`` (SHIFT), and ``set_sense -stop_propagation`` of the idle link clocks at ``u_port_*``
     - top
     - The mode's unused clocks are kept out of the partitions' timing model, as described under the transmit clock mux.

Every crossing bound is 1000 ps, about one period of the faster clock at either end, so that the bits of one Gray pointer step are never seen more than a cycle apart. The bounds are taken between clocks rather than between named pins, so that every path between two unrelated clocks has one, whatever synthesis names its registers. No multicycle path or ``set_disable_timing`` is used.
