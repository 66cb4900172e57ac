Release 1.1
===========

Release 1.1 is built from commit 861728e, and both revisions are signed off by ``--release`` runs on its build (see Verdicts). Its build is run 39: ``make signoff`` in a fresh clone of that commit beside the locked limits, with build/ a link to an empty folder, at 8 threads. The release commit adds to 861728e the figures that run 39 recorded in runs/signoff.csv and documents. Its flow scripts, constraints and RTL are those of 861728e, so every stage of the build keeps its content hash. The RTL, the outline, the pins, the macro placement and the locked limits are those of release 1.0.

Run 38 was the first such build, of commit 911bd23. Its base passed every sign-off check but ``parasitics`` and ``record``. The parasitics check found ``tie_sg13g2_tielo_net_106`` with two macro BIST pins (``u_post_mem0`` ``A_BIST_ADDR[0]`` and ``[1]``) outside its extracted network, while ``routing`` and ``lvs`` found the net whole. The router had started a branch in the middle of another segment, which the extractor does not join. The flow's own extraction showed the same net as partly annotated, so commit 861728e makes the ECO stage route such a net again and stop on any that remain. Rerun from run 38's ECO database, the stage found that net, routed it again and left none, with setup, hold and router markers unchanged. Run 38's revision B was stopped in its ECO stage.

The build
---------

From the clone's log:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s), run 39
     - Time (s), run 28 (release 1.0)
   * - synthesis to the clock tree (seven stages)
     - 213
     - 246
   * - global route
     - 296
     - 204
   * - detailed route
     - 990
     - 716
   * - repair round
     - 2,445
     - 1,192
   * - ECO stage
     - 1,500
     - 680
   * - final database, GDS and views
     - 400
     - 165
   * - revision B and its views
     - 5,265
     - 2,287

Decap cells in every gap make each detailed reroute slower, which accounts for most of the growth. The build started at 08:17 and had finished both revisions, their views and the project's checks by 11:58, about 3 h 40 min.

Flow figures
------------

Setup at slow and hold at fast, from the flow's own reports (the kit's Liberty, which reads lower than sign-off's):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 39
     - Run 28 (release 1.0)
   * - after the clock tree (placement estimate)
     - +1.140 / +0.042
     - +0.973 / +0.046
   * - first global route
     - −4.026
     - not recorded
   * - end of the global-route stage
     - +0.271 / −0.147 (rounds −2.232, −0.062, +0.271)
     - −0.881 / −0.051
   * - detailed route, extracted
     - −1.828 / −0.234
     - −0.333 / −0.186
   * - end of the repair round
     - +0.100 / +0.018
     - +0.022 / +0.023
   * - end of the ECO stage
     - +0.096 / +0.018
     - +0.022 / +0.024

Run 39 took run 37's global route and not run 38's (runs/closure_by_construction.rst). The largest row-register or read-data net in the slice channels carries 0.035 pF at global route, against 0.371 pF in run 28. After detailed routing the worst setup paths are the vocabulary read-back paths into ``u_quantizer.channel_rdata``, which the first reroute of the repair round mends.

Clock arrival by region, placement estimate after the clock tree (ns, ``scripts/clock_regions.tcl`` on run 39's tree, which repeats run 38's):

.. list-table::
   :header-rows: 1

   * - Region
     - Flops
     - Slow, mean (min to max)
     - Slow spread
     - Spread in run 28
   * - channel A
     - 991
     - 2.853 (2.754 to 2.946)
     - 0.193
     - 0.371
   * - channel B
     - 975
     - 2.840 (2.771 to 3.029)
     - 0.258
     - 0.278
   * - posting channel
     - 329
     - 2.785 (2.696 to 3.254)
     - 0.558
     - 0.188
   * - corridor
     - 19
     - 2.764 (2.762 to 2.769)
     - 0.008
     - 0.009
   * - right region
     - 3,412
     - 2.868 (2.718 to 3.032)
     - 0.315
     - 0.404
   * - port registers
     - 99
     - 2.808 (2.760 to 3.032)
     - 0.272
     - 0.174
   * - all ``clk`` flops
     - 5,779
     - 2.855 (2.696 to 3.254)
     - 0.558
     - 0.404

