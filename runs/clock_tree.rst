Clock tree: wire layers and the macro tap
=========================================

Runs 10 and 11 build the ``clk`` and ``rclk`` trees with ``flow/cts.tcl`` on the placed database (run 10 before scan stitching, run 11 on the stitched one). The stage takes the 17 macro clock pins off ``clk``, builds the trees with leaf clusters of 8 and a 150 um buffer distance, hangs each macro on a buffer of its own fed from the tree net that comes nearest 0.8 ns ahead of the mean register arrival, reads the constraints again with the tree built, and repairs setup and hold with ``scan_en`` and ``scan_mode`` released, so that the shift paths get their hold repair too.

Clock wire layers
-----------------

The first tree was estimated with the flow's default clock wire, a mix of the lower layers at 2.5 ohm/mm. The mean arrival at the ``clk`` registers came out at 4.84 ns at slow, with 178 delay buffers from the tree builder's latency balancing and a spread of 1.6 to 2.0 ns between the earliest and latest register. Timing repair then left setup at −0.17 ns and hold at −0.11 ns (fast), with 1,462 hold endpoints at the start. The tree's nets were grouped by the clock gate above them: the 256-flop feature banks arrived first (3.9 to 4.5 ns) and the small sorter banks last (5.4 to 5.5 ns), so the spread comes from long wires under a deep tree and not from one branch.

The tree is now estimated, and routed, on Metal4 and above (``set_wire_rc -clock -layers {Metal4 Metal5}``, ``set_routing_layers -clock Metal4-TopMetal1``). The builder's ``-balance_levels`` option was tried on the first tree and changed nothing, so it is not used.

.. list-table::
   :header-rows: 1

   * - Clock wire estimate
     - Mean ``clk`` arrival, slow (ns)
     - Spread, slow (ns)
     - Setup WNS (ns)
     - Hold WNS, slow / fast (ns)
     - Hold buffers
   * - lower-layer mix (trial)
     - 4.87
     - 1.64
     - +0.04
     - +0.07 / −0.00
     - 49, repair stopped (RSZ-0064)
   * - Metal4 and Metal5 (run 10, no scan)
     - 3.80
     - 1.45
     - +0.12
     - +0.05 / +0.04
     - 503
   * - Metal4 and Metal5 (run 11, scan stitched)
     - 3.62
     - 1.16
     - +0.34
     - +0.05 / +0.04
     - 1,115

Run 11 needs more hold buffers than run 10 because the scan paths (each flop's output straight into the next flop's scan input) are repaired there too.

Macro tap
---------

The first choice of tap rests on an estimate of buffer and wire delay. The stage measures the lead, corrects the target once, and keeps the better of the two taps for each macro. In run 11 the leads after detailed placement are 0.56 to 0.89 ns at slow and 0.19 to 0.35 ns at fast. Three posting macros share one tap net, each through its own buffer.

::

   macro                        tap                        slow     fast
   u_leaf_mem1.g_size.u_macro/A_CLK clknet_2_1_0_clk_regs     0.885    0.349
   u_post_mem0.g_size.u_macro/A_CLK clknet_leaf_37_clk        0.573    0.192
   u_score_mem.u_macro/A_CLK    delaynet_4_clk            0.564    0.204

Not checked here
----------------

- All figures are from the placement estimate. The routed and extracted figures are in the routing record.
- Clock-pin slew and the spread of the port registers are judged by the sign-off run, not by this stage.
