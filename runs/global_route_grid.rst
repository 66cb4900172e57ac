Rails across the macros and the routing grid
=============================================

After run 5 we tried a global route of the placed database, outside the flow, to see whether the channels and their mouths need soft blockages. It stopped at once::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (2, 214) usage=1 limit=0

The limit is 40 times the router's horizontal capacity per tile, so a limit of 0 means that it found no horizontal tracks at all. While looking for a local cause at that tile, we found two faults of the floorplan:

- The Metal1 rails ran straight across every macro, because the rows were never cut at the macros, and the rails follow the rows. Each rail would short to the macros' Metal1 obstruction. The floorplan now runs ``cut_rows`` with a 2 um halo after the macros are placed (run 6), and the rails end beside each macro. The grid check passed before and after, since it looks only at connectivity.
- The tracks began at the core edge (offsets of 15.36 and 11.34 um), so the lowest row of routing tiles had no horizontal track, and the router took its capacity from there. The core margins are whole multiples of the 0.48 and 0.42 um pitches, so the tracks now start at the die origin with the same grid over the cells (run 7).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
   * - 5
     - none
     - stopped, GRT-0228
   * - 6
     - rows cut at the macros
     - stopped, GRT-0228
   * - 7
     - tracks from the die origin
     - 2 overflows, 15.0% of resources used, 4.34 m of wire, 12.5 minutes

In run 8 the same trial route has no overflow::

    Total          3242088        461855           14.25%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4165660 um

Metal3 is the most used layer at 26.6%, Metal2 at 18.0%. The trial leaves the clock nets unbuilt and uses a flat 0.3 adjustment, so it says only that the channels are not crowded. No soft blockages were added at the channel mouths.
