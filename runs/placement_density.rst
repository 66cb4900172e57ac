Placement density and the node slices
=====================================

In runs 1 to 7 every setup miss at the slow corner ended on a node slice's partial register, and the worst path in run 7 was::

    Startpoint: u_quantizer.node_compare[1]
    Endpoint: u_quantizer.g_node_slice[2].u_node_slice.partial[5]
    ...
       0.375 v u_quantizer.node_compare[1]/Q (sg13g2_sdfrbpq_1)
       2.247 v place15018/X (sg13g2_buf_1)
       ...
      10.69   data arrival time
      -1.36   slack (VIOLATED)

The path has two parts. The node engine's slot bit selects which of its two features each slice compares, so it drives 256 multiplexers across four slices spread over 1.6 mm, which cost about 1.9 ns in a buffer tree. The slice's XOR and popcount then took about 8 ns instead of the 4.5 ns planned, because its cells were strung out along the 784-um pin edge of the macro, and global placement had put some ten buffers on single-fanout nets of the popcount. The worst slack moved between −0.48 and −2.25 ns from run to run with small changes elsewhere (pin order, rows, RTL), so these paths depend on where the placer spreads the slices.

With plenty of free area (the cells fill about a fifth of the room between macros), a target density of 60% let each slice spread. We tried two changes on the placed power grid of run 7:

.. list-table::
   :header-rows: 1

   * - Global placement
     - WNS (ns)
     - TNS (ns)
   * - 60%, timing-driven (run 7)
     - −1.360
     - −11.471
   * - 60%, not timing-driven
     - −5.472
     - −2,950.275
   * - 70%, timing-driven
     - +0.267
     - 0.000

The flow now places at 70%, and run 8 (on a newer RTL) meets setup at the slow corner with +0.275 ns, still on a node slice. The trial global route of run 8 has no overflow, so the denser slices do not crowd the channels.

The RTL has since registered each node slice's copy of the feature on the row's edge, which takes the slot select out of the path. In run 9 (P = 56) the worst path starts at the slice's own read register::

    Startpoint: u_quantizer.g_node_slice[1].u_node_slice.row_data[62]
    Endpoint: u_quantizer.g_node_slice[1].u_node_slice.partial[6]
    ...
       0.36   slack (MET)

Setup is met at the slow corner with +0.360 ns and no failing endpoint, but the XOR and popcount alone still take about 8.5 ns of the 9.0 ns between registers. The popcount could be split into two 32-bit halves, one under each half of the macro's pin edge, if the fold's two-cycle limit allows it, which would make the slices independent of how the placer spreads them.

The hold misses at the macro inputs (−0.670 ns at slow, −0.281 ns at fast in run 9, from registers such as ``leaf_write_data[23]`` into ``u_leaf_mem3`` data pins) are the expected ones before the clock tree. The macros' clock tap and the delay cells that the specification plans are meant to close them.
