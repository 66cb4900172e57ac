Release 1.3
===========

Release 1.3 adds ``vpr_111``, a 9.0-ns speed grade of the base for the next chip. It is the base's frozen RTL (logic version 0x5650_5201), outline, pins, macro placement, power grid and spare clusters, built from synthesis into build/vpr_111 by the base's stage scripts with ``make grade-TARGET``, its own constraints (constraints/vpr_111_func.sdc and vpr_111_shift.sdc) and its own steps (grade/vpr_111_flow.tcl). The base, revision B and revision C stay 100-MHz layouts and must rebuild byte for byte as release 1.2's.

The grade's development build, run 56, gave ``SIGNOFF PASS vpr_111`` (30 passed) with the kit's extra DRC rules, and recorded the grade's figures. The release build, run 63, is ``make signoff SIGNOFF_FLAGS=--release`` of commit ef5d3ba in a fresh clone beside the locked limits, with build/ a link to an empty folder, at 8 threads. It built the four levels and gave ``SIGNOFF PASS`` on each, with every project check passed, in 3 h 54 min. The base, revision B and revision C are release 1.2's databases byte for byte, and the grade is run 56's (Release build, below). Run 64 read the four GDS files with a stricter reading of the kit's antenna rules than sign-off's and found one gate over the limit on the released levels and two on the grade (Antenna probe, below).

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

Read-back exception
-------------------

The grade's functional constraints time the vocabulary read-back over three periods:

.. code-block:: tcl

   set_multicycle_path 3 -setup -from [get_cells u_quantizer.vocab_target*] -to [get_pins u_quantizer.channel_rdata*/D]
   set_multicycle_path 2 -hold -from [get_cells u_quantizer.vocab_target*] -to [get_pins u_quantizer.channel_rdata*/D]

``vocab_target`` loads only on ``vocab_start``, which waits until no ``vocab_stage`` bit and no ``vocab_done`` is set, and ``channel_rdata`` loads on ``vocab_stage[2]``, three edges later. With a setup multiplier of 3 and a hold multiplier of 2, hold stays on the launch edge, so ``vocab_target`` must not change on the two edges between launch and capture. tests/vpr_readback_check.sv checks that in the RTL simulation of every run of the bench, on the ``channel_rdata`` clock-gate enables themselves: for a load on edge E the samples just before E−2, E−1 and E must be equal, a run without a load fails, and the register-port, core-reset and both-resets runs must show read-backs. In the 11 runs it counts 240 to 3,600 loads and 103 to 212 read-backs, and no core reset falls inside a read-back in the bench. A scratch bench that put a core reset, and both resets, at each of the 24 cycles after a read request passed as well (82 loads, 6 cut off by the reset). It is not a project file.

``make sim-readback-bad`` loads ``vocab_target`` on ``vocab_stage[0]``, one edge after ``vocab_start``. The bench itself passes that quantizer, because ``vocab_index`` holds still until the access ends, but the select now changes two edges before the load, and the register-port run fails the checker (``READBACK FAIL 368 errors, loads 374``) and nothing else.

Timed as one period, the read-back misses by 0.831 ns on the base's layout and 0.022 ns on the grade's. With the multicycle it keeps +2.571 and +3.042 ns, and the row registers into ``channel_rdata`` stay one-cycle paths. Sign-off's ``exceptions`` check finds a reason for all 17 exceptions, each matching paths, and names the two multicycle lines as in need of the project's proof, which this checker gives.

Global-route estimate
---------------------

In run 47 global route read the design 1.5 ns better than extraction at 9.0 ns (−0.470 against −2.051 ns on the same placement), so the flow's repair at global route was aimed at the wrong paths and detailed routing started from a layout that missed. Run 53 fitted every routing layer's resistance and capacitance to an extraction of the same placement, all layers together, with ``scripts/calibrate_layers.tcl``:

.. code-block:: sh

   GR_DB=<run 47>/build/vpr/global_route.odb ROUTE_DB=<run 47>/build/vpr/route.odb WORK_DIR=<folder> \
     openroad -no_init -exit scripts/calibrate_layers.tcl

