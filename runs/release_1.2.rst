Release 1.2
===========

Release 1.2 rebuilds the base and revision B by the current flow, shows that the build repeats exactly, and adds revision C, a metal-only change of revision B with the spare cells. Its release build is run 47: ``make signoff SIGNOFF_FLAGS=--release`` of commit 81213f1 in a fresh clone beside the locked limits, with build/ a link to an empty folder, at 8 threads. It built the three levels and gave ``SIGNOFF PASS`` on each, with every project check passed, in 3 h 34 min (Release build, below).

The runs before it: run 42 is ``make signoff`` of commit 70c92c8 (the base and revision B, before revision C existed) in a fresh clone beside the locked limits, with build/ empty, at 8 threads. Run 43 is a second build of the same commit from another empty build/, ``make revb`` at 8 threads, started together with run 42 so that it ran while no sign-off run was active. Runs 44 and 45 develop revision C's ECO stage, on run 40's revision B and on run 43's, and run 46 builds revision C again on run 42's. Run 48 recorded the base's and revision B's figures, and run 49 tried a changed global-route estimate on run 42's databases.

Release build
-------------

Run 47, in a fresh clone of commit 81213f1 at /work/rel6 (beside the locked limits), build/ a link to an empty folder, 8 threads:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--release

Its timeline, from the command's own lines (``signoff run ...: start`` and ``end``), each stage's ``done in`` line and the times its databases were written. Other work ran beside it on the same machine until 03:15: run 48's two sign-off runs (00:34 to 01:49), ``bash .ci/run`` of releases 1.1 and 1.0 (00:18 to 01:02), run 49 (01:57 to 02:40) and ``bash .ci/run`` of commit 62255d3 (02:57 to 03:15), so the stage times are longer than alone. Never were two sign-off runs active at once.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Step
     - Time (s)
   * - 00:17:03
     - 00:20:44
     - base: synthesis to the clock tree, seven stages
     - 218
   * - 00:20:44
     - 00:24:13
     - base: global route
     - 209
   * - 00:24:13
     - 00:42:40
     - base: detailed route
     - 1,109
   * - 00:42:40
     - 01:28:26
     - base: repair round
     - 2,749
   * - 01:28:26
     - 01:58:32
     - base: ECO stage
     - 1,807
   * - 01:58:32
     - 02:03:45
     - base: final database, GDS and views
     - 307
   * - 02:03:45
     - 02:23:22
     - ``signoff run signoff/vpr.toml --release``: ``SIGNOFF PASS vpr: 30 passed``
     - 1,177
   * - 02:03:45
     - 03:14:18
     - revision B: the pin move and its ECO stage (4,150 s), views (81 s)
     - 4,233
   * - 03:14:18
     - 03:33:11
     - ``signoff run signoff/vpr_revb.toml --release``: ``SIGNOFF PASS vpr_revb: 31 passed``
     - 1,133
   * - 03:14:18
     - 03:31:01
     - revision C: synthesis of the changed RTL (19 s), the metal-only ECO stage (906 s), views (76 s)
     - 1,001
   * - 03:33:11
     - 03:51:17
     - ``signoff run signoff/vpr_revc.toml --release``: ``SIGNOFF PASS vpr_revc: 31 passed``, with the project's checks beside it
     - 1,086

The command exited 0 at 03:51:17, 12,854 s (3 h 34 min) after it started: each level's sign-off run lay within the next level's build, so the three builds one after the other set the time, and revision C's sign-off run the end. The sign-off runs took 18 to 20 minutes each here against 32 to 34 in run 42, where a second build ran beside the first.

Verdicts of the release runs (``--release``, so each one is also the release run of its level):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision B
     - Revision C
   * - verdict
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 31 passed
     - ``SIGNOFF PASS``, 31 passed
   * - not applicable
     - frozen, rebuilt, levels, faults
     - rebuilt, levels, faults
     - rebuilt, levels, faults
   * - setup at slow / hold at fast (ns)
     - +0.310 / +0.039
     - +0.326 / +0.053
     - +0.326 / +0.053
   * - power on the workload, wire length
     - 32.44 mW, 3,210,759 um
     - 32.91 mW, 3,289,469 um
     - 32.91 mW, 3,297,702 um
   * - ``frozen``
     -
     - 4 of 4, against the base
     - 8 of 8, against revision B: ports, pins, pin order, outline, base layers, clock tree, TopMetal1, TopVia1
   * - ``record``
     - 16 of 16, against release 1.1's figures (run 39)
     - 16 of 16, against release 1.1's figures (run 39)
     - 16 of 16, against run 45's figures

