First synthesis at full size
============================

The first synthesis of the whole block (``make synth``, the RTL's default of 64 postings per keyframe) gave 34,201 cells with buffers, inverter pairs and ties aside, 5,833 of them scan flops, and 0.620 mm² of standard cells. That is 10% above the planned 31,000, and almost all of the excess is the sorter, whose entries are registers of 27 bits with a comparator each.

We then swept ``POSTINGS_PER_KEYFRAME`` through ``TOP_PARAMETERS``. The RTL changed between the two sweeps (the second had the smaller sorter), so both are given.

.. list-table:: Cells without buffers, inverter pairs and ties
   :header-rows: 1

   * - P
     - First RTL
     - Second RTL
     - Flops, second RTL
   * - 48
     - 30,510
     - 
     - 
   * - 50
     - 30,998
     - 
     - 
   * - 54
     - 31,842
     - 30,378
     - 5,563
   * - 56
     - 32,375
     - 30,564
     - 5,619
   * - 57
     - 
     - 30,807
     - 5,647
   * - 58
     - 
     - 31,086
     - 5,675
   * - 60
     - 
     - 31,541
     - 5,731
   * - 64
     - 34,201
     - 32,303
     - 5,843

On the second RTL, P = 58 came nearest the planned 31,000 cells (31,086). The RTL changed again after the sweep, and on it P = 56 gives 30,949 cells and 5,876 flops (run 9), which is the default that the specification now records.

Points that the counts raise:

- On the second RTL the timer found 129 flops on ``rclk``, so about 5,700 flops were on ``clk`` at P = 64. Eight chains of at most 600 hold 4,800, so the planned chain length did not fit. The specification has since raised it to 730.
- At every P the macro stack, not the 56% target, sets the core height, because the cells stay under the 0.70 mm² at which the target takes over. Utilization is 55.2% at 0.620 mm² (run 1) and 54.7% at 0.593 mm² (run 9).
- Synthesis takes about 20 s and the whole flow to placement under 3 minutes.