It writes grade/layer_rc.tcl, which every grade stage from global route on reads in place of the base's table. ``route.odb`` is run 47's global-route placement routed, with fill added and no cell moved, so each net is the same net in both. For each signal net the script takes the length on each layer that the estimator multiplies (it sets each layer to 1e-3 per um in turn and reads the nets back, and checks that these lengths times each table give the estimate's own SPEF), and the extracted capacitance (coupling included) and wire resistance at nominal. A non-negative least-squares fit, weighted by one over each net's length, over the 7,088 signal nets of 100 um or more, gives each layer's figures. Shorter nets are mostly pin access and routing-cell granularity and pulled Metal2 down to 0.089 fF/um. The estimate counts about 23% more vias than the router makes, and charges 20 ohm for each, so the resistance is fitted on wire alone (extracted resistance less the routed vias at the LEF cut resistance). The run takes 2 min 52 s at 4 threads, and a second run from the same extraction wrote the same file byte for byte.

.. list-table:: Per-micron figures at nominal, estimate against extraction
   :header-rows: 1

   * - Layer
     - Nets (fitted)
     - C, base table (fF/um)
     - C, fit
     - C, extracted
     - R, base table (ohm/um)
     - R, fit
     - R, extracted
   * - Metal2
     - 39,598 (7,088)
     - 0.169
     - 0.104
     - 0.113
     - 2.535
     - 0.362
     - 0.411
   * - Metal3
     - 29,197 (5,994)
     - 0.183
     - 0.150
     - 0.142
     - 1.543
     - 0.422
     - 0.428
   * - Metal4
     - 5,104 (3,857)
     - 0.166
     - 0.147
     - 0.141
     - 0.631
     - 0.434
     - 0.419
   * - Metal5
     - 3,445 (3,179)
     - 0.086
     - 0.217
     - 0.212
     - 0.684
     - 0.445
     - 0.441
   * - TopMetal1
     - 138 (138)
     - 0.111 (LEF)
     - 0.126
     - no net
     - 0.013 (LEF)
     - 0.126
     - no net

The extracted columns are per um over the nets with nine tenths of their length on the layer. No net runs so on TopMetal1, whose fit rests on 138 nets and 21 mm, 30% of it routed on lower layers. Over all fitted nets the base table gives 317.6 pF against 401.5 pF extracted, and the fit gives 401.5 pF. Per net, the fit reads 0.84, 0.98 and 1.29 of the extracted capacitance at the 10th, 50th and 90th percentile (base table: 0.43, 1.14, 1.58). Clock nets are not fitted, and the fit reads them 7% high (50.4 against 46.9 pF).

.. list-table:: Run 47's placement at 9.0 ns (grade constraints), setup at slow and hold at fast (ns)
   :header-rows: 1

   * - 
     - Global route, base table
     - Global route, fit
     - Routed, extracted
   * - setup WNS
     - −0.470
     - −2.095
     - −2.051
   * - setup TNS
     - −3.455
     - −25.746
     - −35.402
   * - hold WNS, fast
     - −0.095
     - −0.082
     - −0.109

On the 30 worst routed endpoints, global route reads on average 1.133 ns better than routed with the base table (2 of 30 within 0.3 ns) and 0.312 ns better with the fit (17 of 30 within 0.3 ns, largest gap 0.603 ns). The paths still read too well are the slice partial paths (0.12 to 0.60 ns). Their nets have 70 to 77% coupling and route at about 0.26 to 0.28 fF/um at slow against 0.22 to 0.24 at global route, which a per-layer figure cannot carry. The fit comes from the base's placement at 10 ns, not from the grade's own.

Run 62 fitted the same way on the grade's own placement (run 56's ``global_route.odb`` and ``route.odb``, 7,030 nets), outside the flow. The figures moved little from run 47's fit: capacitance 0.110, 0.146, 0.150, 0.215 and 0.109 fF/um on Metal2 to TopMetal1 (run 47: 0.104, 0.150, 0.147, 0.217 and 0.126), resistance within 1% on Metal3 to Metal5. With it, 28 of the grade's 30 worst routed endpoints come within 0.3 ns at global route (mean gap +0.110 ns, largest 0.416 ns), and design setup reads +0.094 ns against +0.072 ns routed. The committed table stays run 47's, since a new one would change the grade's databases from global route on.

The fit is used from global route on. The clock tree stage keeps the base's table (``tree_layer_rc`` in flow/common.tcl), because the tree built with the fitted figures was worse once routed (run 54, below).

Grade builds
------------

Every grade run below is ``make grade-TARGET`` (or the same stage scripts in a scratch folder) at 8 threads unless it says otherwise, with the 9.0-ns constraints and the read-back multicycle. Setup is at slow and hold at fast, from the stage's own summary.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree
     - First global route
     - Global route after repair
   * - 50
     - the base's steps, nothing of the grade's own
     - +0.411
     - −2.586
     - −1.869, −3.132, then 1,359 hold misses and overflow in the third round (stopped)
   * - 52
     - each slice's partial register beside its popcount
     - +0.357
     - −1.349
     - −1.062, −1.097, −0.003 (hold +0.032)
   * - 54
     - run 52, and the fitted table in every stage, the clock tree too
     - +0.276
     - −1.800
     - −1.198, −1.176, −1.725 (hold −0.259)
   * - 56
     - run 52, and the fitted table from global route on
     - +0.357
     - −1.813
     - −1.970, −0.033, +0.125 (hold −0.022), no overflow, no antenna violation

Run 50 shows the grade without its own steps. Its worst paths were the popcount into the partial registers (``g_leaf_slice[0].partial[2]`` at −1.785 ns before the first repair), and each repair round rerouted into a worse state. Run 52 moves each of the 56 partial registers, after global placement, to the centre of the cells that drive it within three levels, that is, to the last adders of its popcount, as the row registers stand beside their XOR gates. The long wire to the fold then falls in the fold's cycle. Global route came within 3 ps of met, but on the base's table. Timed with the fitted table, run 52's global-route database reads about 0 on the popcount and −0.946 ns on the fold into the leaf best-value gate enable (``g_leaf_slice[0].partial[4]`` to ``u_leaf_best_gate``), so the wire had moved to the fold and the estimate had hidden it.

