Rowan-VPR integration notes
===========================

Rowan-VPR is one flat hard block with its 16 SRAM macros inside, on one supply, in a planned 3:2 die of 3,084 x 2,056 um. It comes in two revisions that differ only in where the feature stream enters: on the north edge in the base revision, and on the west edge in revision B, which matches the top floorplan with the feature extractor on the block's west side. Everything else is the same in both, so the top level can drop in either one. Figures marked as planned have not been measured by the flow yet.

Deliveries
----------

Both revisions have the same outline, the same supply straps and the same pins apart from the feature stream. Revision B is built from the routed base database by an ECO that moves the feature pins and rebuffers their nets, without changing the logic or the clock tree. A revision is handed over once it passes sign-off in full. Each comes with its GDS, LEF, Liberty (slow, typical and fast), netlist, SPEF and SDC.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Base revision
     - Revision B
   * - north
     - feature stream, x 10 to 115 um
     - none
   * - west
     - none
     - feature stream, y 850 to 1,015 um
   * - east
     - candidate stream, around mid-height
     - same
   * - south
     - clocks, resets, register port and scan, from x 1,734 um eastward
     - same

Positions are measured from the lower-left corner of the core, which lies 15.36 um in from the die's west edge and 11.34 um up from its south edge. They are planned, and the LEF of each revision gives the exact ones. In revision B the 68 feature-stream pins are spread evenly over the window, about 2.4 um apart. The table below is the order that the feature extractor's pins must follow. The base revision uses the same order on the north edge from west to east. The control pins are at the top end, nearest the block's ingest.

.. list-table:: Revision B, west edge, bottom to top
   :header-rows: 1

   * - Position
     - Pin
   * - 1 to 64
     - ``feat_data[0]`` to ``feat_data[63]``
   * - 65
     - ``feat_last``
   * - 66
     - ``feat_mode``
   * - 67
     - ``feat_valid``
   * - 68
     - ``feat_ready``

Power
-----

- The block's supply pins are its TopMetal1 straps, vertical, ``VDD`` and ``VSS`` in pairs across the whole outline (2.2 um wide, one pair every 75.6 um, planned).
- The block has no shapes on TopMetal2. The chip's grid on TopMetal2 belongs to the top level, which connects it to the block's straps where they cross. Block signals use Metal2 to TopMetal1, so the top is free to use TopMetal2 over the block.
- The static IR drop limit of 3% per rail is this block's share of the chip's budget, measured from its own supply pins. The top level's drop down to those pins adds to it.
- We estimate the block's own drop at a few millivolts of its 36 mV share even if TopMetal2 reaches the straps only near the north and south edges.

Clocks and resets
-----------------

- ``clk`` is 100 MHz. Its tree inside the block starts at the ``clk`` pin on the south edge, and the Liberty view carries its insertion delay.
- ``rclk`` is 25 MHz and is treated as asynchronous to ``clk``, even if the chip derives both from one source.
- ``rst_n`` and ``rrst_n`` are asynchronous inputs. The block synchronizes each on assertion and on release in every clock domain that it reaches, so the top level may drive them with no timing relation to either clock, but each needs its clocks running and a minimum low time of four cycles of its own clock (interface description, Resets).
- After a core reset the block parses the first beat that it accepts as beat 0 of a new keyframe. The feature extractor must therefore be reset together with ``rst_n``, or restart its stream at a keyframe boundary once ``rst_n`` rises. A stream resumed in the middle of a keyframe is parsed from the wrong beat.

Port budgets
------------

The budgets below are the time outside the block, counted from the mean clock arrival at the block's own registers. The top level should therefore clock the feature extractor and the candidate consumer in step with that arrival. Every minimum outside delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Base revision
     - Revision B
   * - feature stream inputs
     - ``clk``, 10 ns
     - 3.5 ns
     - 5.0 ns
   * - ``feat_ready``
     - ``clk``, 10 ns
     - 4.0 ns
     - 4.0 ns (planned)
   * - candidate stream outputs
     - ``clk``, 10 ns
     - 4.0 ns
     - 5.5 ns
   * - ``cand_ready``
     - ``clk``, 10 ns
     - 3.5 ns
     - 3.5 ns (planned)
   * - register port, inputs and outputs
     - ``rclk``, 40 ns
     - 18 ns
     - 18 ns
   * - scan ports, in shift mode
     - ``clk`` and ``rclk``, 40 ns
     - 10 ns
     - 10 ns

Scan
----

The block is fully scanned into nine chains. Chains 0 to 7 are on ``clk`` with at most 730 flops each, and chain 8 is on ``rclk`` with 85.

- In functional mode ``scan_en`` and ``scan_mode`` must be held low.
- To shift, hold ``scan_en`` and ``scan_mode`` high and run both clocks at 25 MHz. A full load takes 730 cycles.
- Hold ``rst_n`` and ``rrst_n`` high while shifting. With ``scan_mode`` high the reset pins drive the flops' resets directly.
- The memories are disabled while ``scan_en`` is high, so a scan load leaves the vocabulary and IDF intact.
