# Rowan-VPR

Rowan-VPR is the loop-closure place recognizer of a warehouse-robot SoC. It takes a keyframe's 256-bit binary features on a 64-bit stream, quantizes each one to a visual word by descending a 1,000-word vocabulary tree, builds a weighted bag of words, and either stores it in an inverted index of up to 182 keyframes or returns the four stored keyframes most similar to it. It is one flat hardened block on IHP SG13G2 at 100 MHz, with 16 SRAM macros and about 31,000 standard cells. Revision B is the same block with the feature stream moved to the west edge, built by an ECO on the routed base. Revision C is revision B with a late logic change made on the metal and via layers alone, with spare cells: an event counter cleared in the cycle of an event keeps that event, and the ID reads 0x5650_5202. The 111-MHz grade `vpr_111` is the base's logic, pins and outline laid out again from synthesis for a 9.0-ns `clk`, for the base's slot.

![Routed block](runs/route.png)

The picture is the routed base of run 42 in the run table, the first build of release 1.2's flow, whose database the release build (run 47) repeats byte for byte (runs/README.rst): standard cells, decap and fill cells in blue, macros in grey, TopMetal1 supply straps in amber, signal wires on Metal5 in green and on TopMetal1 in purple. Decap cells fill every gap between the logic, so the core reads blue throughout. Node and leaf macro k face one channel (A at the top for slices 0 and 1, B below the back-to-back node rows for slices 2 and 3), and no signal crosses a macro.

<img src="runs/revc_block.png" alt="Revision C, whole block" width="58%"> <img src="runs/revc_spares.png" alt="Revision C, spare clusters" width="38%">