Run 54 used the fitted table in the clock tree stage as well. The tree builder then put delay buffers on long trunk nets that cross the node and leaf macro rows, where Metal4 to TopMetal1 are closed and the route detours, and global route read ``clk`` arrivals up to 5.35 ns (``delaybuf_50_clk`` drives 0.95 pF across the node rows, 1.85 ns). The same estimate reads run 47's tree, built with the base's table, at 3.20 to 3.88 ns, against 2.91 to 3.64 ns routed. So the tree keeps the base's table, and run 56 uses the fitted one from global route on. Its repair rounds then work on what routing will see, and the third ends at +0.125 ns.

Trials of the tree builder's own options (run 55, from run 52's and run 54's stitched databases) changed nothing or made it worse: ``-balance_levels`` is obsolete in this OpenROAD, ``-sink_clustering_levels 3``, ``-delay_buffer_derate 1.0`` and ``-obstruction_aware`` built the same tree, and ``-macro_clustering_size 8 -macro_clustering_max_diameter 60`` gave a spread of 0.92 ns at global route and −1.570 ns first-pass setup. A different ABC script in synthesis (``dch -f; map -D 3000`` and ``&syn2; &dch -f; &nf``) gave popcounts of 24 and 22 cells in depth in place of 31, but no shorter path before placement (4.89 and 5.11 ns against 4.79 ns from the row register to the partial register, no wires), so synthesis was left as the base's.

Clock
-----

``scripts/clock_regions.tcl`` gives the ``clk`` flops' insertion delay by region of the floorplan. The spread is the latest flop's arrival less the earliest's, at the slow corner.

.. list-table:: ``clk`` flops at slow (ns)
   :header-rows: 1

   * - Database
     - Parasitics
     - Mean
     - Min
     - Max
     - Spread
   * - run 47 (base), after the tree
     - placement estimate
     - 2.865
     - 2.701
     - 3.274
     - 0.573
   * - run 47 (base), final
     - extracted (hand-off SPEF)
     - 3.214
     - 2.912
     - 3.637
     - 0.725
   * - run 56 (grade), after the tree
     - placement estimate
     - 2.837
     - 2.661
     - 3.142
     - 0.481
   * - run 56 (grade), global route
     - fitted estimate
     - 3.144 (median)
     - 2.901
     - 3.596
     - 0.695

On run 47's final database the widest regions are the right region (2.912 to 3.637 ns) and the posting channel (2.966 to 3.637 ns), whose index registers (``u_index.mask_used``, ``post_write``) are the latest. After the tree, 98% of the grade's flops lie within 0.30 ns (2.710 to 3.013 ns), and the spread comes from a few sinks: six flops hung straight on trunk nets (2.66 to 2.69 ns), two leaf nets of 5 and 6 flops (3.05 and 3.14 ns) and the register unit's gated counters (3.01 to 3.03 ns). The routed clock is later and wider than the estimate, mostly on the gated row-register subtrees of the slices, whose gate the tree builder taps early to make up for the gate and four buffer levels below it.

Three balance steps were tried and not kept:

- Run 57 balanced the tree in the clock-tree stage. Each flop on a trunk net that arrived over 0.10 ns ahead of the mean got a ``sg13g2_buf_1`` of its own, and each leaf net or gated branch that arrived over 0.10 ns late took its clock from the ungated tree net whose arrival, with its wire, came nearest the wanted one (a net with a free load of its eight). The spread after the tree fell from 0.481 to 0.288 ns (0.225 to 0.105 ns at fast), and setup rose from +0.357 to +0.394 ns. At global route the spread was 0.704 ns against run 56's 0.695 ns, and setup after the three rounds +0.063 against +0.125 ns, so the step fixed only what the placement estimate shows.
- Run 58 ran the same branch step on the global-route estimate, after the first global route. It moved 17 gated branches, the slices' row and feature gates among them, 0.23 to 0.75 ns earlier. First-pass setup fell from −1.813 to −2.173 ns and hold at fast to −0.269 ns, because the late row clocks were carrying the 1024-deep reads into the row registers, which then lost that margin.

- Run 61 moved each late slice's row gate and its macro's clock tap earlier together, on the global-route estimate, so that the 1024-deep reads keep their margin and only the popcount and the spread should gain. Six slices moved by 0.56 to 0.79 ns (node and leaf slices 3 were early and stayed), and the four feature gates by 0.11 to 0.27 ns. First-pass setup still fell, from −1.813 to −2.080 ns, and the stage then stopped on EST-0104 in its repair, as in run 58, so its later rounds were not seen. Which paths took the loss was not read.

So the grade keeps the base's tree. The spread stays an open item (0.3 ns is the plan's aim, not a locked limit). Moving it closer would need the reads and the popcount balanced together, with the macro taps and the row gates moved as one.

The macro taps are derived for 9.0 ns as for 10 ns: the 1024-deep read leaves 9.0 − 0.3 − 0.34 − 7.70 + 0.8 = 1.46 ns with the 0.8-ns lead, and the macro inputs keep over 7 ns, so the lead stays 0.8 ns. The leads after run 56's clock-tree stage:

.. list-table:: Macro clock lead over the mean ``clk`` register arrival after the tree (ns)
   :header-rows: 1

   * - Macros
     - Slow
     - Fast
   * - ``u_node_mem0`` to ``u_node_mem3``
     - 0.859 to 0.951
     - 0.311 to 0.366
   * - ``u_leaf_mem0`` to ``u_leaf_mem3``
     - 0.858 to 0.914
     - 0.310 to 0.346
   * - ``u_post_mem0`` to ``u_post_mem3``
     - 0.633 to 1.057
     - 0.214 to 0.402
   * - ``u_count_mem``, ``u_index_mem``, ``u_list_mem``
     - 0.884 to 0.914
     - 0.329 to 0.338
   * - ``u_score_mem`` (both ports)
     - 1.014
     - 0.393

Development build
-----------------

Run 56 is ``make grade-global_route`` and then ``make grade-views`` of commit ab84e37 in /work/main, build/ a link to a folder under /var/cache, at 8 threads. Other work ran beside it (CI, a base build and the trials of runs 57 and 58), so its stage times are longer than alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - synthesis to the stitched database, six stages
     - 147
     - 0.60 (run 59)
   * - clock tree
     - 56
     - 0.71 (run 59)
   * - global route, three repair rounds
     - 371
     - 1.29 (run 59)
   * - detailed route
     - 1,105
     - 4.06
   * - repair round, three reroutes
     - 2,327
     - 6.73
   * - ECO stage, one reroute
     - 608
     - 5.37
   * - final database, picture, GDS
     - 213
     - 2.35
   * - views (abstract and three corners)
     - 83
     - 0.63
   * - ``signoff run signoff/vpr_111.toml --record``
     - 2,580 (07:25:47 to 08:08)
     - 25.85

The memory column is ``scripts/peak_memory.py`` sampling every 5 s: each tool job's resident memory summed over its processes, so a sign-off run counts with every checker under it. Run 56's stages before detailed routing ran without it, so run 59 built them again from an empty folder (``make grade-global_route GRADE_DIR=<empty folder>`` of commit e7b7d81, the same flow, sampling every 2 s). Every one of its databases, synthesis through global route, is run 56's byte for byte. Once the grade's stage inputs included grade/layer_rc.tcl (commit c702e23), ``make grade-route`` in the same folder ran every stage again, since the inputs' hash had changed, and gave run 56's databases byte for byte through detailed routing (``route.odb`` md5 d327fb77808a44c1367892ded8c5204b).

The four-level make signoff was planned from these figures: the base's sign-off run (about 26 GB, as the grade's) beside revision B's build (under 7 GB) and the end of the grade's build (under 7 GB) stays within the machine's 47 GB, and the grade's sign-off run follows revision C's, so no two sign-off runs are active at once. The release build (run 63, below) measured every job.

Global route ended at +0.125 ns (fitted estimate), and the routed database read +0.072 ns before repair, so the fitted estimate was 0.053 ns optimistic on the worst path. The repair round mended 10 slew, 8 capacitance and 24 antenna nets and the fast-corner hold (−0.024 to +0.020 ns) in three reroutes, and the ECO stage buffered 4 pins near their limits.

.. code-block:: text

   pass                setup    hold    hold    hold      TNS  slew   cap fanout  antenna markers
                        slow    slow typical    fast     slow
   before repair       0.072   0.116   0.040  -0.024    0.000    10     8      0       24       0
   after reroute 1     0.068   0.116   0.070   0.020    0.000     5     0      0        2       0
   after reroute 2     0.069   0.116   0.070   0.020    0.000     0     0      0        2       0
   after reroute 3     0.069   0.116   0.070   0.020    0.000     0     0      0        0       0
   (ECO stage)
   after reroute 1     0.069   0.116   0.069   0.020    0.000     0     0      0        0       0

On the grade's own placement the fitted estimate held. ``scripts/readback_paths.tcl`` with the grade's constraints and settings compared the 20 worst routed endpoints of run 56 (``route.odb``, before repair) with the same paths at global route:

.. code-block:: sh

   FUNC_SDC=constraints/vpr_111_func.sdc FLOW_SETTINGS=grade/vpr_111_flow.tcl ENDPOINTS='*' PATH_COUNT=20 \
     GR_DB=build/vpr_111/global_route.odb ROUTE_DB=build/vpr_111/route.odb REPORT=<file> \
     openroad -no_init -exit scripts/readback_paths.tcl

.. list-table:: Worst routed paths of run 56, setup at slow (ns)
   :header-rows: 1

   * - Paths
     - Global route
     - Routed
     - Change
   * - fold, ``g_leaf_slice[0].partial[4]`` into ``u_bow.word[*]`` (8 paths)
     - +0.445 to +0.457
     - +0.072 to +0.086
     - −0.369 to −0.382
   * - popcount from the node feature copies into ``g_node_slice[3].partial[*]`` (5 paths)
     - +0.126 to +0.417
     - +0.082 to +0.362
     - −0.042 to −0.078
   * - popcount from the row registers into ``partial[*]`` (5 paths)
     - +0.396 to +0.616
     - +0.188 to +0.380
     - −0.069 to −0.255
   * - fold into the leaf best-value gate enable (1 path)
     - +0.269
     - +0.198
     - −0.071

