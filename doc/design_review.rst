Rowan-VPR design review
=======================

The architecture was reviewed twice by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Only faults shown with a failing case were kept. Every one is fixed in the specification and the interface description, and each is covered by a bench run (named by its ``+test`` argument), a project script or a layout result. The rows after the scan-chain row come from the review of the first routed database and of the floorplan revised after it.

.. list-table::
   :header-rows: 1
   :widths: 46 8 30 16

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A keyframe of 400 distinct words (288 seen once, 112 twice), every IDF 128. Rounding each word's v·R on its own gave every weight 0, so a query missed its own stored copy and an insert stored 64 zero postings.
     - serious
     - Cumulative rounding, so every non-empty keyframe sums to exactly 255. Inserts keep the P heaviest words, queries keep all.
     - ``+test=errors``
   * - At power-up a random non-zero count of one word keeps that word off the distinct list and out of the clear. A core reset in mid-keyframe leaves stale counts the same way.
     - serious
     - The reset sweep writes 0 to all 1,024 count rows, all 256 score rows and the heads and tails of all 1,024 index entries.
     - ``+test=core_reset``, and every run on the netlists from random memory contents (gate-level runs not yet made)
   * - A one-feature query starts scoring near cycle 95 while a row-per-cycle score clear is near row 95. Keyframe 150 keeps the previous query's score, and the clear and a score write meet on port A.
     - serious
     - Port A writes 0 to each row one cycle after the best-four scan has read it. The reset sweep clears the memory at start-up.
     - ``+test=query``, ``+test=scoring``
   * - List A ends with keyframe 5 at cycle t and list B starts with keyframe 5 at t+3. Its read is captured on the edge that writes score(5), so one addition is lost.
     - serious
     - Forwarding from every write captured at or after the read edge, three cycles deep, matched by cycle. The best-four scan starts after the last write.
     - ``+test=scoring``
   * - An insert right behind a 512-feature query reaches the count memory during the query's pass 1 and corrupts both keyframes' counts.
     - serious
     - After a keyframe's last beat, ``feat_ready`` stays low until its result has been accepted.
     - ``+test=insert``, ``+test=workload``
   * - ``rrst_n`` alone while an IDF write waits makes that write answer the host's next access. ``rst_n`` alone after a vocabulary write but before its acknowledge makes the held request run twice.
     - serious
     - The core side of the handshake is reset by ``rrst_n`` synchronized into ``clk``, a request that falls before it is performed is dropped, the ``rclk`` side waits for the acknowledge to fall, and the holding flops have no reset.
     - ``+test=port_reset``, ``+test=core_reset``, ``+test=both_resets``
   * - Macro input hold at slow is 1.03 ns on data and mask and 0.89 ns on address. A register clocked 0.5 ns after its macro misses by 0.23 ns, on about 1,900 pins.
     - serious
     - Macro clock pins tapped about 0.8 ns early at slow (0.4 ns at fast), hold timed at both corners from the first placement, and delay cells for the rest (up to 2,000 in the area budget).
     - routed hold at every corner in sign-off's ``slack`` on every level (hold at fast +0.039 ns on the base, +0.053 ns on revisions B and C and +0.044 ns on the grade, run 63); before the clock tree the placed design still misses hold at the macro inputs, as planned
   * - The node group ended 2.4 um below the north edge while the feature pins spanned x 20 to 200, so about 30 of the 68 pins lay over a macro that blocks Metal1 to Metal4.
     - serious
     - Feature pins over the west corridor (x 10 to 115) and a free strip above the node group.
     - the floorplan check in CI (``scripts/check_floorplan``)
   * - At P = 32 the capacity is 256, which an 8-bit keyframe count never reaches, so the database never reports full.
     - minor
     - A 9-bit keyframe count.
     - ``make sim-capacity``
   * - In a 600-feature keyframe ``feat_last`` arrives on a feature past the 512th and was dropped with it.
     - minor
     - ``feat_last`` closes the keyframe even on a dropped feature.
     - ``+test=errors``
   * - After a core reset in mid-keyframe the stream resumes at beat 2 of a feature.
     - minor
     - The first beat after a core reset opens a new keyframe as beat 0, and the integration notes say how to reset the feature extractor.
     - ``+test=core_reset``
   * - With keyframes back to back, a vocabulary write waits forever for an idle engine.
     - minor
     - A waiting memory access holds off the next keyframe's first beat and is performed first.
     - ``+test=regport``
   * - A keyframe whose words all have IDF 0 divides by a zero sum.
     - minor
     - It is an empty keyframe and returns KIND 4.
     - ``+test=errors``
   * - Two leaf rows and their channel needed 802.9 um in an 800-um region.
     - minor
     - Region table recomputed from the kit's LEF sizes.
     - the floorplan check in CI (``scripts/check_floorplan``)
   * - An asynchronous reset clears the flops driving macro addresses and enables inside the macros' hold window (0.9 to 1.0 ns at slow) while a query reads, which can disturb vocabulary and IDF rows. ``rrst_n`` could start a vocabulary write the same way through the handshake flops.
     - serious
     - Both resets synchronized on assertion as well as release. ``core_stop_n`` forces the memory enables low one cycle before the logic clears.
     - reset paths to the macro pins timed as ordinary paths in sign-off's ``slack`` on the routed levels (run 63), and ``+test=core_reset`` (vocabulary intact after a reset in mid-query)
   * - A stored keyframe holds words 500 to 563 at weight 4. A query with words 0 to 63 and 500 to 563, four features each and equal IDFs, was cut to its 64 heaviest words, kept 0 to 63 on the tie rule, and scored 0.
     - serious
     - P applies to inserts only. A query weighs and walks all its distinct words.
     - ``+test=scoring``
   * - A minimum weight of 1 gave weight to words of IDF 0 and broke the unit sum (318 instead of 255), which reported a false loop closure at threshold 50.
     - serious
     - Cumulative rounding, with words of weight 0 left out.
     - ``+test=errors``
   * - A vocabulary write pending across a core reset landed at index 0.
     - serious
     - VOCAB_INDEX and IDF_INDEX in the register-port reset domain, updated on the same edge as the write and its done flag.
     - ``+test=core_reset``
   * - The first synthesis has 5,747 ``clk`` flops at P = 56, of which the sorter holds about 1,500. Eight chains of at most 600 hold only 4,800.
     - minor
     - The chain limit becomes 730, which adds 5 us to a full load at 25 MHz. The sorter's size follows from P, which is set by the cell count, so we keep it.
     - the floorplan and scan check in CI (``scripts/check_floorplan``), and the scan shift simulation once chains are stitched
   * - The first routed database put node slice k and leaf slice k, which compare the same 64 feature bits, in two channels. The leaf feature copy and the slot registers crossed two macro rows on TopMetal1, and their layer changes at the macro edges left 810 router markers, 12 LVS shorts and 111 TopMetal1 spacing errors.
     - serious
     - Node and leaf macro k face one channel (A for slices 0 and 1, B for 2 and 3), the node rows back to back between them. Metal4, Metal5 and TopMetal1 are closed over every macro, TopMetal1 also 4 um beyond each long edge.
     - the crossing count at global route and the clean detailed route (runs/floorplan_rework.rst), and sign-off's ``routing``, ``drc`` and ``lvs``
   * - Counted from the frozen RTL, about 160 nets run between channels A and B, not a few dozen, among them the vocabulary write data (64 bits, each to the data pins of all four macros of a kind) and the read-back path.
     - serious
     - Each channel has its own write-data, mask and read-back registers at its east end, shared by its node and leaf macros. The remaining nets take the column gap, the corridor or the right region.
     - the crossing count at global route (runs/floorplan_rework.rst), and the bench's register-port and vocabulary runs on the changed RTL
   * - A 256-flop feature bank split between the two channels would hang one gated subtree across 247 um of node rows with no buffer site. Each slot feature gate drove a 256-flop subtree and its clock pins saw 974 ps of slew, and node slice 2's row registers got the clock 0.72 ns after its partial registers (setup −0.39 ns).
     - serious
     - One clock gate for each channel's half of every feature bank. The spread over the ``clk`` flops fell from 1.16 to 0.40 ns at slow.
     - the clock report by region (``scripts/clock_regions.tcl``, runs/clock_tree_rework.rst), and sign-off's ``clocks`` and ``slack``
   * - At 533 rows the west edge's mid-point is at core y 1,007.4, and revision B's feature window ran to 1,015, so up to four control pins sat in its upper half.
     - serious
     - The window is core y 840 to 1,005, taken from the core height by the ECO script.
     - the pin-side rule of the floorplan check on the revision B database
   * - The node and leaf stack with both channels is 1,160.5 um, and the old 57-um top clearance would have given 540 rows and a 6.39 mm² die.
     - minor
     - 533 rows, 15 um left above the stack.
     - sign-off's ``die_area_um2`` goal and the floorplan check
   * - Partials of slices 2 and 3 travel up to about 1.15 mm to the fold, not the 900 um of the budget table, and the best-value gate enables carry the same sum.
     - minor
     - Budget rows restated at 1.15 mm and 0.8 ns of wire, and a row for the gate enables.
     - placed and routed setup of the fold paths
   * - The count and list memories, placed against the old leaf channel mouth, would have stood in front of channel A's mouth.
     - minor
     - The count memory faces channel A's mouth from above, the list memory channel B's from below.
     - the placement picture and the global route's congestion (runs/floorplan_rework.rst)
   * - The hold table assumed the planned macro tap of 0.8 ns at slow and 0.4 ns at fast, while the measured leads run from 0.62 and 0.23 ns, where address pins fall short too (−0.12 ns at slow).
     - minor
     - The specification gives the measured range. Every short pin takes a delay cell, within the 2,000 in the area budget.
     - routed hold at slow and fast
   * - No budget stood for ``feat_ready``, ``cand_ready`` or the scan ports, so a revision B placement of ``feat_ready`` near the ingest had no stated margin.
     - minor
     - Budget rows for the three.
     - sign-off's port budgets for both revisions
   * - No test checked the requirement that a feature's word is known within 48 cycles of its last beat without contention. The testbench cannot see the word at the ports.
     - serious
     - The specification defines the latency and its no-contention case. A checker bound into the RTL times every such feature in eleven of the testbench's runs.
     - ``make sim-word-latency`` (and its failing case ``make sim-word-latency-bad``)
   * - The flow's repair round read hold as met on the ``feat_data`` ingest registers where sign-off found −0.17 to −0.20 ns: its extraction left the output port nets partly annotated, its SDC was read before the parasitics (port budget reference 0.56 ns off the mean arrival), and it scaled resistance with the corner.
     - serious
     - Port nets renamed apart from the output registers, constraints read after the SPEF, capacitance alone scaled per corner, and any SPEF warning on reading back stops the round. With sign-off's Liberty the flow's slack is within 11 ps of sign-off's on every endpoint; with the kit's, it is lower everywhere, by up to 117 ps on hold.
     - the slack correlation on run 23 (``scripts/slack_correlation.tcl`` and ``.py``, runs/repair_round.rst), and sign-off's ``slack``
   * - The ``tool:`` rows for parasitics, power and IR showed no fault of the command: 60 output port nets were not read back from sign-off's SPEF, and the cause had not been found.
     - serious
     - The cause was the netlist: each output register bore its port's name, and the SPEF reader took the port net's internal node ``cand_data[13]:8`` for a pin of that register. The flow renames the port nets; the rows were removed.
     - sign-off's ``parasitics``, ``power`` and ``ir`` on runs 23 and 24 (runs/repair_round.rst)
   * - Two pins stayed at their limits after the repair round (a macro write enable 400 um from its ``buf_8``, a ``buf_1`` driving 700 um), because ``repair_design`` sizes its buffers by Steiner estimates, not the routed wire.
     - minor
     - An ECO stage on the routed database buffers every pin over 95% of its slew or capacitance limit, at its driver or beside a far load, and revision B ends with the same stage.
     - ``reports/eco_summary.rpt`` (runs/repair_round.rst) and sign-off's ``electrical`` on both revisions
   * - Release 1.0 reached detailed routing 0.88 ns short of setup. Its row registers sat at the macro pins up to 700 um from their XOR gates, the routed output net of one carried 0.37 pF, and the post-route repair closed the block in one build (+0.022 ns) and not in another whose object order differed (−0.79 ns).
     - serious
     - The row registers stand beside their XOR gates and each read-data pin drives a buffer at the pin, placed by name after global placement. Long scan hops get a buffer at their driver, and the global-route repair runs in rounds, each routed afresh, until setup holds.
     - the global-route stage's setup and reports/global_route_slice_nets.rpt in runs 36 and 37 (runs/closure_by_construction.rst) and the release build, run 38
   * - Revision C, a spare far from its logic. The cluster nearest the register unit holds enough gates for the ID and one counter, so the other three counters take the next cluster, whose gates reach 335 to 593 um to their drivers and loads. Such a net adds wire delay and load, and on its first route one such net broke the cumulative antenna rule at a spare's input, because the router reached its driver only through Metal5 and the gate saw the whole Metal3 and Metal4 part alone.
     - serious
     - The nearest clusters are used first, and the stage reports each used spare's reach. The changed nets are routed on Metal2 to Metal4, and the stage stops on any router marker, antenna or electrical violation.
     - ``reports/revc_spares.rpt`` and ``reports/revc_antenna.rpt`` of runs 44 and 45 (runs/release_1.2.rst), and sign-off's ``antenna``, ``electrical`` and ``slack`` on revision C
   * - Revision C, hold after the reroute. The thinnest margin of the base is hold at fast (+0.036 ns in run 39). A spare multiplexer in front of a counter's bit 0 shortens no path, but a rerouted event or clear net also feeds the counter's clock gate and other loads, whose hold moves with the new wire.
     - serious
     - Every path through a changed net is reported with its setup at slow and its hold at slow and fast, and revision C's worst hold is compared with revision B's.
     - ``reports/revc_change_paths.rpt`` (runs/release_1.2.rst, Revision C) and sign-off's ``slack`` on revision C
   * - Revision C, coupling on the rerouted nets. A rerouted net runs beside nets that it did not neighbour before, and its coupling slows them. Neither the placement estimate nor the global route sees it.
     - minor
     - Revision C is timed from its own extraction at each corner, and its whole-block setup and hold are compared with revision B's, not only the change's paths.
     - sign-off's ``parasitics`` and ``slack`` on revision C
   * - Revision C, a base that does not repeat. Release 1.1's flow took one of two global routes from one placement (runs 36 to 40), so a metal-only change drawn against a rebuilt revision B could meet other base layers than those the top level froze.
     - serious
     - The clock-tree stage no longer mirrors cells after its repair. Two builds of one commit from empty build folders are compared cell by cell and wire by wire through revision B's final database, and release 1.2's revision B replaces release 1.1's as the layout the top level freezes.
     - ``make compare-builds`` on runs 42 and 43, and the release build (run 47) against them: every stage database the same, byte for byte, and ``make compare-gds`` on the three levels' GDS (runs/release_1.2.rst, Repeatability and Release build)
   * - 111-MHz grade, the vocabulary read-back. ``vocab_target[1]`` into ``channel_rdata`` read −1.99 ns routed and +0.31 ns signed off at 10 ns, so about −3.0 and −0.7 ns at 9.0 ns, and with a realistic Metal5 estimate the global-route repair stalled at −0.48 ns even at 10 ns. Setup at global route would never come within 0.1 ns of met.
     - serious
     - The path has three cycles by construction, so the grade's constraints carry a multicycle of 3 for setup and 2 for hold from ``vocab_target`` to the ``channel_rdata`` D pins, with its reason, and a checker bound into the RTL simulation holds ``vocab_target`` still over the two edges before every load (specification, 111-MHz grade).
     - the read-back class in the first measurement (run 51: −0.831 ns as one period, +2.571 ns with the multicycle), ``make sim-word-latency`` and ``make sim-readback-bad``, and sign-off's ``exceptions`` and ``slack`` on ``vpr_111``
   * - 111-MHz grade, the right region's pass-1 datapath. After the tree at 10 ns ``u_bow.stage_value[15]`` had +1.02 ns and ``u_bow.u_topk.chain_value[357]`` +0.97 ns, so both would be near 0 at 9.0 ns before global route's loss, and the sorter's entry gate enables would have about 1 ns less. The product's operands come from two memories whose pin edges are 1.19 mm apart.
     - serious
     - Release 1.2's base was timed at 9.0 ns by path class before any grade build, and the grade's fixes start from the classes that miss. The product kept +0.709 ns, the offer +0.845 ns and the entry gate enables +1.698 ns on that layout, so the grade places neither by name.
     - the first measurement (run 51, runs/release_1.3.rst), the grade's global-route and routed figures by class, and sign-off's ``slack`` with its gating checks on ``vpr_111``
   * - 111-MHz grade, a fallback that the locked bench would fail. One register in the count-times-IDF product makes pass 1 take n + 10 cycles, and the query run's empty-database case reports a result 107 edges after the last beat instead of 106.
     - serious
     - The grade keeps the frozen RTL. A change, if one were needed, would keep every cycle count of the interface description and the specification (same-cycle register copies only), and the grade joins ``make signoff`` only after its development build passes.
     - the locked bench at 9.0 ns on every CI run (``signoff run signoff/vpr_111.toml --only lock,design,bench``) and the grade's development sign-off run
   * - 111-MHz grade, the period in the bench and views. design.json gives ``clk`` 10 ns, and the views read the base's constraints by name, so neither would see 9.0 ns.
     - minor
     - The grade has its own design description (period and target 9.0 ns) and constraints, and the flow and views take the constraints from FUNC_SDC and SHIFT_SDC.
     - the grade's sign-off bench log at 9.0 ns and the constraints in its views
   * - 111-MHz grade, the slot. The grade fits only the base's slot and carries the logic before revision C.
     - minor
     - The interface description and integration notes say so. A grade of revision B's slot or of revision C's logic is a later step.
     - ``make compare-pins-grade`` (the grade's abstract against the base's pin table and abstract) and sign-off's ``frozen`` on ports, pins, pin order and outline
   * - 111-MHz grade, machine time. Four levels in ``make signoff`` have no measured schedule or peak memory.
     - minor
     - The grade's development build measures each job's peak memory (scripts/peak_memory.py), which decides the overlap: the grade builds beside the base, and its sign-off run follows revision C's.
     - the development build's memory table and the release build's timeline and peak memory per job (run 63: 3 h 54 min, sign-off runs 20.4 to 21.6 GB, never two at once; runs/release_1.3.rst, Release build)
   * - Release 1.4, revision C against an older revision B. The partial registers move, the fitted estimate changes the repair's sizing and the new diodes add diffusion, so release 1.4's revision B has other base layers than release 1.3's, and revision C passes ``frozen`` only against the new one.
     - serious
     - No mask has been made, so release 1.4 replaces release 1.3's four layouts as the tapeout candidates; revision C stays metal-only against release 1.4's revision B, and a top level that froze an earlier revision B's base layers keeps that release's revision C, which its tag still builds (integration notes, Release 1.4).
     - the integration notes; revision C's development sign-off run on release 1.4's revision B (run 75): ``frozen`` passes 8 of 8 against it, but the run fails on one Metal2 short at a used spare's output, so the row stays open (runs/release_1.4.rst)
   * - Release 1.4, the base's read-back at global route. The one-cycle read-back read −1.99 ns after detailed routing at 10 ns (run 42), and run 49's global-route repair stalled at −0.48 ns on it, so the base could not meet setup at global route with the fitted estimate.
     - serious
     - The base's functional constraints take the grade's proven multicycle (3 for setup, 2 for hold) with its reason, and revision B's constraints source them (specification, Read-back multicycle).
     - the base's global-route summary (run 71: +0.122 ns; the read-back class +4.138 ns at global route and +3.772 ns at final, run 72), sign-off's ``exceptions``, ``make sim-word-latency`` with the read-back checker and ``make sim-readback-bad``
   * - Release 1.4, the grade's antenna figures. The grade is placed and routed from its own synthesis, so the base's ANTENNAGATEAREA and partial metal would misstate its pin nets to the top level.
     - serious
     - Each level's abstract is written from its own final database with its own antenna figures; only pins, shapes, order, SIZE and obstructions are compared with release 1.3's (specification, Abstract figures).
     - ``make check-antenna-figures-bad``, the abstracts of the development builds against release 1.3's with ``scripts/compare_pins.py`` (run 71)
   * - Release 1.4, a second diode on a rerouted net. A diode step chosen by route length alone adds another diode to each of the base's protected nets when revision B reroutes them, counted in its 3%, and any new cell in revision C fails its metal-only ``frozen`` check.
     - serious
     - The step judges each pin by the level at which its piece of the net joins diffusion, diodes included, so a pin that a diode already protects is left alone; it runs in revision B only on the macro inputs whose nets it rerouted, before and after its ECO stage, and does not run in revision C, whose router keeps every unchanged wire as drawn (specification, Macro inputs; Revision C).
     - run 67 (revision B's step on release 1.3's revision B: 34 nets looked at, one diode), revision B's disturbance count on release 1.4's base (run 75: 9 nets looked at, one diode before its ECO stage and none after, 1.15% disturbed), each level's diode lists (``reports/macro_diodes.rpt``, ``reports/eco_diodes.rpt``), ``make check-macro-diodes-bad``, and revision C's ``frozen`` run on release 1.4's revision B (run 75, passed, though the run fails on one short) with ``make check-revc-wires-bad``
   * - Release 1.4, the bound's derivation. 170.5 um of 0.2-um wire plus 45 um of macro wire gives 215, not run 64's 244.5 on the grade's ``A_ADDR[5]``.
     - minor
     - The macro's share comes from its LEF pin metal (13.93 um² on that pin) and an excess of 0.38 um² taken from the traced nets of run 64's three gates, the worst kept; each pin gets its own bound, 113.8 um at the worst (the two-port macro's address pins), and the estimate gives run 64's three ratios exactly (specification, Macro inputs).
     - run 66 (runs/release_1.4.rst) and the diode lists in ``reports/macro_diodes.rpt``
   * - Release 1.4, feature-stream pin diodes. Diodes at the north pins would be left behind by revision B's pin move.
     - minor
     - No port gets a diode; the abstract's figures let the top level protect its own nets (specification, Ports).
     - revision B's disturbance count (no pin diode to move)
   * - Release 1.4, judging the base against run 47. Run 47 at 9.0 ns and the new base at 10 ns are two placements and two periods.
     - minor
     - The base is judged against its own routed figures: global route against its own extraction before repair, endpoint by endpoint (``scripts/route_correlation.tcl``), and the path classes at 10 ns (``scripts/grade_measure.tcl`` with ``MEASURE_PERIOD=10.0``).
     - runs 70 and 71 (runs/release_1.4.rst)
   * - Release 1.4, a withdrawn register access. THRESHOLD holds 0x1234; a THRESHOLD read withdrawn three ``rclk`` edges after ``reg_req`` rose, with ``reg_ack`` low, and a CAPACITY read raised on the next edge: ``reg_ack`` rose for the withdrawn read, and the CAPACITY read took that acknowledge with 0x00001234 and was never performed. A THRESHOLD write raised after a withdrawn STATUS read was acknowledged and never performed.
     - serious
     - The core side gives ``engaged``, high from its first sight of a request until the access has ended; the ``rclk`` side raises ``reg_ack`` only in its pending state while ``reg_req`` is high at that edge, lowers its request only after ``engaged`` has been seen high, and takes the next request only after ``engaged`` is seen low again (specification, Register handshake).
     - ``+test=regport`` (withdrawals after 1 to 6 cycles, on every level's RTL and netlists), ``make sim-regport-timing``
