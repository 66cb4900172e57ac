# Rowan-VPR

Rowan-VPR is the loop-closure place recognizer of a warehouse-robot SoC. It takes a keyframe's 256-bit binary features on a 64-bit stream, quantizes each one to a visual word by descending a 1,000-word vocabulary tree, builds a weighted bag of words, and either stores it in an inverted index of up to 182 keyframes or returns the four stored keyframes most similar to it. It is one flat hardened block on IHP SG13G2 at 100 MHz, with 16 SRAM macros and about 31,000 standard cells.

![Placed block](runs/place.png)

The picture is the placed design of run 9 in the run table (runs/README.rst): standard cells in blue, macros in grey, TopMetal1 supply straps in amber. The three macro groups on the west side (node, leaf, posting memories) face their logic channels, and the bag-of-words, index, scorer and register logic fill the east region.

## Status

The design is **not signed off**. The RTL, the reference model and the bench are complete, and the flow reaches detailed placement. Clock-tree synthesis, scan stitching, routing, GDS, revision B and a full `signoff run` have not been done yet, so every layout, timing and power item of the sign-off is open (listed in signoff/pending).

| Target (specification) | Measured | Source |
|---|---|---|
| bench on RTL, twelve runs | all pass in 17 s of simulation | `signoff run --only design,bench`, commit c8c3622 |
| mutants (85% of 30, 70% of 20 in control) | 26 of 30 and 17 of 20 caught; seven survivors listed below | `signoff run --only mutants`, commit c8c3622 |
| database full at P = 32 (256 keyframes, 9-bit count) | passes, 261 results checked | `make sim-capacity`, commit c8c3622 |
| no control output unknown after reset (four-state) | passes on RTL; fails as it should with no reset | `make sim-four-state` |
| 512-feature query within 28,000 cycles | 20,912 cycles (`FIGURE query_cycles`) | bench run `+test=workload` on RTL, commit 08d3a7e |
| about 31,000 standard cells | 30,949 (buffers, inverter pairs and ties aside), 5,876 flops, P = 56 | `make synth`, commit 08d3a7e |
| 100 MHz at slow, 1.08 V, 125 C, 5% OCV, 0.3 ns uncertainty | +0.360 ns setup WNS after placement (ideal clocks, estimated wires) | run 9, commit 08d3a7e |
| hold at slow and fast | −0.670 ns slow, −0.281 ns fast, all at macro inputs before the clock tree | run 9, commit 08d3a7e |
| utilization 56%, 3:2 outline | 54.7%; die 3,084.48 x 2,056.32 um (core 3,053.76 x 2,033.64); the macro column sets the height | run 9, commit 08d3a7e |
| Metal1 to TopMetal1, nothing on TopMetal2 | signal layers Metal2 to TopMetal1, supply pins on TopMetal1, nothing on TopMetal2 | `make check-floorplan` on run 9 |
| feature pins north (base), candidate pins east, register port, clocks and scan south | as stated | `make check-floorplan` on run 9 |
| constraints held to the limits (sdc, constrained, exceptions) | pass, early sign-off on the placed database, ideal clocks | `signoff run --early` on run 9 |
| static IR drop 3% per rail | not run | |
| feature input 3.5 ns, candidate output 4.0 ns, register port 18 ns | in the SDC through `at_mean_arrival`; not timed on a built tree | constraints/vpr_func.sdc |
| full scan, clock gating throughout | 5,876 `sg13g2_sdfrbpq_1`, 163 `sg13g2_slgcp_1`; chains not stitched | `make synth`, commit 08d3a7e |
| revision B (feature pins west, 5.0 and 5.5 ns budgets) | not started | |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file; top `vpr` |
| model/ | reference model (SystemVerilog package), the bench's scoreboard |
| tb/ | self-checking testbench (twelve runs) and its pending list |
| tests/ | the P = 32 capacity bench and the floorplan check's bad input (tests/cases) |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | project checks: floorplan and scan targets, the capacity simulation |
| signoff/ | sign-off configuration, locked limits and pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and the layout picture |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off: only `SIGNOFF PASS` from `signoff run signoff/vpr.toml` signs the block off. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: locked limits, design, bench and mutants; the flow through placement; early sign-off on the placed database; the floorplan and scan check and its failure on a bad input; the four-state and capacity simulations |
| `make place` | synthesis, floorplan, power grid, global and detailed placement into build/vpr; a stage reruns only when the content of its inputs changes |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `signoff run signoff/vpr.toml --only design,bench` | the twelve bench runs on RTL |
| `make sim-capacity` | the P = 32 capacity simulation (256 keyframes, a 9-bit count) |
| `make sim-four-state` | Icarus four-state run from unknown state through both resets: no control output is unknown afterwards (`make sim-four-state-bad` shows it failing with no reset) |

build/ is not part of the repository. Every result in it is rebuilt from the committed files.

## Open items

- Clock tree (with the macros' clock pins tapped about 0.8 ns early), scan stitching, routing, fill, GDS, the hand-off views and a full `signoff run` are not done. Hold misses at the macro inputs (−0.67 ns slow, −0.28 ns fast before the tree) wait for that stage.
- Revision B (the west feature pins and the tighter stream budgets) is not started.
- Coverage is not measured yet. It joins CI at RTL freeze, which has not been declared.
- The scan shift simulation is not written yet, since the chains are not stitched (row `scan_shift` in signoff/pending).
- Seven drawn mutants survive the bench: a partial product bit of the weight multiplier (rtl/vpr_bow.sv:649), one popcount carry of leaf slice 3 (rtl/vpr_distance_slice.sv:40), the leaf address load on a vocabulary access (rtl/vpr_quantizer.sv:418), two slot-bookkeeping terms of the node engine (rtl/vpr_quantizer.sv:220 and 221), the pass timer of the bag-of-words unit (rtl/vpr_bow.sv:230) and the empty-query term of the scan start (rtl/vpr_scorer.sv:163). Each needs a sharper test.
- The setup margin after placement is small (+0.36 ns), and the node slices' XOR and popcount take about 8.5 ns of it.

