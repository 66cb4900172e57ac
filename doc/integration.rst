Rowan-VPR integration notes
===========================

Rowan-VPR is the loop-closure place recognizer of the SoC, delivered as one flat hard block with its 16 SRAM macros inside, one supply (``VDD``, ``VSS``) and two clocks. It comes in two revisions with the same outline, supply straps and logic. They differ only in where the feature stream enters. The base revision takes it on the north edge, and revision B on the lower half of the west edge, which suits a top floorplan with the feature extractor west of the block. The top level can therefore drop in either one. Revision C is revision B with a late logic change made on the metal and via layers alone (see Revision C below). The 111-MHz grade is the base laid out again for a 9.0-ns ``clk``, for the base's slot (see 111-MHz grade below). The ports and the behaviour seen at them are in the interface description.

Each revision is handed over as its GDS, a LEF abstract, Liberty models at the slow, typical and fast corners, the netlist with and without supply pins, SPEF for each corner and its SDC. ``make gds views`` builds them for the base revision and ``make revb revb-views`` for revision B. Revision B is an ECO on the routed base database. It moves the feature pins and buffers their nets, and leaves the logic, the clock tree and the outline as they are. The status of each revision's sign-off is in the README.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 3,056.13 x 2,037.42 um (6.23 mm²), exactly 3:2
   * - core
     - 3,024.96 x 2,014.74 um, lower-left corner at (15.36, 11.34) in the die
   * - rows
     - 533 rows of 3.78 um
   * - supply
     - ``VDD`` and ``VSS``, 1.2 V nominal

Every position in these notes is in core coordinates, measured from the core's lower-left corner. Adding (15.36, 11.34) gives die coordinates.

The block uses Metal1 to TopMetal1 and leaves TopMetal2 to the top level. Signals are routed on Metal2 to TopMetal1 and never cross a macro. The LEF abstract blocks every layer that the block uses over the whole outline, so the top level can cross the block on TopMetal2 only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Block
     - Top level over the block
   * - Metal1
     - cell rails
     - none
   * - Metal2 to Metal5
     - signals, signal pins (Metal2 and Metal3), macro supply straps on Metal5
     - none
   * - TopMetal1
     - supply straps, which are the supply pins, and signals outside the macros
     - none
   * - TopMetal2
     - nothing
     - supply grid and signals, TopVia2 down to the straps

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Base revision
     - Revision B
     - Layer
   * - north
     - feature stream, 68 pins, x 10.08 to 114.72 um
     - none
     - Metal2
   * - west
     - none
     - feature stream, 68 pins, y 840 to 1,005 um
     - Metal3
   * - east
     - candidate stream, 34 pins, y 968.10 to 1,021.02 um
     - same
     - Metal3
   * - south
     - clocks, resets, register port and scan, 103 pins, x 1,733.76 to 1,846.08 um
     - same
     - Metal2

The feature stream pins follow the feature extractor's pin order below, from west to east on the north edge in the base revision and from bottom to top on the west edge in revision B. The control pins come last, at the end nearest the block's ingest logic, which lies in the west corridor at core y 1,200 to 1,820.

.. list-table:: Feature stream pin order
   :header-rows: 1

   * - Order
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

In revision B the window ends 2 um below the west edge's mid-point (core y 1,007.37) and spans 165 um, so it runs from core y 840 to 1,005 and every feature pin lies in the lower half of the edge. The pins are spread evenly over the Metal3 tracks of the window, about 2.5 um apart, and have the shape of the east edge's pins.

The tables below list every signal pin with its edge, the position of its centre along that edge (x on the north and south edges, y on the east and west edges), its layer and its order on the edge. Order 1 is the west-most pin on the north and south edges and the bottom-most on the east and west edges. Both tables are generated from the revision's final database by ``scripts/pin_table.tcl``, which fails on a port without a pin shape or with a pin off the die edge.

Base revision
~~~~~~~~~~~~~

.. include:: pins_vpr.rst

