Release 1.4
===========

Release 1.4 builds every level with one flow and protects the macro inputs by construction (specification, Global route and estimate; Antennas). The partial-register step and the fitted global-route estimate, which release 1.3 kept for the grade, are every level's; the base's constraints take the read-back multicycle; a flow step puts a diode beside every macro input whose route below its driver's layer is too long for its gate; and each level's LEF abstract carries antenna figures from its own database. The RTL, bench, floorplan, macro placement, power grid, spare grid and pins are release 1.3's. This record follows the development builds; the release build has not been made yet (Open, below).

Run 64's gates traced (run 66)
------------------------------

Run 64's stricter antenna reading gave each gate's ratio per metal level, but not its net. ``scripts/macro_input_routes.tcl`` (flow/antenna.tcl) lists every routed macro input of a database with the level at which the pin's piece of the net first joins diffusion, the route on each level below it, and the estimated cumulative ratio from the macro LEF's figures. Run on run 63's final databases (the released base, run 47's, and the grade, run 56's), it names run 64's three gates by their metal per level:

.. list-table::
   :header-rows: 1

   * - Level, pin (net)
     - Run 64: Metal3 / Metal4
     - Route below the driver's level (um)
     - Estimate with 0.38 um² of pin excess
   * - base, ``u_node_mem0/A_ADDR[7]`` (net14611)
     - 210.1 / 215.2
     - Metal2 2.3, Metal3 145.0, Metal4 4.9 (joins at Metal5)
     - 215.2
   * - grade, ``u_node_mem0/A_ADDR[5]`` (net17097)
     - 240.9 / 244.5
     - Metal2 2.5, Metal3 168.1, Metal4 3.4 (joins at Metal5)
     - 244.5
   * - grade, ``u_score_mem/B_ADDR[6]`` (net15300)
     - under 200 / 234.4
     - Metal2 8.6, Metal3 24.5, Metal4 128.5 (joins at Metal5)
     - 234.4

The excess is each gate's metal in run 64's reading less its LEF metal and its route (0.37, 0.38 and 0.38 um²), and the worst is kept. Run 65's diodes on ``B_ADDR[2]`` and ``B_ADDR[4]`` were on the wrong nets. The same estimate puts data inputs that run 64's reading did not flag up to 415 (``u_leaf_mem3/A_DIN[12]``), so inside the macro the data pins carry more gate or diffusion than their LEF figures; the step follows the LEF (specification, Macro inputs).

The diode step on release 1.3's layouts (run 67)
------------------------------------------------

``flow/macro_diodes.tcl`` on a copy of run 47's ``route.odb`` (4 threads, outside the flow): 14 macro inputs over 200 (13 data pins and ``u_node_mem0/A_ADDR[7]``), 14 diodes, one incremental edit, 0 router markers, and every one of the 14 pins then joins diffusion on Metal2 or Metal3 (ratio 1.9 to 66.0). Revision B's use of the step, on run 63's ``revb_repair.odb`` against the base's final database: 34 macro input nets rerouted or new, one of them over 200 (``u_node_mem3/A_DIN[10]``), one diode, 0 router markers.

Global route of the common flow (runs 68 to 71)
-----------------------------------------------

The grade built with the common flow and release 1.3's global-route stage gave run 56's databases byte for byte from floorplan to ``global_route.odb`` (md5 6ce5299e08cf81ec2ff17b6e7c2b0651, run 68), so moving the steps changed nothing for it. The base, with the partial registers placed, the fitted estimate and the read-back multicycle, then needed four tries of the global-route stage:

.. list-table:: Setup WNS at slow (ns), flow timing
   :header-rows: 1

   * - Run
     - Hold repair at global route
     - Base, global route
     - Base, routed before repair
     - Grade, global route
   * - 68
     - in each of the three rounds (release 1.3's stage)
     - −0.675
     - not routed
     - +0.125 (run 56)
   * - 69
     - once after the rounds, the change routed from scratch
     - −0.328
     - not routed
     - −0.216
   * - 70
     - once after the rounds, only the changed nets routed again
     - +0.012
     - −0.497
     - +0.056
   * - 71
     - none (after detailed routing only)
     - +0.122
     - see below
     - see below

Run 68: the first route's congestion pass gave the clock net into leaf slice 2's partial registers (``clknet_5_9_0_clk_regs``) 4,500 um of guides for a route that later rounds took in 1,350 um, so global route clocked those registers 1.5 ns late (4.810 against 3.270 ns at slow for their launching row register). Hold repaired in that round put 879 delay cells in, up to six ``sg13g2_dlygate4sd3_1`` (0.68 ns each at slow) on one popcount path, and the popcount missed setup by 0.675 ns at the end of the stage. Run 69 repaired hold once, after the setup rounds, keeping 0.3 ns of setup on each path it delayed; routed afresh, the popcount missed by 0.328 ns. Run 70 routed only the hold repair's changes again and met setup at global route (+0.012 ns, hold +0.018 ns at fast).

After detailed routing run 70's base read −0.497 ns before repair, and only 11 of its 30 worst endpoints came within 0.3 ns of global route (``scripts/route_correlation.tcl``; the grade: 26 of 30). The worst path, ``feature_slice[32]`` to leaf slice 1's ``partial[5]``, carried ten delay cells (6.8 ns at slow) between cells that took 3 ns. Global route had clocked that partial register at 4.237 ns and the routed clock came in at 3.564 ns: its clock net (``clknet_5_11_0_clk_regs``) runs from channel B across the node row through the column gap to channel A, and the estimate gave it 0.74 pF against 0.56 pF extracted. The repair round ended at −0.175 ns on the base and −0.079 ns on the grade, both on popcount paths into partial registers (leaf slice 1 and node slice 3), so both builds were stopped in the ECO stage.

Run 71 therefore repairs hold after detailed routing only, on extraction, where the routed clock is known (flow/global_route.tcl).

Development builds (run 71)
---------------------------

Run 71 is commit 024dbea's flow (hold repaired after detailed routing only), at 8 threads: the base from its clock-tree database of run 70 (the stages before global route are the same files), the grade in its own folder from the same point, then revision B and revision C on the new base. Each stage's report is in ``reports/`` of the level's build folder.

.. list-table:: Flow timing at slow and fast (ns), the kit's Liberty
   :header-rows: 1

   * - Stage
     - Base setup / hold fast
     - Grade setup / hold fast
   * - global route
     - +0.122 / −0.512 (hold not repaired)
     - +0.056 / −0.147 (hold not repaired)
   * - routed, diodes in, before repair
     - −0.148 / −0.334
     - −0.049 / −0.117
   * - repair round, after its third reroute
     - +0.015 / +0.012
     - −0.092 / +0.020
   * - ECO stage (final)
     - +0.009 / +0.016
     - −0.094 / +0.020

Global route against routed (``scripts/route_correlation.tcl``, the 30 worst cell endpoints at slow, routed before the diodes and the repair round): 19 of 30 within 0.3 ns on the base, where leaf slice 1's and node slice 3's popcounts and the fold into ``u_bow.word`` read 0.25 to 0.35 ns too well and one sorter entry 0.99 ns too badly; 28 of 30 on the grade. Port endpoints are left out, because before the repair round renames the port nets their SPEF is read only in part.

Macro input diodes: 6 on the base (five data pins and ``u_score_mem/B_ADDR[4]``) and 13 on the grade (eleven data pins, ``u_node_mem3/A_ADDR[7]`` and ``u_score_mem/B_ADDR[6]``, run 64's gate), each placed and routed with 0 router markers; every protected pin then joins diffusion on Metal2 or Metal3 (``reports/macro_diodes.rpt``). Run 64's other two pins need none on the new layouts: ``u_node_mem0/A_ADDR[7]`` on the base and ``u_node_mem0/A_ADDR[5]`` on the grade reach the level that joins their driver within 0.6 and 4.3 um of route on the final databases. On the final databases one macro input per level is over 200 by the same estimate, on a net that the repair round routed again after the diode step: ``u_leaf_mem2/A_DIN[38]`` on the base (281.5 um below Metal5, 291 by the estimate; it had no diode) and ``u_leaf_mem2/A_DIN[43]`` on the grade (323.4 um below Metal4, 333). Both are data pins, which run 64's reading of the GDS passed up to 415 by this estimate, and sign-off's antenna check passes them; they are open (Open, below).

Abstracts: ``scripts/compare_pins.py`` holds the base's and the grade's new abstracts to the base's pin table and to release 1.3's abstracts (run 63): 207 pins, 298 pin shapes and the six obstruction shapes the same, PINS MATCH on both; each has antenna figures on all 205 signal pins.

``clk`` spread over its flops at slow, extracted (``scripts/clock_regions.tcl`` on the final databases and their views' SPEF): 1.054 ns on the base (2.919 to 3.973 ns; release 1.3: 0.725 ns) and 0.747 ns on the grade (2.703 to 3.450 ns; release 1.3: 0.798 ns). The base's widest region is the right region (0.927 ns).

Path classes at 10 ns (run 72)
------------------------------

``scripts/grade_measure.tcl`` with ``MEASURE_PERIOD=10.0`` times a base's clock-tree, global-route and final databases by path class with this commit's constraints (the read-back multicycle included) and the flow's estimate, on run 71's base and on run 47's (release 1.2's and 1.3's base). Setup at slow, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 47, global route
     - Run 47, final
     - Run 71, global route
     - Run 71, final
   * - design
     - −1.095
     - +0.013
     - +0.122
     - +0.009
   * - popcount into partials
     - +0.263
     - +0.013
     - +0.137
     - +0.009
   * - partial sum and fold
     - −0.779
     - +1.442
     - +0.848
     - +0.124
   * - vocabulary read-back
     - +2.945
     - +3.571
     - +4.138
     - +3.772
   * - topk offer into entries
     - +1.170
     - +1.845
     - +0.122
     - +1.099
   * - other clock-gate enables
     - −1.095
     - +1.502
     - +0.547
     - +0.311
   * - 1024-deep macro reads
     - +1.532
     - +1.638
     - +1.474
     - +1.357
   * - macro inputs
     - +1.897
     - +2.054
     - +2.699
     - +2.852

Run 47's global-route column is its database timed with the fitted estimate, which its own flow did not use. On run 71 the popcount and the fold end within 0.13 ns at final, where run 47 kept 1.4 ns on the fold: with the partial registers beside their popcounts the fold carries the long wire, as in the grade.

Development sign-off runs (run 71)
----------------------------------

Each level's database of run 71 is signed off with ``signoff run signoff/LEVEL.toml --record``, without ``--release`` so that the kit's extra DRC rules run, one level at a time.

- ``vpr`` (20:08 to 20:42): ``SIGNOFF PASS vpr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, DRC with 862 rules, 15 figures written to runs/signoff.csv. Setup +0.334 ns at slow (``partial[3]`` of leaf slice 0 into ``u_bow.word[1]``, the fold; release 1.3: +0.310), hold +0.044 ns on registers and +0.026 ns on the output hold of ``scan_out[5]`` at fast (release 1.3: +0.039 ns), port skew 0.346 ns at slow, IR drop 0.153% on ``VDD`` and 0.103% on ``VSS``, 33.25 mW, 20,887 query cycles, 30,848 cells.
- ``vpr_111`` (20:54 to 21:30): ``SIGNOFF PASS vpr_111: 30 passed; not applicable: rebuilt, levels, faults, record``, DRC with 862 rules, frozen 4 of 4 (ports, pins, pin order and outline against the base's final database). Setup +0.197 ns at slow at 9.0 ns (node slice 3's ``feature_slice[0]`` into ``partial[5]``, the popcount), below release 1.3's +0.336; hold +0.037 ns at fast (``post_write_data[51]`` into ``u_post_mem3/A_DIN[51]``; release 1.3: +0.044), port skew 0.293 ns, IR drop 0.211% on ``VDD``, 34.68 mW, 20,892 query cycles.

Revision B (run 71) on the new base: 19 macro input nets rerouted or new, one over 200 (``u_leaf_mem3/A_DIN[20]``, 213.9 um below Metal5) and one diode (``revb_macro_diode_0``), 0 router markers; disturbance 476 of 42,476 instances (1.12%: 434 cells and buffers and 40 antenna diodes added, 2 moved), clock-tree differences 0, spare cells changed 0 of 450; the ECO stage started at −0.006 ns of setup in flow timing and left it. Its abstract against its pin table and release 1.3's revision B abstract: PINS MATCH. ``clk`` spread 1.050 ns at slow (2.921 to 3.970 ns).

Revision C's ECO script on the new revision B stopped in its early equivalence (run 71): the walk from the rewired spares' outputs to the flops they reach met ``ANTENNA_46``, a repair round's diode on one of the reached nets, and took it for a gate with an output (``ANTENNA_46 drives no net``). Release 1.3's revision B had no diode on those nets. The walk now passes diodes by (eco/revc.tcl); nothing else in the script changed.

With that fixed, revision C's stage rewired 15 spare gates of right_3 and right_6 as before, passed its early equivalence, routed the changed nets on Metal2 to Metal4, and then stopped on the flow's antenna check: two nets break the cumulative rule at Metal4, ``net11091`` into ``_49145_/B`` (``sg13g2_nand2_1``, 310.9 against 200) and ``net13938`` into ``fanout13925/A`` (``sg13g2_buf_1``). Neither is one of the 39 changed nets: the router had rerouted them (Revision C on release 1.4's revision B, below).

- ``vpr_revb`` (21:30 to 22:09): ``SIGNOFF PASS vpr_revb: 30 passed; not applicable: rebuilt, levels, faults, record``, DRC with 862 rules, frozen 4 of 4 (ports, clock tree, logic and outline against release 1.4's base). Setup +0.334 ns at slow (node slice 3's popcount; release 1.3: +0.326), hold +0.070 ns at fast (release 1.3: +0.053), port skew 0.346 ns, IR drop 0.161% on ``VDD``, 33.72 mW.

Revision C on release 1.4's revision B (runs 73 and 74)
-------------------------------------------------------

The two nets that broke the antenna rule in run 71 are not among revision C's 39 changed nets. A comparison of every net's wire in run 71's revision B and revision C databases (length and word count of each wire) found 45 unchanged nets rerouted besides the changed ones, four clock nets (``clknet_5_7_0_clk_regs``, ``clknet_leaf_28_clk_regs``, ``clknet_leaf_29_clk_regs``, ``clknet_leaf_40_clk_regs``) among them. The detailed router had ripped them up where the changed nets met them: its first pass left 302 violations, and its search and repair moved the neighbours too. ``net11091`` went from 7.1 um of Metal4 to a 370-um Metal4 run that reaches its driver only through Metal5. Release 1.3's revision C (run 63) had changed 39 wires for its 39 nets.

Revision C's stage now writes every unchanged wire again with FIXED paths before the route, which the router reads as wiring it may not move, and with its own paths after the route; each must come back word for word (eco/revc_wires.tcl, ``make check-revc-wires-bad`` for its failing case). Run 73, the stage on run 71's revision B at 8 threads (1,087 s): 43,179 unchanged wires as drawn after the route, 39 nets changed and 39 wires differing from revision B (``reports/revc_layers.rpt``), 0 router markers, 0 antenna nets, base layers 239,712 instances with 0 differing.

Run 73 then showed a hold miss on the change's own path: ``empty_keyframe`` through right_3's multiplexer into ``u_regs.count_value[0]``, −0.216 ns at fast (−0.154 typical) in the flow's extracted timing. The clock reaches ``count_value[0]`` 0.56 ns after ``empty_keyframe`` there (1.725 against 1.163 ns), 80 um apart; release 1.3's revision B had +0.163 ns on the same path. Revision C adds no cell, so the change must take its delay from its spares and wires. Run 74 ran two versions of the stage on the same revision B, at 4 threads each, beside the base's and the grade's builds:

.. list-table::
   :header-rows: 1

   * - Version
     - Least hold at fast on the change's nets (``reports/revc_change_paths.rpt``)
     - Block hold at fast
     - Spares, changed nets
   * - EMPTY_KEYFRAMES on right_3's multiplexer (run 73)
     - −0.216 (``empty_keyframe``'s net)
     - −0.216
     - 15, 39
   * - the two multiplexers swapped: EMPTY_KEYFRAMES on right_6's, DROPPED_FEATURES on right_3's
     - +0.070 (``empty_keyframe``'s net)
     - +0.049
     - 15, 39
   * - the event through right_6's and right_7's spare buffers before right_3's multiplexer
     - +0.102 (``refused_insert``'s net)
     - +0.049
     - 17, 42

Both versions left 0 router markers and 0 antenna nets, and the block's hold at fast at revision B's own +0.049 ns. The swap is taken (eco/revc.tcl): it uses the same spares and nets as before. It is a change to revision C's ECO script, and so a fault in the sense of the plan: the script's choice of cluster for each multiplexer rested on release 1.3's clock tree.

Development builds (run 75)
---------------------------

Run 75 builds the base and the grade again from their detailed routes of run 71 (the stages up to ``route`` have the same inputs) with commit a772435's flow, at 8 threads, side by side: the diode step judged by join level, in up to three rounds, before the repair round and again after the ECO stage (stage ``eco_diodes``); 50 ps of hold margin at the output ports and the macro inputs; and a ``sg13g2_buf_8`` beside each driver with over 0.5 ns of slew on the setup paths within 0.1 ns of failing (specification, Timing budgets; Global route and estimate; Macro inputs). Revision B and revision C follow on the new base. The grade's first try stopped in its diode step: the diodes' reroute had moved ``u_leaf_mem2/A_DIN[43]``'s net, which was then over 200 by the estimate with no diode, so the step now looks again after each edit. The build was started again with that change, from the diode step.

.. list-table:: Flow timing at slow and fast (ns), the kit's Liberty
   :header-rows: 1

   * - Stage
     - Base setup / hold fast (run 71)
     - Base setup / hold fast (run 75)
     - Grade setup / hold fast (run 71)
     - Grade setup / hold fast (run 75)
   * - routed, diodes in, before repair
     - −0.148 / −0.334
     - −0.148 / −0.334
     - −0.049 / −0.117
     - −0.049 / −0.117
   * - repair round, after its first reroute
     - −0.037 / −0.008
     - +0.131 / −0.011
     - −0.095 / −0.007
     - +0.290 / +0.015
   * - repair round, after its third reroute
     - +0.015 / +0.012
     - +0.129 / +0.022
     - −0.092 / +0.020
     - +0.296 / +0.020
   * - ECO stage
     - +0.009 / +0.016
     - +0.138 / +0.022
     - −0.094 / +0.020
     - +0.327 / +0.020

The slow-stage buffers took the grade's worst path, node slice 3's ``feature_slice[0]`` into ``partial[5]``, from −0.094 to above +0.3 ns in the flow's timing: its ``sg13g2_nand3_1`` (``_24559_``, 1.33 ns of slew on 98 fF) now drives a buffer beside it. The base took three such buffers (at ``_24511_``, ``_24519_`` and ``place10010``, 0.58 to 0.88 ns of slew). Hold delay cells at the boundary: on the base three output ports (``scan_out[1]``, ``[2]``, ``[5]``) and 27 macro inputs; on the grade four (``cand_data[5]``, ``[9]``, ``[21]``, ``[30]``) and 29 macro inputs. The repair round put in 30 and 33 delay cells by hand in all and 9 and 5 driver buffers.

Macro input diodes: the base 6 before the repair round, in one round, and 1 after the ECO stage (``eco_macro_diode_0`` on ``u_leaf_mem2/A_DIN[38]``, 281.5 um below Metal5, the pin left over 200 in run 71); the grade 13 and then 1 in a second round (``u_leaf_mem2/A_DIN[43]``), and 1 after the ECO stage (``u_leaf_mem3/A_DIN[9]``, 505.8 um below Metal4); 0 router markers after each edit, and no macro input over 200 by the estimate on either level's ECO database after its step (``reports/macro_diodes.rpt``, ``reports/eco_diodes.rpt``). Stage times: the diode step 935 and 1,881 s before the repair round (the grade's with two rounds), the repair round 2,810 and 2,472 s, the ECO stage 1,480 and 1,467 s, the second diode step 670 and 724 s.

Abstracts: both PINS MATCH against run 63's abstracts (``scripts/compare_pins.py``; the grade also against the base's pin table). ``clk`` spread over its flops at slow, extracted (``scripts/clock_regions.tcl``): 1.054 ns on the base (2.908 to 3.962 ns) and 0.746 ns on the grade (2.703 to 3.449 ns), as in run 71. Final databases: base 4a26f1b5d911f235d85fc12c5efc89a0, grade 9fb695e889bbad5bea7254f28ed562fa.

Development sign-off runs (run 75)
----------------------------------

Each level is signed off with ``signoff run signoff/LEVEL.toml --record``, without ``--release``, one level at a time.

- ``vpr`` (01:12 to 01:54, beside revision B's build): ``SIGNOFF PASS vpr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. Setup +0.348 ns at slow (release 1.3: +0.310), hold +0.045 ns at fast (``u_quantizer.leaf_compare[3]``; release 1.3: +0.039), port skew 0.351 ns, IR drop 0.128% (1.54 mV), 33.20 mW, 20,887 query cycles, 30,848 logic cells and 42,370 placed.
- ``vpr_111`` (01:54 to 02:34, beside revision B's and revision C's builds): ``SIGNOFF PASS vpr_111: 30 passed; not applicable: rebuilt, levels, faults, record``, frozen 4 of 4 against the base's final database. Setup +0.564 ns at slow at 9.0 ns (leaf slice 0's ``partial[4]`` into ``u_bow.word[4]``, the fold; release 1.3: +0.336, run 71: +0.197), hold +0.050 ns at fast (``u_scorer.g_slot[1].weight[0]``; release 1.3: +0.044), port skew 0.292 ns, IR drop 0.211% (2.54 mV), 34.67 mW, 20,892 query cycles, 41,762 placed cells.
- ``vpr_revb`` (02:34 to 03:16, beside revision C's build): ``SIGNOFF PASS vpr_revb: 30 passed; not applicable: rebuilt, levels, faults, record``, frozen 4 of 4 against run 75's base. Setup +0.338 ns at slow (leaf slice 0's ``partial[3]`` into ``u_bow.word[1]``; release 1.3: +0.326), hold +0.052 ns at fast (``index_write_data[28]``, +0.009 ns in the flow's timing; release 1.3: +0.053, the plan's floor +0.039), port skew 0.350 ns, IR drop 0.140% (1.68 mV), 33.67 mW, 42,856 placed cells, 443 cells added, 2 moved, 1,612 nets rerouted.

Revision B (run 75) on the new base, 4,656 s: 9 macro input nets rerouted or new, one over 200 (``u_leaf_mem3/A_DIN[23]``, 208.8 um below Metal5) and one diode before its ECO stage, none after it; 0 router markers; disturbance 488 of 42,386 instances (1.15%: 443 cells and buffers and 43 antenna diodes added, 2 moved), clock-tree differences 0, spare cells changed 0 of 450; flow timing +0.128 ns setup and +0.009 ns hold at fast. Its abstract against its pin table and release 1.3's revision B abstract: PINS MATCH. ``clk`` spread 1.063 ns at slow (2.910 to 3.973 ns). Final database d5d261b57a25d41d2eb46e0134f11299.

Revision C (run 75) on that revision B, with the swapped multiplexers, 1,128 s: 15 spares rewired, 39 nets changed and 39 wires differing from revision B, 43,091 unchanged wires as drawn after the route, base layers 239,743 instances with 0 differing, 0 router markers, 0 antenna nets; the change's nets hold by +0.069 ns at least at fast (``empty_keyframe``'s), and the block's figures are revision B's (+0.127 ns setup, +0.009 ns hold at fast in the flow's timing). Final database 6ece713ba533d58ff4714c09f297a50c.
- ``vpr_revc`` (03:16 to 03:58, alone): ``SIGNOFF FAIL vpr_revc (not signed off): 28 passed; failed: routing, lvs``. ``frozen`` passed 8 of 8 against run 75's revision B (ports, pins, pin order, outline, base layers, clock tree, TopMetal1 and TopVia1), and setup +0.337 ns and hold +0.052 ns are revision B's. The routing check found two Metal2 shorts between ``net13938`` and ``revc_empty_keyframes_next_0`` at (1925.76, 1279.19) and (1925.76, 1279.32) um, on right_6's multiplexer, and LVS the same short as one. ``net13938`` is an unchanged net whose Metal2 wire crosses the multiplexer cell, whose output pin had no net on revision B; the new net's access to that pin lands on it. With the unchanged wires fixed, the router could not move ``net13938``, and its own check reported 0 markers, so the stage passed it. Run 71 had rerouted ``net13938`` at this spot (one of the two antenna nets), when right_6's multiplexer carried DROPPED_FEATURES. runs/signoff.csv keeps release 1.3's revision C figures: the run's ``--record`` figures are of a failing layout and are not committed.

Open after run 75
-----------------

- Revision C on release 1.4's revision B fails sign-off on one short. The stage's fixed wires keep the router off the unchanged nets but do not keep a fixed wire off a used spare's pins, and the router's own check does not see the clash. The next step is to leave unfixed the unchanged nets whose wire crosses a used spare gate (with the same antenna check after the route), and to check the changed nets for shorts in the stage itself rather than by the router's markers alone; then revision C's sign-off run again.
- The release build of release 1.4 has not been made.

The register port mended (run 76)
---------------------------------

The register port could acknowledge an access that the host had withdrawn with ``reg_ack`` low, and the next access then took that acknowledge with the withdrawn access's data and was never performed (design review, the withdrawn register access). The locked bench's ``+test=regport`` holds the case and failed on release 1.4's RTL with ``read of register 005 returned 00001234, expected 003800b6``. Commit 5b9e8be mends it (specification, Register handshake): all twelve bench runs then pass (``signoff run signoff/vpr.toml --only lock,design,bench``, 164 s, 20,900 query cycles), and ``make sim-regport-timing`` holds the port's figures over every phase of ``rclk`` against ``clk``, which the interface description now gives. On release 1.4's RTL the same bench fails on a withdrawal after two cycles: ``reg_ack seen 4 edges after the next request, before an access of its own can be answered (6): the withdrawn access was acknowledged`` (``make sim-regport-timing-bad``).

Run 76 lays every level out again from synthesis with commit 5b9e8be, at 8 threads, the base and the grade side by side (``make signoff SIGNOFF_FLAGS=--record`` in /work's checkout, build/ empty). Synthesis: 30,947 cells (30,931 standard cells and 16 macros; release 1.3: 30,848 logic cells at sign-off). Stage times, base and grade: global place 101 and 102 s, clock tree 73 and 71 s, global route 543 and 485 s, detailed route 1,624 and 1,569 s, macro input diodes 819 and 1,692 s, repair round 3,261 and 3,158 s, ECO stage 2,479 and 845 s.

- Global route: the base +0.065 ns of setup at slow with no overflow (run 75's inputs: +0.122); the grade −0.110 ns after its third round (run 75: +0.056).
- Detailed route: 0 router markers on both; before repair −0.180 ns (base) and −0.340 ns (grade).
- Macro input diodes: 17 on the base in one round and 13 on the grade in two (12 and 1), 0 router markers after each reroute; after the ECO stage no macro input is over 200 by the estimate on either.
- Repair round and ECO stage, flow timing at the kit's Liberty: the base +0.166 ns setup and +0.020 ns hold at fast, the grade +0.150 ns at 9.0 ns and +0.020 ns; both with one fanout violation left in the flow's own count.

``signoff run signoff/vpr.toml --record`` on the base (14:02 to 14:48, beside revision B's build): ``SIGNOFF FAIL vpr (not signed off): 27 passed; failed: clocks, electrical``. Setup +0.519 ns at slow, hold +0.053 ns at fast, 32.19 mW, DRC with the extra rules, LVS and routing pass. The two failures:

- electrical, ``fanout`` at every corner in both modes: ``clkbuf_0_rclk_regs/X`` drives 16 leaf buffers against Liberty's limit of 8. The tree builder gave the ``rclk`` tree's 136 registers one level of 16 clusters below its root. The grade's tree has the same root. The flow's own fanout count had shown it at every stage, and no stage mended it.
- clocks, ``port_skew``: the 66 feature registers behind ``u_ingest.u_input_gate`` come 0.673 ns after the mean ``clk`` register arrival at slow (0.559 ns at typical) against 0.5 ns. The gate's clock runs from ``clkbuf_leaf_1_clk`` 300 um through ``delaybuf_25_clk``, a delay buffer of the tree, and the leaf drives 0.48 pF at 0.81 ns. Placement's estimate at the clock-tree stage had the group at +0.38 ns, so no earlier stage would have seen it at 0.5 ns. On the grade the same group is at +0.214 ns once routed.

The failed run's ``--record`` figures are not committed. Revision B's build on this base was stopped, and revision C's and the grade's sign-off runs were not made.

Mutant 108 of sign-off's mutants check survives: ``engaged_seen <= 1'b0`` set to 1 on a take (rtl/vpr_regport.sv), so the port could lower its request before it has seen ``engaged``. The check passed its bar with it among the survivors. At the specified clocks the request still lasts at least one ``rclk`` cycle, which the core's synchronizer always sees, so the mutant gives no functional error; ``make sim-regport-timing`` on it fails on its figures alone (``withdrawal_next_rise 39.85: min 6 max 9, expected min 6 max 11``, 51 s after an 812-s build), since it lowers a withdrawn access's request before it has seen ``engaged``, and the next request waits less.

Clock edits in the ECO stage (run 77)
-------------------------------------

Run 77 reruns the ECO stage of run 76's base and grade from their repaired databases with commit a1f9b2f, which splits each clock net over the fanout limit and takes out the tree's delay buffer nearest a clock gate whose port registers are over 0.3 ns late at slow, extracted (flow/clock_edit.tcl), at 8 threads, side by side; the stages before it are run 76's files.

- The base (2,506 s): the ``rclk`` root's 16 loads split into two groups of 8 (``eco_clock_split_0`` and ``_1``), and ``delaybuf_25_clk`` taken out above ``u_ingest.u_input_gate``, whose 66 port registers went from +0.687 to +0.302 ns after the ``clk`` register mean at slow; the other gates' groups are at −0.354 to −0.398 ns. The first pass's reroute left one net against the antenna rule (``net12609`` into ``feature_data[117]/D``, 410.9 against 200 on Metal3, after a buffer at ``place12609/X`` for its capacitance); the second pass's diode did not clear it and the third's did. End: setup +0.162 ns at slow, hold +0.020 ns at fast, no slew, capacitance, fanout or antenna miss, 0 router markers; no macro input over 200 after the stage.
- The grade (801 s): the ``rclk`` root split the same way; its port register groups read −0.101 to +0.177 ns and needed no edit. End: +0.150 ns at 9.0 ns and +0.020 ns, no miss.

Development sign-off of run 77, ``--record``, without ``--release`` (the kit's extra DRC rules run), one level at a time, beside run 78's build:

- ``vpr_111`` (15:29 to 16:11): ``SIGNOFF PASS vpr_111: 30 passed; not applicable: rebuilt, levels, faults, record``, frozen 4 of 4 against run 77's base. Setup +0.463 ns at slow at 9.0 ns (run 75: +0.564), hold +0.053 ns at fast (run 75: +0.050), port skew 0.242 ns, ``electrical`` 19 of 19, IR drop 0.117% (1.40 mV), 34.29 mW, 20,905 query cycles, 30,931 synthesized and 41,917 placed cells. Its figures are in runs/signoff.csv. Its layout keeps run 76's placement, with ``u_regs.u_request_sync``'s stages 623 um apart (below).
- ``vpr`` (16:11 to 16:50): ``SIGNOFF FAIL vpr (not signed off): 28 passed; failed: clocks``. ``electrical`` passes at every corner with the ``rclk`` root split, and the feature registers are within 0.5 ns. ``port_skew`` at slow is 0.531 ns: ``u_scorer.skid_valid``, a port register on the ungated tree, is clocked at 2.726 ns against the mean of 3.257 ns (1 of 118 port registers). The ECO stage had held only each gate's mean and only the late side, where this register's group read −0.398 ns. Setup +0.514 ns at slow, hold +0.051 ns at fast, IR drop 0.147% (1.77 mV), 32.14 mW, 20,900 query cycles, 42,911 placed cells; DRC with the extra rules, LVS and routing pass. The failing run's figures are not committed. Commit e1475d5 now holds each port register in both directions, within 0.4 ns. Tried on this final base without the reroute, ``skid_valid`` (−0.566 ns in the flow's extraction) took a ``sg13g2_dlygate4sd1_1`` and ``result_done`` and ``cand_valid`` (−0.453 ns) a ``sg13g2_buf_2`` each, and the five registers then read −0.357 to −0.258 ns by the placement estimate of the new nets. Run 77 was not repeated with it, because its placement has the long synchronizer hop (below).

Revision B's build on run 77's base was started and stopped: its make target builds the base first, and with commit aa0eaa0's placement change (below) that would have placed the base again under the running sign-off runs. Revision B and revision C on the mended register port come with run 78.

Synchronizer stages (run 78)
----------------------------

Run 76's global placer set ``u_regs.u_request_sync``'s two stages 610 um apart on the base and 623 um apart on the grade, and the scan stitcher put a hop buffer on the first stage's output. The project's floorplan and scan check fails on that (``synchronizer first stages feed only their second stage (u_regs.u_request_sync.first_stage)``, CI on commit 03c0472); sign-off's ``crossings`` passed. The global placement stage now moves every first stage onto its second stage before legalization (commit aa0eaa0). From run 76's power grid database, in a folder of its own, the placed timing is unchanged (+1.059 ns setup and −0.599 ns hold at slow) and the check passes with the six first stages feeding only their second stage; CI on aa0eaa0 passes all 22 steps (1,378 s, beside run 77). Run 77's layouts keep run 76's placement, and so the long synchronizer hop.

Run 78 is ``make signoff SIGNOFF_FLAGS=--record`` of commit aa0eaa0 in a clean clone beside the locked limits, build/ empty, at 8 threads and at lower priority than run 77's sign-off runs. Run 78's ECO stages take commit e1475d5's flow/clock_edit.tcl and flow/eco.tcl, pulled into the clone before they started; the inputs of its earlier stages are the same in both commits. When this record was written it had reached the base's repair round and the grade's macro input diodes, and no level of it was built.

Run 78's base and its sign-off
------------------------------

Run 78's base (stage times: global route 509 s, detailed route 2,004 s, macro input diodes 811 s, repair round 3,045 s, ECO stage 1,474 s): global route +0.230 ns of setup at slow; detailed route 0 markers; the repair round +0.145 ns setup and +0.018 ns hold at fast. The ECO stage split the ``rclk`` root (16 loads into two groups of 8), took ``delaybuf_25_clk`` out above the feature registers (+0.671 to +0.708 ns, then +0.286 to +0.323 ns), and put a ``sg13g2_buf_2`` in front of ``u_scorer.skid_valid``'s clock pin (−0.473 ns, then the ungated tree's port registers at −0.355 to −0.128 ns). Its first reroute left one antenna net, which the second pass's diode cleared. End: +0.138 ns setup and +0.018 ns hold in the flow's timing, no slew, capacitance, fanout or antenna miss. The final database's md5 is ffa82276d90c7997d58964083dc38083.

- ``vpr`` (17:28 to 18:04, beside run 78's revision B build): ``SIGNOFF PASS vpr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, DRC with the kit's extra rules. Setup +0.495 ns at slow (run 75: +0.348), hold +0.046 ns at fast (run 75: +0.045), port skew 0.355 ns, IR drop 0.151% (1.82 mV), 32.12 mW, 20,900 query cycles, 30,931 synthesized and 42,652 placed cells. Its figures are in runs/signoff.csv.

- ``vpr_111`` (18:12 to 18:50, started by hand into build/signoff/vpr_111_manual once the base's run had ended, beside revision B's build): ``SIGNOFF PASS vpr_111: 30 passed; not applicable: rebuilt, levels, faults, record``, frozen against run 78's base. Setup +0.308 ns at slow at 9.0 ns (run 77: +0.463), hold +0.043 ns at fast (run 77: +0.053), port skew 0.277 ns, IR drop 0.116% (1.39 mV), 34.28 mW, 20,905 query cycles, 41,965 placed cells; final database md5 5e2c13c9ccfd4b915c517153dbc6a6e8. Its figures are in runs/signoff.csv.

The base and the grade are the first levels of the mended register port signed off with every fix.

Run 78's revision B and revision C
----------------------------------

The session that ran run 78 ended during revision B's views. Its build folder was kept, and the rest of ``make signoff`` was run by hand in the same checkout, at commit 5d0af58 (whose changes since e1475d5 are only records, the README and pictures, so every stage up to revision B found its inputs unchanged) with revision C's stage as commit f629215 has it (below): ``make revb-views``, ``signoff run signoff/vpr_revb.toml --record``, ``make revc-views``, ``signoff run signoff/vpr_revc.toml --record``, and beside it every project check of ``make signoff``, the scan shift of the base and the grade's floorplan, pin and scan checks.

Revision B (stage 17:28 to 18:50, 4,913 s, beside the base's sign-off run): 0 macro inputs over the ratio before and after its ECO stage, 0 router markers; disturbance 592 of 42,668 instances (1.39%: 556 cells and buffers and 34 antenna diodes added, 2 moved), clock-tree differences 0, spare cells changed 0 of 450; flow timing +0.080 ns setup and +0.042 ns hold at fast (run 75: +0.009 ns), feature inputs +0.459 ns setup and +0.550 ns hold. Its abstract against its pin table: PINS MATCH. Final database 90135de81796f84be232cddd0d490e24.

- ``vpr_revb`` (19:11 to 19:46): ``SIGNOFF PASS vpr_revb: 30 passed; not applicable: rebuilt, levels, faults, record``, frozen 4 of 4, DRC with the kit's extra rules. Setup +0.446 ns at slow (run 75: +0.338), hold +0.072 ns at fast, port skew 0.359 ns (``feature_data[255]``), IR drop 0.160% (1.92 mV), 32.61 mW, 20,900 query cycles, 43,242 placed cells. Its figures are in runs/signoff.csv.

Revision C stopped five times on run 78's revision B, four times in its stage and once at sign-off, before the build that was signed off:

1. On its names. The ECO script took the ID select's decoder nets by the names of release 1.3's synthesis (``_08849_`` and three more), and release 1.4's synthesis of the mended RTL gives those names to other gates: ``address bits 0 1: _08849_ is driven by _31734_ (sg13g2_a21oi_1), expected one of sg13g2_nor2_1``. The new netlist has no single net for address bits 11 to 4 at zero, but one for the whole address at zero (``_09180_``) and one for the decode state (``_09157_``). The select is now those two nets and the write flop ``idf_write`` (a read when 0) in two spares, a NAND and a NOR, where it took four. Each of the two nets is held to its function over every value of the flops that feed it (``expect_function`` in eco/revc_netlist.tcl: the address over its 12 flops, the decode state, 1 in the state encoding, over its 3), and ``make check-revc-function-bad`` sees the check stop on three wrong nets (the zero term of address bits 1 and 0, the decode state's inverse, and a read-value net whose cone reaches other flops) and pass the two right ones.
2. On the counters. The NOR form needs an inverted clear in the netlist, which release 1.4's synthesis gives REFUSED_INSERTS and not SHORT_FEATURES: ``SHORT_FEATURES has no inverted clear for the NOR form``. The counter that has one now takes that form and the other the NAND form, both in right_6 as before.
3. On the router. The early equivalence proved the 6 flops that the change reaches, and the router ended its iterations with 2 markers, one Metal2 short between ``net14680`` and ``revc_refused_inserts_next_0`` at (1929.02, 1280.44) um: ``net14680``'s Metal2 wire lies over right_6's XOR gate, and kept free without guides it was never moved.
4. On the antenna rule. Each unchanged net with metal on Metal1 to Metal3 over a used spare (13 nets) lost its wire and was routed again with the changed nets. The route ended with 0 markers, but ``net15629``, a 638-um net from a wire buffer that crosses a spare only on Metal3 and above and had a Metal5 piece, came back on Metal2 to Metal4 at 225.02 on Metal3 against the cumulative limit of 200. The stage now routes again only the nets with metal on Metal1 or Metal2 over a used spare, through which the router reaches the spare's pins (5 nets: ``_02242_``, ``u_quantizer.node_compare[0]``'s output, ``net14680``, ``net11201`` and ``net11177``), and keeps every other wire (commit f629215).
5. At sign-off. That build (13 spares, 36 nets changed, 0 markers, 0 shorts, 0 antenna nets, 889 s) gave ``SIGNOFF FAIL vpr_revc (not signed off): 29 passed; failed: frozen`` (20:32 to 21:09): ``layer/TopMetal1: 1 changes: dropped_feature$_DFF_PN0_.Q (TopVia1EWNS gone from 2012.6 959.7)``, and the same on TopVia1. That net crosses from its flop to the register unit on TopMetal1; with a new load for right_3's multiplexer it was routed again on Metal2 to Metal4. The stage's own comparison held base layers, outline, special nets, block vias and ports, and not the signal wires on TopMetal1. Its other figures: setup +0.404 ns, hold +0.072 ns at fast, 32.61 mW. Now a counter whose event net reaches TopMetal1 takes the event from the netlist's own inverter of it (``_48886_``, whose output ``_22848_`` runs on Metal2 and Metal3) through the cluster's spare inverter, and the stage stops before routing any net that reaches TopMetal1 (commit 2b2e833; ``make check-revc-top-metal-bad`` sees the check name that net alone among three).

Revision C as signed off (stage 909 s): 14 spares rewired (right_3: NAND, NOR, two inverters, a second NOR, XOR and multiplexer; right_6: multiplexer, two inverters, two NANDs, NOR and XOR; release 1.3: 15), 37 nets changed by the edit and 42 wires differing from revision B, 43,462 unchanged wires as drawn after the route, base layers 239,488 instances with 0 differing, 0 router markers, 0 shorts of the changed and rerouted nets, 0 antenna nets, early equivalence 6 of 6 flops proved; disturbance 14 of 43,258 instances (0.03%, 14 spares rewired in place), clock-tree differences 0; flow timing +0.080 ns setup and +0.042 ns hold at fast, revision B's. The write flop's net now also reaches right_3's NOR, 890 um from its farthest load. Its abstract against revision B's pin table: PINS MATCH. Final database fd23a8dca178412268ead5c3a47d4c63. The pictures runs/revc_block_1_4_dev.png and runs/revc_spares_1_4_dev.png are this revision C's.

- ``vpr_revc`` (21:30 to 22:05): ``SIGNOFF PASS vpr_revc: 30 passed; not applicable: rebuilt, levels, faults, record``, frozen 8 of 8 (ports, pins, pin order, outline, base layers, clock tree, TopMetal1, TopVia1: 0 changes), DRC with the kit's extra rules. Setup +0.417 ns at slow (revision B: +0.446), hold +0.072 ns at fast, port skew 0.359 ns, IR drop 0.160% (1.92 mV), 32.61 mW, 20,900 query cycles on its patched bench, 30,893 logic cells and 43,242 placed. Its figures are in runs/signoff.csv.

Every project check of ``make signoff`` passed beside revision C's first sign-off run (20:32 to 21:12: the 27 in the Makefile's list then, the scan shift of the base's final netlist, the grade's floorplan, pin and scan checks); ``make check-revc-equiv-bad`` and ``make check-revc-function-bad`` passed again on the signed-off revision C's files, and ``make check-revc-top-metal-bad`` passed once it was written. With this, run 78 gives ``SIGNOFF PASS`` on all four levels of the mended register port. The verdicts come from one build folder but not from one ``make signoff`` run, and revision C's stage is that of commit 2b2e833. ``make revc REVC_DIR=build/vpr_revc_check`` at commit 829f260, whose revision C scripts differ from 2b2e833's in comments only, built the same final database byte for byte (fd23a8dca178412268ead5c3a47d4c63, the same synthesized netlist), ``scripts/compare_builds.tcl`` finds 0 cells and 0 wires apart, and ``scripts/compare_gds.py`` finds the two GDS the same but for dates (7,021,131 records).

``clk`` spread over its flops at slow, extracted (``scripts/clock_regions.tcl`` on the final databases and their views' SPEF): 1.049 ns on the base (2.831 to 3.880 ns), 1.031 ns on revision B, 1.031 ns on revision C and 0.538 ns on the grade (3.041 to 3.579 ns).


Open after run 78
-----------------

- The release build of release 1.4, ``make signoff SIGNOFF_FLAGS=--release`` of one commit from an empty build/, has not been made. Run 78's four verdicts come from one build folder, but its ``make signoff`` was finished by hand, and revision C's stage changed during it (commits f629215 and 2b2e833).
- Revision C's ECO script takes the ID select's two decoder nets by their names in release 1.4's synthesis and holds each to its function; it does not search the netlist for them.
- Mutant 108 (``engaged_seen`` set on a take) survives the sign-off bench; ``make sim-regport-timing`` fails on it by its figures alone.
- flow/layer_rc.tcl still lacks the fitting run's name in its header; the regenerated copy was lost with an earlier machine, and regenerating it needs run 47's placement database.