With ``--release`` on a design of over 10,000 cells the command runs the kit's main DRC rules and leaves out its extra ones, and says so in a note on every such run. The extra rules passed on the same databases, byte for byte, in runs 42 and 48 (base and revision B) and in revision C's development sign-off run on run 45.

Every project check of the commit passed beside revision C's sign-off run: the floorplan check on both revisions and its failing case, the GDS, supply and disturbance failing cases, the build and pin comparisons' failing cases, the early equivalence's failing case, the scan shift simulation of the final base netlist and its crossed-chain case, the four-state, capacity, word-latency and idle-macro runs and their failing cases, and revision C's register-port run and its failing case on the base register unit. ``make check-compare-gds-bad``, added after the release commit, passed on run 47's base GDS.

The release build repeats the earlier builds exactly. Its databases against runs 42, 43, 45 and 46, by md5:

.. list-table::
   :header-rows: 1

   * - Level
     - Databases compared
     - Result
   * - base
     - floorplan to final, 11 stages, against run 42
     - all the same (final 058a5f02…)
   * - revision B
     - ECO route to final, 4 stages, against runs 42 and 43
     - all the same (final 1413f72e…)
   * - revision C
     - final, against runs 45 and 46
     - the same (76a756eb…)

``make compare-builds`` against run 43's build gives ``BUILDS MATCH`` at the base and revision B (0 cells and 0 wires apart). ``make compare-gds`` (``scripts/compare_gds.py``) against run 42's build finds the three GDS files equal in every record but the dates of their 937 library and cell records (6,892,322, 6,920,226 and 6,924,409 records). The hand-off views are the same files as run 42's (base and revision B) and run 45's (revision C), byte for byte, except for the date line of each SPEF.

Excerpts of run 47's output (the command's last lines, and the summary lines of ``make compare-builds SECOND_BUILD=`` run 43's build and ``make compare-gds SECOND_BUILD=`` run 42's):

.. code-block:: text

   signoff run signoff/vpr_revc.toml: end 03:51:17, SIGNOFF PASS vpr_revc: 31 passed; not applicable: rebuilt, levels, faults
   vpr: SIGNOFF PASS vpr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   vpr_revb: SIGNOFF PASS vpr_revb: 31 passed; not applicable: rebuilt, levels, faults
   vpr_revc: SIGNOFF PASS vpr_revc: 31 passed; not applicable: rebuilt, levels, faults

   vpr:      base layers: 239746 instances, 0 differ; wires: 42091 nets, 0 differ (42055 and 42055 routed)
             first differing stage: none; BUILDS MATCH
   vpr_revb: base layers: 239804 instances, 0 differ; wires: 42560 nets, 0 differ (42524 and 42524 routed)
             first differing stage: none; BUILDS MATCH

   vpr:      records: 6892322 compared, 937 dated records with their dates left out, 0 differ; GDS MATCH
   vpr_revb: records: 6920226 compared, 937 dated records with their dates left out, 0 differ; GDS MATCH
   vpr_revc: records: 6924409 compared, 937 dated records with their dates left out, 0 differ; GDS MATCH


The base
--------

Stage times of run 42, from its log. Runs 42 and 43 ran side by side, 16 threads on 15 cores, so the times are longer than a build alone would take.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s), run 42
     - Time (s), run 39 (release 1.1)
   * - synthesis to the clock tree (seven stages)
     - 191
     - 213
   * - global route
     - 179
     - 296
   * - detailed route
     - 1,266
     - 990
   * - repair round
     - 2,476
     - 2,445
   * - ECO stage
     - 2,016
     - 1,500
   * - final database, GDS and views
     - 256
     - 400

Setup at slow and hold at fast from the flow's own reports (the kit's Liberty, which reads lower than sign-off's):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 42
     - Run 39 (release 1.1)
   * - after the clock tree (placement estimate)
     - +1.071 / +0.050
     - +1.140 / +0.042
   * - end of the global-route stage
     - +0.530 / −0.095 (one round)
     - +0.271 / −0.147 (three rounds)
   * - detailed route, extracted
     - −1.994 / −0.109
     - −1.828 / −0.234
   * - end of the repair round
     - +0.004 / +0.021 (three reroutes)
     - +0.100 / +0.018
   * - end of the ECO stage
     - +0.013 / +0.020
     - +0.096 / +0.018