Revision B
~~~~~~~~~~

.. include:: pins_vpr_revb.rst

Release 1.2's revision B replaces release 1.1's as the layout whose base layers the top level freezes. Release 1.1's flow cannot rebuild its own database, because its clock-tree stage flipped four cells one way or the other from one run to the next, while release 1.2's flow gives the same database from every build. The two layouts have the same ports, pins and outline. ``scripts/compare_pins.py`` holds release 1.2's LEF abstract (run 42; the release build, run 47, wrote the same file byte for byte) to the table above and to release 1.1's abstract (run 39): every one of the 205 signal pins has the same layer, edge, position and order, all 298 pin shapes and the six obstruction shapes are the same, and the SIZE is 3,056.13 x 2,037.42 um in both. The base revision's abstracts compare the same way. The two layouts differ inside, in the clock tree's orientations and every route after it, so the GDS, netlists, SPEF and Liberty views of release 1.2 replace release 1.1's.

Release 1.4
~~~~~~~~~~~

No mask has been made from any release, and release 1.4 replaces release 1.3's four layouts (the base, revision B, revision C and the grade) as the candidates for tapeout. Every level is placed and routed again by one flow (specification, Global route and estimate), with diodes beside the macro inputs whose routes needed them, so the cells and wires inside differ from release 1.3's. Revision B is still the pin move on the routed base, now release 1.4's base, and revision C still a metal-only change on release 1.4's revision B.

- What stays: the ports, pins, pin shapes and order, the outline and obstructions of each abstract, the supply straps and their pins, the port budgets and the clocks. The top level's floorplan does not move.
- What the top level reloads for each level: the GDS, the LEF abstract (now with antenna figures), the netlists, the SPEF and Liberty views, and the constraints. The base's and revision B's functional constraints now carry the read-back multicycle inside the block, as the grade's did.
- A top level that has already frozen the base layers of an earlier release's revision B keeps that release's revision C: release 1.4's revision C is metal-only against release 1.4's revision B alone. The earlier release's tag still builds its own revision C.

Antennas
~~~~~~~~

From release 1.4 each level's LEF abstract gives, on every signal pin, what the pin's net joins inside the block, from that level's own routed database (specification, Abstract figures): ``ANTENNAPARTIALMETALAREA`` for the block's metal on each layer, ``ANTENNADIFFAREA`` for the driver on an output pin and for any diode on the net, and ``ANTENNAGATEAREA`` for the gates behind an input pin, each given at the layer from which the pin's piece of the net joins it (cumulative). A top-level antenna check that reads the abstract then counts the block's share of each net into it. No input pin has a diode of its own at the pin; the top level protects its own long nets into the block. Releases 1.3 and earlier gave no antenna figures.

Inside the block every macro input whose route below its driver's layer would carry its gate over the kit's cumulative ratio has a diode beside the pin (specification, Macro inputs).

Power
-----

The block's supply pins are its TopMetal1 straps. They run vertically over the full core height (core y −0.6 to 2,015.4), are 2.2 um wide, and repeat every 75.6 um for each net. The 40 ``VSS`` straps are centred at core x 13.6 + 75.6·k and the 40 ``VDD`` straps 37.8 um east of them, at core x 51.4 + 75.6·k, for k = 0 to 39. A few shorter TopMetal1 pieces of the macro grid, in the column gap (x 912) and along the west side of the right region (x 1,733 to 1,737), and one pair beside the score memory at the east edge (x 3,019 to 3,023), belong to the same pins. Inside the block the straps are joined to the Metal1 rails by via stacks, and the macros' Metal4 supply pins reach them through Metal5 straps.

The top level connects them with a horizontal TopMetal2 grid over the block and TopVia2 vias wherever a TopMetal2 strap crosses a TopMetal1 strap of the same net. Every block strap must be reached by at least one TopMetal2 strap of its net. The pitch of the TopMetal2 grid is the top level's choice, because its drop falls in the top level's share.

