Runs
====

Every run below is the full block, flat. Runs 1 to 9 come from ``make place`` at 6 threads, with timing from the placement estimate (no clock tree, ideal clocks) and a global-routing overflow from a trial ``global_route`` with a flat 0.3 layer adjustment. Runs 10 on come from the later stages at 8 threads: timing after the clock tree is from the placement estimate with propagated clocks, after global route from the global routes, and after detailed route from extraction with the kit's rules scaled 12% for each corner. Setup is at the slow corner and hold at the slow and fast corners. A run is made on the working tree over the last commit at the time, which the records note where it matters. The DRC count is the detailed router's markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold, slow / fast (ns)
     - GR overflow
     - DRC
     - Cell area (um²), utilization
   * - 1
     - 43d9644
     - place
     - −1.988
     - −26.655
     - −0.666 / −0.280
     - not run
     - not routed
     - 685,843, 56.2%
   * - 2
     - 43d9644
     - global place (legalization failed)
     - 
     - 
     - 
     - not run
     - not routed
     - 
   * - 3
     - 43d9644
     - place
     - −0.483
     - −1.823
     - −0.674 / −0.282
     - not run
     - not routed
     - 685,130, 56.2%
   * - 4
     - 43d9644
     - place
     - −1.027
     - −2.337
     - −0.611 / −0.265
     - not run
     - not routed
     - not recorded
   * - 5
     - 43d9644
     - place
     - −0.499
     - −1.065
     - −0.625 / −0.266
     - stopped (GRT-0228)
     - not routed
     - 661,971, 55.9%
   * - 6
     - 81a2268
     - place
     - −2.254
     - −16.712
     - −0.636 / −0.273
     - stopped (GRT-0228)
     - not routed
     - not recorded
   * - 7
     - 81a2268
     - place
     - −1.360
     - −11.471
     - −0.610 / −0.263
     - 2
     - not routed
     - not recorded
   * - 8
     - 81a2268
     - place
     - +0.275
     - 0.000
     - −0.675 / −0.282
     - 0
     - not routed
     - 660,304, 55.8%
   * - 9
     - 08d3a7e
     - place
     - +0.360
     - 0.000
     - −0.670 / −0.281
     - 0
     - not routed
     - 649,103, 55.7%
   * - 10
     - 2b127f5 + working tree
     - clock tree (before scan)
     - +0.123
     - 0.000
     - +0.051 / +0.042
     - not run
     - not routed
     - not recorded
   * - 11
     - a9d05a7
     - clock tree
     - +0.335
     - 0.000
     - +0.053 / +0.040
     - not run
     - not routed
     - 755,861, 57.4%
   * - 12
     - a9d05a7
     - global route, signals to Metal5 (3 passes)
     - 
     - 
     - 
     - 17,292
     - not routed
     - 
   * - 13
     - a9d05a7
     - global route, TopMetal1 at 0.15 (stopped)
     - 
     - 
     - 
     - 499 after 3 passes
     - not routed
     - 
   * - 14
     - a9d05a7
     - global route, no reserve on Metal5 and TopMetal1 (stopped)
     - 
     - 
     - 
     - 26 after 3 passes
     - not routed
     - 
   * - 15
     - a9d05a7
     - global route, detailed route stopped after 9 passes
     - +0.057
     - 0.000
     - +0.066 / −0.071
     - 0
     - 2,702 (pass 9)
     - not recorded
   * - 16
     - c5be9f9 + working tree
     - detailed route, 6 passes, then the repair round and sign-off
     - −0.388 (sign-off; −0.786 own extraction)
     - −0.504 (sign-off)
     - −0.171 / −0.196 (sign-off)
     - 0
     - 810
     - see first_signoff.rst
   * - 18
     - 2a9c8c3
     - revision B on run 16, sign-off
     - −0.433 (sign-off)
     - −0.604 (sign-off)
     - met / −0.030 (sign-off)
     - not reported
     - 2,374
     - 1.93% of instances changed, see revision_b.rst
   * - 17
     - c5be9f9 + working tree
     - global route, Metal5 reserve 0.3 over the macros (dropped)
     - −1.108
     - −3.881
     - −0.054 / −0.155
     - 0
     - not routed
     - 
   * - 19
     - bbb3902 + working tree
     - new floorplan (node and leaf slices paired), global route stopped with overflow
     - not reported
     - 
     - 
     - 9
     - not routed
     - 
   * - 20
     - bbb3902 + working tree
     - rows aligned to the routing cells, global route stopped with overflow
     - not reported
     - 
     - 
     - 28
     - not routed
     - 
   * - 21
     - bbb3902 + working tree
     - Metal5 closed over the macros, global route stopped with overflow
     - not reported
     - 
     - 
     - 47
     - not routed
     - 
   * - 22
     - bbb3902 + working tree
     - feature channels 128 um, detailed route with no pass limit, repair round, sign-off
     - +0.158 (global route); −0.250 (repair round, own extraction)
     - −0.408 (repair round)
     - +0.151 / +0.031 (repair round)
     - 0
     - 0 (detailed route and repair round)
     - 751,842, 58.4% (final, fill and macros aside)
   * - 23
     - ddf87b1
     - repair round with antenna and slew passes, sign-off of the base; revision B on it and its sign-off
     - +0.611 (sign-off); revision B +0.627
     - 0.000
     - +0.010 fast (sign-off); revision B +0.007
     - 0
     - 0 (DRC and LVS pass, both revisions)
     - 756,050; revision B 763,360 (sign-off)
   * - 24
     - 8257560
     - ECO stage on run 23's repair round (16 buffers, 2 diodes), final, GDS, views, sign-off of the base; revision B on it and its sign-off
     - +0.618 (sign-off); revision B +0.616
     - 0.000
     - +0.015 fast (sign-off); revision B +0.007
     - 0
     - 0 (DRC and LVS pass, both revisions); SIGNOFF PASS on both
     - 756,383; revision B 763,694 (sign-off)
   * - 25
     - d14ac78
     - ``make signoff`` in a fresh clone (first release attempt); from the scan stage on it differs from run 24 (runs/release_1.0.rst); stopped in the repair round
     - −1.573 (global route); −0.793 (repair round, after its second reroute)
     - −8.113 (global route); −3.859
     - −0.838 / −0.818 (global route); +0.145 / +0.019 (repair round)
     - 0
     - 0 (detailed route)
     - 752,786 (global route)
   * - 26
     - fc04f18
     - release 1.0 build: ``make signoff`` in a fresh clone, both revisions to GDS and views, sign-off of both (runs/release_1.0.rst)
     - −0.881 (global route); +0.022 (repair round); +0.317 (sign-off); revision B +0.326
     - −3.827 (global route); 0.000 from the repair round on
     - +0.057 fast (sign-off); revision B +0.070
     - 0
     - 0 (DRC and LVS pass, both revisions)
     - 757,773; revision B 763,572 (sign-off)
   * - 27
     - fc04f18 + working tree
     - run 25's repair round again, in a folder of its own, with setup repaired in every pass that reads a miss
     - −0.781, −0.323, −0.163 after the three reroutes
     - −0.309 (after the third reroute)
     - +0.146 / +0.020 (after the third reroute)
     - 
     - 0
     - 
   * - 28
     - d9d8987 (release 1.0)
     - release build: ``make signoff`` on the release commit from an empty build/, both revisions to GDS and views, sign-off of both, then ``--release`` on both (runs/release_1.0.rst); repeats run 26 in every recorded figure
     - −0.881 (global route); +0.022 (repair round); +0.317 (sign-off); revision B +0.326
     - −3.827 (global route); 0.000 from the repair round on
     - +0.057 fast (sign-off); revision B +0.070
     - 0
     - 0 (DRC and LVS pass, both revisions); SIGNOFF PASS on both, also with ``--release``
     - 757,773; revision B 763,572 (sign-off)
   * - 29
     - e7dbde0
     - the repair round with setup repaired in every pass, on run 28's detailed route (byte-identical databases through detailed route, built beside it); stopped at the end of the round on one antenna net (a sink at 200.65 against 200 after the third reroute). A 10% ratio margin on the round's diode repair, tried next, gave the same passes and the same net, and was not kept
     - −0.333 (before repair); −0.001, +0.268, +0.262 after the three reroutes
     - 0.000 from the second reroute on
     - +0.137 / +0.023 (after the third reroute)
     - 0
     - 0
     - 
   * - 30
     - 9ee22b1
     - as run 29, with the antenna net left to the ECO stage: repair round, ECO stage, final, GDS and views of both revisions, sign-off of both (``record`` failed on the better setup), then ``--record`` on both
     - +0.262 (repair round); +0.288 (ECO stage); +0.594 (sign-off); revision B +0.597
     - 0.000 from the repair round on
     - +0.057 fast (sign-off); revision B +0.070
     - 0
     - 0 (DRC and LVS pass, both revisions); SIGNOFF PASS on both with ``--record``
     - 757,786; revision B 763,514 (sign-off)
   * - 31
     - c194ec2 + working tree
     - trial: the placement's electrical repair with a maximum wire length of 400 um (``repair_design -max_wire_length 400``), from run 30's global placement; 1,997 buffers in 1,443 nets, and the first global route overflowed (1,404 in all, 702 on Metal5, 4.21 m of wire against 3.89 m in run 28), so the stage stopped; not kept
     - +1.154 (placement); +1.021 (clock tree)
     - 0.000 (placement)
     - +0.150 / +0.047 (clock tree)
     - 1,404
     - not routed
     - 
   * - 32
     - c194ec2 + working tree
     - trial: the global-route stage's electrical repair with a maximum wire length of 400 um, from run 30's clock tree; 2,764 buffers in 1,532 nets, and the stage had not ended 40 minutes in (run 28's whole stage took 204 s), so it was stopped; not kept
     - 
     - 
     - 
     - not finished
     - not routed
     - 
   * - 33
     - 2802ba6 + working tree
     - trial: the global-route stage's electrical repair with a slew margin of 50% in place of 10%, from run 30's clock tree, once as is and once with the clock nets and their buffers held (the same result); 495 buffers in 400 nets. Setup at global route rose from −0.881 to +0.518 ns, but hold fell to −0.709 ns at fast: a leaf clock buffer of the node slices (``clkbuf_leaf_10_clk_regs``, 0.05 pF of load) took 1.23 ns, so its input net's slew had grown. Not traced further and not kept
     - +0.518 (global route)
     - 0.000 (global route)
     - −0.685 / −0.709 (global route)
     - 0
     - not routed
     - 
   * - 34
     - 716fd2f + working tree
     - global route: row registers moved beside their XOR gates, a buffer at every read-data pin, one incremental repair round; the repair saw +0.263 ns and the rerouted nets read −0.994 ns; the largest slice net is a scan hop (0.214 pF)
     - −0.994 (global route)
     - −1.763 (global route)
     - +0.029 / −0.111 (global route)
     - 0
     - not routed
     - 
   * - 35
     - 5604908 + working tree
     - trial: run 34 with buffers on 98 scan hops over 100 um; the incremental repair round was still routing after 20 minutes and was stopped, and the same repair routed afresh overflowed on a gated clock net at the column gap of channel B; not kept as is
     - −5.353 (first global route)
     - 
     - 
     - 10
     - not routed
     - 
   * - 36
     - 911bd23 (flow)
     - global route: run 35 with the spare cells and three repair rounds, each routed afresh (−2.021, −0.293, +0.243 ns); 110 scan hops buffered; largest slice net 0.035 pF
     - +0.241 (global route)
     - 0.000 (global route)
     - +0.149 / −0.023 (global route)
     - 0
     - not routed
     - 
   * - 37
     - 911bd23 (flow)
     - probe: run 36 at 4 threads through global route; the same placement and clock tree, a different route (rounds −2.232, −0.062, +0.271 ns); not recorded, not a release
     - +0.271 (global route)
     - 0.000 (global route)
     - +0.029 / −0.147 (global route)
     - 0
     - not routed
     - 
   * - 38
     - 911bd23
     - ``make signoff`` from an empty build/ beside the locked limits, base to GDS and views: global route as run 36, the repair round from −2.004 to +0.242 ns, the ECO stage to +0.189 ns (flow, kit Liberty); sign-off on the base failed ``parasitics`` on one net (``tie_sg13g2_tielo_net_106``, two macro BIST pins left out of its extracted network, routing and LVS clean) and ``record`` on the wire length (3.217 m against 3.142 m), every other check passed, setup +0.533 ns and hold +0.053 ns; revision B was stopped in its ECO stage once the fix was committed
     - +0.533 (sign-off)
     - 0.000
     - +0.053 (sign-off, fast)
     - 0
     - 0
     - 771,660 (sign-off)
   * - 39
     - 861728e
     - ``make signoff`` from an empty build/ beside the locked limits, both revisions: global route as run 37 (+0.271 ns), the repair round from −1.828 to +0.100 ns, the ECO stage to +0.096 ns (flow, kit Liberty) with no partly extracted net; every project check passed, and the command's own sign-off runs were ended by the kernel when the machine ran out of memory; sign-off runs by hand on the same build (runs/release_1.1.rst): ``--release`` passed on the base and, once its slack was recorded, on revision B; revision B disturbed 608 of 41,845 instances (1.45%)
     - +0.407 (sign-off)
     - 0.000
     - +0.036 (sign-off, fast)
     - 0
     - 0
     - 773,383 (sign-off)
   * - 40
     - f69df53 (flow of 861728e)
     - ``make signoff`` from an empty build/ beside the locked limits, both revisions: every stage through scan identical to run 39, the clock tree four mirrored cells apart, global route as runs 36 and 38 (+0.241 ns), the repair round from −2.004 to +0.242 ns, the ECO stage to +0.189 ns (flow, kit Liberty); every project check passed; the command's base run gave ``SIGNOFF PASS`` (30 passed), and its revision B run, beside it, was ended by the kernel for memory and run again alone: ``SIGNOFF PASS`` (31 passed, the extra DRC rules included); ``--release`` passed on both against run 39's record; revision B disturbed 516 of 41,721 instances (1.24%), clock-tree differences 0 (runs/release_1.1.rst)
     - +0.533 (sign-off)
     - 0.000
     - +0.054 (sign-off, fast)
     - 0
     - 0
     - 771,664 (sign-off)
   * - 41
     - 381e229 + cts.tcl without its last ``optimize_mirroring``
     - probe: the clock-tree stage four times from run 40's scan database at 8 threads, one database each time (the committed stage gave run 39's and run 40's by turns), and global route twice from it, one database each time: one repair round, +0.530 ns, no overflow (runs/repeatable_build.rst); not routed, not a release
     - +0.530 (global route)
     - 0.000 (global route)
     - −0.095 (global route, fast)
     - 0
     - not routed
     - 

   * - 42
     - 70c92c8
     - ``make signoff`` from an empty build/ beside the locked limits at 8 threads, base and revision B, with run 43 beside it: the clock tree and global route as run 41 (+0.530 ns, one round), detailed route −1.994 ns, the repair round to +0.004 ns and the ECO stage to +0.013 ns (flow, kit Liberty); every project check passed; the command's own runs, one after the other: ``SIGNOFF PASS vpr`` (30 passed) and ``SIGNOFF PASS vpr_revb`` (31 passed), extra DRC rules included; revision B disturbed 502 of 41,777 instances (1.20%), clock-tree differences 0; 4 h 05 min in all (runs/release_1.2.rst)
     - +0.310 (sign-off), revision B +0.326
     - 0.000
     - +0.039 (sign-off, fast), revision B +0.053
     - 0
     - 0
     - 772,689 (sign-off)
   * - 43
     - 70c92c8
     - second build beside run 42, ``make revb`` from another empty build/ at 8 threads: every stage database through revision B's final one the same as run 42's, byte for byte; ``scripts/compare_builds.tcl``: 0 cells and 0 wires apart at both levels (runs/release_1.2.rst)
     - +0.013 (flow), revision B +0.071 (flow)
     - 0.000
     - +0.020 (flow, fast), revision B +0.040
     - 0
     - 0
     - as run 42
   * - 44
     - 17a9bea (working tree)
     - revision C's ECO stage on run 40's revision B, six routing tries against the cumulative antenna rule (2, 4, not run, 3, stopped, 0 antenna nets); the last: 15 spares rewired, 39 nets rerouted and no other wire, 0 cells added, removed, resized or moved; sign-off ``--only`` function checks and ``--only frozen,equiv,rtl,structure,antenna,routing,slack,electrical,parasitics`` passed (runs/release_1.2.rst, Revision C)
     - +0.529 (sign-off)
     - 0.000
     - +0.063 (sign-off, fast)
     - 0
     - 0
     - as run 40's revision B
   * - 45
     - f4e74c6 on run 43
     - revision C's development build, ``make revc revc-views`` on run 43's revision B: stage 917 s, 15 spares rewired, 39 nets changed and rerouted, base layers 0 differ, clock-tree differences 0, early equivalence 6 of 6, flow timing equal to revision B's; ``signoff run signoff/vpr_revc.toml --record``: ``SIGNOFF PASS vpr_revc`` (30 passed, frozen 8 of 8, extra DRC rules included), revision C's figures recorded (runs/release_1.2.rst, Revision C)
     - +0.326 (sign-off)
     - 0.000
     - +0.053 (sign-off, fast)
     - 0
     - 0
     - 780,107 (sign-off)
   * - 46
     - 9c32822 on run 42
     - revision C built a second time, ``make revc`` on run 42's revision B: 754 s, final database byte for byte run 45's, 0 cells and 0 wires apart (runs/release_1.2.rst)
     - as run 45
     - 0.000
     - as run 45
     - 0
     - 0
     - as run 45
   * - 47
     - 81213f1
     - release build: ``make signoff SIGNOFF_FLAGS=--release`` from an empty build/ beside the locked limits at 8 threads, the base, revision B and revision C, each level's sign-off run beside the next level's build: every stage database the same as runs 42 and 43 (base, revision B) and runs 45 and 46 (revision C), byte for byte, GDS the same but for dates; every project check passed; ``SIGNOFF PASS vpr`` (30 passed), ``SIGNOFF PASS vpr_revb`` (31) and ``SIGNOFF PASS vpr_revc`` (31, frozen 8 of 8), the release runs of all three; 3 h 34 min in all (runs/release_1.2.rst, Release build)
     - +0.310 (sign-off), revision B and C +0.326
     - 0.000
     - +0.039 (sign-off, fast), revision B and C +0.053
     - 0
     - 0
     - 772,689 (sign-off), revision B and C 780,107
   * - 48
     - 9c32822 on run 42
     - ``signoff run signoff/vpr.toml --record`` and then ``signoff run signoff/vpr_revb.toml --record`` on run 42's build, one after the other, beside the release build's flow stages (run 47) and before its first sign-off run: ``SIGNOFF PASS vpr`` (29 passed, record not applicable) from 00:34 to 01:13 and ``SIGNOFF PASS vpr_revb`` (30 passed, frozen 4 of 4) from 01:13 to 01:49, with run 42's own figures; the base's and revision B's rows of ``signoff.csv`` now hold release 1.2's figures in place of run 39's (runs/release_1.2.rst, Record)
     - +0.310 (sign-off), revision B +0.326
     - 0.000
     - +0.039 (sign-off, fast), revision B +0.053
     - 0
     - 0
     - 772,689 (sign-off), revision B 780,107
   * - 49
     - 351956f, Metal5 estimate changed (scratch copy)
     - the read-back analysis with Metal5 at 2.2e-4 pF/um in the global-route estimate (2.6 times the flow's): −2.361 ns at global route against −1.994 ns routed on run 42's databases; the global-route stage from run 42's ``cts.odb`` at 4 threads: −2.199, −0.750 and −0.481 ns after its three repair rounds, antenna repair unfinished after 25 minutes, stopped (runs/release_1.2.rst, Read-back paths)
     - −0.481 (global route, estimate)
     - not read
     - not read
     - 0
     - not run
     - not read
   * - 50
     - 1e58f04 + working tree (7b8b839), ``vpr_111``
     - the 9.0-ns grade with the base's steps, from synthesis, ``make grade-global_route``: +0.411 ns after the tree; global route −2.586 ns first, −1.869 and −3.132 ns after two repair rounds, 1,359 hold misses and overflow in the third (stopped) (runs/release_1.3.rst, Grade builds)
     - −3.132 (global route, estimate)
     - not read
     - +0.142 / +0.051 (after the tree)
     - overflow in the third round
     - not routed
     - not read
   * - 51
     - 7b8b839, on run 47's databases
     - first measurement: run 47's databases after the tree, after global route and final, timed at 9.0 ns endpoint by endpoint and listed by path class (``scripts/grade_measure.tcl``): only the popcount (−0.987 ns) and the read-back as one period (−0.831 ns) miss at final (runs/release_1.3.rst, First measurement)
     - −0.987 (final, 9.0 ns)
     - −17.567
     - +0.141 / +0.020
     - 0
     - 0
     - as run 47
   * - 52
     - 7b8b839 + working tree, ``vpr_111``
     - run 50 with each slice's partial register moved beside its popcount after global placement: global route −1.349 ns first, −1.062, −1.097 and −0.003 ns after the three rounds, on the base's table; with the fitted table the same database reads −0.946 ns on the fold into the leaf best-value gate enable
     - −0.003 (global route, base table)
     - −0.003
     - +0.128 / +0.032
     - 0
     - not routed
     - not read
   * - 53
     - 7b8b839 + working tree, on run 47's databases
     - calibration of every routing layer's estimate against an extraction of the same placement (``scripts/calibrate_layers.tcl``, grade/layer_rc.tcl): run 47 at 9.0 ns reads −2.095 ns at global route against −2.051 ns routed (base table −0.470 ns) (runs/release_1.3.rst, Global-route estimate)
     - −2.095 (global route, fit)
     - −25.746
     - not read / −0.082
     - 0
     - 0
     - as run 47
   * - 54
     - 7b8b839 + working tree, ``vpr_111``, scratch folder
     - run 52 with the fitted table in every stage, the clock tree's too: +0.276 ns after the tree; global route −1.800 ns first, −1.198, −1.176 and −1.725 ns after the three rounds; ``clk`` arrivals up to 5.35 ns at global route, a delay buffer driving 0.95 pF across the node rows
     - −1.725 (global route, fit)
     - −29.016
     - +0.130 / −0.259
     - 0
     - not routed
     - not read
   * - 55
     - dbe3f24 + working tree, ``vpr_111``, scratch folders
     - the clock-tree stage with the tree builder's options from run 52's and run 54's stitched databases: ``-balance_levels`` (obsolete), ``-sink_clustering_levels 3``, ``-delay_buffer_derate 1.0`` and ``-obstruction_aware`` built the same tree; ``-macro_clustering_size 8 -macro_clustering_max_diameter 60`` spread ``clk`` over 0.92 ns at a first global route (−1.570 ns)
     - −1.570 (first global route, fit)
     - not read
     - not read
     - 0
     - not routed
     - not read
   * - 56
     - ab84e37, ``vpr_111``
     - development build of the grade: run 52 with the fitted table from global route on and the base's table for the tree, global route −1.813 ns first, −1.970, −0.033 and +0.125 ns after the three rounds, no overflow; ``make grade-views``: +0.072 ns routed before repair, +0.069 ns after the repair round and the ECO stage; ``signoff run signoff/vpr_111.toml --record``: ``SIGNOFF PASS vpr_111`` (30 passed, frozen 4 of 4, DRC with the extra rules) in 43 min, 25.85 GB at peak (runs/release_1.3.rst, Grade builds and Development build)
     - +0.336 (sign-off)
     - 0.000
     - +0.138 / +0.044 (sign-off)
     - 0
     - 0
     - 779,682 (sign-off), 58.9% (sign-off's figure)
   * - 57
     - ab84e37 + a clock step in a scratch settings file, ``vpr_111``
     - a clock balance step in the clock-tree stage (16 flops on trunk nets buffered, 21 late leaf nets and gated branches fed from earlier tree nets): ``clk`` spread 0.288 ns at slow after the tree (run 56: 0.481 ns), setup +0.394 ns; at global route +0.063 ns after the three rounds at 4 threads, and the spread read by global route 0.704 ns (run 56: 0.695 ns); not kept (runs/release_1.3.rst, Clock)
     - +0.063 (global route, fit)
     - 0.000
     - +0.115 / −0.030 (global route)
     - 0
     - not routed
     - not read
   * - 58
     - ab84e37 + the same step on the global-route estimate, ``vpr_111``, scratch folder
     - the balance step after the first global route, on run 56's tree: 17 gated branches moved 0.23 to 0.75 ns earlier, first-pass setup −1.813 to −2.173 ns and hold −0.269 ns at fast, since the late row clocks carried the macro reads' margin; the stage then stopped on EST-0104 in its repair; not kept (runs/release_1.3.rst, Clock)
     - −2.173 (global route, fit)
     - −27.366
     - −0.322 / −0.269
     - 0
     - not routed
     - not read
   * - 59
     - e7b7d81, ``vpr_111``
     - run 56's stages from synthesis through global route again in an empty folder (``make grade-global_route GRADE_DIR=...``), with each job's peak memory sampled: every database the same as run 56's, byte for byte; peak memory 0.60 GB (global placement), 0.71 GB (clock tree), 1.29 GB (global route); then at c702e23, whose grade stage inputs include grade/layer_rc.tcl, ``make grade-route`` in the same folder ran every stage again through detailed routing: every database again run 56's, ``route.odb`` included
     - +0.125 (global route, fit)
     - 0.000
     - +0.113 / −0.022 (global route)
     - 0
     - not routed
     - as run 56
   * - 60
     - ab84e37 and e78f4fa (the same flow files), ``vpr``
     - the base built with release 1.3's flow at 8 threads, synthesis to the clock tree in the working checkout and the rest in a clean clone of e78f4fa, then revision B and revision C on it (``make revc``): every stage database and the three final databases the same as run 47's, byte for byte, and the three GDS the same but for dates (runs/release_1.3.rst, Released levels)
     - as run 47
     - as run 47
     - as run 47
     - 0
     - 0
     - as run 47
   * - 61
     - 83bbfbb + a step in a scratch settings file, ``vpr_111``, scratch folder
     - a third balance step after the first global route, on run 56's tree: each late slice's row gate and its macro's clock tap moved earlier together, so that the reads keep their margin (six slices by 0.56 to 0.79 ns, four feature gates by 0.11 to 0.27 ns); first-pass setup −1.813 to −2.080 ns, hold −0.574 ns at fast; the stage then stopped on EST-0104 as in run 58; not kept (runs/release_1.3.rst, Clock)
     - −2.080 (global route, fit, first pass)
     - not read
     - −0.933 / −0.574
     - 0
     - not routed
     - not read
   * - 62
     - cc10abf, on run 56's databases
     - the calibration again on the grade's own placement (run 56's global-route and routed databases, 7,030 nets fitted), outside the flow: capacitance within 6% of run 47's fit on every layer but TopMetal1 (0.109 against 0.126 fF/um); 28 of the 30 worst routed endpoints within 0.3 ns at global route; not adopted (runs/release_1.3.rst, Global-route estimate)
     - +0.094 (global route, refit), +0.072 routed
     - 0.000
     - not read / −0.022
     - 0
     - 0
     - as run 56
   * - 63
     - ef5d3ba
     - release build of release 1.3: ``make signoff SIGNOFF_FLAGS=--release`` from an empty build/ beside the locked limits at 8 threads, the four levels, the grade's build beside the base's: every stage database the same as run 47's (base, revision B, revision C) and run 56's (grade), byte for byte, GDS the same but for dates; every project check and the grade's floorplan, pin and scan checks passed; ``SIGNOFF PASS vpr`` (30 passed), ``vpr_revb`` (31), ``vpr_revc`` (31) and ``vpr_111`` (31, record 17 of 17), the release runs of all four; 3 h 54 min in all; sign-off runs 20.4 to 21.6 GB (runs/release_1.3.rst, Release build)
     - +0.310 (sign-off), revision B and C +0.326, grade +0.336 at 9.0 ns
     - 0.000
     - +0.039 (sign-off, fast), revision B and C +0.053, grade +0.044
     - 0
     - 0
     - 772,689 (sign-off), revision B and C 780,107, grade 779,682
   * - 64
     - ef5d3ba, on run 63's GDS
     - a stricter reading of the kit's antenna deck (a diode or driver counted at a metal level only once the metals up to it join it), outside the flow, on the four final GDS files: one SRAM input gate over the cumulative limit of 200 on the base, revision B and revision C (215.2, ``u_node_mem0``) and two on the grade (244.5 in ``u_node_mem0``, 234.4 in ``u_score_mem``); sign-off's and the flow's antenna checks pass them; not repaired (runs/release_1.3.rst, Antenna probe)
     - as run 63
     - as run 63
     - as run 63
     - as run 63
     - as run 63
     - as run 63
   * - 65
     - e108a8b + scripts/antenna_diode_trial.tcl, on run 63's grade database
     - trial repair outside the flow: a diode beside a macro input on a copy of the grade's final database, the flow's edit procedures, only the diode's nets rerouted: 0 router markers; the stricter reading loses the ``u_node_mem0`` gate (diode on ``A_ADDR[5]``) but keeps the ``u_score_mem`` gate at 234.4 with a diode on ``B_ADDR[2]`` and then on ``B_ADDR[4]``, whose nets were guesses; not timed, not adopted (runs/release_1.3.rst, Antenna probe)
     - not timed
     - not timed
     - not timed
     - not run
     - 0
     - as run 63 and two diodes
   * - 66
     - 9a86a3e, on run 63's final databases
     - ``scripts/macro_input_routes.tcl``: run 64's three gates traced by their metal per level (base ``u_node_mem0/A_ADDR[7]``, grade ``u_node_mem0/A_ADDR[5]`` and ``u_score_mem/B_ADDR[6]``), the estimate with 0.38 um² of pin excess gives 215.2, 244.5 and 234.4 as run 64 measured (runs/release_1.4.rst)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - as run 63
   * - 67
     - 9a86a3e, on copies of run 47's and run 63's databases
     - the macro diode step outside the flow, 4 threads: 14 diodes on run 47's ``route.odb``, 0 router markers; revision B's use on run 63's revision B, 34 nets looked at, 1 diode, 0 markers
     - not timed
     - not timed
     - not timed
     - not run
     - 0
     - as run 47 and the diodes
   * - 68
     - f84c9b2 before its global-route change
     - global route of the common flow, hold repaired in each round: base −0.675 ns (879 delay cells against a clock net estimated 1.5 ns late); the grade's databases run 56's byte for byte through ``global_route.odb``
     - −0.675 (base), +0.125 (grade)
     - −2.226 (base)
     - +0.136 / −0.059 (base)
     - 0
     - not run
     - not measured
   * - 69
     - f84c9b2 before its last global-route change
     - global route with hold repaired once after the rounds, the change routed from scratch: base −0.328, grade −0.216
     - −0.328 (base), −0.216 (grade)
     - −1.030 (base), −0.458 (grade)
     - +0.154 / −0.041 (base)
     - 0
     - not run
     - not measured
   * - 70
     - f84c9b2
     - hold once after the rounds, only its changes routed again: global route base +0.012, grade +0.056; routed before repair −0.497 and −0.058 (11 and 26 of 30 worst endpoints within 0.3 ns of global route); repair round −0.175 and −0.079; stopped in the ECO stage
     - −0.175 (base), −0.079 (grade), repair round
     - −0.510 (base)
     - +0.140 / +0.022 (base)
     - 0
     - 0
     - not measured
   * - 71
     - 024dbea
     - development builds, hold repaired after detailed routing only: global route base +0.122, grade +0.056; routed before repair −0.148 and −0.049 (19 and 28 of 30 within 0.3 ns); final +0.009 and −0.094 in flow timing; 6 and 13 macro input diodes; abstracts PINS MATCH against run 63's; then revision B and revision C on the new base and the development sign-off runs (runs/release_1.4.rst)
     - +0.009 (base), −0.094 (grade), flow timing
     - 0.000 (base), −0.131 (grade)
     - +0.146 / +0.016 (base)
     - 0
     - 0 router markers
     - 42,448 standard cells (base, repair round)
   * - 72
     - 2d31e6c, on run 47's and run 71's base databases
     - ``scripts/grade_measure.tcl`` at 10.0 ns by path class: run 71 global route +0.122, final +0.009 (popcount +0.009, fold +0.124, read-back +3.772); run 47 with the fitted estimate −1.095 and +0.013
     - as run 71
     - as run 71
     - as run 71
     - not run
     - not run
     - as run 71
   * - 73
     - 3a63fc5, on run 71's revision B
     - revision C's stage with every unchanged wire FIXED for the route: 43,179 wires as drawn, 39 nets and 39 wires changed, 0 antenna nets; the change's path into ``u_regs.count_value[0]`` −0.216 ns hold at fast
     - −0.006 (revision B's)
     - −0.006
     - +0.036 / −0.216
     - not run
     - 0 router markers
     - as run 71's revision B
   * - 74
     - fc44cab's script, on run 71's revision B, 4 threads
     - revision C's two multiplexers swapped (+0.070 ns hold at fast on the change's nets) against the event through two spare buffers (+0.102 ns, 17 spares); the swap is taken
     - −0.006
     - −0.006
     - +0.186 / +0.049
     - not run
     - 0 router markers
     - as run 71's revision B
   * - 75
     - a772435 (revision C: fc44cab's script)
     - development builds from the diode step: diodes before the repair round and after the ECO stage, boundary hold margin, slow-stage buffers; final +0.138 (base), +0.327 (grade), +0.128 (revision B), +0.127 (revision C) in flow timing; SIGNOFF PASS with ``--record`` on the base, the grade and revision B; revision C fails on one short (runs/release_1.4.rst)
     - +0.348 (base), +0.564 (grade), +0.338 (revision B), revision C SIGNOFF FAIL (routing and LVS: one Metal2 short at right_6's multiplexer), sign-off
     - 0.000
     - +0.208 / +0.045 (base), sign-off
     - as run 71
     - 0 router markers; DRC with the extra rules passes
     - 42,370 placed cells (base), 41,762 (grade), 42,856 (revision B)
   * - 76
     - 5b9e8be
     - every level from synthesis with the mended register port, the base and the grade side by side (revision B stopped): final +0.166 (base) and +0.150 (grade) in flow timing; the base's development sign-off fails on the ``rclk`` root's fanout of 16 and the feature registers' port skew of 0.673 ns (runs/release_1.4.rst)
     - +0.519 (base), sign-off, SIGNOFF FAIL
     - 0.000
     - +0.232 / +0.053 (base), sign-off
     - 0 (base and grade)
     - 0 router markers; DRC with the extra rules passes (base)
     - 42,910 placed cells (base)
   * - 77
     - a1f9b2f
     - the ECO stage again on run 76's repaired base and grade with the clock edits (the ``rclk`` root split, ``delaybuf_25_clk`` taken out above the feature registers): final +0.162 (base) and +0.150 (grade) in flow timing; SIGNOFF PASS ``vpr_111`` with ``--record``; the base fails on one early port register, ``u_scorer.skid_valid`` at −0.531 ns (runs/release_1.4.rst)
     - +0.514 (base, SIGNOFF FAIL), +0.463 (grade at 9.0 ns), sign-off
     - 0.000
     - +0.220 / +0.051 (base), — / +0.053 (grade), sign-off
     - as run 76
     - 0 router markers; DRC with the extra rules passes on both
     - 42,911 placed cells (base), 41,917 (grade)
   * - 78
     - aa0eaa0, with e1475d5's ECO stage; revision C's stage as 2b2e833
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone beside the locked limits: every level with the mended register port, the synchronizer placement and the ECO stage's clock edits; final +0.138 (base) in flow timing; SIGNOFF PASS ``vpr`` and ``vpr_111``; after the session's end the rest by hand in the same build folder: SIGNOFF PASS ``vpr_revb``; revision C stopped four times in its stage (the decoder's net names, the counters' inverted clear, a Metal2 short on a kept wire, an antenna miss on a rerouted one) and once at sign-off (``frozen``: a rerouted event net lost its TopVia1); its sixth build, 14 spares and 37 nets with 0 markers, 0 shorts and 0 antenna nets, gives SIGNOFF PASS ``vpr_revc``; every project check passed (runs/release_1.4.rst)
     - +0.495 (base), +0.446 (revision B), +0.417 (revision C), +0.308 (grade at 9.0 ns), sign-off
     - 0.000
     - +0.195 / +0.046 (base), +0.195 / +0.072 (revision B), +0.194 / +0.072 (revision C), — / +0.043 (grade), sign-off
     - 0 (base)
     - 0 router markers; DRC with the extra rules passes on every level
     - 42,652 placed cells (base), 43,242 (revision B), 43,242 (revision C), 41,965 (grade)

The cell area counts every standard cell after placement (repair buffers and ties included), and the utilization adds the 2.807 mm² of macros over the 6.21 mm² core. All hold misses of the placed runs are at macro inputs (376 endpoints at slow and 445 at fast in run 9), which the clock tree's macro tap and delay cells are planned to close. Run 9 is the RTL at P = 56 with 30,949 cells (buffers, inverter pairs and ties aside). Its placement also repairs the scan enable and test mode nets and groups the tie cells within 40 um, and it has no slew, capacitance or fanout violation left at the slow corner.

Records
-------

- `first_synthesis.rst`: the first full-size synthesis, its cell count and the sorter size that matches the planned 31,000 cells (run 1).
- `corridor_density.rst`: the west corridor's partial blockage emptied the corridor and then stopped legalization (runs 1 to 3).
- `global_route_grid.rst`: Metal1 rails across the macros and tracks that started at the core edge (runs 5 to 7).
- `placement_density.rst`: the global placer's target density and the node slices' setup (runs 7 to 9).
- `clock_tree.rst`: the clock wire layers and the macro tap (runs 10 and 11).
- `routing_resources.rst`: TopMetal1 for the macro-row crossings, the reserves on Metal5, TopMetal1 and the node channel, and Metal4 closed over the macros (runs 12 to 17).
- `first_signoff.rst`: the first routed database, the repair round and the first full sign-off run (run 16).
- `revision_b.rst`: the pin-move ECO on the routed base, its disturbance and its sign-off run (run 26; runs 18, 23 and 24 were earlier revisions).
- `floorplan_rework.rst`: node and leaf slices paired in two channels, the global-route overflow at the macro edges, and the macro-row crossing count before and after (runs 19 to 22).
- `clock_tree_rework.rst`: the feature banks' clock gates split per channel, and the insertion delay and spread by region before and after (runs 16 and 22).
- `repair_round.rst`: the port nets' parasitics, the slack correlation against sign-off, the repair round's passes and the ECO stage (runs 23 and 24).
- `closure_by_construction.rst`: the row registers beside their XOR gates, the read-data and scan hop buffers, the global-route repair in rounds, and the probe at 4 threads (runs 34 to 37).
- `repeatable_build.rst`: the clock-tree stage's last mirroring chose between two routes from one placement; without it the clock tree and global route repeat at 8 threads (runs 39 to 41).
- `release_1.4.rst`: one flow for every level and protected macro inputs: run 64's gates traced (run 66), the diode step on release 1.3's layouts (run 67), the common flow's global route and its hold repair (runs 68 to 70), the development builds (run 71), the base's path classes at 10 ns (run 72), revision C's fixed wires (runs 73 and 74), the development builds with the new diode, hold and slow-stage steps (run 75), and the mended register port laid out again (run 76), with the ECO stage's clock edits (run 77) and from a clean clone with every fix (run 78).
- `release_1.3.rst`: the 111-MHz grade: the first measurement of the base at 9.0 ns (run 51), the global-route calibration (run 53) and its refit on the grade (run 62), the grade's builds and clock trials (runs 50, 52, 54 to 58 and 61), its development build and sign-off (runs 56 and 59), the released levels rebuilt with its flow (run 60), the release build of the four levels with its timeline and peak memory (run 63), and a stricter antenna reading of the four GDS files (run 64) with a trial repair on the grade (run 65).
- `release_1.2.rst`: the release build of the three levels (run 47), its timeline and verdicts, its comparison with the earlier builds; two builds of one commit compared stage by stage (runs 42 and 43), the read-back paths between global route and detailed routing and a changed estimate (run 49), revision C's metal-only ECO (runs 44 to 46), and the record (run 48).
- `release_1.1.rst`: the build of release 1.1 (run 39), its verdicts and figures against release 1.0, and the first build that failed on one net's parasitics (run 38).
- `release_1.0.rst`: the release builds from an empty build/, their verdicts and figures against the record, the release runs, the first attempt that did not repeat run 24, and the repair-round change after the release (runs 25 to 30).

The picture `place.png` shows run 22 after placement: standard cells in blue, macros in grey, the TopMetal1 supply straps in amber and the pins in red. `route.png` shows the final database of run 42 (run 47's is the same), with the signal wires on Metal5 in green and on TopMetal1 in purple, and decap cells filling the free sites. `revc_block.png` and `revc_spares.png` show revision C's rewired nets (blue) and the spare gates used (red) on the whole block and in a window 150 um around the two clusters (run 45). `route_1_4_dev.png` and `route_111_1_4_dev.png` show run 78's base and grade, final databases of release 1.4's development builds with the mended register port, drawn by the final stage as `route.png`, and `revc_block_1_4_dev.png` and `revc_spares_1_4_dev.png` run 78's revision C, drawn as run 45's (14 spare gates, EMPTY_KEYFRAMES's multiplexer in right_6). `route_111.png` shows the grade's final database of run 56 (run 63's is the same), drawn as `route.png`. `signoff.csv` holds the figures of the last `--record` sign-off run of each level: run 78 for all four levels of release 1.4's development build (before it, release 1.2's run 48 for the base and revision B, run 45 for revision C and run 56 for the grade).