12 of the 20 paths come within 0.3 ns, and the 8 fold paths into ``u_bow.word`` read 0.37 to 0.38 ns too well, of which about 0.26 ns is cell delay and 0.09 ns wire. Nets that run 200 um or more on one layer read 1.1 times the estimate's capacitance once routed on Metal4 and Metal5, 0.98 on Metal3 and 1.3 on Metal2 (19 and 22 nets). The design's worst setup was +0.125 ns at global route and +0.072 ns routed.

The sign-off run on its final database, from the tool's own lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 128 s
   PASS  clocks       16 of 16 items passed, 210 s
   PASS  exceptions   3 of 3 items passed, 213 s
   PASS  bench        16 of 16 items passed, 236 s
   PASS  frozen       4 of 4 items passed, 239 s
   PASS  routing      6 of 6 items passed, 1287 s
   PASS  drc          3 of 3 items passed, 2260 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vpr_111: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: setup +0.336 ns at slow and hold +0.044 ns at fast in functional mode (the base's release run: +0.310 and +0.039 ns), port skew 0.301 ns, clock-pin slew 85.6 ps, the ``clk`` arrival figure 2.875 ns at slow, 1.854 ns at typical and 1.289 ns at fast, 20,892 query cycles, 34.89 mW on the workload at 9.0 ns, static drop 2.07 mV (0.173%), 30,848 logic cells and 42,258 placed, 0 router and DRC markers. The DRC check ran 862 KLayout rules, the extra rules included. ``frozen`` found 0 changes to the ports, pins, pin order and outline against the base's final database, and ``exceptions`` asks the project's proof for the two multicycle lines, which the read-back checker gives.

The grade's abstract is the base's byte for byte (``cmp`` of the two vpr.lef files), and ``make compare-pins-grade`` gives ``PINS MATCH`` (205 pins, 298 shapes, 6 obstructions, the same SIZE). ``make grade-check-floorplan`` finds 0 failed rules on its stitched database, and ``make grade-sim-scan-shift SCAN_DB=build/vpr_111/final.odb`` shifts all nine chains with 0 mismatches (``SCAN SHIFT PASS: 9 chains, 5908 flops``).

The grade's final database, timed by path class as in the first measurement (setup at slow, worst ns, grade constraints):

.. list-table::
   :header-rows: 1

   * - Class
     - Run 47 (base) at 9.0 ns
     - Run 56 (grade)
   * - popcount into the partial registers
     - −0.987
     - +0.069
   * - partial sum and fold
     - +0.442
     - +0.101
   * - count-times-IDF product
     - +0.709
     - +0.699
   * - sorter offer into the entry registers
     - +0.845
     - +0.613
   * - sorter entry clock-gate enables
     - +1.698
     - +1.308
   * - other clock-gate enables
     - +0.502
     - +0.211
   * - 1024-deep macro reads
     - +0.638
     - +0.735
   * - vocabulary read-back, with the multicycle
     - +2.571
     - +3.042
   * - macro inputs
     - +1.054
     - +1.533

The popcount and the fold now share the chain that the partial register splits, with +0.069 and +0.101 ns. The product and the sorter keep over 0.6 ns, so neither is placed by name. As one period the read-back reads −0.022 ns on this layout. Hold at fast is +0.020 ns in the flow's own timing (a ``u_scorer`` endpoint), and sign-off reads +0.044 ns.

The grade's ``clk`` flops on its final database (extracted) arrive at 2.725 to 3.523 ns at slow, a spread of 0.798 ns (run 47's base: 0.725 ns). The widest regions are the right region (2.725 to 3.309 ns) and channel A (3.062 to 3.523 ns).

Released levels
---------------

The release build must give the released levels' final databases byte for byte as release 1.2's. Run 47's, in full:

.. list-table::
   :header-rows: 1

   * - Level
     - md5 of final.odb (run 47)
   * - ``vpr``
     - 058a5f0259e0cd0702de64b381b727d1
   * - ``vpr_revb``
     - 1413f72ef14eb709d00deaab6e78184a
   * - ``vpr_revc``
     - 76a756eb1f54e4aade2b934363e161ae

Ahead of the release build, run 60 built the base with this flow at 8 threads: synthesis through the clock tree in the working checkout (with the flow files of commit ab84e37), and global route through the GDS in a clean clone of commit e78f4fa, whose stage inputs are the same files, so make took the earlier stages as unchanged. Every stage database from synthesis to the final database is run 47's byte for byte (final 058a5f0259e0cd0702de64b381b727d1), and ``scripts/compare_gds.py`` finds its GDS the same as run 47's in all 6,892,322 records but the 937 dates. The same clone then built revision B and revision C on that base (``make revc``, 4,300 s and 854 s beside CI and other work): their final databases are run 47's byte for byte (1413f72ef14eb709d00deaab6e78184a and 76a756eb1f54e4aade2b934363e161ae), revision B's stage databases too, and both GDS are the same but for dates (6,920,226 and 6,924,409 records, 937 dates each). It is no release build: it did not start from an empty folder in one clone, and no sign-off ran on it.