Static IR drop
~~~~~~~~~~~~~~

The chip's 3% limit per rail is shared between the levels, because their drops add. The block's share is measured from its own supply pins.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's share
     - Measured drop
   * - ``VDD``
     - 3% of 1.2 V, 36 mV
     - 2.26 mV (0.188%), base, run 26
   * - ``VSS``
     - 3% of 1.2 V, 36 mV
     - 1.11 mV (0.093%), base, run 26

The drop is the ``ir`` check of the base's sign-off run on run 26: static, at the 32.3 mW of the testbench's sustained workload at the typical corner, with every TopMetal1 supply pin held at its ideal voltage (49 ``VDD`` and 44 ``VSS`` pin shapes). The worst ``VDD`` point is at the north-west corner of the core (x 129, y 2,011), the worst ``VSS`` point in the right region. Revision B has the same grid and logic, and its sign-off run on run 26 gives 2.46 mV (0.205%) on ``VDD`` and 1.10 mV (0.092%) on ``VSS`` at 32.8 mW. The top level's TopMetal2 grid and bumps add their own drop within the rest of the 3%.

Decoupling
~~~~~~~~~~

The block carries its own decoupling between ``VDD`` and ``VSS``. Every gap of four sites or more between its standard cells holds ``sg13g2_decap_8`` and ``sg13g2_decap_4`` cells, which are thin-oxide MOS capacitors, and only the narrower rest takes plain fill. The table gives them by region of the floorplan, counted on the final database of run 38 by ``scripts/decap_regions.tcl``. The last three rows count the cells within 10 um of a clock buffer or inverter (1,983 cells), of a clock gate (160 cells) and of a macro's pin edge, and they overlap the regions above.

.. list-table::
   :header-rows: 1

   * - Region
     - ``sg13g2_decap_8``
     - ``sg13g2_decap_4``
     - Capacitance (pF)
     - Share of the fill area
   * - channel A
     - 3,667
     - 630
     - 141
     - 89%
   * - channel B
     - 3,363
     - 631
     - 131
     - 88%
   * - posting channel
     - 10,210
     - 348
     - 368
     - 98%
   * - right region
     - 135,957
     - 4,880
     - 4,911
     - 98%
   * - west corridor
     - 17,837
     - 65
     - 634
     - 99%
   * - whole block
     - 171,034
     - 6,554
     - 6,185
     - 98%
   * - near clock buffers
     - 17,981
     - 3,551
     - 702
     - 89%
   * - near clock gates
     - 1,877
     - 512
     - 76
     - 86%
   * - near macro pins
     - 1,344
     - 281
     - 53
     - 88%

The kit's Liberty gives the decap cells no capacitance. We took it from an AC simulation (ngspice, ``scripts/decap_capacitance.sh``) of each cell's subcircuit in the kit's SPICE netlist with the kit's typical MOS models at 1.2 V and 25 C. It gives 35.5 fF for ``sg13g2_decap_8`` (2.84 um² of gate) and 17.9 fF for ``sg13g2_decap_4`` (1.42 um²). Both devices of a cell are biased in inversion, so this is the gate capacitance at the supply, about 12.5 fF/um². That is three quarters of the oxide capacitance that the models' oxide thickness gives (2.24 nm for the NMOS, 1.97 nm for the PMOS). The slow corner (1.08 V, 125 C) gives 5% less and the fast corner (1.32 V, −40 C) 4% more.

The cost is gate leakage. The kit's typical Liberty gives 0.79 nW for ``sg13g2_decap_8`` and 0.40 nW for ``sg13g2_decap_4``, and the simulation repeats these figures, so the decap cells leak about 0.14 mW in all (run 38). That is about 13 times the leakage of the block's other standard cells (11 uW), and 0.4% of the 32.3 mW on the workload. The fast corner's Liberty gives 0.52 mW and the slow corner's 0.03 mW.

Clocks
------