The clock tree without its last mirroring gives run 41's database again (the same content hash, e079180c…), and global route repeats run 41 too (996a88be…), at +0.530 ns after one repair round with no overflow. The repair round ends thinner than in run 39 (+0.004 ns at the kit's Liberty, against +0.100), after three reroutes, the first of which mends the read-back paths as before.

Repeatability
-------------

``scripts/compare_builds.tcl`` compared run 42 with run 43 at each level's final database, in two parts: the base layers (every instance with its master, place, orientation and status, fill and decap cells included, and the outline and rows) and the wires (each net's routed wire as odb's DEF writer prints it), then the connectivity, the supply nets, the via definitions and the ports. With ``STAGES`` it also compares the cells of every stage database.

.. list-table::
   :header-rows: 1

   * - Level
     - Base layers
     - Wires
     - Connectivity, supply, vias, ports
     - Stage databases
   * - base
     - 239,746 instances, 0 differ
     - 42,091 nets, 0 differ
     - 0 differ
     - floorplan to final, 11 stages, 0 differ
   * - revision B
     - 239,804 instances, 0 differ
     - 42,560 nets, 0 differ
     - 0 differ
     - ECO route to final, 4 stages, 0 differ

Both reports end with ``BUILDS MATCH``. The final databases of the two builds are also byte for byte the same at both levels (md5 058a5f02… for the base, 1413f72e… for revision B), as were every stage database through the repair round. Release 1.1's flow parted at the clock tree (run 40 against run 39: four cells flipped there, then 1,567 cells differing after global route and 19,210 at the end), so the flow now repeats from an empty build/ at 8 threads through revision B's final database, detailed routing included.

Read-back paths
---------------

``scripts/readback_paths.tcl`` times the five worst setup paths into ``u_quantizer.channel_rdata`` in run 42's ``global_route.odb`` (the flow's estimate from its guides) and ``route.odb`` (extracted as in the repair round), stage by stage, and lists each net's length by layer against its guide. It reproduces the flow's figures: +0.530 ns at global route, −1.994 ns and −25.0 ns TNS after routing. All five paths start at ``u_quantizer.vocab_target[1]`` and share its buffered select tree.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack, global route / routed (ns)
     - Cell delay change
     - Wire delay change
   * - ``channel_rdata[13]``
     - +1.047 / −1.994
     - +2.839
     - +0.214
   * - ``channel_rdata[29]``
     - +0.682 / −1.369
     - +1.986
     - +0.063
   * - ``channel_rdata[27]``
     - +1.051 / −1.194
     - +2.155
     - +0.073

The largest contributions, net by net (routed minus global route, slow corner):

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Stage delay change
     - C global route / routed
     - Coupling
     - Routed / guide length
   * - ``_00305_`` (``o21ai_1``)
     - +0.888 ns
     - 61 / 139 fF
     - 65%
     - 0.92
   * - ``_00279_`` (``o21ai_1``)
     - +0.761 ns
     - 71 / 170 fF
     - 72%
     - 0.96
   * - ``_19174_`` (``nor2_1``)
     - +0.710 ns
     - 59 / 135 fF
     - 71%
     - 0.95
   * - ``net12446`` (``buf_1``, fanout 8)
     - +0.436 ns
     - 81 / 167 fF
     - 70%
     - 0.91
   * - ``net12447`` (``buf_2``, fanout 5)
     - +0.379 ns
     - 288 / 478 fF
     - 62%
     - 0.88

The delay goes into the cells, not the wires. Weak drivers (drive 1 or 2) each drive 100 to 2,000 um of wire, mostly on Metal4 and Metal5, and the routed capacitance on their nets is about twice the estimate. No net is longer than its guide (routed over guide 0.63 to 1.07, and 0.83 to 0.98 on the nets above), every net keeps its guide's layers apart from pin access, and the largest wire delay change on any stage is +0.208 ns. Over the whole design, nets of 200 um or more with nine tenths of their length on Metal5 carry a median 0.254 fF/um when extracted against the estimate's 0.098 (602 and 697 nets), while on Metal2 to Metal4 extraction reads 0.68 to 0.87 of the estimate. So the gap is the global-route estimate's Metal5 capacitance, much of it coupling (42% to 77% on the read-back nets), seen through weak drivers. Resistance, detour and layer assignment do not explain it.

- Measured: the timing of both databases, the lengths by layer from the guides and the routed wires, capacitance and resistance from both extractions, and coupling as the part of a net's extracted capacitance outside its own ground capacitors.
- Estimated: via resistance, from the technology LEF's cut resistance times the routed vias.
- Not tried: a routing rule on the select tree, a corrected Metal5 estimate in the flow, or a registered read-back.

