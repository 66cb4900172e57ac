First routed database and the first full sign-off run
=====================================================

Run 16 is the first routed base: ``make route_repair`` and ``make gds views`` at 8 threads, with detailed routing stopped after six passes, then the repair round (extraction with the kit's rules scaled 12% for each corner, repair, four more router passes). ``signoff run signoff/vpr.toml --record`` then ran every check on it.

Detailed routing
----------------

The router started at 20,797 markers and fell to 1,300 by the fourth pass, but from there by about a tenth a pass while a pass grew from under three minutes to over ten. An unbounded run on the same database reached 555 markers after ten passes and was stopped. The flow now stops after six passes (856 markers). The repair round's reroute of 453 nets ended at 810.

::

   Viol/Layer      Metal4 Metal5 To..a1 To..l1
   Cut Spacing          0      0      1      0
   Metal Spacing        1     22      0     85
   Short              241    136      7     62      (unbounded run, pass 10)

A two-pass trial wrote its markers: the Metal4 shorts left after closing Metal4 over the macros lie just inside the long edges of the upper leaf row and the lower node row, where the TopMetal1 crossings come down to the channels. The global route's cells straddle the macro edge, so the guides put the layer change inside the macro, on its Metal4 supply pins.

Repair round
------------

.. list-table::
   :header-rows: 1

   * - Extracted, own rules
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold slow / fast (ns)
   * - after six router passes
     - −1.502
     - −19.614
     - −0.308 / −0.168
   * - after the repair round
     - −0.786
     - −3.607
     - +0.041 / +0.030

The repair inserted 34 buffers for slew and capacitance, resized 34 cells for setup and added 352 hold buffers. The first attempt stopped with RSZ-3006 because the clock gates were marked dont_touch, and the second with DRT-1010, because extraction in the same session had dropped the router's patches from the wires. Extraction now runs in a session of its own (``flow/extract.tcl``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, goals, gatesim, equiv, rtl, size, structure, crossings
     - pass (query_cycles 20,887; size, structure and the rest failed only on rows of the old pending list that no longer had a miss, since removed)
   * - placement, grid, macros, corners, sdc, constrained, exceptions
     - pass (placed cell area 768,130 um², 57.6% with the macros; wire 3,280,700 um)
   * - slack
     - setup −0.388 ns at slow (2 endpoints); hold −0.171 / −0.198 / −0.196 ns at slow, typical and fast
   * - clocks
     - clock-pin slew 973.5 ps at typical, 42 of 5,876 pins over 150 ps
   * - electrical
     - 19 slew and 17 capacitance pins over at slow
   * - antenna
     - 32 nets, worst ratio 375 against 200
   * - routing
     - 4 of 16 items pass; 508 Metal4 shorts, 140 Metal5 shorts, 93 TopMetal1 spacing and 64 TopMetal1 shorts among the markers
   * - lvs
     - 14 of 15 items pass; 12 shorts
   * - parasitics, power, ir
     - did not run through: the extraction's SPEF node names of 60 port nets (``cand_data[13]:8``) are not found when read back
   * - drc
     - 3 of 10 items pass; 152 markers: TM1.b 111, M5.b 19, M4.b 11, TM1.a 4, TV1.a 4, V4.b 2, TV1.b 1

Sign-off's setup figure (−0.388 ns) is better than the flow's own extraction (−0.786 ns), so the flow's repair margins are on the safe side for setup. Its hold figure is worse: the flow saw hold met, and the misses are on feature inputs whose port nets are among those that read back in part.

What the next run needs
-----------------------

- The node slices' gated clock subtrees balanced against the partial-sum registers (0.72 ns apart on the failing path).
- A keep-out strip for the layer changes along the macros' long edges, and more router passes.
- An antenna repair in the repair round.
- Port nets renamed away from the port's bus name, so the SPEF reads back whole.
