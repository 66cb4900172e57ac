Revision B on the routed base
=============================

Run 26's revision B, built by ``make revb`` at 8 threads inside the release build (``make signoff`` in a fresh clone of commit fc04f18, runs/release_1.0.rst) on the routed base of run 26 (build/vpr/final.odb, after the base's ECO stage), never on a rebuilt or re-placed copy. The command runs ``eco/revb.tcl``, then the base's ECO stage ``flow/eco.tcl`` on its result with the revision's constraints, then ``eco/revb_final.tcl`` (supply checks, database, GDS, netlists, port reports), then ``eco/report_disturbance.tcl``. It took 2,191 s. Runs 18, 23 and 24 were earlier revisions on earlier bases and are superseded.

What the ECO does
-----------------

- It moves the 68 feature pins to the lower half of the west edge, bottom to top in the feature extractor's order (``feat_data[0]`` to ``[63]``, then ``feat_last``, ``feat_mode``, ``feat_valid``, ``feat_ready``), on Metal3 tracks spread over core y 840.32 to 1,005.16 um. The west edge's mid-point is at core y 1,007.37 um. doc/integration.rst gives the pin table.
- It puts 236 repeaters (``sg13g2_buf_4``, about every 350 um) on the feature nets from the new pins through the west corridor to the port buffers, and moves two port buffers (``wire3613``, ``output12986``) next to their new pins.
- It repairs slew, capacitance and setup on placement estimates, reroutes the changed nets, and repairs slew, capacitance and hold on the extracted reroute. Three antenna rounds took the antenna nets from 28 to 5, 2 and 0.
- The ECO stage then found three pins over 95% of a slew or capacitance limit at some corner and put a buffer beside each. Its reroute left three antenna nets, which its second pass repaired, with no router marker.

The logic is unchanged: no flop is added, and the revision's sign-off proves it equivalent to the frozen RTL.

Disturbance
-----------

From ``reports/disturbance.rpt`` (``eco/report_disturbance.tcl``, the base and the revision compared cell by cell):

::

   instances in the base                 40667
   added, cells and buffers                367
   added, antenna diodes                    41
   removed                                   0
   resized                                   0
   moved                                     2
   disturbed                               410  1.01% (limit 3.0%)
   not counted: fill and decap cells    180042 base, 179806 revision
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
     - +1.207
     - ``feat_data[31]`` to ``feature_data[223]/D``
   * - feature inputs, hold at fast
     - 0 ns
     - +0.258
     - ``feat_data[25]`` to ``feature_data[217]/D``
   * - candidate outputs, setup at slow
     - 5.5 ns
     - +3.197
     - ``cand_valid``

The worst feature input path at slow:

::

   Fanout      Cap     Slew    Delay     Time   Description
                               3.199    3.199   clock network delay (propagated)
                               5.000    8.199 ^ input external delay
        1    0.006    0.038    0.009    8.208 ^ feat_data[31] (in)
        1    0.040    0.085    0.175    8.382 ^ revb_feat_data_31_0_15415/X (sg13g2_buf_4)
        2    0.047    0.096    0.221    8.603 ^ revb_feat_data_31_1_15416/X (sg13g2_buf_4)
        1    0.067    0.128    0.248    8.852 ^ revb_feat_data_31_2_15417/X (sg13g2_buf_4)
        1    0.019    0.058    0.216    9.068 ^ revb_feat_data_31_3_15418/X (sg13g2_buf_4)
        1    0.233    1.465    1.621   10.689 ^ hold14727/X (sg13g2_dlygate4sd3_1)
        1    0.028    0.097    0.534   11.223 ^ wire9606/X (sg13g2_buf_8)
                      0.098    0.002   11.225 ^ feature_data[223]/D (sg13g2_sdfrbpq_1)
                               3.053   13.053   clock network delay (propagated)
                              -0.300   12.753   clock uncertainty
                              -0.321   12.432   library setup time
                                        1.207   slack (MET)

The delay cell is the base's hold repair on this input, which the 1.5 ns of lost budget leaves in place with 1.2 ns to spare. It drives 233 fF of the base's wire to ``wire9606`` with 1.47 ns of slew, which is the largest single delay on the path. Four repeaters carry the bit from its pin to the base's net.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 26)
     - Revision B (run 26)
   * - feature pins
     - north edge
     - west edge, core y 840.32 to 1,005.16 um
   * - feature input budget outside the block
     - 3.5 ns
     - 5.0 ns
   * - flow setup / hold slow / hold typical / hold fast (ns)
     - +0.022 / +0.138 / +0.073 / +0.024
     - +0.031 / +0.199 / +0.108 / +0.034
   * - flow slew and capacitance pins over the limit
     - 0
     - 0
   * - router markers, antenna nets
     - 0, 0
     - 0, 0
   * - instances disturbed
     - 
     - 410 of 40,667 (1.01%)
   * - sign-off
     - SIGNOFF PASS: setup +0.317 ns, hold +0.057 ns, 32.3 mW, IR 0.188%
     - SIGNOFF PASS: setup +0.326 ns, hold +0.070 ns, 32.8 mW, IR 0.205%

Sign-off
--------

``signoff run signoff/vpr_revb.toml --record`` on the revision gives ``SIGNOFF PASS vpr_revb: 30 passed; not applicable: rebuilt, levels, faults, record``, with the same locked limits as the base, its ``[frozen]`` table and the 5.0 and 5.5 ns port budgets. ``frozen`` reports 0 changes to the ports, the clock tree, the logic (equivalence to the frozen RTL) and the outline. The worst slacks are +0.326 ns of setup at slow (``u_quantizer.vocab_target[1]`` to ``channel_rdata[16]``, as in the base) and +0.070 ns of hold at fast, on a slot feature register's input. The output hold at fast, +0.007 ns on ``cand_valid`` in run 24 and the thinnest margin then, is now +0.086 ns on ``cand_data[7]``. Port skew is 0.285 ns against 0.5. Static IR drop is 0.205% on ``VDD`` and 0.092% on ``VSS`` at 32.8 mW. The figures are in runs/signoff.csv.
