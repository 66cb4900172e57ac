Closure by construction
=======================

Release 1.0 reached detailed routing 0.9 ns short of setup and was closed by the post-route repair round, which buffered one long net or not depending on the database's object order (runs 25 and 26). These runs move the long wire out of the cycle that cannot carry it, so that the global-route stage ends with setup met, and check that a second build at another thread count does the same. Runs 34 to 36 are at 8 threads from the synthesis and floorplan of run 28, run 37 at 4 threads. None of them went past global route.

Cause
-----

In run 28 each leaf and node slice's 64 row registers sat at their macro's data pins, which spread over the macro's 784-um width, while the slice's XOR and popcount gates gathered in the middle of the channel. The worst path at global route (run 28, ``report_checks`` on the stage's database) started at such a register:

.. code-block:: text

   0.371    2.292    1.447    4.752 ^ u_quantizer.g_leaf_slice[3].u_leaf_slice.row_data[62]/Q (sg13g2_sdfrbpq_1)
   0.007    0.432    1.614    6.366 ^ _25263_/X (sg13g2_xor2_1)
   ...
                                    -0.881   slack (VIOLATED)

The register stood at x 1,687 um and its XOR gate at x 1,001 um. Timed on the same database with the placement estimate, the path had +1.587 ns. The 2.47 ns between the two estimates break down as follows.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Placement estimate
     - Global route
     - Difference (ns)
   * - register output net
     - 0.151 pF, flop 0.945 ns
     - 0.371 pF, flop 1.447 ns
     - 0.50
   * - XOR behind it (input slew 0.95 and 2.29 ns)
     - 0.579 ns
     - 1.614 ns
     - 1.04
   * - popcount and fold to the partial register
     - 5.57 ns
     - 6.40 ns
     - 0.82
   * - clock, launch minus capture
     - 0.577 ns
     - 0.631 ns
     - 0.05

Two thirds of the difference is the one net, whose route detoured through the crowded channel to 2.5 times its Steiner estimate. The rest is the popcount's short nets, whose global-route capacitance is about 1.85 times the placement estimate (sum over 1,404 sampled nets under 0.005 pF in run 34's global route, 1.32 between 0.005 and 0.02 pF), and the slew that the slow XOR passes on. For nets over 0.05 pF the two estimates agree within 12% on average. In run 28 three row-register nets carried more than 0.2 pF (0.371, 0.294 and 0.212 pF), and no read-data net did.

We did not rescale the placement estimate. Against the extraction after detailed routing (run 28's repair round, 2,477 sampled nets), the global-route estimate reads short nets 1.9 times high and nets over 0.05 pF about 0.7 times low, so the placement estimate lies between them on average. No single factor predicts a detour of one net, so the flow removes such nets instead.

Which cycle carries the wire
----------------------------

The 1024-deep read leaves 2.2 to 2.6 ns after the macro's 7.7-ns access and the tap's lead (specification, Timing budgets), and in run 28 the leaf read paths had 1.94 ns or more at global route. The popcount cycle has about 2.7 ns after its logic but cannot take an unbuffered 700-um register output, as above. The wire therefore goes into the read cycle.

Fix
---

After global placement the flow finds each slice's row registers by name and places them at the mean position of their XOR loads, puts a ``sg13g2_buf_4`` at each node and leaf read-data pin to drive the wire to the register, and gives a register's other readers (the vocabulary read-back gates) a ``sg13g2_buf_2`` beside it when they lie more than 60 um away. Each slice's row clock gate moves to the middle of its registers. At scan stitching, a hop of more than 100 um gets a ``sg13g2_buf_1`` beside the flop that drives it, because in run 34 a row register whose chain turned towards the posting channel carried 900 um of scan wire (0.214 pF) into its popcount cycle.

The global-route repair also changed. With one incremental round (run 34) the repair saw setup at +0.263 ns, and after the incremental route gave the repaired nets their routes it read −0.994 ns, with the vocabulary read-back select nets as routed up to 0.67 pF. The repair now runs in rounds, each routed afresh and timed again, until setup holds or after three rounds.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after the tree (ns)
     - First global route (ns)
     - Global-route stage end, setup / hold at fast (ns)
     - Largest slice net (pF)
   * - 28
     - release 1.0
     - +0.973
     - not recorded
     - −0.881 / −0.051
     - 0.371
   * - 34
     - registers beside the XOR gates, read-data buffers, one incremental repair round
     - +0.968
     - −2.552
     - −0.994 / −0.111
     - 0.214 (scan hop)
   * - 35
     - run 34 with scan hop buffers
     - +0.968
     - −5.353
     - stopped, see below
     - 
   * - 36
     - run 35 with the spare cells and repair rounds routed afresh
     - +1.140
     - −3.591
     - +0.241 / −0.023 (rounds: −2.021, −0.293, +0.243)
     - 0.035
   * - 37
     - run 36 at 4 threads
     - +1.140
     - −4.026
     - +0.271 / −0.147 (rounds: −2.232, −0.062, +0.271)
     - 0.035

Run 36 routed with no overflow in 325 s, and run 37 in 397 s. The worst setup path at the end of run 36 is a node slice's popcount into ``u_quantizer.g_node_slice[2].u_node_slice.partial[0]`` (+0.241 ns), whose last 1.6 ns is a ``sg13g2_buf_2`` driving 0.443 pF to a partial register that the placer put towards the fold. Next come the vocabulary read-back paths into ``u_quantizer.channel_rdata``. In run 37 the worst is ``u_quantizer.g_node_slice[0].u_node_slice.row_data[53]`` into ``partial[3]`` (+0.271 ns). The hold misses at fast are left to the repair round after detailed routing, as in release 1.0. The global-route stage lists every row-register output and read-data net with its load in reports/global_route_slice_nets.rpt.

Run 37 gave the same placement and clock tree as run 36, to the last figure, and the global route differed from the first route on. The probe therefore tests the router's and the repair's variation, not a second placement. The global route is not repeatable at a fixed thread count either: run 38, at 8 threads, repeated run 36 round for round, and run 39, also at 8 threads, repeated run 37 (−2.232, −0.062, +0.271 ns). We did not find the cause.

What failed or was not checked
------------------------------

- Run 35 did not end. Its incremental repair round was still routing after 20 minutes and was stopped. The same placement repaired in a round routed afresh then overflowed by 10 (Metal4 2, Metal5 8), on the first net of a slot feature bank's gated clock (``clknet_0_u_quantizer.g_slot_feature[0].g_channel[1].half_clk``), which the router pushed into the leaf macro row beside the column gap at die x 972 to 986 um. Run 36, with the spare cells, routed clean, and so did run 37. Channel B at the column gap is crowded on Metal4 and Metal5, the only clock layers, and a placement that differs there can overflow again.
- Within a round the repaired nets have no route, and the estimator warns of it (EST-0026). The next round's route corrects them, which is why the rounds converge.
- The clock spread over the ``clk`` flops grew from 0.404 ns (run 28) to 0.558 ns (run 36), placement estimate at slow. It fell in both feature channels (channel A from 0.371 to 0.193 ns) and in the right region (0.404 to 0.315 ns), and rose in the posting channel (0.188 to 0.558 ns), where the index row registers (``u_index.g_row``) now see the clock up to 3.254 ns after the pin. It was not traced further.