Release build
-------------

Run 63, in a fresh clone of commit ef5d3ba at /work/rel7 (beside the locked limits; ``signoff lock`` gave ``LOCK PASS`` first), build/ a link to an empty folder, 8 threads:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--release

Its timeline, from the command's own lines (``signoff run ...: start`` and ``end``), each stage's ``done in`` line and the times its databases were written. The grade's build (``make grade-gds grade-views``) ran beside the base's from the start, 16 threads on 15 cores until 12:08. Other work ran beside it: ``bash .ci/run`` of commit ef5d3ba under ``nice`` (10:38 to 11:17) and run 64's antenna reads under ``nice`` (13:04 to 14:20), so the stage times are longer than alone. Never were two sign-off runs active at once.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Step
     - Time (s)
   * - 10:37:11
     - 10:41:24
     - base: synthesis to the clock tree, seven stages
     - 253
   * - 10:37:12
     - 10:41:22
     - grade: synthesis to the clock tree, seven stages
     - 250
   * - 10:41:24
     - 10:45:14
     - base: global route
     - 230
   * - 10:41:22
     - 10:49:17
     - grade: global route, three repair rounds on the fitted estimate
     - 476
   * - 10:45:14
     - 11:04:14
     - base: detailed route
     - 1,141
   * - 10:49:17
     - 11:08:44
     - grade: detailed route
     - 1,168
   * - 11:04:14
     - 11:49:29
     - base: repair round
     - 2,720
   * - 11:08:44
     - 11:51:59
     - grade: repair round
     - 2,598
   * - 11:51:59
     - 12:03:35
     - grade: ECO stage
     - 695
   * - 12:03:35
     - 12:08:36
     - grade: final database, GDS and views
     - 294
   * - 11:49:29
     - 12:21:17
     - base: ECO stage
     - 1,907
   * - 12:21:17
     - 12:26:28
     - base: final database, GDS and views
     - 305
   * - 12:26:28
     - 12:45:56
     - ``signoff run signoff/vpr.toml --release``: ``SIGNOFF PASS vpr: 30 passed``
     - 1,168
   * - 12:26:28
     - 13:37:14
     - revision B: the pin move and its ECO stage (4,151 s), views (93 s)
     - 4,246
   * - 13:37:14
     - 13:56:02
     - ``signoff run signoff/vpr_revb.toml --release``: ``SIGNOFF PASS vpr_revb: 31 passed``
     - 1,128
   * - 13:37:14
     - 13:54:32
     - revision C: synthesis of the changed RTL (22 s), the metal-only ECO stage (929 s), views (85 s)
     - 1,038
   * - 13:56:02
     - 14:13:07
     - ``signoff run signoff/vpr_revc.toml --release``: ``SIGNOFF PASS vpr_revc: 31 passed``, with the project's checks and the grade's checks beside it
     - 1,025
   * - 14:13:07
     - 14:31:13
     - ``signoff run signoff/vpr_111.toml --release``: ``SIGNOFF PASS vpr_111: 31 passed``
     - 1,086

The command exited 0 at 14:31:13, 14,042 s (3 h 54 min) after it started. The grade's build ended at 12:08, 18 minutes ahead of the base's, so it added no time of its own; the grade's sign-off run after revision C's added 18 minutes to release 1.2's three levels.

Verdicts of the release runs (``--release``, so each one is also the release run of its level):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision B
     - Revision C
     - Grade
   * - verdict
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 31 passed
     - ``SIGNOFF PASS``, 31 passed
     - ``SIGNOFF PASS``, 31 passed
   * - not applicable
     - frozen, rebuilt, levels, faults
     - rebuilt, levels, faults
     - rebuilt, levels, faults
     - rebuilt, levels, faults
   * - setup at slow / hold at fast (ns)
     - +0.310 / +0.039
     - +0.326 / +0.053
     - +0.326 / +0.053
     - +0.336 / +0.044 (9.0-ns ``clk``)
   * - power on the workload, wire length
     - 32.44 mW, 3,210,759 um
     - 32.91 mW, 3,289,469 um
     - 32.91 mW, 3,297,702 um
     - 34.89 mW, 3,243,651 um
   * - static IR drop
     - 0.174% (2.08 mV)
     - 0.184% (2.21 mV)
     - 0.184% (2.21 mV)
     - 0.173% (2.07 mV)
   * - ``frozen``
     -
     - 4 of 4, against the base
     - 8 of 8, against revision B
     - 4 of 4, against the base: ports, pins, pin order, outline
   * - ``record``
     - 16 of 16, against run 48's figures
     - 16 of 16, against run 48's figures
     - 16 of 16, against run 45's figures
     - 17 of 17, against run 56's figures

With ``--release`` on a design of over 10,000 cells the command runs the kit's main DRC rules (590 on the grade) and leaves out its extra ones, and says so in a note. The extra rules passed on the same databases, byte for byte: in runs 42 and 48 (base and revision B), in revision C's development run on run 45, and in the grade's development run on run 56 (862 rules).

