Release 1.3
===========

Release 1.3 adds ``vpr_111``, a 9.0-ns speed grade of the base for the next chip. It is the base's frozen RTL (logic version 0x5650_5201), outline, pins, macro placement, power grid and spare clusters, built from synthesis into build/vpr_111 by the base's stage scripts with ``make grade-TARGET``, its own constraints (constraints/vpr_111_func.sdc and vpr_111_shift.sdc) and its own steps (grade/vpr_111_flow.tcl). The base, revision B and revision C stay 100-MHz layouts and must rebuild byte for byte as release 1.2's.

This record covers the work up to the grade's first development build. The grade has not been routed or signed off yet, and the release build has not been run.

First measurement
-----------------

Run 51 timed release 1.2's base databases (run 47: ``cts.odb``, ``global_route.odb`` and ``final.odb``) at 9.0 ns before any grade build, endpoint by endpoint, with ``scripts/grade_measure.tcl``:

.. code-block:: sh

   MEASURE_BASE=<run 47>/build/vpr MEASURE_DIR=<folder> openroad -no_init -exit scripts/grade_measure.tcl

Each database is timed in a session of its own, as the flow times it: the placement estimate after the clock tree, the estimate from the kept guides after global route, and the hand-off SPEF of each corner on the final database. The constraints are a 9.0-ns copy of the base's functional constraints made at run time (clock period and the three ``set_max_delay`` bounds), then the grade's own constraints (with the read-back multicycle) and the base's 10-ns constraints on the final database. Every endpoint is classified by its worst setup path at final. The whole run took 1 min 48 s at 4 threads.

.. list-table:: Design figures, setup at slow and hold at fast (ns)
   :header-rows: 1

   * - Database
     - Constraints
     - Setup WNS
     - Setup TNS
     - Endpoints below 0
     - Hold WNS, fast
   * - after the clock tree
     - 9.0-ns copy
     - +0.071
     - 0.000
     - 0
     - +0.050
   * - after global route
     - 9.0-ns copy
     - −0.470
     - −4.209
     - 29
     - −0.095
   * - final
     - 9.0-ns copy
     - −0.987
     - −17.567
     - 37
     - +0.020
   * - final
     - grade (multicycle)
     - −0.987
     - −11.259
     - 22
     - +0.020
   * - final
     - base, 10 ns
     - +0.013
     - 0.000
     - 0
     - +0.020

.. list-table:: Worst setup slack by path class at slow (ns, endpoints below 0 in brackets)
   :header-rows: 1

   * - Class
     - Endpoints
     - After the tree
     - Global route
     - Final
     - Final, grade constraints
     - Final at 10 ns
   * - vocabulary read-back (``vocab_target`` into ``channel_rdata``)
     - 64
     - +0.160
     - −0.392 (3)
     - −0.831 (15)
     - +2.571
     - +0.169
   * - popcount into the partial registers
     - 56
     - +0.071
     - −0.470 (12)
     - −0.987 (22)
     - −0.987 (22)
     - +0.013
   * - partial sum and fold
     - 52
     - +1.075
     - −0.140 (8)
     - +0.442
     - +0.442
     - +1.442
   * - count-times-IDF product into ``u_bow.stage_value``
     - 17
     - +0.530
     - +0.365
     - +0.709
     - +0.709
     - +1.709
   * - sorter offer into the entry registers
     - 1,602
     - +0.456
     - +0.033
     - +0.845
     - +0.845
     - +1.845
   * - sorter entry clock-gate enables
     - 56
     - +0.891
     - +1.185
     - +1.698
     - +1.698
     - +2.698
   * - other clock-gate enables
     - 102
     - +0.612
     - −0.069 (1)
     - +0.502
     - +0.502
     - +1.502
   * - 1024-deep macro reads
     - 546
     - +0.694
     - +0.272
     - +0.638
     - +0.638
     - +1.638
   * - 512-deep macro reads
     - 10
     - +2.381
     - +2.453
     - +2.458
     - +2.458
     - +3.458
   * - 256-deep and two-port macro reads
     - 272
     - +3.027
     - +3.298
     - +3.234
     - +3.234
     - +4.234
   * - macro inputs
     - 1,832
     - +1.357
     - +1.537
     - +1.054
     - +1.054
     - +2.054
   * - feature inputs
     - 72
     - +2.999
     - +2.867
     - +2.595
     - +2.595
     - +3.595
   * - candidate outputs
     - 33
     - +1.332
     - +1.717
     - +1.247
     - +1.247
     - +2.247
   * - register port
     - 79
     - +19.898
     - +19.899
     - +19.970
     - +19.970
     - +19.970
   * - ``rclk``/``clk`` crossings
     - 79
     - +7.374
     - +7.293
     - +7.306
     - +7.306
     - +8.306

The other classes (reset recovery, scan data and the rest of each unit) keep at least 0.8 ns at final. At global route, a few paths of ``u_bow`` (−0.142 ns), ``u_regs`` (−0.066 ns) and one clock-gate enable (−0.069 ns) miss as well, and pass once routed. Hold at fast is +0.020 ns at final, the same as at 10 ns, because no period enters it.

Two classes miss at 9.0 ns. The read-back is the three-cycle path that the grade times as one (Read-back exception, below), and it passes by 2.6 ns with the multicycle. The popcount misses by 0.987 ns on 22 endpoints, and its worst paths start at the node feature copies (``g_node_slice[3].u_node_slice.feature_slice[1]`` into ``partial[5]``) as well as at the row registers. The plan's estimates for the sorter's entry gate enables (about −1 ns) and for the product (about 0) were too pessimistic, since both keep 0.7 to 1.7 ns at final. So the grade's work starts from the popcount and its partial registers.

The measurement checks itself: in every session the endpoints must add up to the timer's WNS and TNS, a driver without parasitics must have no load, and a warning in a session fails the run. It was seen to fail on a missing database, an unreadable one, a missing SPEF, an SDC substitution that does not apply, a SPEF with a renamed net or a missing net section, a global-route database without guides, and a missing report section. It did not time the typical corner, setup at fast or shift mode.