``clk`` runs at 100 MHz in functional mode and ``rclk`` at 25 MHz. The two are asynchronous to each other, so the top level need not balance them, even if it derives both from one source. In shift mode both run at 25 MHz. Each has one tree inside the block, rooted at its pin on the south edge (``clk`` at x 1,733.76, ``rclk`` at x 1,837.44).

.. list-table:: Clock arrival at the block's registers after the clock pin (ns)
   :header-rows: 1

   * - Registers
     - Source
     - Slow
     - Typical
     - Fast
   * - all 5,779 ``clk`` flops, mean (min to max)
     - run 38, clock-tree stage, placement estimate
     - 2.86 (2.70 to 3.25)
     - not estimated
     - 1.07 (1.01 to 1.27)
   * - 99 ``clk`` port registers, mean (min to max)
     - run 38, clock-tree stage, placement estimate
     - 2.81 (2.76 to 3.03)
     - not estimated
     - 1.05 (1.03 to 1.15)
   * - ``clk``, mean arrival
     - run 26, sign-off, routed and extracted
     - 3.01
     - 1.94
     - 1.35
   * - ``clk`` port registers, furthest from the mean
     - run 26, sign-off, routed and extracted
     - 0.29
     - 0.23
     - 0.18
   * - ``rclk``, mean arrival
     - run 26, sign-off, routed and extracted
     - 0.81
     - 0.52
     - 0.35
   * - ``rclk`` port registers, furthest from the mean
     - run 26, sign-off, routed and extracted
     - 0.04
     - 0.03
     - 0.02

The port budgets below count from the mean clock arrival at the block's registers, not from the clock pin. Every ``clk`` port register is kept within 0.5 ns of that mean, which sign-off checks. The top level should clock the feature extractor and the candidate consumer in step with the mean arrival, which is about 3 ns after the ``clk`` pin at the slow corner, or take the difference out of the budget. The Liberty models carry the block's own port timing for the top level's analysis.

Port budgets
------------

A budget is the time outside the block. For an input it is the latest arrival at the pin after the reference edge, and for an output it is the time that the outside needs from the pin to its capture edge. Every minimum outside delay is 0 ns.