Every project check passed beside revision C's sign-off run: the floorplan check on both revisions and its failing case, the GDS, supply and disturbance failing cases, the build, GDS and pin comparisons' failing cases, the early equivalence's failing case, the scan shift simulation of the final base netlist and its crossed-chain case, the four-state, capacity and word-latency runs and their failing cases, the idle-macro and read-back checkers' failing cases, and revision C's register-port run and its failing case. The grade's checks followed: ``make grade-check-floorplan`` (0 failed), ``make compare-pins-grade`` (``PINS MATCH``) and the scan shift of the grade's final netlist (``SCAN SHIFT PASS: 9 chains, 5908 flops, 1478 shift cycles``).

The release build repeats the earlier builds exactly. By md5 against run 47 (the released levels) and run 56 (the grade, whose databases run 59 had repeated):

.. list-table::
   :header-rows: 1

   * - Level
     - Databases compared
     - md5 of final.odb
     - Result
   * - base
     - floorplan to final, 11 stages, against run 47
     - 058a5f0259e0cd0702de64b381b727d1
     - all the same
   * - revision B
     - ECO route to final, 4 stages, against run 47
     - 1413f72ef14eb709d00deaab6e78184a
     - all the same
   * - revision C
     - revision C's route and final, against run 47
     - 76a756eb1f54e4aade2b934363e161ae
     - all the same
   * - grade
     - floorplan to final, 11 stages, against run 56
     - 94717e15eed22b4b3493ff4182b25b54
     - all the same

``make compare-builds SECOND_BUILD=`` run 47's build gives ``BUILDS MATCH`` at the base and revision B (0 cells and 0 wires apart, every stage). ``make compare-gds SECOND_BUILD=`` run 47's build finds the three released GDS files equal in every record but the dates of their 937 library and cell records (6,892,322, 6,920,226 and 6,924,409 records), and with ``GDS_LEVELS=vpr_111`` against run 56's build the grade's GDS the same (6,918,847 records, 937 dates left out). The released levels' hand-off views are run 47's files byte for byte but for the SPEF date lines. The grade's LEF abstract, netlists, constraints and SPEF (but for the date lines) are run 56's byte for byte, and its typical Liberty model too; its slow and fast models hold the same arcs and values, but list the two setup arcs of ``rrst_n`` (from ``rclk`` and from ``clk``) in the other order, so ``write_timing_model`` does not fix the order of a pin's arcs from one session to the next.

Excerpts of run 63's output (the command's last lines, and the summary lines of ``make compare-builds`` and ``make compare-gds``):

.. code-block:: text

   signoff run signoff/vpr_111.toml: end 14:31:13, SIGNOFF PASS vpr_111: 31 passed; not applicable: rebuilt, levels, faults
   vpr: SIGNOFF PASS vpr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   vpr_revb: SIGNOFF PASS vpr_revb: 31 passed; not applicable: rebuilt, levels, faults
   vpr_revc: SIGNOFF PASS vpr_revc: 31 passed; not applicable: rebuilt, levels, faults
   vpr_111: SIGNOFF PASS vpr_111: 31 passed; not applicable: rebuilt, levels, faults

   vpr:      base layers: 239746 instances, 0 differ; wires: 42091 nets, 0 differ (42055 and 42055 routed)
             first differing stage: none; BUILDS MATCH
   vpr_revb: base layers: 239804 instances, 0 differ; wires: 42560 nets, 0 differ (42524 and 42524 routed)
             first differing stage: none; BUILDS MATCH

   vpr:      records: 6892322 compared, 937 dated records with their dates left out, 0 differ; GDS MATCH
   vpr_revb: records: 6920226 compared, 937 dated records with their dates left out, 0 differ; GDS MATCH
   vpr_revc: records: 6924409 compared, 937 dated records with their dates left out, 0 differ; GDS MATCH
   vpr_111:  records: 6918847 compared, 937 dated records with their dates left out, 0 differ; GDS MATCH

Peak memory per job, from ``scripts/peak_memory.py`` (build/signoff/peak_memory.txt, sampled every 5 s). The base and the grade run the same stage scripts, and their jobs are told apart by the time each started against the times their databases were written:

.. list-table::
   :header-rows: 1

   * - Job
     - Base (GB)
     - Grade (GB)
   * - synthesis, floorplan, power grid, placement, scan, clock tree
     - at most 0.71
     - at most 0.70
   * - global route
     - 1.29
     - 1.28
   * - detailed route
     - 4.12
     - 4.28
   * - repair round
     - 8.05
     - 6.75
   * - ECO stage
     - 6.63
     - 5.24
   * - final database, GDS, views
     - at most 2.35
     - at most 2.33
   * - ``signoff run --release``
     - 20.40
     - 21.45

Revision B's pin move and ECO stage peaked at 6.39 GB and its repair at 5.63 GB, revision C's ECO stage at 3.95 GB, and the sign-off runs of revision B and C at 21.19 and 21.55 GB. The project checks peaked at 3.05 GB (a Verilator build). The largest flow jobs active together were the base's sign-off run and revision B's ECO stage, 26.8 GB by their peaks, of the machine's 47 GB. Without the extra DRC rules a sign-off run needs about 21 GB, against 25.85 GB for the grade's development run with them.