A registered read-back does not look necessary: the repair round's first reroute closes these paths by sizing their drivers (−1.994 to −0.127 ns in run 42). Giving the global-route estimate a Metal5 capacitance near the extracted one would let the global-route repair size these drivers before detailed routing. It changes every stage from global route on, so it waits for a release that may change the base.

Run 49 tried such an estimate on run 42's databases, outside the flow, in a scratch copy whose flow/common.tcl gives Metal5 2.2e-4 pF/um at nominal (the flow's 8.57e-5 times 2.6, the ratio of the extracted median to the estimate) and leaves every other layer as it is:

- ``scripts/readback_paths.tcl`` on run 42's ``global_route.odb`` and ``route.odb``: the read-back paths now read −2.361 ns at global route against −1.994 ns routed (before: +1.047 against −1.994 on ``channel_rdata[13]``), the other four within 0.10 to 0.37 ns of their routed slack, all on the pessimistic side. The long Metal5 nets' median estimate becomes 0.236 fF/um at slow against 0.254 extracted. The global route thus sees the loss; the estimate on Metal2 to Metal4, which extraction reads at 0.68 to 0.87 of the flow's figure, now makes it slightly pessimistic.
- The global-route stage (``flow/global_route.tcl``, 4 threads) from run 42's ``cts.odb`` with that estimate: −2.199 ns after the first repair round, −0.750 after the second and −0.481 after the third and last (run 42: +0.499 after one), 292 hold buffers in the second round against 222 in run 42's only one. Its antenna repair had not finished after 25 minutes (run 42's whole stage took 209 s), and the run was stopped there. No detailed route was made, so whether the repair round after routing gets shorter is not known.

A corrected Metal5 estimate alone does not serve as it stands: the global-route repair does not converge within its three rounds. The next step is to calibrate every layer's estimate against run 42's extraction together and judge it at global route, then through the repair round.

Revision C
----------

Revision C's ECO stage (``make revc``, eco/revc.tcl) runs on revision B's final database. It finds the nets of the change by name and checks each by its structure: for each counter, the bit-0 flop, its ``nor2`` next state, the clear (the other input of that gate, which must also reach the counter's clock-gate enable) and the event flop's output; for the ID, the decoder's terms for address bits 11 to 4, 3 and 2, and 1 and 0, the decode-of-a-read term, and the read value's bits 0 and 1. It rewires 15 gates of two spare clusters in place, proves the six flops that the change reaches against the resynthesized changed RTL before any wire is drawn (``eco/revc_equiv.tcl``, Yosys with the kit's cell functions, flops matched by instance), and routes only the changed nets.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares (cluster)
     - Reach (um)
   * - ID select and read value bits 0 and 1
     - two inverters, two NAND2, two NOR2, the XOR2 (right_3)
     - 97 to 230
   * - EMPTY_KEYFRAMES bit 0
     - MUX2 (right_3)
     - 204
   * - DROPPED_FEATURES bit 0
     - MUX2 (right_6)
     - 436
   * - REFUSED_INSERTS bit 0
     - inverter and two NAND2 (right_6)
     - 395 to 593
   * - SHORT_FEATURES bit 0
     - inverter, NOR2 and XOR2 (right_6)
     - 335 to 393

The reach is the Manhattan distance from a spare to the farthest other pin on its nets (``reports/revc_spares.rpt``). Cluster right_3 is the nearest to the register unit and right_6 the next. Four cells besides the spares take a new net: the four bit-0 flops on ``D`` and the two buffers of read value bits 0 and 1 on ``A``.

Routing the changed nets without a new antenna violation took six tries on run 40's revision B (run 44), since no diode may be added:

.. list-table::
   :header-rows: 1

   * - Guides of the changed nets, router range
     - Antenna nets
     - Cause
   * - Metal2 to Metal5, Metal2 to TopMetal1
     - 2
     - long Metal3 and Metal4 pieces on a spare's input, driver joined through Metal5 (cumulative ratio 365 against 200)
   * - Metal2 to Metal4, Metal2 to TopMetal1
     - 4
     - the same on four nets
   * - ``repair_antennas -jumper_only``
     - not run to the end
     - the command treats a database with any detailed wire as detail-routed and inserts no jumper
   * - Metal3 to Metal4, Metal2 to TopMetal1
     - 3
     - the router hopped to Metal5 around the supply via stacks under a strap, so a long Metal4 piece on a gate reached its driver only through Metal5
   * - Metal3 to Metal4, router Metal2 to Metal4
     - stopped
     - DRT-0155 at the unchanged nets' guides above Metal4, then DRT-0218 once only those were dropped
   * - Metal3 to Metal4, router Metal2 to Metal4, unchanged nets without guides
     - 0
     - every net is whole once Metal4 is drawn

The last setting is the stage's. The unchanged nets keep their wires, and the router left every one of them as drawn. On run 43's revision B (run 45, ``make revc revc-views`` in run 43's checkout at commit f4e74c6, 917 s for the stage):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C (run 45)
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 (``reports/disturbance.rpt``)
   * - spares rewired in place, other cells with a changed connection
     - 15 of 450, 6
   * - nets changed, nets whose wire differs from revision B
     - 39, 39 (``reports/revc_layers.rpt``)
   * - base layers, supply nets, vias, ports against revision B
     - 239,804 instances, 0 differ; 0; 0; 0
   * - clock-tree differences
     - 0 (2,289 clock cells, 5,925 sinks)
   * - router markers, antenna nets, slew and capacitance violations
     - 0, 0, 0
   * - early equivalence (six flops reached)
     - 6 of 6 proven

Timing at the flow's extraction (the kit's Liberty), revision C against revision B of the same build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B (run 43)
     - Revision C (run 45)
   * - setup WNS at slow
     - +0.071
     - +0.071
   * - hold WNS at slow, typical, fast
     - +0.221, +0.114, +0.040
     - +0.221, +0.114, +0.040
   * - feature inputs, setup at slow (5.0 ns outside)
     - +1.256
     - +1.256
   * - feature inputs, hold at fast
     - +0.258
     - +0.258
   * - candidate outputs, setup at slow (5.5 ns outside)
     - +3.671
     - +3.671

The change's own paths (``reports/revc_change_paths.rpt``, the worst path through each changed net): setup at slow is +0.486 ns at the least, on ``u_regs.count_value[32]/D`` through the address decoder and the SHORT_FEATURES clear, and hold at fast is +0.163 ns at the least, on ``u_regs.count_value[0]/D`` through the EMPTY_KEYFRAMES multiplexer. Neither is near the block's worst path, and the block's figures do not move. The paths of revision B through these nets were not listed, so the change's paths are not compared one by one.

Revision C's hand-off views (``make revc-views``) have the same LEF abstract as revision B's, byte for byte. Their Liberty models have the same 328 timing arcs at each corner. 197 arcs read other values, by at most 10.6 ps at slow (``feat_ready`` from ``clk``), 6.6 ps at typical and 5.5 ps at fast, from the new extraction.

The first sign-off run of revision C was made on run 40's revision B (run 44), in a checkout with build/vpr_revb linked to run 40's, before run 42's sign-off runs started: ``--only lock,design,bench,coverage,mutants`` passed (bench 16 of 16, mutants 2 of 2 with the base's two survivors, 4 and 104), and ``--only frozen,equiv,rtl,structure,antenna,routing,slack,electrical,parasitics`` passed every check it ran, ``frozen`` 8 of 8 (ports, pins, pin order, outline, base layers, clock tree, TopMetal1, TopVia1). Its ``routing`` check overlapped the start of run 42's base sign-off run by a few minutes, with 29 GB of the machine's memory free.

Verdicts of the earlier runs
----------------------------

Run 42's ``make signoff`` is the flow of commit 70c92c8, from before revision C existed, so it signs off the base and revision B only. Its own sign-off runs, one after the other:

- ``signoff run signoff/vpr.toml`` from 21:28 to 22:02: ``SIGNOFF PASS vpr: 30 passed; not applicable: frozen, rebuilt, levels, faults``, IHP's extra DRC rules included. Setup +0.310 ns at slow, hold +0.039 ns at fast and +0.120 ns at typical, static IR drop 0.174% (2.08 mV) on ``VDD`` at 32.44 mW, cell area 772,689 um², clock-pin slew 121.8 ps, port skew 0.340 ns. ``record`` passed 16 of 16 against release 1.1's figures (setup 0.310 against 0.407, within 0.2).
- ``signoff run signoff/vpr_revb.toml`` from 22:02 to 22:34: ``SIGNOFF PASS vpr_revb: 31 passed; not applicable: rebuilt, levels, faults``, extra DRC rules included. Setup +0.326 ns, hold +0.053 ns at fast, IR drop 0.184% (2.21 mV) at 32.91 mW, ``frozen`` 4 of 4 against the base (469 cells added, 2 moved, 1,941 nets rerouted), ``record`` 16 of 16 against release 1.1's figures.

``make signoff`` ran from 18:29 to 22:34 (4 h 05 min, with run 43 beside it until 21:25) and exited 0: both sign-off runs passed, and so did every project check of that commit (the floorplan check on both revisions and its failing case, the GDS, supply and disturbance failing cases, the scan shift simulation of the final base netlist and its crossed-chain case, the four-state, capacity, word-latency and idle-macro runs and their failing cases). The checks added since, on runs 42 and 43's databases: ``make check-revc-equiv-bad`` (the early equivalence fails at all six flops on revision B's own netlist), ``make sim-revc-regport`` and ``make sim-revc-regport-bad`` (each counter loses its event at exactly one offset on the base register unit, and the ID check fails), ``make check-compare-builds-bad`` and ``make check-compare-pins-bad``, all passed.

Revision C's development sign-off run, ``signoff run signoff/vpr_revc.toml --record`` in run 43's checkout at commit 6788839 on run 45's build, alone from 22:34 to 23:05 after run 42's runs had ended: ``SIGNOFF PASS vpr_revc: 30 passed; not applicable: rebuilt, levels, faults, record``, extra DRC rules included. ``frozen`` 8 of 8 against revision B's final database: ports, pins, pin order, outline, base layers, clock tree, TopMetal1 and TopVia1 with 0 changes, and cells added, removed, resized and moved all 0, 39 nets rerouted. ``equiv`` and ``rtl`` passed against the changed RTL, ``bench`` 16 of 16 and ``gatesim`` 24 of 24 with the patched bench, ``mutants`` 2 of 2 (mutants 4 and 104 survive, as on the base). Setup +0.326 ns, hold +0.053 ns at fast, IR drop 0.184% at 32.91 mW, wire length 3,297,702 um (revision B 3,289,469). The run wrote revision C's rows to runs/signoff.csv, so the release build's ``record`` check has figures to hold it to.

Run 46 built revision C a second time, ``make revc`` in run 42's checkout at commit 9c32822 on run 42's revision B (which is run 43's, byte for byte), after every sign-off run had ended: the stage took 754 s, and its final database is byte for byte run 45's (md5 76a756eb…), with ``scripts/compare_builds.tcl`` finding 0 cells and 0 wires apart. The only change to eco/revc.tcl between the two commits is in comments and blank lines. Revision C's ECO stage repeats as well.

Record
------

runs/signoff.csv held release 1.1's figures (run 39) for the base and revision B, and run 42's sign-off runs passed ``record`` against them: every figure within 2% (setup within 0.2 ns of the period). The rebuilt base moved them, so run 48 recorded run 42's databases again, in run 42's checkout (commit 9c32822, whose sign-off configurations are those of the release commit), with ``signoff run signoff/vpr.toml --record`` and then ``signoff run signoff/vpr_revb.toml --record``, one after the other, beside the release build's flow stages and before its first sign-off run. Both gave ``SIGNOFF PASS`` (29 and 30 passed, ``record`` not applicable in a recording run, ``frozen`` 4 of 4 on revision B) with run 42's own figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 39 / run 48
     - Revision B, run 39 / run 48
   * - setup slack at slow (ns)
     - 0.407 / 0.310
     - 0.365 / 0.326
   * - hold slack at fast (ns)
     - 0.036 / 0.039
     - 0.055 / 0.053
   * - cell area (um²)
     - 773,383 / 772,689
     - 782,351 / 780,107
   * - wire length (um)
     - 3,223,170 / 3,210,760
     - 3,305,980 / 3,289,470
   * - power on the workload (mW)
     - 32.48 / 32.44
     - 32.97 / 32.91

The other figures (query cycles 20,887, synthesized cells 30,859, die and core area, period, 26,563 timed endpoints, 15 exceptions over 330 endpoints) did not move. Revision C's rows are run 45's. The release build's commit, 81213f1, still holds release 1.1's rows, so its ``record`` checks held the base and revision B to those and passed; the new rows are committed after it, and they are run 47's figures too, from the same databases.

Not run
-------

- The kit's extra DRC rules in the release runs, which leave them out on a design of over 10,000 cells; they passed on the same databases in runs 42, 48 and revision C's development sign-off run.
- A second release build of commit 81213f1: the release build was compared with runs 42, 43, 45 and 46 instead, which are builds of other commits with the same flow, RTL and bench for each level.
