Runs
====

Every run below is the full block, flat, from ``make place`` at 6 threads. Timing is from the placement estimate (no clock tree, ideal clocks) with the functional constraints, setup at the slow corner and hold at the slow and fast corners. A run is made on the working tree over the last commit at the time, and the RTL in the working tree moved between runs, which the records note where it matters. The global-routing overflow comes from a trial ``global_route`` on the placed database with a flat 0.3 layer adjustment, which is not a flow stage yet. Nothing has been detail-routed, so no run has a DRC count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold, slow / fast (ns)
     - GR overflow
     - DRC
     - Cell area (um²), utilization
   * - 1
     - 43d9644
     - place
     - −1.988
     - −26.655
     - −0.666 / −0.280
     - not run
     - not routed
     - 685,843, 56.2%
   * - 2
     - 43d9644
     - global place (legalization failed)
     - 
     - 
     - 
     - not run
     - not routed
     - 
   * - 3
     - 43d9644
     - place
     - −0.483
     - −1.823
     - −0.674 / −0.282
     - not run
     - not routed
     - 685,130, 56.2%
   * - 4
     - 43d9644
     - place
     - −1.027
     - −2.337
     - −0.611 / −0.265
     - not run
     - not routed
     - not recorded
   * - 5
     - 43d9644
     - place
     - −0.499
     - −1.065
     - −0.625 / −0.266
     - stopped (GRT-0228)
     - not routed
     - 661,971, 55.9%
   * - 6
     - 81a2268
     - place
     - −2.254
     - −16.712
     - −0.636 / −0.273
     - stopped (GRT-0228)
     - not routed
     - not recorded
   * - 7
     - 81a2268
     - place
     - −1.360
     - −11.471
     - −0.610 / −0.263
     - 2
     - not routed
     - not recorded
   * - 8
     - 81a2268
     - place
     - +0.275
     - 0.000
     - −0.675 / −0.282
     - 0
     - not routed
     - 660,304, 55.8%
   * - 9
     - 08d3a7e
     - place
     - +0.360
     - 0.000
     - −0.670 / −0.281
     - 0
     - not routed
     - 649,103, 55.7%

The cell area counts every standard cell after placement (repair buffers and ties included), and the utilization adds the 2.807 mm² of macros over the 6.21 mm² core. All hold misses of the placed runs are at macro inputs (376 endpoints at slow and 445 at fast in run 9), which the clock tree's macro tap and delay cells are planned to close. Run 9 is the RTL at P = 56 with 30,949 cells (buffers, inverter pairs and ties aside). Its placement also repairs the scan enable and test mode nets and groups the tie cells within 40 um, and it has no slew, capacitance or fanout violation left at the slow corner.

Records
-------

- `first_synthesis.rst`: the first full-size synthesis, its cell count and the sorter size that matches the planned 31,000 cells (run 1).
- `corridor_density.rst`: the west corridor's partial blockage emptied the corridor and then stopped legalization (runs 1 to 3).
- `global_route_grid.rst`: Metal1 rails across the macros and tracks that started at the core edge (runs 5 to 7).
- `placement_density.rst`: the global placer's target density and the node slices' setup (runs 7 to 9).

The picture `place.png` shows run 9: standard cells in blue, macros in grey, the TopMetal1 supply straps in amber and the pins in red.