Revision C's change on run 45's layout (the release build's revision C, run 47, is the same database): the whole block on the left and a window 150 um around the two spare clusters used (right_3 below, right_6 above) on the right, with the changed nets in blue, the 15 spare gates used in red (drawn 4 um larger than the cells), other cells in light grey and macros in grey.

<img src="runs/route_111.png" alt="111-MHz grade, routed" width="58%">

The 111-MHz grade's final database (run 56, which the release build, run 63, repeats byte for byte), drawn as the base above. Its macros, pins and supply straps are the base's, and its cells and wires are its own.

## Status

Release 1.4 is in development and not released; release 1.3 stays current. Release 1.4 builds every level with one flow, protects the macro inputs by construction, gives each abstract antenna figures (runs/release_1.4.rst), and mends the register port: an access that the host withdraws with `reg_ack` low is never acknowledged, and the access after it is performed and answered with its own data (specification, Register handshake). The change reopened the RTL, so every level was laid out again. Run 78 signs off all four levels of the mended design with the development bars (`--record`, the kit's extra DRC rules included): `SIGNOFF PASS` on the base, revision B, revision C and the grade. The release build, `make signoff SIGNOFF_FLAGS=--release` of one commit from an empty build/, has not been made, so there is no release 1.4 tag.

- RTL and bench (commit 5b9e8be): the locked bench's twelve runs pass, `+test=regport` with its withdrawals among them (query 20,900 cycles); `make sim-regport-timing` holds the port's figures that the interface description gives, and fails on the port before the change (`make sim-regport-timing-bad`).
- Runs 76 and 77 (commits 5b9e8be and a1f9b2f) laid out the base and the grade from synthesis. Run 76's base failed its development sign-off on the `rclk` root's fanout (16 against 8) and on the feature registers' port skew (0.673 ns against 0.5); the ECO stage now splits a clock net over the fanout limit and holds each port register within 0.4 ns of the mean both ways (flow/clock_edit.tcl, commits a1f9b2f and e1475d5). Run 76's placement also set one synchronizer's two stages 610 um apart, which the floorplan and scan check rejects; global placement now moves each first stage onto its second (commit aa0eaa0). Neither run's layouts are hand-off layouts.
- Run 78, `make signoff SIGNOFF_FLAGS=--record` of aa0eaa0 with e1475d5's ECO stage, from a clean clone beside the locked limits at 8 threads. The session that ran it ended during revision B's views; the rest of `make signoff` was then run by hand in the same build folder, with revision C's stage as commit 2b2e833 has it (runs/release_1.4.rst, Run 78's revision B and revision C):
  - `SIGNOFF PASS vpr` (29 passed; setup +0.495 ns, hold +0.046 ns at fast, port skew 0.355 ns, IR drop 0.151%).
  - `SIGNOFF PASS vpr_revb` (30 passed, frozen 4 of 4; setup +0.446 ns, hold +0.072 ns, port skew 0.359 ns, IR drop 0.160%; 592 of 42,668 instances disturbed, 1.39%, clock-tree differences 0).
  - `SIGNOFF PASS vpr_revc` (30 passed, frozen 8 of 8; setup +0.417 ns, hold +0.072 ns, IR drop 0.160%; 14 spares rewired, 37 nets changed, nothing else), on its sixth build: the first four stopped in the stage on release 1.3's net names, on the counters' inverted clear, on a Metal2 short and on an antenna miss, and the fifth failed sign-off's `frozen` on one net that lost its TopVia1 (runs/release_1.4.rst).
  - `SIGNOFF PASS vpr_111` (30 passed, frozen 4 of 4 against run 78's base; setup +0.308 ns at 9.0 ns, hold +0.043 ns, port skew 0.277 ns, IR drop 0.116%), run by hand into build/signoff/vpr_111_manual once the base's run had ended.
  - Revision C's stage at commit 829f260 (comments changed since 2b2e833) builds the signed-off database again byte for byte (`make revc REVC_DIR=build/vpr_revc_check`; the GDS the same but for dates).
  - Every project check of `make signoff` passed (the 27 then listed, and `make check-revc-top-metal-bad` added after them), with the scan shift of the base's final netlist and the grade's floorplan, pin and scan checks; `make compare-pins` gives PINS MATCH for the base, revision B and revision C.
- Revision C's stage on the mended RTL (commits f629215 and 2b2e833). Release 1.4's synthesis renamed the decoder nets that the stage took by name and moved the inverted clear that its NOR form needs to another counter, so the stage stopped on both. The ID select is now the decoder's address-zero and decode-state nets, each held to its function over the flops that feed it (`make check-revc-function-bad`), with the write flop, in two spares; the counter with an inverted clear takes the NOR form. A net with metal on Metal1 or Metal2 over a used spare is routed again with the changed nets, which cleared a Metal2 short that a kept wire over right_6's XOR gate held through every router iteration; nets that cross a spare only higher up keep their wires, since one such 638-um net, routed again, broke the antenna rule. A counter's event net that reaches TopMetal1 keeps its wire, and its multiplexer takes the event from the netlist's own inverter of it through a spare inverter; the stage stops before routing again any net that reaches TopMetal1 (`make check-revc-top-metal-bad`), since revision C keeps revision B's TopMetal1 and TopVia1.
- `bash .ci/run` passed (22 of 22 steps) in a clean clone of commit 2b2e833 under `env -i` with only PATH and an empty HOME, in 1,206 s, beside revision C's sign-off run, and on f629215 in 1,217 s. The later commits change only comments, documents, the README, the run records, runs/signoff.csv and the pictures.

<img src="runs/route_1_4_dev.png" alt="Run 78, base" width="48%"> <img src="runs/route_111_1_4_dev.png" alt="Run 78, grade" width="48%">

<img src="runs/revc_block_1_4_dev.png" alt="Run 78, revision C" width="58%"> <img src="runs/revc_spares_1_4_dev.png" alt="Run 78, revision C's spare clusters" width="38%">

Run 78's routed base and grade, drawn as the pictures above, and its revision C, drawn as release 1.3's: the whole block, and a window 150 um around the two spare clusters used with the changed nets in blue and the 14 spare gates used in red.

Release 1.4's development build, run 78, at the targets (sign-off runs with `--record`; each level's figures from its own sign-off run):

| Target (specification) | Base | Revision B | Revision C | 111-MHz grade |
|---|---|---|---|---|
| 100 MHz (grade: 111 MHz) at slow with OCV, hold at all corners | setup +0.495 ns, hold +0.046 ns (fast) | setup +0.446 ns, hold +0.072 ns (fast) | setup +0.417 ns, hold +0.072 ns (fast) | setup +0.308 ns at 9.0 ns, hold +0.043 ns (fast) |
| feature inputs 3.5 / 5.0 ns, candidate outputs 4.0 / 5.5 ns | sign-off's `slack` and `constrained` pass in both modes | pass (revision B's budgets) | pass (revision B's budgets) | pass (the base's budgets) |
| 512-feature query within 28,000 cycles | 20,900 cycles | 20,900 cycles | 20,900 cycles (its patched bench) | 20,905 cycles (bench at 9.0 ns) |
| word within 48 cycles of the last beat, no contention | `make sim-word-latency` passes on the RTL | same RTL | same quantizer | same RTL |
| utilization 56%, 3:2 outline, die at most 6.23 mm² | 55.8% at synthesis, die 3,056.13 x 2,037.42 um, goals pass | same outline, goals pass | same outline, goals pass | same outline, goals pass |
| clock-pin slew, port registers near the mean | pass (76.0 ps, port skew 0.355 ns) | pass (71.0 ps, port skew 0.359 ns) | pass (71.0 ps, port skew 0.359 ns) | pass (105.5 ps, port skew 0.277 ns) |
| `clk` spread over its flops at slow, extracted (the plan's aim 0.3 ns) | 1.049 ns | 1.031 ns | 1.031 ns (revision B's tree) | 0.538 ns |
| slew, capacitance, fanout, routing, antennas, DRC with the extra rules, LVS, parasitics | pass | pass | pass | pass |
| static IR drop 3% per rail | 0.151% (1.82 mV), 32.12 mW on the workload | 0.160% (1.92 mV), 32.61 mW | 0.160% (1.92 mV), 32.61 mW | 0.116% (1.39 mV), 34.28 mW at 9.0 ns |
| cells, sign-off (logic; placed) | 30,920; 42,652 | 30,920; 43,242 | 30,893; 43,242 | 30,920; 41,965 |
| at most 3% of instances changed, clock tree frozen | | 592 of 42,668 (1.39%: 556 added, 34 diodes, 2 moved), clock-tree differences 0, spare cells changed 0 of 450 | 14 of 43,258 (0.03%: 14 spares rewired, nothing added, removed, resized or moved), clock-tree differences 0 | |
| metal-only change: base layers, TopMetal1 and TopVia1 as revision B's | | | 0 changes on ports, pins, pin order, outline, base layers, clock tree, TopMetal1 and TopVia1; 37 nets changed, 42 wires differ | |
| sign-off | `SIGNOFF PASS vpr`, 29 passed | `SIGNOFF PASS vpr_revb`, 30 passed (frozen 4 of 4) | `SIGNOFF PASS vpr_revc`, 30 passed (frozen 8 of 8) | `SIGNOFF PASS vpr_111`, 30 passed (frozen 4 of 4 against run 78's base) |

The record check compares nothing in a `--record` run (it writes runs/signoff.csv), so it is not among the passed checks; a release run compares against those figures.

The target table below is release 1.3's.

Release 1.3 (commit ef5d3ba, tag `v1.3`) is the current release, signed off. It adds the 111-MHz grade `vpr_111`. Its figures below come from run 63, the release build of that commit; the record of it is in later commits (runs/release_1.3.rst):

- Run 63, `make signoff SIGNOFF_FLAGS=--release` of ef5d3ba from an empty build/ beside the locked limits at 8 threads, built the four levels, the grade beside the base, passed every project check and the grade's floorplan, pin and scan checks, and gave `SIGNOFF PASS` on `vpr` (30 checks passed), `vpr_revb` (31), `vpr_revc` (31) and `vpr_111` (31, frozen 4 of 4 on ports, pins, pin order and outline against the base, record 17 of 17 against run 56), in 3 h 54 min. Each level's sign-off run, with `--release`, is that level's release run; no two ran at once. The largest jobs were the sign-off runs (20.4 to 21.6 GB) and the base's repair round (8.05 GB).
- The released levels are release 1.2's: every stage database of the base, revision B and revision C is run 47's byte for byte (final.odb 058a5f0259e0cd0702de64b381b727d1, 1413f72ef14eb709d00deaab6e78184a and 76a756eb1f54e4aade2b934363e161ae), `make compare-builds` finds 0 cells and 0 wires apart, `make compare-gds` finds the three GDS the same but for dates, and their views are the same files but for the SPEF date lines. The grade's databases are its development build's (run 56) byte for byte (final.odb 94717e15eed22b4b3493ff4182b25b54), with the same GDS but for dates; its slow and fast Liberty models list one pin's two arcs in the other order.
- With `--release`, the command leaves out the kit's extra DRC rules on a design of over 10,000 cells (it says so in a note). They passed on the same databases in the development runs: runs 42 and 48 (base and revision B), 45 (revision C) and 56 (the grade, 862 rules).
- A stricter reading of the kit's antenna rules than sign-off's, which counts a diode or driver at a metal level only once the metals up to that level join it, finds one SRAM input gate over the unprotected limit of 200 on the base, revision B and revision C (215.2) and two on the grade (244.5 and 234.4), each on the block's route to a macro pin (run 64; runs/release_1.3.rst, Antenna probe). Sign-off's antenna check and the flow's pass them. They are not repaired in this release (Open items).
- The older release commits' own CI compares the project with today's lock, which adds the grade's limits file (signoff/vpr_111.limits.toml). Their lock step therefore fails for that reason alone: `signoff lock` on commit 81213f1 (release 1.2) gives `LOCK FAIL` with `1 of 4 locked files are missing or changed: signoff/vpr_111.limits.toml` and nothing else.
- `bash .ci/run` passed (20 of 20 steps) in a clean clone of commit ef5d3ba under `env -i` with only PATH and an empty HOME, in 2,342 s, under `nice` beside the release build, and in a clean clone of commit f1328af (the release record and run 65's trial script) in 1,023 s with nothing beside it.

Release 1.2 (commit 81213f1, tag `v1.2`) is the previous release. Its figures come from run 47, the release build of that commit, whose databases run 63 repeats (runs/release_1.2.rst):

- Run 47, `make signoff SIGNOFF_FLAGS=--release` of 81213f1 from an empty build/ beside the locked limits at 8 threads, built the base, revision B and revision C, passed every project check, and gave `SIGNOFF PASS` on `vpr` (30 checks passed), `vpr_revb` (31, frozen included) and `vpr_revc` (31, frozen 8 of 8), in 3 h 34 min. Each level's sign-off run, with `--release`, ran beside the next level's build and is that level's release run; no sign-off run was made by hand, and no two ran at once.
- With `--release`, the command leaves out the kit's extra DRC rules on a design of over 10,000 cells (it says so in a note). They passed on the same databases in runs 42 and 48 (base and revision B) and in revision C's development sign-off run (run 45).
- The build repeats: every stage database of run 47 is byte for byte that of runs 42 and 43 (base and revision B, commit 70c92c8) and runs 45 and 46 (revision C), `make compare-builds` finds 0 cells and 0 wires apart, `make compare-gds` finds the GDS of all three levels the same in every record but the dates, and the hand-off views are the same files but for the SPEF date line.
- Revision C is 15 spare gates rewired in place and 39 nets rerouted on Metal2 to Metal4, with no other wire and no cell added, removed, resized or moved, and timing equal to revision B's (runs/release_1.2.rst, Revision C).
- Run 48 recorded the base's and revision B's figures with `--record` on run 42's databases (the same as run 47's), so runs/signoff.csv holds release 1.2's figures from the commit after the release on.
- `bash .ci/run` passed (16 of 16 steps) in a clean clone of commit 7feb045, the last commit but the README lines that report it, under `env -i` with only PATH (/usr/local/bin:/usr/bin:/bin) and an empty HOME, in 958 s (and on 62255d3 in 1,070 s, beside the release build).

Release 1.1 (commit 861728e, tag `v1.1`) came before it. Its `make signoff` does not finish on this 47 GB machine: its two sign-off runs side by side ran out of memory, so its verdicts came from runs made by hand (runs/release_1.1.rst). Its flow does not repeat from the clock tree on, so its revision B cannot be rebuilt exactly, and release 1.2's revision B replaces it as the layout whose base layers the top level freezes, with the same ports, pin shapes and order, and outline (doc/integration.rst, Pins). Release 1.0 (commit d9d8987, tag `v1.0`) is the oldest. Their figures are in runs/release_1.1.rst and runs/release_1.0.rst. Both commits still pass their own `bash .ci/run` on this machine (synthesis through scan stitching, early sign-off and their project checks): release 1.1 12 of 12 steps in 679 s under `env -i` with PATH and an empty HOME, and release 1.0 12 of 12 in 978 s once PDK_ROOT is given too, since its .ci/run has no default for the kit and stops at synthesis without it. Neither was built to GDS again.

| Target (specification) | Base (run 63, sign-off; run 47's databases) | Revision B (run 63, sign-off; run 47's databases) | Revision C (run 63, sign-off; run 47's databases) | 111-MHz grade (run 63, sign-off; run 56's databases) |
|---|---|---|---|---|
| 100 MHz (grade: 111 MHz) at slow with OCV, hold at all corners | setup +0.310 ns, hold +0.039 ns (fast) | setup +0.326 ns, hold +0.053 ns (fast) | setup +0.326 ns, hold +0.053 ns (fast) | setup +0.336 ns at 9.0 ns, hold +0.044 ns (fast) |
| feature inputs 3.5 / 5.0 ns, candidate outputs 4.0 / 5.5 ns | met at every corner in both modes | met at every corner in both modes | met at every corner in both modes (revision B's budgets) | met at every corner in both modes (the base's budgets) |
| 512-feature query within 28,000 cycles | 20,887 cycles | same RTL | 20,887 cycles | 20,892 cycles (bench at 9.0 ns) |
| word within 48 cycles of the last beat, no contention | 42 cycles for every such feature in eleven runs (`make sim-word-latency`) | same RTL | same quantizer | same RTL |
| utilization 56%, 3:2 outline, die at most 6.23 mm² | 55.8% at synthesis, die 3,056.13 x 2,037.42 um (6,226,620 um²), goals pass | same outline | same outline | same outline, goals pass |
| clock-pin slew, port registers near the mean | pass (121.8 ps, port skew 0.340 ns) | pass (121.6 ps, port skew 0.338 ns) | pass (121.6 ps, port skew 0.338 ns) | pass (85.6 ps, port skew 0.301 ns) |
| `clk` spread over its flops at slow, extracted (the plan's aim 0.3 ns) | 0.725 ns (run 47's final database) | not measured | not measured | 0.798 ns (run 56's final database) |
| slew, capacitance, fanout | pass | pass | pass | pass |
| routing, antennas, DRC, LVS, parasitics | pass (0 router markers; DRC without the extra rules at release, with them in runs 42 and 48); one macro input gate at 215.2 against 200 in a stricter antenna reading (run 64) | pass (as the base) | pass (0 router markers, 0 antenna nets; extra rules in run 45's development run); the base's gate at 215.2 in the stricter antenna reading (run 64) | pass (0 router markers; DRC without the extra rules at release, with them in run 56); two macro input gates at 244.5 and 234.4 against 200 in the stricter antenna reading (run 64) |
| static IR drop 3% per rail | 0.174% (2.08 mV), 32.44 mW on the workload | 0.184% (2.21 mV), 32.91 mW on the workload | 0.184% (2.21 mV), 32.91 mW on the workload | 0.173% (2.07 mV), 34.89 mW on the workload at 9.0 ns |
| cells, sign-off (logic; placed) | 30,848; 41,761 | 30,848; 42,261 | 30,813; 42,261 | 30,848; 42,258 |
| bench, coverage, mutants, gatesim, equivalence, crossings | pass | pass, frozen passes | pass on the patched RTL and bench (ID 0x5650_5202, no event lost), frozen passes | pass, frozen passes (ports, pins, pin order, outline) |
| record (figures within 2% of runs/signoff.csv) | pass, 16 of 16 against release 1.2's figures (run 48) | pass, 16 of 16 against release 1.2's figures (run 48) | pass, 16 of 16 against run 45's figures | pass, 17 of 17 against run 56's figures (its `--record` wrote the grade's first row) |
| at most 3% of instances changed, clock tree frozen | | 502 of 41,777 (1.20%: 469 added, 31 diodes, 2 moved), clock-tree differences 0, spare cells changed 0 of 450 | 15 of 42,277 (0.04%: 15 spares rewired, nothing added, removed, resized or moved), clock-tree differences 0 | |
| metal-only change: base layers, TopMetal1 and TopVia1 as revision B's | | | 0 changes on ports, pins, pin order, outline, base layers, clock tree, TopMetal1 and TopVia1; 39 nets rerouted | |
| sign-off | `SIGNOFF PASS vpr`, 30 passed (release run) | `SIGNOFF PASS vpr_revb`, 31 passed (release run) | `SIGNOFF PASS vpr_revc`, 31 passed (release run) | `SIGNOFF PASS vpr_111`, 31 passed (release run; 30 passed in run 56's development run with the extra DRC rules) |

## Since release 1.0

Release 1.1 builds the same RTL, outline, pins and macro placement with these changes (runs/closure_by_construction.rst):

- Each distance slice's row registers stand beside their XOR gates, each node and leaf read-data pin drives a buffer at the pin, far readers of a row register and scan hops over 100 um get a buffer beside their driver, and the global-route repair runs in up to three rounds, each routed afresh. The global-route stage ends at +0.271 ns of setup at slow in run 39 (release 1.0: −0.881 ns), with no overflow and no row-register or read-data net in the slice channels over 0.035 pF (release 1.0: 0.371 pF).
- Decap cells fill every gap of four sites or more before detailed routing, 6.18 nF in all (doc/integration.rst, Decoupling).
- 30 spare-cell clusters (330 gates, 1.1% of the logic cells) stand on a grid over every region for metal-only changes (specification, Spare cells).
- The repair round's and ECO stage's fanout count leaves antenna diodes out, as sign-off's does, and the ECO stage routes again any net whose extracted network misses a pin. Run 38, the first build of this flow, failed sign-off's parasitics check on one such net.

## Since release 1.1

The RTL of the base and revision B is unchanged. The flow's stages differ from release 1.1 in the clock-tree stage only. Release 1.2's work (runs/release_1.2.rst):

- The clock-tree stage no longer mirrors cells after its timing repair. That `optimize_mirroring` flipped four cells one way or the other from one run to the next, which chose between the two global routes of runs 36 to 40 (runs/repeatable_build.rst). Two builds of commit 70c92c8 from empty build folders at 8 threads (runs 42 and 43) gave the same database at every stage through revision B's final database, byte for byte, detailed routing included, and `scripts/compare_builds.tcl` finds 0 cells and 0 wires apart at both levels.
- Revision C (specification, Revision C; interface description, Ordering and Logic versions). The changed register unit, model and bench are patches in eco/ that make applies to copies under build/vpr_revc, so the base and revision B build from the frozen files. Its ECO stage rewires 15 spare gates of two clusters in place, proves the six flops that the change reaches against the resynthesized changed RTL before routing, and routes the 39 changed nets on Metal2 to Metal4 with every other wire, every cell and the fill as they are. Revision C's bench sweeps a clearing write and, in an otherwise identical trial, a read of each counter over nine `clk` offsets around a counted event; it loses no event on revision C's RTL and loses each counter's event at exactly one offset on the base's (`make sim-revc-regport`, `make sim-revc-regport-bad`).
- `make signoff` builds and signs off the three levels one after another, each level's sign-off run beside the next level's build, never two sign-off runs at once (two at once ran the machine out of memory in run 40).
- The disturbance report also counts a spare cell rewired in place, which a metal-only change does, and its failing case rewires one.
- A second checker bound into `vpr` on the RTL, run by `make sim-word-latency`, checks the node and leaf macros while they are idle (specification, Quantizer pipeline), and `make sim-idle-macros-bad` builds the quantizer with sign-off's two surviving mutants applied and fails on each.
- The read-back paths that read about 2 ns worse after detailed routing than at global route lose it in the cells: weak drivers see twice the estimated capacitance on Metal5, mostly coupling. No net is longer than its guide (runs/release_1.2.rst, Read-back paths).

## Since release 1.2

The RTL is release 1.2's. The base's, revision B's and revision C's stages take the same commands as in release 1.2, and the grade's differ only by its own settings. After it:

- The 111-MHz grade `vpr_111` (specification, 111-MHz grade; runs/release_1.3.rst). Its design description (grade/vpr_111_design.json), constraints (constraints/vpr_111_func.sdc and vpr_111_shift.sdc, with the read-back multicycle) and sign-off configuration (signoff/vpr_111.toml, the locked grade limits) are its own, and `make grade-TARGET` builds any stage into build/vpr_111 with the base's scripts. Its own steps (grade/vpr_111_flow.tcl) place each slice's partial register beside its popcount after global placement and take the global-route estimate from grade/layer_rc.tcl.
- The first measurement timed release 1.2's base at 9.0 ns by path class (`scripts/grade_measure.tcl`, run 51): only the popcount into the partial registers (−0.987 ns) and the read-back as one period (−0.831 ns) missed.
- `scripts/calibrate_layers.tcl` fits every routing layer's estimate to an extraction of the same placement (run 53). On run 47 at 9.0 ns, global route then reads −2.095 ns against −2.051 ns routed, where the base's table read −0.470 ns. The grade's global route ended at +0.125 ns and its routed database read +0.072 ns before repair (run 56).
- A checker bound into the RTL bench runs (tests/vpr_readback_check.sv, `make sim-word-latency`) holds `vocab_target` still over the read-back's multicycle, and `make sim-readback-bad` sees it fail on a quantizer that loads it one edge late.
- `scripts/peak_memory.py` records each tool job's peak memory, and `make signoff` builds four levels.

- runs/signoff.csv holds release 1.2's figures for the base and revision B (run 48, `--record` on the release's databases) in place of release 1.1's.
- `make compare-gds` compares each level's GDS with another build's, record by record, with only the dates of library and cell records left out (scripts/compare_gds.py); `make check-compare-gds-bad`, now among `make signoff`'s project checks, sees it fail on a copy with one coordinate moved by a database unit.
- Run 49 tried a larger Metal5 capacitance in the global-route estimate on run 42's databases, outside the flow (runs/release_1.2.rst, Read-back paths); the flow is unchanged.

## Since release 1.3

The floorplan, macro placement, power grid, spare grid and pins are release 1.3's. After it (runs/release_1.4.rst; specification, Global route and estimate, Read-back multicycle, Antennas and Register handshake):

- The register port (specification, Register handshake; interface description, Register port). A request that the host withdrew with `reg_ack` low could be acknowledged a little later, and the next request then took that acknowledge with the withdrawn access's data and was never performed. The core side now gives `engaged`, high from its first sight of a request until the access has ended, and the `rclk` side raises `reg_ack` only for a request still high at that edge, lowers its request to the core only once `engaged` has been seen high, and takes the next one only once `engaged` is low again. The bench is the locked one, whose `+test=regport` holds the case; `make sim-regport-timing` holds the port's figures over every phase of the two clocks, and `make sim-regport-timing-bad` sees it fail on the port before the change. Every level carries the change and was laid out again from synthesis (run 76).

- One flow for every level: the partial-register step and the fitted global-route estimate (flow/layer_rc.tcl, fitted on run 47) are in the common stages, the grade differs only by its design description, constraints and synthesis period, and with release 1.3's global-route stage the grade's databases came out byte for byte as run 56's through global route (run 68).
- The base's and revision B's functional constraints carry the read-back multicycle, proved by the read-back checker as for the grade.
- Global route repairs setup in its rounds and leaves hold to the repair round: its estimate clocked a slice's partial registers up to 0.67 ns late, and hold cells sized on that cost the popcount 0.5 ns once routed (runs 68 to 70).
- A flow step after detailed routing (stage `macro_diodes`) and again after the ECO stage (stage `eco_diodes`) puts an `sg13g2_antennanp` beside every macro input whose route below the level that joins diffusion would carry its gate over the kit's cumulative ratio, by the macro LEF's gate area and pin metal and 0.38 um² of pin excess taken from run 64's three gates (run 66). A diode already on the net counts where it joins; the step repeats up to three rounds, since its own reroute can move another macro net, and stops the build if a pin is left over 200 (`make check-macro-diodes-bad`). Revision B runs it, before and after its ECO stage, on the macro inputs that it reroutes. `scripts/macro_input_routes.tcl` lists every macro input with its route and estimate.
- Hold repair keeps 50 ps of margin at the output ports and the macro inputs (20 ps elsewhere), and the repair round and the ECO stage put a strong buffer beside each driver with over 0.5 ns of slew on a path within 0.1 ns of failing setup (specification, Timing budgets; Global route and estimate).
- Revision C's router holds every unchanged wire FIXED and each must come back word for word (`make check-revc-wires-bad`), but for the nets with metal on Metal1 or Metal2 over a used spare, which are routed again with the changed nets; after the route the stage stops on any changed or rerouted net whose metal touches another net's (`make check-revc-shorts-bad`), and before it on any net to be routed again that reaches TopMetal1 (`make check-revc-top-metal-bad`). In run 71 the router had rerouted 45 unchanged nets and left two against the antenna rule, in run 75 a fixed wire over right_6's multiplexer took the new output net's pin access, a short that the router's own check did not report, and in run 78 a kept wire over right_6's XOR gate did the same, and a counter's event net lost its TopVia1. Its EMPTY_KEYFRAMES multiplexer moves to cluster right_6 and DROPPED_FEATURES's to right_3, since release 1.4's clock tree clocks `u_regs.count_value[0]` 0.56 ns after its event flop at fast (runs 73 and 74). On release 1.4's netlist the ID select takes the decoder's address-zero and decode-state nets, each held to its function (`make check-revc-function-bad`), in two spares, and DROPPED_FEATURES's event comes through a spare inverter from the netlist's own inverter of it (run 78).
- The ECO stage of the base and the grade splits a clock net over Liberty's fanout limit into groups of at most eight behind copies of its driver, and takes out the tree's delay buffer nearest a clock gate whose port registers are over 0.3 ns late at slow, extracted (flow/clock_edit.tcl, run 77); revision B keeps the base's tree.
- Global placement moves each synchronizer's first stage onto its second stage, so that the two stay side by side and no scan hop buffer loads the first stage (commit aa0eaa0).
- Each abstract carries `ANTENNAPARTIALMETALAREA`, `ANTENNADIFFAREA` and `ANTENNAGATEAREA` per layer on every signal pin from its own database, and `make check-antenna-figures-bad` is a project check.
- `scripts/route_correlation.tcl` sets global route against routed slack endpoint by endpoint, and `scripts/grade_measure.tcl` times a base at its own period (`MEASURE_PERIOD`).

## Hand-off views

`make views` writes the base's views into build/vpr/views, `make revb-views` revision B's into build/vpr_revb/views, `make revc-views` revision C's into build/vpr_revc/views and `make grade-views` the grade's into build/vpr_111/views. Each folder holds the GDS (`vpr.gds`), the LEF abstract (`vpr.lef`), Liberty models at slow, typical and fast (`vpr_slow.lib`, `vpr_typical.lib`, `vpr_fast.lib`, each from an OpenROAD session of its own and from constraints without a driving cell), SPEF per corner (`vpr_CORNER.spef`), the netlist without and with supply pins (`vpr.v`, `vpr_pg.v`) and the constraints of both modes (`vpr_func.sdc`, `vpr_shift.sdc`). The databases stay in build/vpr/final.odb, build/vpr_revb/final.odb, build/vpr_revc/final.odb and build/vpr_111/final.odb. Each abstract carries antenna figures from its own level's database (from release 1.4); the grade's has the base's pins and its constraints are its own at 9.0 ns. doc/integration.rst is what the top level needs besides.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file; top `vpr` |
| model/ | reference model (SystemVerilog package), the bench's scoreboard |
| tb/ | self-checking testbench (twelve runs) |
| tests/ | the P = 32 capacity bench, the four-state, scan shift and register-port timing benches, and the bad inputs of the project's checks (tests/cases) |
| constraints/ | SDC for the `func` and `shift` modes, base, revision B and the 111-MHz grade |
| flow/ | Yosys and OpenROAD scripts, one per stage, the fitted global-route estimate (flow/layer_rc.tcl, generated by scripts/calibrate_layers.tcl), the antenna figures of routed nets (flow/antenna.tcl) and the GDS stream |
| eco/ | revision B: the ECO script and its disturbance report; revision C: the patches of the register unit, model and bench, their design description, the ECO stage, its early equivalence and its pictures |
| scripts/ | project checks: floorplan and scan targets, the capacity, four-state, scan shift and revision C register-port simulations, and the build, pin and read-back comparisons; a trial diode edit outside the flow (`antenna_diode_trial.tcl`) |
| grade/ | the 111-MHz grade's design description |
| signoff/ | sign-off configurations (base, revision B, revision C and the grade), locked limits and pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, sign-off record and the layout pictures |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off: only `SIGNOFF PASS` from `signoff run signoff/vpr.toml` (and `signoff/vpr_revb.toml` for revision B, `signoff/vpr_revc.toml` for revision C, `signoff/vpr_111.toml` for the 111-MHz grade) signs the block off. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: locked limits, design, bench, coverage and mutants; the flow through scan stitching; early sign-off on the stitched database; early sign-off of revision B and revision C on their synthesized netlists; the grade's bench at 9.0 ns, flow through scan stitching and early sign-off; the floorplan and scan check; the scan shift, four-state and capacity simulations; each project check also on its bad input |
| `make eco` | the flow into build/vpr: synthesis, floorplan, power grid, placement, scan stitching, clock tree, global and detailed routing, the macro input diodes, the repair round and the ECO stage on the routed database; a stage reruns only when the content of its inputs changes |
| `make gds views` | the macro input diodes after the ECO stage (`eco_diodes`), the final database, the GDS and the base's hand-off views |
| `make revb revb-views` | revision B from the routed base into build/vpr_revb (the pin move, the ECO stage, the final database and GDS), its disturbance report and its hand-off views |
| `make revc revc-views` | revision C from revision B into build/vpr_revc (the changed RTL's synthesis, the metal-only ECO with its early equivalence, the final database and GDS, the disturbance report, the comparison with revision B and the pictures) and its hand-off views |
| `make grade-TARGET` | any target above for the 111-MHz grade, into build/vpr_111 with its constraints and synthesis period (`make grade-views` builds it to its hand-off views) |
| `make signoff` | the four levels from a clean checkout to GDS and views, the grade's build beside the base's, `signoff run` on each level as soon as it is built and one at a time, beside the next level's build, and the project's own checks; every level is run to its verdict; `SIGNOFF_FLAGS=--release` gives the release bars; build/signoff/peak_memory.txt gets each job's peak memory; fails unless every level gives `SIGNOFF PASS` (hours) |
| `make compare-builds SECOND_BUILD=DIR` | compares this build's base and revision B with another build's, cells and wires apart, and names the first stage that differs |
| `make compare-gds SECOND_BUILD=DIR` | compares each level's GDS with another build's record by record, the dates of library and cell records left out (`GDS_LEVELS=` names the levels, by default the base, revision B and revision C) |
| `make compare-pins` | holds each revision's LEF abstract to its committed pin table (and with `OLDER_BUILD=DIR` to an older build's pin shapes and size) |
| `make compare-pins-grade` | holds the grade's LEF abstract to the base's pin table and to the base's abstract |
| `make sim-revc-regport` | revision C's bench on revision C's RTL: smoke and the register-port run, whose same-cycle sweep must lose no event |
| `make sim-revc-regport-bad` | the same bench on the base register unit, which must lose each counter's event at exactly one offset and fail the ID |
| `make check-revc-equiv-bad` | the ECO stage's early equivalence on revision B's own netlist against the changed RTL, which must fail at every flop the change reaches |
| `make check-floorplan` | holds the stitched database to the floorplan and scan targets |
| `make check-macro-diodes-bad` | the macro input diode step on the routed base with no round allowed, which must stop on the pins left over the ratio |
| `make check-revc-wires-bad` | revision C's wire check on revision B's final database with one wire moved by one database unit, which must name that net alone |
| `make check-revc-shorts-bad` | revision C's short check on revision B's final database, which must find no short for a routed net and name the net of a Metal2 segment drawn over it |
| `make check-revc-function-bad` | revision C's function check on revision B's final database, which must pass the two decoder nets that the ID select takes and stop on each of three wrong nets |
| `make check-revc-top-metal-bad` | revision C's TopMetal1 check on revision B's final database, which must name, of three nets that the change touches, the one that crosses to the register unit on TopMetal1 |
| `make check-antenna-figures-bad` | the abstract on a copy of the final database with an input port that reaches no gate and an output port without a driver, which must stop on both |
| `make revc-synth` | revision C's synthesized netlist alone, from its patched RTL |
| `make sim-scan-shift` | shifts a pattern through all nine chains of a netlist written from a database (`SCAN_DB=`) |
| `make sim-capacity` | the P = 32 capacity simulation (256 keyframes, a 9-bit count) |
| `make sim-four-state` | Icarus four-state run of the synthesized netlist from unknown state through both resets: no control output is unknown afterwards |
| `make sim-word-latency` | the word-latency and idle-macro checkers on the RTL bench runs: every feature without contention has its word within the bound, and the node and leaf macros stay still while idle |
| `make sim-idle-macros-bad` | the idle-macro checker on a quantizer changed to break both of its rules, which must fail |
| `make sim-readback-bad` | the read-back checker on a quantizer that loads `vocab_target` one edge late, which must fail on that checker alone |
| `make sim-regport-timing` | the register-port timing bench on the RTL over every phase of `rclk` against `clk` at 40.00 and 39.85 ns: acknowledge rise and fall, the wait after an access and after a withdrawal, the first `feat_ready` after a core reset, the least lead of a memory access over a keyframe's last result beat |
| `make sim-regport-timing-bad` | the same bench on the register port before the withdrawal rule (commit 3c92a1d), which must fail on a withdrawn access |

build/ is not part of the repository. Every result in it is rebuilt from the committed files.

## Open items

- Release 1.4 (in development): run 78 signs off all four levels with `--record`. It was finished by hand in its own build folder after the session that ran it ended, and revision C's stage changed during it (commits f629215 and 2b2e833), so no single `make signoff` run made all four verdicts. The release build (`make signoff SIGNOFF_FLAGS=--release` of one commit from an empty build/, about six hours on this machine) is still to be made, and release 1.4 has no tag. The ECO stage mends hold only below 0: revision B held +0.042 ns at fast in the flow's timing in run 78 (+0.009 ns in run 75) and +0.072 ns at sign-off. Revision C's ECO script changed on release 1.4's revision B, each change recorded as a fault: its equivalence walk passes diodes by, its two multiplexers swap clusters for hold (runs 71, 73 and 74), the nets with metal on Metal1 or Metal2 over a used spare are routed again with a short check after the route (runs 75 and 78), the ID select and the NOR form follow release 1.4's netlist, and no net that reaches TopMetal1 is routed again (run 78). flow/layer_rc.tcl regenerated with the run named (FIT_RUN='run 47') gave the same figures and differed in its header lines only; that copy was lost with an earlier machine, and regenerating it needs run 47's placement database, which only a rebuild of release 1.2 gives.
- The clock-tree stage's estimate put run 76's feature registers 0.38 ns after the `clk` register mean where the routed base had 0.67 ns; only the ECO stage, on extraction, sees the port skew that sign-off holds to 0.5 ns, and it can only take out a delay buffer of the tree (run 77: +0.687 to +0.302 ns). A late group with no such buffer above its gate is reported and left.
- The locked bench drives `reg_req` and the host inputs with non-blocking assignments inside its tasks, which Verilator 5.046 runs as blocking (warning INITIALDLY), so the design can sample a change on the edge after which the bench makes it. The register-port timing bench drives its inputs 1 ps after the edge, and its counts are one edge longer than they would be with the locked bench's drive (tests/vpr_regport_timing_tb.sv).
- Mutant 108 of sign-off's mutants check (the port's `engaged_seen` set on a take) survives the sign-off bench, which passes its bar with it; at the specified clocks it gives no functional error, and `make sim-regport-timing` fails on it by its figures alone (runs/release_1.4.rst, run 76).
- Global routing in channel B at the column gap is crowded on Metal4 and Metal5, the only clock layers. Run 35, a placement without the spare cells, overflowed there by 10 on a slot feature bank's gated clock net after its first repair round. Runs 36 to 41 routed clean at global route, but a placement that differs there can overflow again.
- Antennas on macro inputs (release 1.4 in development): the diode step runs before the repair round and again after the ECO stage, and stops the build if a macro input is left over 200 by its estimate; on run 75 no level's ECO database has one after the step. The estimate follows the macro LEF, whose data pins run 64's reading of the GDS found pessimistic (data pins up to 415 by the estimate passed it), so most of the diodes (19 of 22 on the base and the grade) sit on data pins that may not need them. Release 1.3's released layouts keep run 64's three gates (215.2 on the base, revision B and revision C; 244.5 and 234.4 on the grade) unrepaired.
- Global route against routed on the base (run 71): 19 of the 30 worst endpoints within 0.3 ns; the popcounts of leaf slice 1 and node slice 3 and the fold into `u_bow.word` read 0.25 to 0.35 ns too well, and the estimate misjudges the long clock nets that cross a macro row (0.74 pF estimated against 0.56 pF extracted on `clknet_5_11_0_clk_regs`). Release 1.3's base still takes the hand table.
- The fitted estimate comes from run 47's placement. Run 62's refit on the grade's own placement is ready but not adopted.
- The clock spread over the `clk` flops is above the plan's aim of 0.3 ns: 1.049 ns on run 78's base, 1.031 ns on its revision B, 1.031 ns on its revision C and 0.538 ns on its grade, at slow, extracted (release 1.3: 0.725 ns on the base, run 47, and 0.798 ns on the grade, run 56). On release 1.4's revision B it put `u_regs.count_value[0]` 0.56 ns after its neighbour `empty_keyframe` at fast, which moved revision C's multiplexer (run 73). Three balance steps for the grade (runs 57, 58 and 61) were not kept. The first narrowed the spread after the tree from 0.481 to 0.288 ns but not at global route (0.704 against 0.695 ns). The second, on the global-route estimate, took the late row-register clocks away from the 1024-deep reads and lost 0.36 ns of setup, and the third, which moved the slices' macro taps with their row gates, still lost 0.27 ns at the first global route. The spread is the plan's aim and no sign-off item, so it is not on the pending list. The tree builder's own options changed nothing or made it worse (run 55). Sign-off's `clocks` passes on all levels.
- The grade's popcount and fold share one chain at 9.0 ns, with +0.069 and +0.101 ns in the flow's timing (run 56), and the grade's hold at fast is +0.044 ns at sign-off. Neither has margin for a much different placement.
- The timing views are compared file by file, but `write_timing_model` does not fix the order of a pin's arcs from one session to the next: the grade's slow and fast Liberty models of run 63 list the two setup arcs of `rrst_n` in the other order than run 56's, with the same arcs and values. A comparison of Liberty views should sort each pin's arcs first.
- Decap cells make each detailed reroute slower: the repair round took 2,261 s and the ECO stage 1,691 s in run 38, against 1,192 s and 680 s in run 28.
- Hold at the fast corner is the thinnest sign-off margin: +0.046 ns on run 78's base, +0.072 ns on its revision B, +0.072 ns on its revision C and +0.043 ns on its grade, against setup margins of 0.31 to 0.50 ns (release 1.3: +0.039 ns on the base, +0.053 ns on revisions B and C, +0.044 ns on the grade). In run 42 the repair round ended at +0.004 ns of setup at the kit's Liberty, thinner than run 39's +0.100.
- When its incremental global route ends with an overflowed edge, OpenROAD also writes the congestion report to a file in the working folder named after a database handle (run 40, runs/release_1.1.rst). The flow does not remove such files; they are not part of the repository.
- The flow reads the kit's Liberty, whose slack is lower than sign-off's at every endpoint (up to 117 ps on hold and 343 ps on setup, runs/repair_round.rst). The flow is therefore pessimistic, never optimistic; with sign-off's Liberty files it agrees within 11 ps.
- The four-state simulation runs on the synthesized netlist, because Icarus 13 does not elaborate the quantizer's variably indexed part selects.
- Two drawn mutants survive sign-off's mutants check (29 of 30 and 19 of 20 caught, against bars of 26 and 14), and neither can be seen at the ports: mutant 4 moves the leaf address only while the leaf macros are idle, and mutant 104 starts a phantom descent of quantizer slot 1 after a core reset, whose word the bag-of-words unit ignores during its reset sweep. The idle-macro check on the RTL catches both (`make sim-idle-macros-bad`), but it is outside the sign-off bench, whose design check allows no reach inside the design, so sign-off still counts them as survivors.
- The plan's scan chain limit of 600 flops cannot hold the 5,778 `clk` flops in nine chains; the chains are held to at most 730 flops each (doc/integration.rst, Test).
- The release runs leave out the kit's extra DRC rules, as the sign-off command does at a release of over 10,000 cells. They ran on the same databases outside the release runs (runs 42, 48, 45 and 56), not in them.
- Revision C's spare cluster right_6 stands 335 to 593 um from the logic it joins, because the cluster nearest the register unit holds only enough gates for the ID and one counter, and on release 1.4's netlist right_3's NOR joins the write flop's net 890 um from its farthest load. Such long nets broke the cumulative antenna rule on their first routes. The stage routes the changed nets on Metal2 to Metal4 and holds every other wire FIXED while the router runs: left routed, the unchanged nets were the router's to rip up, and on release 1.4's revision B it rerouted 45 of them and left two against the antenna rule (run 71). Each unchanged wire must come back word for word (`make check-revc-wires-bad`), but for the nets with metal on Metal1 or Metal2 over a used spare, which are routed again because a wire there took the new output net's pin access (runs 75 and 78); a net that crosses a spare only higher up keeps its wire, and one such long net, routed again, broke the antenna rule (run 78). The stage's short check covers the changed and rerouted nets' wires against every other net's, but not cell pins or obstructions, which are left to sign-off (`make check-revc-shorts-bad`).
- Revision C's ECO script takes the ID select's two decoder nets by the names that release 1.4's synthesis gives them (`_09180_`, `_09157_`). It holds each to its function over the flops that feed it, so a synthesis that names them otherwise stops the stage (run 78 stopped so on release 1.3's names), but it does not search the netlist for such a net.
- The ECO stage's own equivalence proves only the flops that the change reaches (six). The whole netlist is proved by sign-off's `equiv` and `rtl` checks.
- Revision C's register-port run reaches the clock offsets that the handshake's 4:1 clock ratio skips by stretching eight low phases of `rclk` by 10 ns in that run. The other eleven runs keep `rclk` at exactly 40 ns. A saturated counter cleared in the cycle of an event (65,535 to 1) is not swept.
- The pin comparison takes the core origin and die size as arguments (from the integration notes), because the committed pin tables do not state them.