.. list-table:: Maximum outside delay (ns)
   :header-rows: 1

   * - Ports
     - Clock
     - Functional, base
     - Functional, revision B
     - Shift
   * - ``feat_valid``, ``feat_data``, ``feat_last``, ``feat_mode`` (in)
     - ``clk``
     - 3.5
     - 5.0
     - as functional
   * - ``feat_ready`` (out)
     - ``clk``
     - 4.0
     - 4.0
     - 4.0
   * - ``cand_valid``, ``cand_data`` (out)
     - ``clk``
     - 4.0
     - 5.5
     - as functional
   * - ``cand_ready`` (in)
     - ``clk``
     - 3.5
     - 3.5
     - 3.5
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` (in), ``reg_ack``, ``reg_rdata`` (out)
     - ``rclk``
     - 18 of 40
     - 18 of 40
     - 18 of 40
   * - ``scan_in[0]`` to ``scan_in[7]`` (in), ``scan_out[0]`` to ``scan_out[7]`` (out)
     - ``clk``
     - 3.5 in, 4.0 out
     - 3.5 in, 4.0 out
     - 10
   * - ``scan_in[8]`` (in), ``scan_out[8]`` (out)
     - ``rclk``
     - 3.5 in, 4.0 out
     - 3.5 in, 4.0 out
     - 10

The functional period of ``clk`` is 10 ns, and the shift period of both clocks is 40 ns. ``scan_en`` and ``scan_mode`` are constant in each mode and are not timed. ``rst_n`` and ``rrst_n`` are asynchronous (see Resets).

In the sign-off run on run 26 every port path of the base revision met its budget at the slow, typical and fast corners in both modes (worst output hold +0.086 ns at fast on ``cand_data[7]``). For revision B on run 26 the flow's extraction gives the feature inputs +1.21 ns of setup at slow against the 5.0 ns budget and +0.26 ns of hold at fast, and the candidate outputs +3.20 ns against 5.5 ns. Its sign-off run on run 26 met every port budget at every corner in both modes, with the thinnest margin +0.086 ns of output hold on ``cand_data[7]`` at fast (runs/revision_b.rst).

Resets
------

``rst_n`` resets the core and ``rrst_n`` the register port. Both are active low and asynchronous. The block synchronizes each one on assertion and on release in every clock domain that it reaches, so the top level can drive them with no timing relation to either clock. Each needs its clocks running while it is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Takes effect
     - After release
   * - ``rst_n``
     - 4 ``clk`` cycles
     - on the third rising ``clk`` edge after it falls
     - a sweep of 1,024 ``clk`` cycles clears the database and the count and score memories, with ``feat_ready`` and ``cand_valid`` low
   * - ``rrst_n``
     - 4 ``rclk`` cycles
     - on the second rising ``rclk`` edge (register-port side) and the third rising ``clk`` edge (core side) after it falls
     - a request raised in the first ``rclk`` cycle is performed once the synchronizers release

We expect the top level to bring the block up as follows:

- Start both clocks, with ``scan_en`` and ``scan_mode`` low, and hold ``rst_n`` and ``rrst_n`` low for at least their minimum times.
- Release both resets, in either order.
- Load the vocabulary (8,880 writes to VOCAB_DATA) and the IDF table (1,000 writes to IDF_DATA) through the register port, and write THRESHOLD. Their contents are random at power-up and are kept through both resets, so this is needed once after power-up. A register access made during the sweep waits and is performed after it.
- Start the feature stream after the load. ``feat_ready`` stays low until the sweep has ended.

After a core reset the block parses the first beat that it accepts as beat 0 of a new keyframe. The feature extractor must therefore be reset together with ``rst_n``, or restart its stream at a keyframe boundary once ``rst_n`` rises. A core reset alone keeps the vocabulary, the IDF table, THRESHOLD and the register handshake, and a register-port reset alone leaves the core, the database and any keyframe in progress untouched (interface description, Resets).

Test
----

Every flop of the block is a scan flop, stitched into nine chains, except the 60 flops of the spare cells, which are on no chain and have their clock pins tied low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Pins
   * - 0 to 7
     - ``clk``
     - at most 730 flops each (722 or 723 as stitched in run 22)
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
   * - 8
     - ``rclk``
     - 136 flops
     - ``scan_in[8]``, ``scan_out[8]``

- In functional use ``scan_en`` and ``scan_mode`` must be held low.
- To shift, hold ``scan_en`` and ``scan_mode`` high and run both clocks at 25 MHz. A full load of 730 flops takes 29.2 us.
- Hold ``rst_n`` and ``rrst_n`` high while shifting. With ``scan_mode`` high every reset synchronizer follows its reset pin, so a low reset would clear the chains.
- The memories are disabled while ``scan_en`` is high, so a scan load leaves the vocabulary and IDF table intact.

Spare cells
-----------

The block holds 30 clusters of spare gates for a late fix on the metal and via layers alone, so that a change after the top level has frozen the base layers stays inside the block's own layers. Each cluster has two scan flops, two NAND2, two NOR2, two inverters, a MUX2, an XOR2 and a ``sg13g2_buf_4``, with their inputs on the cluster's own tie cells and their outputs open. The clusters stand on a grid over both feature channels, the posting channel, the right region, the west corridor and the port-register areas, and their names start with ``spare_``. The specification (Spare cells) gives the grid and the rules. Such a fix changes the GDS, the netlists and the timing views, which are then delivered again, while the LEF abstract and the pins stay as they are.

Revision C
----------

Revision C is revision B with two register-port behaviours changed (interface description, Logic versions) by rewiring spare gates, on the metal and via layers alone. Its cells, their places, the fill, the supply straps and every TopMetal1 and TopVia1 shape are revision B's, and so are its ports, pins, outline, clock tree and port budgets. ``make revc revc-views`` builds it from revision B's final database into build/vpr_revc.

The top level keeps revision B's LEF abstract and pin placement: revision C's abstract is the same file, byte for byte (run 45, and again in the release build, run 47). It reloads the GDS, the netlists, the SPEF and the Liberty models, since 39 nets were routed again on Metal2 to Metal4. The Liberty models have the same 328 timing arcs at each corner as revision B's. 197 of them read other values, by at most 10.6 ps at slow (``feat_ready`` from ``clk``), 6.6 ps at typical and 5.5 ps at fast, so a top level closed on revision B's views keeps its margins unless one of its own paths through the block has less than that. The constraints of both modes are revision B's.

Software tells the logic versions apart by ID (0x5650_5201 in the base and revision B, 0x5650_5202 in revision C).

111-MHz grade
-------------

``vpr_111`` is the base laid out again for a 9.0-ns ``clk``, with the base's logic and ID (0x5650_5201), and it fits only the base's slot. ``make grade-views`` builds it from synthesis into build/vpr_111 and writes its views into build/vpr_111/views, named as the base's.

What stays as in the base:

- The pins, their shapes and order, the obstructions and the outline (3,056.13 x 2,037.42 um) of the LEF abstract, which are the base's, so the pin table of the base revision above applies. From release 1.4 the grade's abstract is its own file, whose antenna figures come from its own database (until release 1.3 it was the base's file byte for byte).
- The supply straps and the grid, and the static drop well inside the block's share: 2.07 mV (0.173%) on the worst rail at 34.89 mW on the workload at 9.0 ns (run 56's sign-off run and the release run, run 63, on the same database).
- The port budgets of the base (feature inputs 3.5 ns, candidate outputs 4.0 ns, register port 18 ns), ``rclk`` at 25 MHz and scan shift at 25 MHz.

What the top level reloads: the GDS, the netlists, the SPEF and the Liberty models at each corner, and the constraints of both modes, whose ``clk`` period and ``set_max_delay`` bounds are 9.0 ns and whose functional mode carries the read-back multicycle inside the block. The Liberty models are written from those constraints.

Clock and hold figures of the grade, from its development sign-off run (run 56; its release run, run 63, is on the same database byte for byte):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``clk`` arrival after the clock pin (sign-off's figure)
     - 2.875 ns
     - 1.854 ns
     - 1.289 ns
   * - ``rclk`` arrival after the clock pin
     - 0.822 ns
     - 0.527 ns
     - 0.358 ns
   * - setup slack, functional mode
     - +0.336 ns
     - +3.196 ns
     - +3.842 ns
   * - hold slack, functional mode
     - +0.138 ns
     - +0.088 ns
     - +0.044 ns

Port registers lie within 0.301 ns of the mean ``clk`` arrival. The ``clk`` flops spread over 0.798 ns at slow (2.725 to 3.523 ns, extracted), against 0.725 ns in the base, so a top level that closed hold on the base's views should time the grade's own views rather than assume the base's arrivals.

Sources of the figures
----------------------

Run 26 in the run table, the build of release 1.0, is the final base of this floorplan and its revision B. The measured figures above come from it, except where a row names run 22.

- Outline, supply straps and the scan chain lengths come from run 22's final database. Run 26 has the same floorplan and the same chains (its scan stage writes the same chain list), and the ECO stages move no pin, strap or flop. Both pin tables come from run 26's final databases.
- The placement estimates of clock arrival come from run 22's clock-tree stage (Clock tree: split feature gates), whose clock report run 26's tree stage repeats line for line. The routed arrivals and the port timing come from the full sign-off run on run 26's final database.
- The port budgets come from the constraints of each mode and the revision B sign-off configuration, the reset figures from the interface description (Resets), and the shift figures from the specification (Test).
- The IR drop comes from the ``ir`` check of the same sign-off run.
- The decap counts come from run 38's final database.
- Revision B's pin table is read from its run 26 database.
