Repeatable builds
=================

Runs 36 to 40 built the same flow at 8 threads (37 at 4) and ended global routing in one of two routes, to the last figure of every repair round: runs 36, 38 and 40 at +0.241 ns of setup at slow, runs 37 and 39 at +0.271 ns (runs/closure_by_construction.rst, runs/release_1.1.rst). This record finds the step that chooses between them, and tries the flow without it (run 41).

Where the builds part
---------------------

Runs 39 and 40 were built from an empty build/ in two clones of commits with the same flow content (861728e and f69df53). Their databases, by MD5 sum:

.. list-table::
   :header-rows: 1

   * - Stage output
     - Run 39
     - Run 40
   * - synth.v, floorplan, pdn, global_place, place, scan
     - identical
     - identical
   * - cts.odb
     - a4ae707ba8…
     - b431ddd2dc…
   * - global_route.odb
     - 311f60ebd1…
     - c84487333d…

The two clock-tree databases, written out as DEF, differ in four lines: the orientations of four cells in the right region near (2,244, 530) um, two NAND2 gates and two flops of the bag-of-words queue, each flipped one way in one database and the other way in the other. Nothing else differs, but global routing then takes a different route.

The clock-tree stage, run again from run 40's scan database at 8 threads (``BUILD_DIR`` set to a scratch folder, ``openroad flow/cts.tcl``), gave the two databases by turns:

.. list-table::
   :header-rows: 1

   * - Probe
     - cts.tcl
     - cts.odb
   * - a, g
     - as committed
     - a4ae707ba8… (run 39's)
   * - b, h
     - as committed
     - b431ddd2dc… (run 40's)
   * - c, d, e, f
     - without the ``optimize_mirroring`` after the tree's timing repair
     - e079180cbe… in all four

The stage's last placement commands are ``detailed_placement``, ``optimize_mirroring`` and ``check_placement``. After the tree and its repairs, ``optimize_mirroring`` mirrors 17,326 instances (``DPL-0020``) and shortens the half-perimeter wire length by 1.6%. Left out, the stage gave one database in four runs out of four. The placement stage also ends with ``optimize_mirroring``, but its database was identical in runs 39 and 40, so no change was made there.

Run 41: the flow without it
---------------------------

Global routing ran twice from probe c's database (``openroad flow/global_route.tcl``, 8 threads). Both runs wrote the same database (996a88be9a…):

.. list-table::
   :header-rows: 1

   * - Figure (flow, kit Liberty)
     - Run 41, both runs
     - Run 40
     - Run 39
   * - setup at slow after the tree
     - +1.071 ns
     - +1.140 ns
     - +1.140 ns
   * - hold at fast after the tree
     - +0.050 ns
     - +0.042 ns
     - +0.042 ns
   * - setup at slow, first route, before repair
     - −5.871 ns
     - −3.591 ns
     - −4.026 ns
   * - repair rounds
     - 1 (+0.499 ns)
     - 3
     - 3
   * - setup at slow, end of stage
     - +0.530 ns
     - +0.241 ns
     - +0.271 ns
   * - hold at fast, end of stage
     - −0.095 ns
     - −0.023 ns
     - −0.147 ns
   * - overflow
     - 0
     - 0
     - 0
   * - largest row-register or read-data net in the slice channels
     - 0.037 pF
     - 0.035 pF
     - 0.035 pF

The global-route stage meets the closure aim (setup within 0.1 ns of met, no overflow, no slice-channel net over 0.2 pF) and now repeats at 8 threads. The first route is worse than in runs 39 and 40, yet one repair round ends 0.26 ns better than their three, so the difference lies in the route that the repair starts from rather than in the mirroring itself. Hold at fast is repaired after detailed routing, as in every run.

flow/cts.tcl leaves that ``optimize_mirroring`` out from run 41 on. Run 41 is a probe through global routing only: no detailed routing, ECO, revision B or sign-off run was made with it, and no release is built on it yet. Whether detailed routing and its repair round repeat as well is not known.
