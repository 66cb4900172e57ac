Release 1.0
===========

Release 1.0 is commit d9d8987, tagged ``v1.0``. Its build is run 26: ``make signoff`` in a fresh clone of commit fc04f18, with build/ a link to an empty folder, at 8 threads. The release commit adds to fc04f18 the recorded figures of run 26, the supply check's fix, the query run's result-latency check and documents. Its flow scripts, constraints and RTL are those of fc04f18, so every stage of the build keeps its content hash. Run 28 is ``make signoff`` on the release commit itself, from an empty build/, and it repeated run 26 in every recorded figure (below).

The build
---------

``make signoff`` ran the whole flow of both revisions and then both sign-off runs at once, beside the project's checks. From the clone's log:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis to the clock tree (seven stages)
     - 234
   * - global route
     - 165
   * - detailed route
     - 686
   * - repair round
     - 1,337
   * - ECO stage
     - 680
   * - final database, GDS and views
     - 146
   * - revision B and its views
     - 2,287
   * - both sign-off runs and the project's checks
     - about 3,000

The whole command took 8,539 s (2 h 22 min). The repair round ended at +0.022 ns of flow setup and +0.023 ns of hold at fast with 2 pins over their slew limit. The ECO stage put a buffer at each of the 17 pins over 95% of a limit, those two among them, and left none. Revision B disturbed 410 of 40,667 instances (1.01%) with no clock-tree difference (runs/revision_b.rst).

Verdicts
--------

The fresh-clone run ended:

::

   SIGNOFF FAIL vpr (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL vpr_revb (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

Two things failed in it:

- ``record``. Every figure but one lay within 2% of runs/signoff.csv, which then held run 24. The setup slack did not: ``fail setup_slack_ns: 0.31728, recorded as 0.6183 (within 0.2)``, and 0.32609 against 0.6157 in revision B. The flow of fc04f18 no longer builds run 24's database (see the first attempt below), so the figures had moved, and the record had to be made again.
- ``make check-supply-bad``. Since the ECO stage came in, the final stage reads ``eco.odb``, and the damaged copy was still written as ``route_repair.odb``. The check therefore failed on a missing database instead of on the supplies. The case now writes ``eco.odb`` (commit 419e3e9), and the check rejects both damaged supplies again. Every other project check passed: the floorplan checks of both revisions, the scan shift through all nine chains of the final netlist (5,908 flops, 1,478 shift cycles), the four-state run, the capacity run, the word-latency runs, and each check's bad input.

``lock`` was not applicable in the clone, which has no locked copy beside it. The runs below were made from a checkout beside the locked limits, on the same build folder, so that ``lock`` compares.

::

   signoff run signoff/vpr.toml --record --out build/signoff/vpr_record
   signoff run signoff/vpr_revb.toml --record --out build/signoff/vpr_revb_record

Both passed, and wrote runs/signoff.csv anew:

::

   SIGNOFF PASS vpr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vpr_revb: 30 passed; not applicable: rebuilt, levels, faults, record

They took 2,435 s and 2,545 s side by side. ``lock`` passed in both, ``frozen`` in revision B (0 changes to the ports, the clock tree, the logic and the outline), and ``drc`` and ``lvs`` in both.

The release build
-----------------

Run 28 is ``make signoff`` on the release commit d9d8987, in a checkout beside the locked limits (so that ``lock`` compares), with build/ a link to an empty folder, at 8 threads. It rebuilt both revisions from synthesis to GDS and views, and then ran both sign-off runs at once beside the project's checks. It took 7,868 s (2 h 11 min), of which the flow's stages took 5,591 s (revision B 2,287 s, the repair round 1,192 s, detailed route 716 s, the ECO stage 680 s). The flow's figures that this record and the run table give for run 26 came out the same: −0.881 ns of setup (−3.827 ns total) after global route, +0.022 ns of setup and +0.023 ns of hold at fast after the repair round with 2 pins over their slew limit, 17 pins buffered by the ECO stage, and 410 of 40,667 instances disturbed in revision B. Run 26's logs were not kept, so the stage logs themselves were not compared. A build of the same stages made beside it in another folder, from commit e7dbde0 (whose flow differs only in the repair round), gave byte-identical scan, tree, global-route and detailed-route databases.

::

   SIGNOFF PASS vpr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vpr_revb: 31 passed; not applicable: rebuilt, levels, faults

``lock`` and ``record`` passed in both. ``record`` compares every figure with runs/signoff.csv, which held run 26 at the release commit, and each was equal: setup slack 0.31728 and 0.32609 ns, hold slack 0.056706 and 0.07015 ns, 32.31 and 32.78 mW, 757,773 and 763,572 um² of cells. The sign-off runs took 2,222 s in ``drc``, the longest check. The ``make signoff`` exit code was 0, and every project check passed: the floorplan checks of both revisions, the scan shift through all nine chains of the final netlist (``SCAN SHIFT PASS: 9 chains, 5908 flops, 1478 shift cycles``), the four-state run, the capacity run (261 results), the word-latency runs (eleven runs, worst 42 edges against 48), and each check's bad input (bad floorplan, bad GDS, both damaged supplies, damaged revision B, crossed scan chains, no reset, a word-latency bound of 20).

Then, on the same build:

::

   signoff run signoff/vpr.toml --release --out build/signoff/vpr_release
   signoff run signoff/vpr_revb.toml --release --out build/signoff/vpr_revb_release

::

   SIGNOFF PASS vpr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vpr_revb: 31 passed; not applicable: rebuilt, levels, faults

They took 1,039 s and 1,095 s side by side. An earlier pair of release runs on run 26's build, at the same commit, was started while that build's two sign-off runs still ran. The base's gave the same verdict (30 passed, 1,219 s). Revision B's was killed by the kernel's out-of-memory handler after 530 s, four sign-off runs at once having needed more than the machine's 47 GB; it gave no verdict and is not counted. Sign-off runs are therefore made at most two at a time.

Figures against the record
--------------------------

Sign-off figures of run 26 against run 24, which runs/signoff.csv held before this release:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 24
     - Base, run 26
     - Revision B, run 24
     - Revision B, run 26
   * - setup slack (ns)
     - +0.618
     - +0.317
     - +0.616
     - +0.326
   * - hold slack (ns)
     - +0.015
     - +0.057
     - +0.007
     - +0.070
   * - power on the workload (mW)
     - 32.31
     - 32.31
     - 32.78
     - 32.78
   * - cell area (um²)
     - 756,383
     - 757,773
     - 763,694
     - 763,572
   * - wire length (um)
     - 3,140,190
     - 3,142,002
     - 3,219,540
     - 3,218,321
   * - static IR drop, ``VDD``
     - 0.126%
     - 0.188%
     - 0.134%
     - 0.205%
   * - instances disturbed
     - 
     - 
     - 507 (1.25%)
     - 410 (1.01%)

The query cycles (20,887), the synthesized cells (30,859), the outline, the timed endpoints (26,563) and the exceptions (15, over 330 endpoints) are unchanged. Setup now ends on the quantizer's vocabulary path (``u_quantizer.vocab_target[1]`` to ``channel_rdata[16]``) in both revisions. The worst hold is on a slot feature register's input at fast, and the output hold, which was the thinnest margin of run 24 (+0.015 ns and +0.007 ns on ``cand_valid``), is +0.086 ns on ``cand_data[7]``.

The first attempt
-----------------

Run 25 was the same command in a fresh clone of d14ac78. Its placement was byte-identical to run 24's, but its scan database was not, and its tree stage reported the macros' clock taps in another order. The scan stage removes unloaded tie cells in an order sorted by object handle, and the tree stage hangs the macros on the tree in the same kind of order. A handle is an address, so the order changes from run to run, and with it the database's object order. The global route then took other paths. Run 25 ended global route at −1.573 ns of setup, with a leaf row register (``u_quantizer.g_leaf_slice[3].u_leaf_slice.row_data[62]``) driving 0.51 pF over 700 um unbuffered, and its repair round stood at −0.793 ns after two reroutes, so it was stopped.

Commit fc04f18 sorts both by name. Two scan and tree runs from one placement then gave identical databases, and two global routes from one tree identical databases too. Run 26 is the first build of that flow. The global route of run 26 left the same row register's wire unbuffered (−0.881 ns), and the repair round closed it. The run-to-run luck is gone, but the exposure to that wire is not: see the README's open items.

The repair round repairs setup only in its first pass, on parasitics that the pass's own buffers have already cut. Run 27 ran run 25's repair round again in a folder of its own with setup repaired in every pass that reads a miss: −0.781, −0.323 and −0.163 ns after the three reroutes, against −0.781 and −0.793 before. That change comes after the release. Runs 29 and 30 ran it end to end from the release's detailed route: run 29 stopped on one antenna net after the repair round's last reroute, and run 30, which leaves such a net to the ECO stage, signed off at +0.594 ns (the README, After the release).

Not checked
-----------

- Run 28 repeated run 26 on the same kind of machine at the same thread count. No build at another thread count was made; the placer and router give other results there, which is why the Makefile fixes 8 threads.
- ``levels``, ``faults`` and ``rebuilt`` were not applicable: the block is one flat level, the project plants no faults of its own, and no view is committed.
