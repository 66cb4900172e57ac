West corridor density
=====================

The floorplan holds the west corridor (x 0 to 120 um) at a low placement density with a partial blockage, so that revision B's feature repeaters find room there. In run 1 the blockage allowed a density of 40%, and the floorplan check then read::

    ok    west corridor density at most 45% (0.0%)

The corridor was empty, and the ingest sat in the node channel and beside the right region instead of between the north and west pin sites. The global placer behaves as if a partial blockage were filled to 100 minus its maximum density before its own target density (then 60%) applies, so a maximum of 40 left no room at all. Trial global placements with maxima of 70 and 85 put 7.1% and 9.4% of cells into the corridor. The feature-ready port register was also about 3 ns of buffered wire from its pin.

In run 2 we raised the maximum to 70. Global placement then put the ingest into the corridor, but legalization failed::

    Total Placement Failures:        359
    [ERROR DPL-0036] Detailed placement failed.

The detailed placer treats the same blockage as a full one and found no site within its displacement limit for the corridor's cells, since the corridor is walled in by the macros except at the channel mouths. The partial blockage only has to steer global placement, so ``place.tcl`` now removes it before legalization.

.. list-table::
   :header-rows: 1

   * - Run
     - Maximum density
     - Corridor cell density
     - WNS (ns)
     - TNS (ns)
   * - 1
     - 40
     - 0.0%
     - −1.988
     - −26.655
   * - 2
     - 70
     - legalization failed
     - 
     - 
   * - 3
     - 70, removed before legalization
     - 7.1%
     - −0.483
     - −1.823

The RTL also changed between runs 1 and 3, so the timing figures are not a clean comparison. When the target density later went to 70% (see the placement-density record), the maximum went to 60 to keep the same room of about 30%, and run 8 reads 6.5%. The ingest now lies in the corridor at y 1,550 to 2,030, nearer the north pins than the 1,200 to 1,820 that the specification plans. Nothing pulls it toward revision B's west pins yet, which the ECO will have to weigh.
