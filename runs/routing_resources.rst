Global routing: layers over the macros and the node channel
============================================================

Runs 12 to 15 are global routes of the clock-tree database with ``flow/global_route.tcl`` and trial scripts that stop after a few congestion passes. The layer adjustments start from the kit's usual set for large IHP blocks (0.65 on Metal2, 0.5 on Metal3, 0.15 above).

Signals on Metal2 to Metal5 (run 12)
------------------------------------

With routing stopped at Metal5, the global router reported 17,292 overflow, 14,787 of it on Metal4:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal4          771187         85709           11.11%             1 /  5 / 14787
   Total          2550491        430636           16.88%             6 / 10 / 17292

Summed in 100 um squares, 13,135 of the 13,657 overflow in the report lay in routing cells of zero capacity over the upper leaf row and the lower node row. The macros block Metal1 to Metal4, and Metal5 is horizontal, so a route from the node channel to the leaf channel has no vertical layer across the macros. The plan allows TopMetal1 for exactly these crossings, so signals now route on Metal2 to TopMetal1 and the clock on Metal4 to TopMetal1.

Reserves on Metal5 and TopMetal1 (runs 13 and 14)
-------------------------------------------------

With TopMetal1 allowed at a 0.15 reserve, three congestion passes left 499 overflow, mostly in cells of capacity 2 over the node macros. A 7.2 um routing cell over a macro has only three free TopMetal1 tracks between the supply straps, and Metal5 is narrowed the same way by the macro straps, so a 0.15 reserve rounds one track away. The router's extra passes did not clear it in 20 minutes (30 passes, up to 40 s each), and the run was stopped. With no reserve on either layer, three passes left 26 overflow, all horizontal in the middle of the node channel.

The node channel (run 15)
-------------------------

The node channel carries the four node slices' row data and feature copies along its length. With the Metal3 reserve cut to 0.3 inside the channel, the extra passes again ran for 10 passes and more without finishing. At 0.15 the route converged in under two minutes:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          311611         76824           24.65%             0 /  0 /  0
   Metal3          530322        130645           24.64%             0 /  0 /  0
   Metal4          771187         70135            9.09%             0 /  0 /  0
   Metal5         1551316        177564           11.45%             0 /  0 /  0
   TopMetal1         354569         22510            6.35%             0 /  0 /  0
   Total          3519005        477678           13.57%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Run
     - Signal layers
     - Reserve, Metal5 / TopMetal1
     - Metal3 reserve, node channel
     - Overflow
   * - 12
     - Metal2 to Metal5
     - 0.15 / not used
     - 0.5
     - 17,292 (3 passes)
   * - 13
     - Metal2 to TopMetal1
     - 0.15 / 0.15
     - 0.3
     - 499 (3 passes), not cleared after 30
   * - 14
     - Metal2 to TopMetal1
     - 0 / 0
     - 0.3
     - 26 (3 passes), not cleared after 10
   * - 15
     - Metal2 to TopMetal1
     - 0 / 0
     - 0.15
     - 0

Metal4 over the macros (run 16)
-------------------------------

The first detailed route of run 15 went down from 20,895 markers to 2,702 in nine passes and then slowed, with about 1,600 Metal4 shorts left. A trial of two passes on the same database wrote its markers: 2,124 of the 2,177 Metal4 shorts were between a signal and VDD or VSS, over the upper leaf row and the lower node row. The SRAMs' Metal4 obstructions leave gaps over their upright supply pins, and the global router took the gaps for free tracks. Run 16 closes Metal4 over every macro with a routing obstruction, starts the incremental global route ahead of the timing repairs (the repaired nets had kept their old guides), and repairs antennas after them.

::

   run 15, pass 1   Short   Metal4 2030   Metal5  635   (6,394 markers)
   run 16, pass 1   Short   Metal4  419   Metal5 1877   (4,614 markers)
   run 16, pass 3   Short   Metal4  700   Metal5  288   (1,300 markers)

A reserve of 0.3 on Metal5 over the macros was also tried (run 17) to move the remaining Metal5 traffic into the channels. The global route had no overflow, but setup at the slow corner fell to −1.11 ns (TNS −3.88 ns) from +0.03 ns, because the detours lengthened the node and leaf buses, so it was dropped.

Not checked here
----------------

- The detailed router's view of the node channel is in the routing run's record. A lower Metal3 reserve in one channel may cost the detailed router more passes there.