The spread stays above the 0.3 ns aim. It is now set by the index row registers in the posting channel.

Verdicts
--------

``make signoff`` built both revisions and passed every project check: the floorplan check on the stitched base and on revision B (0 failed each), the bad floorplan, GDS, supply and disturbance inputs each rejected on every rule, the scan shift simulation of the final base netlist (nine chains, 5,908 flops) and its crossed-chain case, the four-state, capacity and word-latency runs and their failing cases. Its two sign-off runs did not finish. A ``--release`` run of the base had been started beside them, the machine ran out of memory (run 40 later showed that the command's two runs alone need more than it has), and the kernel ended both of the command's sign-off drivers (the log of each ends in the mutants check), so ``make signoff`` failed on their missing verdicts. The sign-off verdicts of run 39 therefore come from runs started by hand in the same checkout on the same build:

- ``signoff run signoff/vpr.toml --only routing,placement,power --record`` once the base views existed, and the same for revision B once its GDS existed. Both renewed the wire length, cell area and power in runs/signoff.csv, which had moved by up to 2.7% since run 30.
- ``signoff run signoff/vpr.toml`` (its own --out) on the base: ``SIGNOFF PASS vpr: 30 passed; not applicable: frozen, rebuilt, levels, faults``, DRC with the extra rules included.
- ``signoff run signoff/vpr.toml --release`` and ``signoff run signoff/vpr_revb.toml --release``, side by side: ``SIGNOFF PASS vpr: 30 passed; not applicable: frozen, rebuilt, levels, faults`` and ``SIGNOFF FAIL vpr_revb (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults``. Revision B's one failing item is ``setup_slack_ns: 0.36487, recorded as 0.59732 (within 0.2)``: the ``--record`` run for revision B had renewed the routing, placement and power figures but not the slack, which had moved 0.232 ns since run 30. Every other check of revision B passed, frozen included. ``signoff run signoff/vpr_revb.toml --only slack --record`` then passed its slack check (36 of 36) and wrote revision B's slack figures (setup +0.365 ns, hold +0.055 ns) to runs/signoff.csv.
- ``signoff run signoff/vpr_revb.toml --release`` again, alone, on the same build and with those recorded figures: ``SIGNOFF PASS vpr_revb: 31 passed; not applicable: rebuilt, levels, faults``. ``record`` passed 16 of 16, ``frozen`` 4 of 4, ``slack`` 36 of 36 and ``drc`` 3 of 3; setup +0.365 ns and hold +0.055 ns, as in the first run.

A plain sign-off run of revision B, with IHP's extra DRC rules, was not made on run 39. The release run leaves those rules out over 10,000 cells.

Sign-off figures
----------------

From the sign-off runs of run 39, against release 1.0 (run 26, the record at the release commit):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 39
     - Base, run 26
     - Revision B, run 39
     - Revision B, run 26
   * - setup at slow
     - +0.407 ns
     - +0.317 ns
     - +0.365 ns
     - +0.326 ns
   * - hold at fast
     - +0.036 ns
     - +0.057 ns
     - +0.055 ns
     - +0.070 ns
   * - power on the workload
     - 32.48 mW (leakage 0.157 mW)
     - 32.31 mW
     - 32.97 mW
     - 32.77 mW
   * - static IR drop, worst rail
     - 0.141% (1.70 mV)
     - 0.188% (2.26 mV)
     - 0.150% (1.80 mV)
     - 0.205% (2.46 mV)
   * - cell area
     - 773,383 um²
     - 757,786 um²
     - 782,351 um²
     - 763,514 um²
   * - signal wire length
     - 3.223 m
     - 3.142 m
     - 3.306 m
     - 3.218 m
   * - port skew at slow (limit 0.5 ns)
     - 0.348 ns
     - 0.286 ns
     - 0.376 ns
     - 0.285 ns

Revision B disturbed 608 of 41,845 instances (1.45%: 559 added, 47 diodes, 2 moved), changed 0 of the 450 spare cells and has no clock-tree difference. Fill and decap cells are not counted. The query still takes 20,887 cycles.

A second build (run 40)
-----------------------

Run 40 is ``make signoff`` in a fresh clone of commit f69df53, whose flow scripts, constraints, RTL and bench are those of 861728e (it adds run 39's recorded figures and documents), beside the locked limits, with build/ a link to an empty folder, at 8 threads. It started at 12:45 and its stages took:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s), run 40
   * - synthesis to the clock tree (seven stages)
     - 308
   * - global route
     - 401
   * - detailed route
     - 1,164
   * - repair round
     - 2,506
   * - ECO stage
     - 1,901
   * - final database, GDS and views
     - 306
   * - revision B and its views
     - 4,611

Every stage database through scan stitching is identical to run 39's. The clock-tree databases differ in the orientation of four cells, and global routing then took runs 36 and 38's route: +0.241 ns at the end of the stage, the repair round from −2.004 to +0.242 ns, the ECO stage to +0.189 ns with no partly extracted net (flow, kit Liberty). runs/repeatable_build.rst traces the four cells to the clock-tree stage's last ``optimize_mirroring``.

Every project check passed. The command's sign-off run of the base gave ``SIGNOFF PASS vpr: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the extra DRC rules included. Its run of revision B, side by side with it, was ended by the kernel for memory about 20 minutes in, so ``make signoff`` failed on its missing verdict; the runs' DRC and LVS checks together needed more than the machine's 47 GB. Run again alone in the same checkout: ``SIGNOFF PASS vpr_revb: 31 passed; not applicable: rebuilt, levels, faults``, also with the extra DRC rules. Since then ``make signoff`` runs the two one after the other.

Then, one after the other in the same checkout, ``signoff run signoff/vpr.toml --release`` and ``signoff run signoff/vpr_revb.toml --release`` against the figures recorded from run 39: ``SIGNOFF PASS vpr: 30 passed; not applicable: frozen, rebuilt, levels, faults`` and ``SIGNOFF PASS vpr_revb: 31 passed; not applicable: rebuilt, levels, faults``, ``record`` passing 16 of 16 in each (revision B's setup slack 0.164 ns above the recorded figure, within the 0.2 ns allowed). The release's flow therefore signs off both revisions on either of its two global routes.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base, run 40
     - Base, run 39
     - Revision B, run 40
     - Revision B, run 39
   * - setup at slow
     - +0.533 ns
     - +0.407 ns
     - +0.529 ns
     - +0.365 ns
   * - hold at fast
     - +0.054 ns
     - +0.036 ns
     - +0.063 ns
     - +0.055 ns
   * - power on the workload
     - 32.42 mW
     - 32.48 mW
     - 32.89 mW
     - 32.97 mW
   * - static IR drop, worst rail
     - 0.194% (2.33 mV)
     - 0.141% (1.70 mV)
     - 0.213% (2.55 mV)
     - 0.150% (1.80 mV)
   * - cell area
     - 771,664 um²
     - 773,383 um²
     - 779,214 um²
     - 782,351 um²
   * - signal wire length
     - 3.217 m
     - 3.223 m
     - 3.297 m
     - 3.306 m
   * - port skew at slow (limit 0.5 ns)
     - 0.332 ns
     - 0.348 ns
     - 0.321 ns
     - 0.376 ns

Revision B of run 40 disturbed 516 of 41,721 instances (1.24%: 475 added, 39 diodes, 2 moved), changed 0 of the 450 spare cells and has no clock-tree difference. Run 40 is not the release build, and its figures were not recorded.

OpenROAD's incremental global route in the detailed-route, repair and ECO stages of run 40 wrote its congestion report (one overflowed edge on ``net10237``, the same each time; detailed routing ended with no marker) to files in the checkout's root named after a database handle, such as ``_c8302b23ce550000_p_odb__dbDatabase``, besides the report named in the scripts. They are not part of the repository.

What was not run
----------------

- Run 39's own sign-off runs, ended by the kernel (above), and a plain sign-off run of its revision B with the extra DRC rules. Run 40 made both plain runs, with the extra rules, on its own build.
- Builds of the release commit repeat each other only through scan stitching: runs 38 and 40 took one global route and run 39 another (runs/repeatable_build.rst).