CI: ``bash .ci/run`` passed, 20 of 20 steps, in a clean clone of commit ef5d3ba under ``env -i`` with only PATH and an empty HOME, in 2,342 s, run under ``nice`` beside the release build's first hour.

Antenna probe
-------------

Run 64 read the final GDS of the four levels from run 63 with a stricter copy of the kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc). The kit's deck counts a net's diode or driver diffusion at every metal level once the finished net reaches it, so a gate whose driver is joined only through a higher metal is taken as protected while the lower metals are etched. The copy counts a diode at a level only if the metals up to that level join it, and otherwise checks the cumulative ratio against the unprotected limit (Ant.b, 200). It is made at run time from the kit's file:

.. code-block:: sh

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=final.gds -rd topcell=vpr -rd report=antenna.lyrdb

Each run took 20 to 25 minutes and 4.4 GB. Findings, by gate (each gate is two poly shapes, and is reported at every level from the first one over the limit up):

.. list-table::
   :header-rows: 1

   * - Level
     - Gate (um), inside
     - Worst cumulative ratio
     - Per layer: Metal2, Metal3, Metal4 (ratio)
   * - base, revision B, revision C
     - (509.7, 1498 to 1500), ``u_node_mem0``
     - 215.2 from Metal4 on (210.1 at Metal3)
     - 64.5, 144.6, 5.2
   * - grade
     - (532.6, 1498 to 1500), ``u_node_mem0``
     - 244.5 from Metal4 on (240.9 at Metal3)
     - 72.2, 167.8, 3.6
   * - grade
     - (2794.7, 1117 to 1119), ``u_score_mem``
     - 234.4 from Metal4 on
     - 80.6, 24.7, 128.3

All three gates lie inside SRAM macros, 45 to 48 um from their pin edge, with a gate area of 0.20 um², the macro input pins' ANTENNAGATEAREA (0.20085 um²), so each is the input gate of one macro pin and the metal counted is mostly the block's own route to it. On the grade, the gate in ``u_node_mem0`` stands within 0.4 um of the x of the pin ``A_ADDR[5]``, whose net in the final DEF (net17097: 2.5 um of Metal2, 168.1 um of Metal3, then Metal5 to its driver) fits the ratios read, and run 65 below confirms it. The gate in ``u_score_mem`` stands 0.04 um from the x of ``B_ADDR[2]``, but a diode on that net, and then on ``B_ADDR[4]``, the best fit by wire length, left it as it was, so its net is not known. The base's gate was matched by wire length alone: the nearest fit is ``A_ADDR[7]`` of ``u_node_mem0`` (net14611), not tried. Matching by position and length is therefore no more than a guess; the nets were not traced in the GDS. The flow's antenna check (OpenROAD's, with the technology LEF's cumulative ratio of 200) and sign-off's antenna check passed every level, as the kit's deck does. The deck on the two macros' own GDS wrote no report file, so the macros alone were not judged. The released levels' gate is 7.6% over the limit and the grade's 17% and 22%.

Nothing in the release was changed: a diode on those nets changes the grade's databases and the released levels, which this release keeps.

Run 65 tried the repair on copies of the grade's final database, outside the flow, with ``scripts/antenna_diode_trial.tcl``: an ``sg13g2_antennanp`` beside each named macro input, placed one row outside the macro's pin edge and legalised with every other cell held, the fill taken out and put back, and only the diodes' nets routed again, by the flow's own edit procedures (flow/edit.tcl). Each edit then went through ``flow/stream_gds.py`` and the stricter reading above, at 8 threads beside no other flow job:

.. list-table::
   :header-rows: 1

   * - Diodes on
     - Edit
     - Router markers, flow's antenna check
     - Stricter reading
   * - ``u_node_mem0/A_ADDR[5]`` (net17097), ``u_score_mem/B_ADDR[2]`` (net15671)
     - 305 s; diodes at (533.28, 1549.80) and (2795.52, 1054.62)
     - 0; 0 nets
     - 8 items: the ``u_node_mem0`` gate is gone, the ``u_score_mem`` gate stays at 234.4
   * - ``u_node_mem0/A_ADDR[5]``, ``u_score_mem/B_ADDR[4]`` (net15302)
     - 488 s; diodes at (533.28, 1549.80) and (2815.20, 1054.62)
     - 0; 0 nets
     - 8 items: the same ``u_score_mem`` gate at 234.4

The committed script, run again on a third copy with the second pair, wrote the same database byte for byte (md5 476f53a3230e4d433097c834fc105ef3) and the same DEF, in 523 s; without pairs in DIODE_PINS it stops with an error. So one diode clears a gate once its net is known: the ``u_node_mem0`` gate went from 244.5 to no item. The ``u_score_mem`` gate needs its net traced in the GDS (for instance by KLayout's netlist extraction of the metals up to Metal4 around it) before a diode can be placed. The edits were not timed, and no sign-off ran on them.
