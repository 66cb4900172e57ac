Revision B on the routed base
=============================

Run 24's revision B: ``make revb`` at 8 threads (commit 15d3149's scripts; the revision's scripts are those of 8257560) on the routed base of run 24 (build/vpr/final.odb, after the base's ECO stage), never on a rebuilt or re-placed copy. The command runs ``eco/revb.tcl``, then the base's ECO stage ``flow/eco.tcl`` on its result with the revision's constraints, then ``eco/revb_final.tcl`` (supply checks, database, GDS, netlists, port reports), then ``eco/report_disturbance.tcl``. Runs 18 and 23 were earlier revisions on earlier bases and are superseded.

What the ECO does
-----------------

- It moves the 68 feature pins to the lower half of the west edge, bottom to top in the feature extractor's order (``feat_data[0]`` to ``[63]``, then ``feat_last``, ``feat_mode``, ``feat_valid``, ``feat_ready``), on Metal3 tracks spread over core y 840.32 to 1,005.16 um. The west edge's mid-point is at core y 1,007.37 um. doc/integration.rst gives the pin table.
- It puts 238 repeaters (``sg13g2_buf_4``, about every 350 um) on the feature nets from the new pins through the west corridor to the port buffers, and moves two port buffers (``wire3613``, ``output12986``) next to their new pins.
- It repairs slew, capacitance and setup on placement estimates, reroutes the changed nets, and repairs slew, capacitance and hold on the extracted reroute. Four antenna rounds took the antenna nets from 34 to 5, 2, 1 and 0.
- The ECO stage then found one pin over 95% of its limit (``feature_data[231]/Q``, 316 fF against 300 at slow), put a ``buf_8`` beside it, and rerouted it with no marker.

The logic is unchanged: no flop is added, and the revision's sign-off proves it equivalent to the frozen RTL.

Disturbance
-----------

From ``reports/disturbance.rpt`` (``eco/report_disturbance.tcl``, the base and the revision compared cell by cell):

::

   instances in the base                 40546
   added, cells and buffers                460
   added, antenna diodes                    45
   removed                                   0
   resized                                   0
   moved                                     2
   disturbed                               507  1.25% (limit 3.0%)
   not counted: fill and decap cells    180167 base, 179854 revision
   not counted: well taps                    0 base, 0 revision

   clock buffers, inverters and gates     2277 base, 2277 revision
   clock sinks                            5925 base (5908 flops), 5925 revision (5908 flops)
   antenna diodes on clock nets              0 base, 0 revision
   clock-tree differences                    0

Fill and decap cells are left out of the count: they carry no signal, and they are taken out and put back around every reroute, so their number follows the free sites rather than the edit. The kit's rows need no well taps. The clock tree is the base's, cell by cell (name, master, location) and sink by sink.

Port timing
-----------

At the revision's extraction in the flow (kit Liberty, which reads lower than sign-off's, see repair_round.rst), from ``reports/revb_summary.rpt`` and ``reports/revb_ports.rpt``:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget outside the block
     - Slack (ns)
     - Worst endpoint
   * - feature inputs, setup at slow
     - 5.0 ns
     - +0.988
     - ``feat_data[63]`` to ``feature_data[255]/D``
   * - feature inputs, hold at fast
     - 0 ns
     - +0.291
     - ``feat_data[25]`` to ``feature_data[217]/D``
   * - candidate outputs, setup at slow
     - 5.5 ns
     - +3.512
     - ``cand_data[18]``

The worst feature input path at slow:

::

   Fanout      Cap     Slew    Delay     Time   Description
                               3.234    3.234   clock network delay (propagated)
                               5.000    8.234 ^ input external delay
        1    0.007    0.038    0.009    8.243 ^ feat_data[63] (in)
        1    0.051    0.103    0.189    8.431 ^ revb_feat_data_63_0_15453/X (sg13g2_buf_4)
        1    0.088    0.163    0.281    8.712 ^ revb_feat_data_63_1_15454/X (sg13g2_buf_4)
        1    0.079    0.151    0.308    9.020 ^ revb_feat_data_63_2_15455/X (sg13g2_buf_4)
        1    0.006    0.073    0.695    9.715 ^ hold14742/X (sg13g2_dlygate4sd3_1)
        1    0.171    0.284    0.332   10.047 ^ input12899/X (sg13g2_buf_4)
        1    0.094    0.607    1.194   11.241 ^ hold14743/X (sg13g2_dlygate4sd3_1)
                      0.610    0.031   11.272 ^ feature_data[255]/D (sg13g2_sdfrbpq_1)
                               3.052   13.052   clock network delay (propagated)
                              -0.300   12.752   clock uncertainty
                              -0.492   12.260   library setup time
                                        0.988   slack (MET)

The two delay cells are the base's hold repair on this input, which the 1.5 ns of lost budget leaves in place with 0.99 ns to spare. Three repeaters carry the bit from its pin at the top of the window to the port buffer ``input12899``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 24)
     - Revision B (run 24)
   * - feature pins
     - north edge
     - west edge, core y 840.32 to 1,005.16 um
   * - feature input budget outside the block
     - 3.5 ns
     - 5.0 ns
   * - flow setup / hold slow / hold typical / hold fast (ns)
     - +0.298 / +0.145 / +0.075 / +0.017
     - +0.291 / +0.194 / +0.091 / +0.020
   * - flow slew and capacitance pins over the limit
     - 0
     - 0
   * - router markers, antenna nets
     - 0, 0
     - 0, 0
   * - instances disturbed
     - 
     - 507 of 40,546 (1.25%)
   * - sign-off
     - SIGNOFF PASS: setup +0.618 ns, hold +0.015 ns, 32.3 mW, IR 0.126%
     - SIGNOFF PASS: setup +0.616 ns, hold +0.007 ns, 32.8 mW, IR 0.134%

Sign-off
--------

``signoff run signoff/vpr_revb.toml --record`` on the revision gives ``SIGNOFF PASS vpr_revb: 30 passed; not applicable: rebuilt, levels, faults, record``, with the same locked limits as the base, its ``[frozen]`` table and the 5.0 and 5.5 ns port budgets. ``frozen`` reports 0 changes to the ports, the clock tree, the logic (equivalence to the frozen RTL) and the outline. The worst slacks: setup +0.616 ns at slow, hold +0.007 ns at fast on the ``cand_valid`` output (+0.015 ns in the base), which is the thinnest margin of the revision. Port skew 0.315 ns against 0.5. Static IR drop 0.134% on ``VDD`` and 0.092% on ``VSS`` at 32.8 mW. The figures are in runs/signoff.csv.

The run was made on commit 15d3149's working tree, in which only documents differed from the commit.
