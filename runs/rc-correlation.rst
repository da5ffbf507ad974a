Global-route RC against extraction
==================================

Every stage of both levels estimates wires from the per-layer resistance and capacitance of ``flow/lib/rc.tcl``. On the routed top of release 1.1 (bb653cc) the worst setup slack read −2.4 ps at global route after repair and −45.1 ps at sign-off, and the crossbar's ``out_data`` nets on M6 read low at global route. This record measures where the estimate differs from extraction, corrects the layer capacitance and gives the margins that remain.

Method
------

``make rc-compare`` (``scripts/rc_compare.py`` and ``scripts/rc_compare.tcl``) reads the routed top ``6_final.odb`` and times it in FAST at SS, set up as the global route stage (derates, the partition's hold scaling, propagated clocks). It first estimates parasitics from the database's own global routing guides and then reads the extracted SPEF. Both timings therefore see the same netlist and placement, and every difference comes from the parasitics. The guides are those of ``5_1_grt.odb`` except on the nets that the ECO changed (9 pins have no guide to them), so the comparison leaves out what the ECO did to timing. As in ``make eco-margins``, every net of two or more pins must be in the SPEF and nothing else, with the finish stage's net renaming applied first.

Nets are classed by routed length (long from 100 um, medium from 20 um, local below) and as clock nets, and the nets on the data paths of the worst 500 endpoints are counted once more as a class of their own. Per layer, a net counts where 70% or more of its global-route length lies on that layer. The capacitance per um of each layer is also fitted by least squares, extracted total capacitance against global-route length per layer, with a term per pin. Layers with under 1,000 um in a class are not fitted.

The worst 500 endpoints are those of the extracted timing. For each, the script gives both slacks and the loss from global route to extraction, and it splits the mean loss into launch clock, data and capture clock from the full paths. It fails when its inputs do not belong together, when a report or SPEF section is missing, or when the largest loss exceeds the setup margin at global route (``--setup-margin``, 28 ps by default, the figure of review item CR-2). The bad input ``tests/cases/rc_compare_no_res.sed`` removes the first net's ``*RES`` header, and ``make rc-compare-case`` passes on it::

    CASE PASS rc_compare_no_res: RC COMPARE FAIL: the net _00000_ has no *RES section in .../edited.spef

Inputs were the release 1.1 build's ``6_final.odb`` and sign-off's ``SS.spef``, which equals the flow's ``6_final.spef`` apart from its date line. Each run took about 95 s with two threads and 2.3 GB.

Where the estimate is wrong
---------------------------

.. list-table:: Extracted over estimated, by wire class, platform RC
   :header-rows: 1

   * - class
     - nets
     - capacitance
     - coupling share
     - resistance
     - routed over global-route length
   * - long
     - 983
     - 1.130
     - 0.63
     - 0.953
     - 0.959
   * - medium
     - 8,108
     - 1.051
     - 0.59
     - 0.913
     - 0.911
   * - local
     - 34,441
     - 0.847
     - 0.54
     - 0.611
     - 0.738
   * - clock
     - 1,009
     - 0.848
     - 0.47
     - 0.778
     - 0.785
   * - on the worst 500 paths
     - 1,547
     - 1.021
     - 0.61
     - 0.739
     - 0.814

Three different errors show up:

- Long and medium signal wires on M5, M6 and M7 carry more capacitance than the platform gives. About 60% of their extracted capacitance is coupling to neighbours, which a per-um ground value does not scale with. On M2 to M4, wires of the same lengths extract between 12% less and 5% more than the estimate.
- Local nets extract 15% less capacitance and 39% less resistance than the estimate. Their global-route length is a third above the routed length, because the guides run between gcell centres, and global route adds the platform's full via resistance at every layer change. This is a length and via error that no per-layer value removes, and it makes the estimate pessimistic.
- Clock nets extract less for the same reason (routed length 0.785 of global route). On M5, clock wires fit 0.127 fF/um against 0.187 fF/um for signal wires, so the two classes differ on that layer.

.. list-table:: Capacitance fitted per um of global-route length (fF/um)
   :header-rows: 1

   * - layer
     - platform
     - signal, 20 um or more
     - local
     - clock
     - set
   * - M2
     - 0.1845
     - 0.1699
     - 0.1607
     - 0.1580
     - 0.1845
   * - M3
     - 0.1540
     - 0.1458
     - 0.1527
     - 0.1348
     - 0.1540
   * - M4
     - 0.1894
     - 0.1885
     - 0.1585
     - 0.1699
     - 0.1894
   * - M5
     - 0.1716
     - 0.1873
     - 0.1386
     - 0.1268
     - 0.1873
   * - M6
     - 0.1761
     - 0.2037
     - 0.1254
     - (372 um)
     - 0.2037
   * - M7
     - 0.1470
     - 0.1991
     - (280 um)
     - (138 um)
     - 0.1991

The resistance fitted on the same nets is within 7% of the platform on M3 to M7 (20.6 ohm/um on M5 against 19.3) and 19% lower on M2, where global-route vias make up much of it. Over long and medium nets global route reads resistance 5 to 9% above extraction, mostly from its vias, so it was left as the platform gives it.

The crossbar does not need a factor of its own. Its 50 ``out_data`` nets that run on M6 read 1.154 in sum, as the long M6 class does, and 1.011 after the correction. Single nets with neighbours on both sides stay low: ``out_data[390]`` reads 39.2 fF against 53.8 fF after the correction (33.9 fF before). A factor taken from such nets would overstate the local M6 wires, which already extract 0.746 of their estimate, and the clock.

Correction
----------

``flow/lib/rc.tcl`` now sets the fitted capacitance of M5, M6 and M7 after the platform's file, and both levels read it::

    set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.873E-01
    set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.037E-01
    set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.991E-01

``set_layer_rc`` without ``-resistance`` sets the layer's resistance to zero (a first trial read 0 ohm/um on every layer it touched), so the platform's resistance is given again. M2 to M4 keep the platform's values, because lowering them to the fit would make global route more optimistic on the nets that already lose the most slack.

The clock tree stages estimate clock wires with ``set_wire_rc -clock -layer M5``, which now takes the raised M5 capacitance, 9% above the value before, while clock wires on M5 already read 25% above extraction at global route. That line should give the platform's M5 values instead (``set_wire_rc -clock -resistance 1.93005E-02 -capacitance 1.71593E-01``) in ``flow/drammen_rtr/cts.tcl``, ``repair.tcl`` and ``global_route.tcl`` and in the partition's files that use ``clock_wire_layer``. Where the clock is timed on global-route parasitics (the top's balance, its repair and global route) no such split exists. There the clock reads about 25 ps late at SS on the worst 500 paths, in launch and capture alike, so setup is not affected. It was not corrected.

Figures before and after
------------------------

.. list-table:: Extracted over estimated capacitance, nets by layer
   :header-rows: 1

   * - nets
     - before
     - after
   * - M5 long, medium, local, clock
     - 1.043, 1.068, 0.719, 0.797
     - 0.961, 0.989, 0.670, 0.746
   * - M6 long, medium, local
     - 1.133, 1.175, 0.746
     - 0.992, 1.025, 0.663
   * - M7 long, medium
     - 1.312, 1.450
     - 1.004, 1.100
   * - every long, medium net
     - 1.130, 1.051
     - 1.016, 1.022
   * - crossbar ``out_data`` on M6 (50)
     - 1.154
     - 1.011

.. list-table:: Worst 500 setup endpoints, FAST at SS (ps)
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst slack, global route
     - +1.2
     - −13.1
   * - worst slack, extracted
     - −45.0
     - −45.0
   * - loss, mean and median
     - +23.0, +22.7
     - +13.9, +14.3
   * - loss, 95% and worst
     - +41.0, +55.6
     - +30.4, +40.9
   * - endpoints within 10 ps
     - 31
     - 138
   * - mean change in launch clock, data, capture clock
     - −19.2, +23.9, −18.1
     - −25.0, +14.3, −24.2

The loss is in the data paths. On the worst path (``u_nic.ej_count[3]`` to ``u_inbuf_4.head_min[13]``) it builds up over the wire delay of a few medium and long nets, such as the 22.3 against 25.6 fF load of ``_53448_/Y``. After the correction the largest loss is ``u_inbuf_2.rd_flit[2]``, +68.9 ps at global route against +28.0 ps extracted::

    loss from global route to extracted, ps: mean +13.9, median +14.3, 95% +30.4, worst +40.9, 138 of 500 within 10 ps
    RC COMPARE FAIL: worst 500 endpoints lose +13.9 ps on average and +40.9 ps at most from global route to extracted, against a 28 ps setup margin at global route

What remains comes from the nets of the dense corner. Nets on the worst paths that run on M3 and M4 read 1.011 and 1.109, above their layers' average, and no per-layer value reaches them without raising every other net on the layer.

Setup margin at global route
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Of the worst 500 endpoints, 40 lose more than 28 ps after the correction, so the 28 ps of CR-2 does not cover the measurement. The setup repair at global route should hold 41 ps, the largest loss rounded up, and ``make rc-compare`` fails until the margin that it is given covers the loss. This margin is in addition to any loss that the ECO and the detailed route's detours add, which this comparison leaves out.

ECO margins
^^^^^^^^^^^

``scripts/eco_margins.py`` ran on ``6_final.odb`` with sign-off's SPEF (``--odb``, ``--spef``), once with the flow's RC before the correction and once after (161 s and 151 s, 3.8 GB). The routed database is used because its nets are those of the SPEF.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - slew margin that takes every pin over its limit into repair, SHIFT at SS
     - 37.6% (``out_data[390]``)
     - 28.9% (``out_data[390]``)
   * - the same, FAST at FF
     - 13.0%
     - 9.4%
   * - largest slew difference, of the limit, SHIFT at SS
     - +38.3%
     - +29.9% (``p2t_route_min[19]``)
   * - largest capacitance difference, of the limit
     - +26.3% (``_02759_``)
     - +15.9% (``out_data[390]``)
   * - pins flagged at the set 40% slew margin, SHIFT at SS
     - 74 on 63 nets
     - 284 on 199 nets

With the corrected RC the ECO needs a slew margin of 30% and a capacitance margin of 16% (40% and 25% are set). No pin exceeds its capacitance limit on extracted parasitics, so the 16% is the largest difference rather than a pin that would be missed.

Not checked
-----------

- The partition was not measured. It routes M5 and M6 and now reads the raised values too.
- Only FAST at SS was compared for setup. COMPAT, SHIFT, FF and hold were not.
- No stage was run again with the corrected RC. The figures re-estimate the release 1.1 database, so the repair's response to the new values, and the loss from ``5_1_grt.odb`` through the ECO to sign-off, were not measured.
- The clock's placement estimate and the proposed ``set_wire_rc -clock`` values were not measured.
- Resistance and via resistance were not corrected.
