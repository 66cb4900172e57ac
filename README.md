# Rowan-VPR

Rowan-VPR is the loop-closure place recognizer of a warehouse-robot SoC. It takes a keyframe's 256-bit binary features on a 64-bit stream, quantizes each one to a visual word by descending a 1,000-word vocabulary tree, builds a weighted bag of words, and either stores it in an inverted index of up to 182 keyframes or returns the four stored keyframes most similar to it. It is one flat hardened block on IHP SG13G2 at 100 MHz, with 16 SRAM macros and about 31,000 standard cells. Revision B is the same block with the feature stream moved to the west edge, built by an ECO on the routed base.

![Routed block](runs/route.png)

The picture is the routed base of run 16 in the run table (runs/README.rst), after the repair round: standard cells in blue, macros in grey, TopMetal1 supply straps in amber, signal wires on Metal5 in green and on TopMetal1 in purple. The node, leaf and posting macros on the west side face their logic channels, and the TopMetal1 wires are the crossings between the node and leaf channels over the macro rows.

## Status

The design is **not signed off**. The RTL is frozen (commit 08d3a7e, 30,949 cells), and the whole flow runs from RTL to a routed, filled database, GDS and hand-off views. The first full `signoff run signoff/vpr.toml` on it (figures below, from the working tree of commit 27839f5) passes the function, logic, crossing, placement, grid, macro and constraint checks, and fails on setup and hold, clock slew, slew and capacitance, antennas, the router's markers, DRC and LVS shorts. Power and IR did not run because the sign-off extraction's SPEF names do not read back (a `tool:` row). Revision B (eco/revb.tcl) ran on that routed base: 802 of 41,632 instances changed (1.93%) with the clock tree unchanged, and its own sign-off run passes frozen, equiv, rtl, gatesim, antenna and the constraint checks, with setup and the layout misses of the base still open. Every miss is listed in signoff/pending.

