Revision B on the routed base
=============================

Run 18 is the first revision B: ``eco/revb.tcl`` on the routed base of run 16 (build/vpr/final.odb), then ``eco/report_disturbance.tcl``, run with the same commands as ``make revb`` at 6 threads. The ECO moves the 68 feature pins to the west edge between 850 and 1,015 um in the integration order, adds repeater chains from the new pins to the port buffers through the west corridor, repairs against the revision B constraints (5.0 ns feature inputs, 5.5 ns candidate outputs) with the clock network untouched, legalizes only new and changed cells, and reroutes the 586 nets that changed, with up to three antenna rounds.

Disturbance
-----------

::

   instances in the base                 41632
   added                                   797
   removed                                   0
   resized                                   1
   moved                                     4
   disturbed                               802  1.93% (limit 3.0%)
   antenna diodes added, not counted        83

   clock buffers, inverters and gates     2320 base, 2320 revision
   clock sinks                            5893 base (5876 flops), 5893 revision (5876 flops)
   clock-tree differences                    0

258 of the added cells are feature-net repeaters and most of the rest are hold buffers. The clock tree is the base's, cell for cell and sink for sink.

Timing and routing
------------------

At the ECO's own placement estimate with propagated clocks, setup is +0.047 ns, hold +0.191 ns (slow) and +0.030 ns (fast), the feature inputs have 0.73 ns of setup slack against the 5.0 ns budget and the candidate outputs 2.60 ns against 5.5 ns. The antenna rounds ended with no antenna violation, but each round reroutes after taking the fill out, and the router finished with 2,374 markers, against 810 on the base.

Sign-off
--------

``signoff run signoff/vpr_revb.toml`` on the revision:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, antenna, placement, crossings, corners, equiv, bench, grid, constrained, exceptions, sdc, frozen, macros, coverage, gatesim, rtl, mutants
     - pass (frozen: ports, clock tree, logic and outline)
   * - slack
     - setup −0.433 ns at slow (3 endpoints, the base's node slice 2 paths); hold −0.030 ns at fast (5 endpoints, scan inputs)
   * - clocks
     - clock-pin slew 949.8 ps at typical, 41 pins
   * - electrical
     - 10 slew and 12 capacitance pins at slow
   * - routing
     - 4 of 16 items pass; 168 shorts among the markers
   * - lvs
     - 14 of 15 items pass; 13 shorts
   * - parasitics, power, ir
     - stopped on the same SPEF names as the base
   * - drc
     - 3 of 10 items pass; 135 markers: TM1.b 102, M5.b 19, TV1.a 5, TM1.a 4, M4.b 3, TV1.b 1, V4.b 1
   * - record
     - not recorded: the run was made without ``--record``

The feature inputs' hold misses of the base are gone, because the ECO's repair saw them through the new repeater chains, and the stream budgets are met.

Not checked here
----------------

- The ECO's timing figures are estimates; only the sign-off run extracts the layout.
- The router's markers rose through the antenna rounds. The base's own markers at the macro rows are the larger part, and they are still there.