| Target (specification) | Measured | Source |
|---|---|---|
| bench on RTL, twelve runs, under 40 s | all pass, 19.0 s of simulation | `signoff run`, full run on commit 27839f5 |
| coverage 90% of lines and branches | 100% of 1,060 lines and 448 branches, four exclusions with reasons | full run, commit 27839f5 |
| mutants (85% of 30, 70% of 20 in control) | 28 of 30 and 18 of 20 caught | full run, commit 27839f5 |
| gate-level bench on synthesis and final netlists, equivalence, RTL comparison | pass (gatesim, equiv, rtl) | full run, commit 27839f5 |
| crossings and structure | pass (82 crossings, one listed constant output) | full run, commit 27839f5 |
| 512-feature query within 28,000 cycles | 20,887 cycles (`FIGURE query_cycles`) | full run, bench `+test=workload` on RTL |
| about 31,000 standard cells | 30,949 (buffers, inverter pairs and ties aside), 5,876 flops, P = 56 | `make synth`, commit 08d3a7e |
| 100 MHz at slow, 1.08 V, 125 C, 5% OCV, 0.3 ns uncertainty | setup **−0.39 ns** (2 endpoints, node slice 2 popcount) | full run, slow corner, extracted |
| hold at slow and fast | **−0.17 ns** slow, **−0.20 ns** fast (feat_data[44] into feature_data[236]) | full run |
| clock-pin slew 150 ps at typical, port registers near the mean | **974 ps** worst, 42 pins over (slot feature gates); port registers pass | full run |
| Liberty and SDC slew, capacitance, fanout | **19** slew and **17** capacitance pins over at slow | full run |
| utilization 56%, 3:2 outline | 54.7% at synthesis; die 3,084.48 x 2,056.32 um (core 3,053.76 x 2,033.64), frozen; the macro column sets the height | `make floorplan`, specification (RTL freeze) |
| routing clean, antennas | **810** router markers, **32** antenna nets | full run |
| DRC and LVS | DRC **152** markers in 7 rules (TopMetal1 spacing 111); LVS **12 shorts**, all else matches | full run |
| static IR drop 3% per rail | not measured: the power run stopped on the SPEF names (`tool:` row) | full run |
| Metal1 to TopMetal1, nothing on TopMetal2 | signals Metal2 to TopMetal1, supply pins on TopMetal1, nothing on TopMetal2 | `make check-floorplan` |
| feature pins north (base), candidate pins east, register port, clocks and scan south | as stated | `make check-floorplan` |
| full scan, clock gating throughout | 5,876 `sg13g2_sdfrbpq_1` in nine chains (eight of 718 or 719 on `clk`, 129 on `rclk`), 155 `sg13g2_slgcp_1`; a pattern shifts through every chain of the final netlist | `make sim-scan-shift SCAN_DB=build/vpr/final.odb` |
| no control output unknown after reset (four-state) | passes; fails as it should with no reset | `make sim-four-state` |
| database full at P = 32 | passes, 261 results checked | `make sim-capacity` |
| revision B: feature pins west, 5.0 and 5.5 ns budgets, at most 3% of instances changed, clock tree frozen | pins west at 850 to 1,015 um in the integration order; 802 of 41,632 instances changed (1.93%), clock-tree differences 0; frozen, equiv, rtl, gatesim, antenna pass; setup **−0.43 ns** (the base's node slice paths), hold **−0.03 ns**, the stream budgets met; LVS **13 shorts**, DRC **135** markers, routing markers as the base | `eco/revb.tcl` and `eco/report_disturbance.tcl` (run 18), `signoff run signoff/vpr_revb.toml` | `make revb`, `signoff run signoff/vpr_revb.toml` |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file; top `vpr` |
| model/ | reference model (SystemVerilog package), the bench's scoreboard |
| tb/ | self-checking testbench (twelve runs) |
| tests/ | the P = 32 capacity bench, the four-state and scan shift benches, and the bad inputs of the project's checks (tests/cases) |
| constraints/ | SDC for the `func` and `shift` modes, base and revision B |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the GDS stream |
| eco/ | revision B: the ECO script and its disturbance report |
| scripts/ | project checks: floorplan and scan targets, the capacity, four-state and scan shift simulations |
| signoff/ | sign-off configurations (base and revision B), locked limits and pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, sign-off record and the layout pictures |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off: only `SIGNOFF PASS` from `signoff run signoff/vpr.toml` (and `signoff/vpr_revb.toml` for revision B) signs the block off. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: locked limits, design, bench, coverage and mutants; the flow through scan stitching; early sign-off on the stitched database; the floorplan and scan check; the scan shift, four-state and capacity simulations; each project check also on its bad input |
| `make route_repair` | the flow into build/vpr: synthesis, floorplan, power grid, placement, scan stitching, clock tree, global and detailed routing, and the repair round on the routed database; a stage reruns only when the content of its inputs changes |
| `make gds views` | the final database, the GDS and the hand-off views (LEF abstract, Liberty and SPEF per corner, netlist, SDC) |
| `make revb` | revision B from the routed base into build/vpr_revb, with its disturbance report (use the same `FLOW_THREADS` as the base, since the thread count is part of every stage's hash) |
| `make signoff` | both revisions from a clean checkout to GDS, `signoff run` on each, and the project's own checks (hours) |
| `make check-floorplan` | holds the stitched database to the floorplan and scan targets |
| `make sim-scan-shift` | shifts a pattern through all nine chains of a netlist written from a database (`SCAN_DB=`) |
| `make sim-capacity` | the P = 32 capacity simulation (256 keyframes, a 9-bit count) |
| `make sim-four-state` | Icarus four-state run from unknown state through both resets: no control output is unknown afterwards |

build/ is not part of the repository. Every result in it is rebuilt from the committed files.

## Open items

- Setup misses by 0.39 ns on two node-slice popcount paths. The row-data registers of node slice 2 get the clock 0.72 ns after the partial-sum registers, because they hang under another clock gate's subtree. The tree needs the node slices' gated subtrees balanced against each other, or the partial sums moved onto the same gate, and a larger drive on one 0.08 pF XOR output.
- Hold misses by up to 0.20 ns on feature inputs straight into the input registers. The route repair round reported hold met, most likely because its own extraction read the port nets' SPEF only in part (the same naming fault as below), which was not checked further.
- Clock-pin slew reaches 974 ps under the two slot feature gates. Each `sg13g2_slgcp_1` drives a 256-flop subtree, and the tree builder put too little drive below it.
- 810 router markers remain after six passes plus four in the repair round, mostly where the TopMetal1 crossings over the node and leaf rows come down to Metal4 and Metal5 at the macro edges (shorts to the macro supply pins and straps). Twelve of them are LVS shorts. The next run should keep the crossings' layer changes outside the macros (a keep-out strip along each macro's long edges) and give the router more passes.
- 32 nets break the antenna ratio. The repair round rerouted nets without an antenna repair of its own.
- The sign-off extraction's SPEF names internal nodes of port nets as `cand_data[13]:8`, which its reader does not find, so the power and IR checks did not run and 60 port nets have partial parasitics (`tool:` rows). Renaming the nets between the port buffers and the ports (so they no longer share the port's bus name) should avoid it.
- The stages before global route in build/vpr were overwritten by a run at another thread count after the routed database was made, so `make` rebuilds them before it can reuse the routed stages. The routed database, GDS and the sign-off figures come from the 8-thread run of the committed scripts.
- Four drawn mutants survive, which no bench test we found can catch: the leaf address load (rtl/vpr_quantizer.sv:418) only moves the address while the leaf memories are not selected; the slot term at rtl/vpr_quantizer.sv:220 starts one phantom descent during the reset sweep, whose word the bag-of-words unit drops; the terms at rtl/vpr_quantizer.sv:221 and rtl/vpr_bow.sv:230 only add 1 and 8 cycles, and the specification fixes no end-to-end cycle count that would show them.
- flow/route_picture.py repeats most of flow/picture.py. Merging them changes an input of the placement stage, so it waits for the next full run.
