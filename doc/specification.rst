Rowan-VPR specification
=======================

Rowan-VPR is the loop-closure place recognizer of the warehouse-robot SoC. It turns each keyframe's 256-bit binary features into a weighted bag of visual words, keeps an inverted index of up to 182 stored keyframes (at the default sizing), and answers a query with the four most similar stored keyframes. It is one flat hardened block on IHP SG13G2 with 16 SRAM macros, clocked at 100 MHz. The ports, the register map and the behaviour seen at them are in the interface description, which this document does not repeat.

Function
--------

Quantization
~~~~~~~~~~~~

A feature descends a 10-ary vocabulary tree of three levels. At each level the ten children of the current node are compared with the feature by Hamming distance (the number of differing bits of the 256), and the child with the smallest distance is taken. The lower child index wins a tie. Level 1 compares node rows 0 to 9 and gives i1, level 2 compares node rows 10+10·i1+j and gives i2, and level 3 compares leaf rows 100·i1+10·i2+j and gives i3. The feature's word is 100·i1+10·i2+i3, from 0 to 999.

Bag-of-words arithmetic
~~~~~~~~~~~~~~~~~~~~~~~

We use these terms for one keyframe:

- count(w): the number of the keyframe's counted features whose word is w (at most 512 features are counted);
- the distinct list: the words with count(w) > 0, in the order of their first appearance;
- IDF(w): the 8-bit IDF of word w;
- v(w) = count(w)·IDF(w), at most 130,560 (17 bits).

The weights of a list of words (w1 ... wn) with values v1 ... vn are formed by cumulative rounding:

- S = v1 + ... + vn. If S = 0 the keyframe is empty.
- R = floor(255·2^24 / S), a 32-bit reciprocal.
- C0 = 0 and Ck = C(k-1) + vk.
- Q(C) = floor((C·R + 2^23) / 2^24).
- weight(wk) = Q(Ck) − Q(C(k-1)).

Because S ≤ 130,560 < 2^23, Q(S) = 255 exactly, so the weights of a non-empty keyframe sum to 255, and each lies between 0 and 255. A word whose weight is 0 is left out. Unlike a per-word rounding with a minimum of 1, this cannot give weight to words whose IDF is 0 or push the sum past 255.

- **Query.** The list is the whole distinct list in its own order. Every distinct word is scored, so a query is never cut to its heaviest words.
- **Insert.** The list is the first P words with v > 0 in the order of falling v, with the lower word first among equal v (P = ``POSTINGS_PER_KEYFRAME``). Their weights become the keyframe's postings. 8-bit weights that sum to 255 carry at most 255 non-zero words, and P is at most 96, so the cut is needed for inserts.

Scoring
~~~~~~~

For a query with weights q(w) and a stored keyframe K with posting weights d(K, w), score(K) is the sum over the query's weighted words of min(q(w), d(K, w)), with d = 0 for a word that K does not hold. For vectors that each sum to 1 this is the L1 similarity 1 − ½‖q − d‖₁, here in units of 1/255 with both sums at 255. The result is the at most four keyframes with score(K) > THRESHOLD, best first, with the lower keyframe number first among equal scores.

Database
~~~~~~~~

The database holds at most CAPACITY = min(256, floor(10240/P)) keyframes, 182 at the default P = 56. An insert takes keyframe number KEYFRAMES, stores one posting for each weighted word, and adds 1 to KEYFRAMES. An insert into a full database stores nothing.

Each word has an index entry with a list head row [11:0], a tail row [23:12] and its IDF [31:24]. A posting row holds three postings {keyframe[7:0], weight[7:0]} in bits [15:0], [31:16] and [47:32], the next row in [59:48] and the number of postings used (1 to 3) in [61:60]. Bits [63:62] are 0. Row 0 is the null row, so a head of 0 is an empty list. Rows are taken in order from a free-row counter that starts at 1 and are released only by a clear or a core reset. A list is appended at its tail, so a list holds its keyframes in insertion order.

The worst case for rows is 10,240 postings with two empty slots in each of 1,000 tail rows, which is 4,080 rows of the 4,095 that exist, so no insert within CAPACITY can run out of rows.

Sizing
~~~~~~

``POSTINGS_PER_KEYFRAME`` is a parameter of ``vpr``, legal from 32 to 96, and sizes the sorter. Its value, chosen at the first synthesis to bring the block nearest the planned 31,000 cells, and both cell counts are recorded under Implementation.

Implementation
~~~~~~~~~~~~~~

The flow's synthesis (``make synth``) counts cells with buffers, inverter pairs and ties set aside. On the RTL of commit dc8e747 it gives 32,646 cells at P = 64 and 30,949 at P = 56, about 210 cells an entry of the sorter. P = 56 comes nearest the planned 31,000 (P = 57 gives about 31,160), so ``POSTINGS_PER_KEYFRAME`` defaults to 56. CAPACITY is then floor(10240/56) = 182 keyframes, and a full database holds 10,192 postings. The block has 5,908 flops at P = 56 after the RTL freeze below, 129 of them on ``rclk`` (the scan stage's trace from each flop's clock pin to its port).

Architecture
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - ingest
     - ``vpr_ingest``
     - port flops, beat assembly, mode capture, short-feature and overflow rules, keyframe hold-off
   * - quantizer
     - ``vpr_quantizer``
     - node engine (levels 1 and 2, two features interleaved) and leaf engine (level 3); vocabulary access
   * - distance slice
     - ``vpr_distance_slice``
     - one per node and leaf macro: read-data register, XOR with the feature's 64-bit slice, popcount to a 7-bit partial
   * - bag-of-words
     - ``vpr_bow``
     - count and distinct-list memories, pass 1, reciprocal, pass 2, weighted-word stream
   * - sorter
     - ``vpr_topk``
     - keeps the P heaviest {v, word} pairs of an insert
   * - index
     - ``vpr_index``
     - index and posting memories, IDF lookup, list append, posting-row reads, sweep and clear, IDF access
   * - scorer
     - ``vpr_scorer``
     - list walk, score read-add-write with forwarding, best-four scan, result beats and the candidate port
   * - registers
     - ``vpr_regs``
     - register file, counters, memory-access sequencing, core side of the handshake
   * - register port
     - ``vpr_regport``
     - ``rclk`` side of the handshake and its holding flops
   * - wrappers
     - ``vpr_sram_*``, ``vpr_clock_gate``, ``vpr_sync``, ``vpr_reset_sync``
     - macros, ``sg13g2_slgcp_1``, two-flop synchronizers, reset synchronizers

All 16 memory wrappers are instantiated in ``vpr`` with the names below, and each holds its kit macro as ``u_macro``. Every macro output goes straight into a flip-flop of the unit that reads it. BIST inputs are tied off, ``A_DLY`` and ``B_DLY`` are tied high, and each wrapper forces its memory enables low while ``scan_en`` is high or the core is being reset.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Owner
     - Use
   * - ``u_node_mem0`` to ``u_node_mem3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - quantizer
     - levels 1 and 2; macro k holds node bits [64k+63:64k]
   * - ``u_leaf_mem0`` to ``u_leaf_mem3``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - quantizer
     - leaf words, same split
   * - ``u_post_mem0`` to ``u_post_mem3``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - index
     - posting rows; row address [11:10] selects the macro
   * - ``u_count_mem``
     - RM_IHPSG13_1P_1024x16_c2_bm_bist
     - bag-of-words
     - count(w) in [9:0]
   * - ``u_list_mem``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - bag-of-words
     - distinct list, word in [9:0]
   * - ``u_index_mem``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - index
     - head, tail, IDF
   * - ``u_score_mem``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - scorer
     - score(K); port B reads, port A writes

Keyframe flow
~~~~~~~~~~~~~

One keyframe is processed at a time. The ingest assembles features and passes them to the quantizer, whose words are counted by the bag-of-words unit as they arrive. After the keyframe's end item has passed the quantizer, the bag-of-words unit runs pass 1 over the distinct list, forms the reciprocal, and runs pass 2, which streams weighted words to the index (insert) or to the scorer (query). The scorer, or the index through the scorer, returns the result, and the ingest then opens for the next keyframe. Because the count memory, the distinct list, the sorter and the score memory are never shared between keyframes, no keyframe can corrupt another.

Quantizer pipeline
~~~~~~~~~~~~~~~~~~

A level issues its ten reads on ten consecutive cycles, one node row across the four macros of its group. For a read issued at edge r, the read data is registered at the macro pins in the distance slice at edge r+1, each slice XORs and counts its 64 bits into a 7-bit partial registered at r+2, and the four partials are summed to a 9-bit distance and folded into the running minimum at r+3. The fold is therefore complete two cycles after the read data is registered. A level takes 13 cycles from its first read to its result.

The node engine alternates two features, A and B: A's level 1, B's level 1, A's level 2, B's level 2, so the node macros are read on every cycle under load and a feature leaves the node engine every 20 cycles. The leaf engine takes one feature at a time and needs 13 cycles for it. The quantizer returns words in the order in which features entered it, and at least 10 cycles apart.

Idle macros. The four node macros share one address bus, and so do the four leaf macros. Outside a core reset, a group's address changes only on an edge after which at least one macro of the group is selected, so the address pins hold while the group is idle. From the edge on which a core reset takes effect until a feature beat is offered or the host requests a vocabulary data access, neither group is selected. Neither shows at the block's ports, so the testbench cannot check them: ``make sim-word-latency`` checks both on the RTL with a second checker bound into ``vpr``, in the same eleven runs as the word latency, and ``make sim-idle-macros-bad`` shows it failing on a quantizer changed to break each rule. Gate-level simulations do not contain the check.

Word latency
~~~~~~~~~~~~

We count a feature's word latency in ``clk`` edges. It starts at the edge that accepts the feature's beat 3 on the feature stream (``feat_valid`` and ``feat_ready`` high with the fourth beat of the feature) and ends at the edge that sets the quantizer's ``word_valid`` with ``word_end`` low and the feature's word on ``word``. The bag-of-words unit takes the word on the following edge.

A counted feature meets no contention when every earlier counted feature of its keyframe has had its word set on or before the edge that accepts its own beat 3. Both slots, the node and leaf read pipelines and the word register are then empty. The first feature of a keyframe always meets no contention, because a keyframe opens only after the previous result has been accepted and a vocabulary access cannot start while a keyframe is in progress.

- A feature that meets no contention must have its word within 48 edges. It takes 42, 3 through the ingest into the node engine and 13 for each of the three levels.
- A feature that meets contention waits behind the features ahead of it, and only its order is specified.
- Short and dropped features have no word, and neither has a feature that a core reset cuts off.

The word does not reach the block's ports, so the testbench, which also runs on netlists, cannot time it. ``make sim-word-latency`` runs eleven of the testbench's runs on the RTL with a checker bound into ``vpr``. The checker frames the feature stream by the rules of the interface description, drops its waiting features while ``core_rst_n`` is low, times every feature that meets no contention, and fails a run in which one of them has no word within 48 edges or in which there is none. The quantizer also holds the bound by an assertion on each feature that finds its engines idle. Gate-level simulations contain neither check.

Scorer pipeline
~~~~~~~~~~~~~~~

The scorer accepts one posting every cycle, including back-to-back postings to one keyframe. Port B reads score(K) at S0, the read data is registered at S1, S2 adds min(q, d) to it, and S3 writes the sum through port A. The macro has no conflict handling, and a read captured on the edge that writes the same row returns undefined data. A posting therefore takes its base from the newest write to its keyframe captured at or after its own read edge, which can be any of the three postings ahead of it, matched by cycle and not by posting count. The loop is the forwarding multiplexer and a 16-bit adder between registers.

The best-four scan starts after the last write has landed. It reads score(K) for K from 0 to KEYFRAMES−1 through port B and writes 0 to the same row through port A one cycle later, so every query starts from a clean score memory. Rows at or above KEYFRAMES are never written by a query and stay 0.

Throughput
~~~~~~~~~~

.. list-table:: 512-feature query against a full database (182 keyframes of 56 postings)
   :header-rows: 1

   * - Step
     - Cycles
   * - quantize 512 features at one per 20 cycles, plus the last one's latency
     - 10,300
   * - pass 1 over at most 512 distinct words, reciprocal
     - 560
   * - pass 2 and scoring: at most 10,240 postings at one a cycle, plus list starts
     - about 12,000
   * - best-four scan and result beats
     - 170
   * - total, against 28,000
     - about 23,000

The testbench measures the figure from the query's first accepted beat to its last result beat and prints ``FIGURE query_cycles N``.

Result latency
~~~~~~~~~~~~~~

One case of the result latency is exact. With no keyframe stored (KEYFRAMES is 0), a query of n distinct words, n from 1 to 7, sets ``cand_valid`` exactly 104 + 2n edges after the edge that accepts its last beat (``feat_last`` with beat 3 of its last feature), provided that each feature's beat 3 is accepted at least 23 edges after the previous feature's. At that spacing a feature starts level 1 once the node engine has issued the last level-2 read of the feature before it, 25 edges after that feature's beat 3. The 104 + 2n edges are:

- 42 to the last feature's word,
- 5 until the bag-of-words unit takes the end item,
- n + 9 for pass 1 and 32 for the reciprocal,
- n + 12 for pass 2 up to its end item,
- 4 in the scorer.

When n is 6 or less and the last word of the distinct list has weight 0, ``cand_valid`` rises one edge earlier, 103 + 2n edges after the last beat.

This is the only case in which the timing of features that meet contention is specified. Larger queries, and queries against a stored database, are held only to the throughput above.

Unit interfaces
---------------

Every interface below is in the ``clk`` domain and every output is a register unless noted. A valid/ready pair transfers on a rising edge where both are high.

Ingest to quantizer
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Description
   * - ``feature_valid``, ``feature_ready``
     - out, in
     - item handshake
   * - ``feature_end``
     - out
     - 1: the item is the keyframe's end item, which carries no feature
   * - ``feature_data[255:0]``
     - out
     - the feature, for a feature item
   * - ``feature_mode``
     - out
     - the keyframe's mode, valid with every item

The ingest sends each counted feature of a keyframe as a feature item, then exactly one end item. Short and dropped features are not sent.

Quantizer to bag-of-words
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Description
   * - ``word_valid``
     - out
     - one item, no backpressure; items are at least 4 cycles apart
   * - ``word_end``
     - out
     - 1: the keyframe's end item, after its last word
   * - ``word[9:0]``
     - out
     - the word of a feature item
   * - ``word_mode``
     - out
     - the keyframe's mode, valid with the end item

Bag-of-words to index (insert)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Description
   * - ``append_valid``, ``append_ready``
     - out, in
     - item handshake
   * - ``append_end``
     - out
     - 1: end item, after the last weighted word
   * - ``append_word[9:0]``, ``append_weight[7:0]``
     - out
     - a weighted word, weight 1 to 255

The index stores each item as a posting of keyframe KEYFRAMES, unless the database is full. At the end item it forms the result beat (KIND 2, 3 or 4; KIND 4 when no item came and the database is not full) and passes it to the scorer's result port.

Bag-of-words to scorer (query)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Description
   * - ``query_valid``, ``query_ready``
     - out, in
     - item handshake
   * - ``query_end``
     - out
     - 1: end item, after the last weighted word
   * - ``query_empty``
     - out
     - with the end item: the keyframe was empty (S = 0)
   * - ``query_weight[7:0]``
     - out
     - the word's weight q, 1 to 255
   * - ``query_head[11:0]``
     - out
     - the word's list head row; 0 for an empty list

Index lookup (bag-of-words to index)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lookup_valid`` and ``lookup_word[9:0]`` request one index entry, at most one a cycle. ``lookup_rvalid`` and ``lookup_entry[31:0]`` return the entries in request order, exactly 3 cycles after each request. The port is used only between a keyframe's end item and its last weighted word, when the index memory has no other user.

Posting-row read (scorer to index)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``row_valid`` and ``row_addr[11:0]`` request one posting row, at most one a cycle. ``row_rvalid`` and ``row_data[63:0]`` return the rows in request order, exactly 3 cycles after each request. The port is used only during a query's pass 2.

Result port (index to scorer)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``insert_result_valid`` (a one-cycle pulse) with ``insert_result[31:0]`` hands the insert's single result beat, LAST set, to the candidate output stage, which is idle at that time.

Keyframe control
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Description
   * - ``result_done``
     - scorer, ingest
     - one-cycle pulse when a result's last beat is accepted
   * - ``keyframe_busy``
     - ingest, registers
     - from a keyframe's first accepted beat to its ``result_done``
   * - ``keyframe_hold``
     - registers, ingest
     - hold off a keyframe's first beat (memory access waiting, sweep or clear running)
   * - ``sweep_busy``
     - bag-of-words, index, scorer to registers
     - each unit's part of the reset sweep or clear is running

Vocabulary and IDF access
~~~~~~~~~~~~~~~~~~~~~~~~~

``vocab_valid`` (held until ``vocab_done``), ``vocab_write``, ``vocab_index[13:0]`` and ``vocab_wdata[31:0]`` go from the registers to the quantizer, which answers with a one-cycle ``vocab_done`` and, for a read, ``vocab_rdata[31:0]`` in the same cycle. ``idf_valid``, ``idf_write``, ``idf_word[9:0]``, ``idf_wdata[7:0]``, ``idf_done`` and ``idf_rdata[7:0]`` do the same between the registers and the index. ``clear_start`` (a pulse) starts a database clear in the index. The registers issue these only while ``keyframe_busy`` and ``sweep_busy`` are low. A write uses the macros' bit masks, so it never reads the row first.

Status and counters
~~~~~~~~~~~~~~~~~~~

One-cycle event pulses go to the registers: ``short_feature`` and ``dropped_feature`` from the ingest, ``empty_keyframe`` from the bag-of-words unit (query or insert, not counted for a refused insert), and ``refused_insert`` from the index. The index also gives ``keyframe_count[8:0]``, ``free_row[11:0]`` and ``database_full``, and the registers give ``threshold[15:0]`` to the scorer.

Resets
------

Each reset input passes through a ``vpr_reset_sync`` in each clock domain that it reaches, whose flip-flops have no asynchronous reset, so the reset is synchronized on assertion as well as on release. An asynchronous assertion would clear the flip-flops that drive macro addresses and enables within the macros' setup and hold window, and a read with a changing address can disturb two rows of a macro whose vocabulary and IDF a core reset must keep. With the assertion synchronized, every change behind the reset is a timed path.

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Source
     - Use
   * - ``core_stop_n``
     - clk
     - ``rst_n``, two stages
     - forces every memory enable low (in the wrappers)
   * - ``core_rst_n``
     - clk
     - ``core_stop_n``, one stage more
     - asynchronous reset of the core logic
   * - ``port_rst_n``
     - clk
     - ``rrst_n``, three stages
     - core side of the handshake, THRESHOLD, VOCAB_INDEX, IDF_INDEX, CONTROL
   * - ``rport_rst_n``
     - rclk
     - ``rrst_n``, two stages
     - the ``rclk`` side of the register port

The memory enables therefore fall one cycle before the core logic is cleared, and no macro is accessed while the core is in reset. With ``scan_mode`` high each synchronizer output follows its reset pin, so the reset is controllable from the pins in test.

After ``core_rst_n`` releases, the bag-of-words unit writes 0 to all 1,024 count rows, the index writes 0 to bits [23:0] of all 1,024 index entries through the bit mask, and the scorer writes 0 to all 256 score rows. The sweep takes 1,024 cycles, and ``feat_ready`` stays low until it ends. Macro contents are random at power-up, so nothing is read before the sweep. A clear (CONTROL.CLEAR) repeats the index part of the sweep and resets KEYFRAMES and FREE_ROW.

The core side of the register handshake is reset by ``port_rst_n``, not by ``rst_n``, so a core reset alone neither repeats nor loses an access that the host has already seen acknowledged. VOCAB_INDEX and IDF_INDEX are in the same domain and are updated on the same edge as the memory access and the core's done flag. A vocabulary write waiting across a core reset therefore lands at the index that the host set. The holding flops of address, data and write enable have no reset.

Register handshake
------------------

The two sides of the handshake exchange three levels, each through a two-flop synchronizer: ``request`` into ``clk``, and ``acknowledge`` and ``engaged`` into ``rclk``. ``engaged`` is a flop of the core side that is high from the cycle after the synchronized request is first seen until the cycle after the access has returned to idle with the request low, so it rises at least one ``clk`` cycle before ``acknowledge`` and falls one cycle after it. The ``rclk`` side has four states: idle, pending, answered and drain. It takes a request (the pin register and ``reg_req`` both high) only in idle, with ``engaged`` and ``acknowledge`` seen low, and loads the holding flops. In pending it raises ``reg_ack`` when the synchronized ``acknowledge`` is high and ``reg_req`` is high at the same edge, and it goes to drain without an acknowledge when it samples ``reg_req`` low. In answered it lowers ``reg_ack`` when the pin register is low. It lowers ``request`` only once ``engaged`` has been seen high for the access, and it returns from drain to idle when ``engaged`` is seen low again. Each access therefore has its own high and low of ``engaged``, and no acknowledge of one access answers another.

Floorplan
---------

We count utilization as the synthesized standard-cell area, scan flops included, plus the macro area, over the core area. Clock-tree, repair and hold cells come later and are not counted, so the placed design reads a few points higher. Coordinates in this section are measured from the lower-left corner of the core. All figures are planned until the first synthesis sets the cell area.

Outline
~~~~~~~

The 16 macros take 2.807 mm² at the sizes in the kit's LEF.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (mm²)
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 4
     - 0.373
   * - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.48 x 336.46
     - 8
     - 2.112
   * - RM_IHPSG13_1P_1024x16_c2_bm_bist
     - 236.80 x 336.46
     - 1
     - 0.080
   * - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.80 x 191.34
     - 1
     - 0.045
   * - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.64 x 336.46
     - 1
     - 0.140
   * - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 419.95 x 136.97
     - 1
     - 0.058

The outline is fixed at 533 rows of 3.78 um, which is the height of a 3:2 core at 56% for the frozen RTL: sqrt((0.595 mm² + 2.807 mm²) / 0.56 / 1.5) = 2,012.5 um, rounded up to whole rows. The die is exactly 3:2, 3,056.13 x 2,037.42 um (6.23 mm²). The core is 3,024.96 x 2,014.74 um (6.09 mm²) at (15.36, 11.34): 32 sites at the west side, 3 rows (11.34 um) at the top and bottom, and what is left of the width, 15.81 um, at the east side. Utilization is 55.8% on the flow's count of the synthesized cell area. The macro stack below fits under it with 15 um to spare at the top.

RTL freeze
~~~~~~~~~~

The RTL was first frozen as of commit 08d3a7e with 30,949 cells, in a 54.7% outline that a 57-um strip above the node group made taller than 56% needed. The first routed database then showed that the node and leaf slices of one feature bit range sat in two channels, so their feature copies crossed two macro rows (see Macro groups). The rearranged groups need two RTL changes in the quantizer, and they reopen the freeze:

- Each channel has its own vocabulary write-data and mask registers at its east end, which drive the data and mask pins of the channel's two node and two leaf macros, and its own read-back register. The vocabulary bus and the read-back data therefore never run between the channels.
- The two slot feature banks, the node feature copy and the leaf feature copy are each split into the two channels' 128-bit halves, each half behind its own clock gate, so that no gated subtree has to cross the node rows, where no buffer can be placed.

The RTL is frozen again with these changes, at 30,848 cells (buffers, inverter pairs and ties aside), 5,908 flops and P = 56, and the outline above is frozen with it. A later RTL change needs a reason from a report, a review finding or a failing test, and reopens this section.

Because 2.8 of the 3.4 mm² counted are macros, the standard cells fill only about a fifth of the area left between the macros. The channels and the right region are sized for the macros' pin wiring and the wide read buses, not for cell area.

Macro groups
~~~~~~~~~~~~

Every macro has all of its signal pins on one long edge (Metal2), and Metal1 to Metal4 are blocked over its whole area. The macros therefore stand in rows that face logic channels: a row above its channel is placed unflipped (R0, pins down) and a row below it mirrored about the x axis (MX, pins up). The left and right macros of a row are 30 um apart, so a row spans 2 x 784.48 + 30 = 1,598.96 um, from x 120 to 1,719.04. The left macro of each pair holds the even index.

Node slice k and leaf slice k compare the same 64 feature bits, so node macro k and leaf macro k face one channel. Channel A holds slices 0 and 1 (feature bits 0 to 127), channel B slices 2 and 3 (bits 128 to 255), and the two node rows stand back to back between them.

.. list-table::
   :header-rows: 1

   * - Row or channel, bottom up
     - Orientation
     - y (um, core)
   * - ``u_post_mem0`` and ``1``
     - MX
     - 11.34 to 347.80
   * - posting channel
     -
     - 347.80 to 468.72 (120.9)
   * - ``u_post_mem2`` and ``3``
     - R0
     - 468.72 to 805.18
   * - ``u_leaf_mem2`` and ``3``
     - MX
     - 816.48 to 1,152.94
   * - channel B
     -
     - 1,152.94 to 1,281.42 (128.5)
   * - ``u_node_mem2`` and ``3``
     - R0
     - 1,281.42 to 1,400.20
   * - ``u_node_mem0`` and ``1``
     - MX
     - 1,413.72 to 1,532.50
   * - channel A
     -
     - 1,532.50 to 1,663.20 (130.7)
   * - ``u_leaf_mem0`` and ``1``
     - R0
     - 1,663.20 to 1,999.66

Each row sits on a row boundary, and of the two nearest ones on the boundary that puts its pin edge nearest the middle of a 7.2-um global-routing cell. A pin edge within 0.6 um of a cell boundary left the cell holding the pins with no vertical capacity, and the global route overflowed there. The strips between the posting and leaf rows (11 um), between the node rows (13.5 um) and above the stack (15 um) face the backs of macros and carry wiring only.

Each channel holds the read registers of the four macros around it and the delay cells that the macros' input hold needs (see Clocks). Channels A and B also hold their four distance slices, their halves of the feature banks and their write-data and read-back registers. Every channel opens to the west corridor at one end and to the right region at the other.

A distance slice's XOR and popcount gates gather in the middle of its channel, while its macro's 64 data pins spread over the macro's full 784-um width. The slice's row registers stand beside their XOR gates, and each data pin drives a ``sg13g2_buf_4`` placed at the pin, which carries the read data along the channel (up to about 700 um) to its register. A row register's other readers, the vocabulary read-back gates, get a buffer of their own beside the register when they lie more than 60 um away. The flow places these registers and buffers by name after global placement, and each slice's row clock gate moves to the middle of its registers. Timing budgets gives the reason.

Signals never cross a macro. The flow closes Metal4, Metal5 and TopMetal1 over every macro, and TopMetal1 also 4 um beyond each long edge, so that no layer change falls at a macro's edge. The nets between channels A and B (partial sums of slices 2 and 3, node and leaf addresses, selects and write enables, slot and capture controls) run through the 30-um gap between the left and right macros, through the corridor or through the right region. The partial sums of slices 2 and 3 travel up to about 1.15 mm to the fold.

West corridor
~~~~~~~~~~~~~

The corridor is x 0 to 120 over the full height. The ingest sits in it at y 1,200 to 1,820, between the base revision's feature pins on the north edge and revision B's on the west edge, about 600 um from each, and feeds features into the node and leaf channels at their west ends. The corridor is held at a low placement density, because revision B buffers the feature nets through it.

Right region
~~~~~~~~~~~~

The right region runs from x 1,719.04 to the east edge over the full height (about 2.65 mm², of which 0.32 mm² are macros). Its memories face the logic that uses them:

- The count memory (R0) sits above the mouth of channel A and the list memory (MX) below the mouth of channel B, each with its pins toward its mouth.
- The index memory (R0) sits above the mouth of the posting channel, pins down.
- The score memory sits against the east edge just above the candidate pins, pins down toward the scorer and the output registers.

The sorter and the normalizer sit in the middle of the region, and the registers and the register port near their pins on the south edge.

Pins
~~~~

- Feature stream, base revision: the north edge, x 10 to 115, about 1.5 um apart, over the corridor so that no pin lies over a macro. The order from west to east is the feature extractor's pin order given in the integration notes.
- Feature stream, revision B: the west edge, core y 840 to 1,005, at the top of its lower half (whose top is at core y 1,007.4), in the same order from bottom to top.
- Candidate stream: the east edge, within 40 um of mid-height, just below the score memory.
- Register port, clocks, resets and scan: the south edge of the right region. West of x 1,719 the south edge runs close under the posting group, which leaves no room for their wiring. ``clk`` is at the west end of the span (x about 1,734), so that its trunk runs north along the west side of the right region past all three channel mouths.

Clocks
------

clk
~~~

``clk`` has one tree, rooted at its pin on the south edge and built by the flow's clock-tree stage as an H-tree over the clock gates and the ungated registers, with a subtree under each clock gate. A leaf net drives at most 8 sinks, because the kit's Liberty limits every net to a fanout of 8, clock nets included. The tree is routed on Metal4 and above only, which have about a quarter of the lower layers' resistance. Every 256-bit feature bank has one clock gate for each channel's half, placed among its 128 registers, so no gated subtree crosses the node rows, where no buffer can stand. The 5,779 ``clk`` flops see the clock 2.86 ns after the pin on average at the slow corner (2.70 to 3.25 ns) and 1.07 ns at the fast corner (1.01 to 1.27 ns), as estimated after the clock-tree stage from placement in run 38. The release 1.1 record in runs/ gives these figures for each region of the floorplan.

The clock pins of the 16 macros are tapped about 0.8 ns ahead of the registers around them at the slow corner. The macros are taken off the clock net while the tree is built, and each then gets a buffer beside its clock pin, fed from the tree net whose arrival comes nearest 0.8 ns ahead of the mean register arrival. The tap is made of buffer delay, which roughly halves at the fast corner, so it is about 0.4 ns there. After the clock-tree stage the leads are 0.80 to 0.98 ns at slow and 0.29 to 0.38 ns at fast in run 38 (0.62 to 1.04 ns and 0.23 to 0.38 ns in run 26). It serves two ends:

- The 1024-deep macros' read is the longest path in the block, and the tap adds 0.59 to 0.99 ns to its margin (see Timing budgets).
- The macros' inputs need a long hold time, which no register next to a macro meets without it.

The table below gives the hold times from the kit's Liberty, for clock slews of 0.1 to 0.2 ns and data slews of 0.06 to 0.11 ns, and the margin left with the tap for a register next to its macro. The margin is, for the planned tap of 0.8 ns at slow and 0.4 ns at fast, 0.95 times the tap plus 0.95 times the register's clock-to-output time (0.33 ns at slow, 0.15 ns at fast), less the hold time and the 0.05 ns hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Macro pins
     - Hold, slow (ns)
     - Hold, fast (ns)
     - Margin, slow (ns)
     - Margin, fast (ns)
   * - address
     - 0.85 to 0.97
     - 0.34 to 0.40
     - +0.05 to +0.17
     - +0.07 to +0.13
   * - data and mask (64-bit macros)
     - 0.99 to 1.05
     - 0.37 to 0.41
     - −0.03 to +0.03
     - +0.06 to +0.10
   * - enables
     - 0.38 to 0.53
     - 0.18 to 0.25
     - +0.49 to +0.64
     - +0.22 to +0.29

Without the tap, every one of the 1,936 macro input pins next to its register would miss hold at slow, the address, data and mask pins by 0.6 to 0.8 ns. With it, the data and mask pins with slow edges still fall short, and at the low end of the leads measured in run 26 (0.62 ns at slow, 0.23 ns at fast) so do address pins, by up to 0.12 ns at slow and 0.09 ns at fast. Each such pin takes one delay cell (``sg13g2_dlygate4sd3_1``, 0.61 ns at slow, 0.28 ns at fast). The area budget carries up to 2,000 of them (0.033 mm²). Hold is timed at both corners from the first placement. The cost of the tap is 0.8 ns of setup on the paths into the macros, which have over 8 ns.

The registers on the ports are kept within 500 ps of the mean clock arrival at the block's registers, the sign-off limit for a block with macros, because the port budgets count from that mean. The macros' clock pins are not registers and do not enter the mean.

Every enabled register bank of 8 bits or more is clocked through ``vpr_clock_gate`` (``sg13g2_slgcp_1``), whose test enable is ``scan_en``, so gated banks still shift. A clock gate heads its own subtree and sees the clock earlier than its registers by that subtree's latency, about 1 ns at slow (estimate), which comes out of its enable path.

rclk
~~~~

``rclk`` clocks only the ``rclk`` side of the register port and its reset synchronizer, 136 flops, through a small tree of its own from its south pin. It has no phase relation to ``clk``, so the two trees are not balanced against each other. The paths between them are bounded (see Timing budgets).

In shift mode both clocks run at 40 ns from their own pins.

Test
----

Every flop is replaced by ``sg13g2_sdfrbpq_1`` for full scan. The scan flop is 63.5 um² against 49.0 um² for ``sg13g2_dfrbpq_1``, so scan adds 14.5 um² a flop, about 0.086 mm² over the 5,908 flops of the synthesized block, and the cell area under Implementation includes it.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0 to 7
     - ``clk``
     - at most 730 flops each (722 or 723 as stitched)
   * - 8
     - ``rclk``
     - 136 flops

- No chain mixes the two clocks, so no chain needs a lockup latch.
- The synthesized block has 5,778 ``clk`` flops at P = 56, so eight chains need up to 723 flops each. The planned ceiling of 600 a chain (4,800 flops) was set before the sorter's 1,500 flops were counted. We keep the nine scan ports and take 730 as the chain limit, which costs 5 us more per full load at 25 MHz and nothing in function or area.
- Chains are stitched by placement after global placement and start and end near their pins on the south edge.
- No chain ends on the first stage of a synchronizer. That flop would then drive a scan output directly, and the crossing would lose its two-flop structure.
- The memory wrappers hold every macro enable low while ``scan_en`` is high, so shifting never reads or writes a macro and the vocabulary and IDF survive a scan load.
- With ``scan_mode`` high, every reset synchronizer output (``core_stop_n``, ``core_rst_n``, ``port_rst_n``, ``rport_rst_n``) follows its reset pin, so the resets are controllable from the pins in test. ``rst_n`` and ``rrst_n`` must therefore be held high while shifting, or the flops' asynchronous resets clear the chains.
- Shift mode has ``scan_en`` and ``scan_mode`` at 1 and both clocks at 25 MHz. A full load of 730 flops takes 29.2 us. The scan ports are timed in this mode with 10 ns outside their ``clk`` or ``rclk`` edge (Timing budgets).
- A shift simulation of the final netlist flushes a pattern through all nine chains.
- The spare flops are on no chain (see Spare cells).

Spare cells
-----------

The block carries spare gates, so that a small logic fix found after routing can be made by changing the metal and via layers only. They are grouped in 30 identical clusters, spread on a regular grid over every region where logic stands. A fix takes the gates of the nearest cluster, moves their inputs from the tie nets to the new drivers and wires their outputs. The base layers stay as they are.

Cluster contents
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs held by
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - ``D``, ``SCD``, ``SCE`` and ``CLK`` low, ``RESET_B`` high
   * - ``sg13g2_nand2_1``
     - 2
     - high
   * - ``sg13g2_nor2_1``
     - 2
     - low
   * - ``sg13g2_inv_1``
     - 2
     - low
   * - ``sg13g2_mux2_1``
     - 1
     - low
   * - ``sg13g2_xor2_1``
     - 1
     - low
   * - ``sg13g2_buf_4``
     - 1
     - low
   * - ``sg13g2_tielo``
     - 3
     -
   * - ``sg13g2_tiehi``
     - 1
     -

We chose the gates for the fixes this design is likely to need:

- NAND2, NOR2 and the inverters make any small function of a few signals, such as a missing term in a condition or a changed polarity.
- The MUX2 gives a held register an enable or selects between two sources. The XOR2 serves a compare or a parity fix, and the distance slices are built from XORs.
- ``sg13g2_buf_4`` is the buffer of the port buffers and of revision B's repeaters, so a fix can also drive a longer net again.
- The two flops add a pipeline stage or re-time one signal. ``sg13g2_sdfrbpq_1`` is the only flop that the flow allows.

Each cluster has its own four tie cells, and each tie drives at most eight pins, the kit's fanout limit. One ``sg13g2_tielo`` holds the flops' data, scan and clock pins, the ``sg13g2_tiehi`` holds the flops' resets and the NAND2 inputs, and two more ``sg13g2_tielo`` hold the other gates. Every output is left open. Instance and net names start with ``spare_`` and the cluster's name (``spare_channel_a_1_mux2``, for example).

Count and area
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Per cluster
     - Block (30 clusters)
   * - gates
     - 11
     - 330
   * - tie cells
     - 4
     - 120
   * - instances
     - 15
     - 450
   * - area (um²)
     - 243.1
     - 7,294

The 330 gates are 1.1% of the 30,848 logic cells of the frozen RTL. Their area adds 1.2% to the synthesized cell area and 0.1 point to the placed utilization. The outline and the planned 56% are counted from synthesis, so they do not change.

Grid
~~~~

The grid points are given in core coordinates. Along the three channels a cluster stands every 400 um on the channel's centre line, 200 um in from each end. The right region has a grid of three columns 450 um apart and four rows 600 um apart, whose lowest row serves the register port and the scan and clock pins on the south edge. The corridor has a cluster at each channel's west end and one at each group of port registers, and the east edge has one beside the candidate registers.

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - x (um)
     - y (um)
   * - channel A
     - 4
     - 320, 720, 1,120, 1,520
     - 1,598
   * - channel B
     - 4
     - 320, 720, 1,120, 1,520
     - 1,217
   * - posting channel
     - 4
     - 320, 720, 1,120, 1,520
     - 408
   * - right region
     - 12
     - 1,900, 2,350, 2,800
     - 60, 660, 1,260, 1,860
   * - east edge, candidate registers
     - 1
     - 2,990
     - 1,000
   * - west corridor, channel ends and ingest
     - 3
     - 60
     - 408, 1,217, 1,598
   * - west corridor, revision B's feature pins
     - 1
     - 60
     - 920
   * - west corridor, north feature pins
     - 1
     - 60
     - 1,985

Two grid points of the right region's west column fall on macros: (1,900, 660) on the index memory and (1,900, 1,860) on the count memory. Those clusters stand at the nearest free place, above the index memory and east of the count memory. With this grid no point of a channel is more than about 280 um from a cluster (Manhattan distance), and no point of the right region more than about 530 um.

Placement
~~~~~~~~~

A cluster is three rows high, with one flop in each of the first two rows and the other gates beside them. No row is wider than 24.5 um, so a cluster fits between two neighbouring TopMetal1 supply straps. The flow places the clusters after the macros and before global placement, at the legal place nearest each grid point:

- on the row's site grid and in the row's orientation;
- outside every hard placement blockage, which covers the 4-um macro halos and the strips between the macro rows;
- at least 1 um clear of every TopMetal1 strap, whose via stacks fill Metal2 to Metal5 down to each rail.

The clusters are FIRM, so no later placement moves them. The flow lists each cluster's place and its distance from the grid point in ``reports/spares.rpt``.

Flow rules
~~~~~~~~~~

- The gates and ties are dont_touch, so no repair resizes or removes them. The flops are left free, because a dont_touch flop stops the clock-tree builder (ODB-0370), and they have no other size to take.
- The placement stage's grouping of tie loads leaves the clusters' ties alone.
- The spare flops are left out of the scan chains, and their clock pins stay on their ties, so the clock tree has no sink among them. The floorplan check counts them apart from the chained flops and checks that their pins stay on their own cluster's ties.
- The timing set-up check of each stage lists the spare flops' 60 clock pins as unclocked. The flow sets those pins aside by name, and only while every unclocked pin is a spare's. Any other untimed endpoint still stops the stage.
- Sign-off's structure, equivalence and crossing checks take the spares as they are, with no entry in the configuration. Equivalence leaves the spare flops out, since nothing reads them.
- Revision B uses no spare. The clusters keep their places, sizes and nets, so its disturbance count does not include them, and the disturbance report says how many spares changed. A spare counts as changed when it is removed, resized or moved, or when any of its signal pins connects to another net than in the base. A metal-only change that uses a spare in place is therefore counted as one disturbed instance for each spare it rewires.

Revision C
~~~~~~~~~~

Revision C changes two behaviours of the register unit on revision B's routed layout, with spare gates, and leaves every cell, its place and the fill as they are. The interface description gives both behaviours for each version.

- Each event counter's bit 0 takes the event, not 0, when the counter is cleared. One multiplexer in front of the bit-0 flip-flop selects, under that counter's clear, between the bit's present next state and the event pulse. The clear also opens the counter's clock gate, so the bit is loaded in that cycle whatever the saturation. The upper bits still clear to 0.
- ID reads 0x5650_5202. Only the read-data terms of ID bits 0 and 1 change.

The changed nets are routed on Metal2 to Metal4 alone. A net with metal on Metal1 or Metal2 over a used spare loses its wire too and is routed again with them, because the router reaches a spare's pins through Via1 from Metal2, and a wire left there, fixed or without guides, can take the new net's pin access without a router marker. A net that crosses a spare only on Metal3 or above keeps its wire, since a long net routed again below Metal5 can break the cumulative antenna rule, and no net that reaches TopMetal1 is routed again. Every other wire is held FIXED while the router runs and must come back word for word: left routed, the unchanged nets are the router's to rip up where a changed net meets them (eco/revc.tcl). After the route the metal of every changed and rerouted net must touch no other net's metal on its layer, special wires included (eco/revc_wires.tcl; cell pins and obstructions are left to sign-off), and every net must meet the antenna rule.

The changed register unit is kept as a patch to the frozen RTL, which make applies to a copy for revision C alone. The base and revision B are built from the frozen RTL and keep their verdicts. Revision C keeps revision B's pins, outline, port budgets and clock tree.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V nominal. Its grid has three parts:

- Metal1 rails along every cell row, 0.44 um wide.
- ``VDD`` and ``VSS`` straps on TopMetal1, vertical, 2.2 um wide, one pair every 75.6 um (planned). They are the block's supply pins, and they are joined to the Metal1 rails by via stacks wherever they cross.
- Over every macro, horizontal Metal5 straps cross its Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` to ``VDD``, ``VSS!`` to ``VSS``) and are joined up to TopMetal1. Most ``VDD!`` pins run only in the 38.8 um next to the macro's pin edge (47.0 um on the two-port macro), and ``VDDARRAY!`` above that. Straps 2 um wide, one pair every 20 um (planned), put one or two ``VDD`` straps across that band in either orientation.

Nothing is drawn on TopMetal2, which belongs to the top level's grid.

Every free site is filled before detailed routing. A gap of four sites or more takes decap cells, ``sg13g2_decap_8`` first and then ``sg13g2_decap_4``, and ``sg13g2_fill_2`` and ``sg13g2_fill_1`` take the rest. Because the standard cells fill only about a fifth of the room between the macros, decap cells cover 98% of the filled area and hold about 6.2 nF between ``VDD`` and ``VSS`` (run 38). Their gate leakage is about 0.14 mW at the typical corner. The gaps beside clock buffers, clock gates and macro pins take decap cells like any other, which cover 86% to 90% of their fill area. The integration notes give the capacitance by region.

The static IR drop limit of 3% per rail is this block's share of the chip's budget, because the top level's own drop adds to it. At the typical corner that is 36 mV. We estimate the block's power while quantizing at about 65 mW (54 mA). Of that, 38 mW are the macros, from the kit's read energies (the node macros read every cycle at 49.6 pJ, the leaf macros every other cycle at 91.8 pJ), and about 25 mW are clock and logic. On that estimate the largest drops are well inside the share:

.. list-table::
   :header-rows: 1

   * - Segment
     - Estimated drop
   * - Metal1 rail between two straps, at full local cell density
     - under 0.1 mV
   * - via stack from a rail to TopMetal1 (about 20 ohm)
     - under 0.5 mV
   * - TopMetal1 strap fed only at its two ends
     - about 3 mV

The strap pitches are therefore set by the macros' pin bands and by routing, not by IR drop. Sign-off measures the drop on the workload's activity, which replaces these estimates.

Timing budgets
--------------

The budgets are at the slow corner with a 10-ns period, 0.3 ns of setup uncertainty and a 5% derate on cells and wires. Cell figures come from the kit's Liberty at 0.1-ns slews and light loads. A scan flop takes 0.33 ns from clock to output (0.35 ns derated) and needs 0.34 ns of setup, so a path between two registers has 9.0 ns. The last column is the time left as timed, that is, for logic and wire with their own derate applied, rounded down. Buffered wire is taken at 0.5 to 0.7 ns per mm. Logic delays marked as estimates are not yet synthesized.

.. list-table::
   :header-rows: 1

   * - Path
     - Fixed part (ns)
     - Left for logic and wire (ns)
   * - 1024-deep macro read to its register
     - 7.33 read (7.70 derated), 0.59 to 0.99 gained from the tap
     - 2.2 to 2.6, of which about 0.3 is the pin buffer and its wire to the row register beside the XOR gates
   * - 512-deep macro read to its register
     - 6.30 read
     - 3.5
   * - 256-deep and two-port macro reads to their registers
     - 5.20 and 5.13 read
     - 4.6
   * - register to macro address, data and mask
     - 0.84 lost to the tap, setup −0.60 to −0.77
     - 9.1
   * - register to macro enable, ``core_stop_n`` to every enable
     - 0.84 lost to the tap, setup 0.45
     - 8.0
   * - slice XOR and popcount, inside one channel
     - register to register
     - 9.0, for about 6.3 of XOR and popcount logic as routed, with the row register beside its XOR gates
   * - partial sum and fold, partials of slices 2 and 3 up to 1.15 mm away
     - register to register
     - 9.0, for about 0.8 of wire and 3.5 of adder, compare and update (estimate)
   * - partial sum to the node and leaf best-value gate enables
     - as the clock gate enable
     - 8.1, for about 0.8 of wire and 3.5 of adder and compare (estimate)
   * - score loop, forward multiplexer and 16-bit add
     - register to register
     - 9.0, for about 3 of logic (estimate)
   * - clock gate enable
     - about 1.0 of earlier gate clock (estimate), gate setup 0.19
     - 8.1
   * - ``core_rst_n`` to every flop's reset
     - recovery 0.20
     - 9.1, for a buffered tree across the die
   * - feature inputs, 3.5 outside (5.0 in revision B)
     - 0.5 of port-register spread
     - 5.3 (3.8) for about 600 um of wire
   * - candidate outputs, 4.0 outside (5.5 in revision B)
     - 0.5 of port-register spread
     - 4.8 (3.3) for the wire to the east edge
   * - ``feat_ready`` out and ``cand_ready`` in, with their streams' 4.0 and 3.5 outside
     - 0.5 of port-register spread
     - 4.8 and 5.3
   * - register port, 18 outside of 40 ns
     - 1.2 setup uncertainty, 0.5 of port-register spread
     - 19.9
   * - scan inputs and outputs, 3.5 and 4.0 outside in functional mode, 10 in shift mode (25 MHz)
     - 0.5 of port-register spread
     - 5.3 and 4.8 functional, 29 in shift mode

The wire between a macro's data pin and its slice's XOR gates, up to about 700 um, must fall in one of two cycles. The 1024-deep read leaves 2.2 to 2.6 ns, and a buffer at the pin with its wire takes about 0.3 ns of that (0.23 and 0.06 ns at global route in run 36). The popcount cycle leaves about 2.7 ns after its 6.3 ns of logic, but an unbuffered register output across the channel does not fit in it. In run 28 such a net carried 0.37 pF as routed, took 1.45 ns from the flop and left a 2.3-ns slew that made the XOR behind it take 1.61 ns. The wire therefore belongs to the read cycle, and the row registers stand beside their XOR gates (see Macro groups).

The crossings between ``rclk`` and ``clk``, and each reset pin to the first stage of its synchronizers, are bounded by ``set_max_delay -ignore_clock_latency`` of one ``clk`` period with hold cut. The qualified crossing of the register port needs far less, because the core samples the held address and data only after the request has passed its two-flop synchronizer.

Hold at the ports uses a minimum outside delay of 0. An input register clocked up to 0.5 ns after the mean arrival therefore needs about that much delay from its pin at the fast corner (its own hold time is negative), and hold repair adds delay cells where the wire does not give it.

Hold repair keeps 20 ps of margin inside the block, and 50 ps at the block's output ports and at its macros' inputs (flow/edit.tcl), whose hold was the least at the fast corner in run 71: +0.026 ns at ``scan_out[5]`` on the base and +0.037 ns at an input of ``u_post_mem3`` on the grade in sign-off's timing, under release 1.3's +0.039 ns. An output port's delay cell goes after the port's driver, where that driver drives the port alone, and a macro input's in front of the pin; each needs 1 ns of setup slack on its pin.

The kit's fast view of the macros is characterized at −55 °C, against −40 °C for the standard cells. The fast-corner hold figures above come from that view.

Read-back multicycle
~~~~~~~~~~~~~~~~~~~~

The vocabulary read-back is a three-cycle path by construction. ``vocab_target`` loads only on ``vocab_start``, which waits until no ``vocab_stage`` bit and no ``vocab_done`` is set, and each channel's ``channel_rdata`` loads on ``vocab_stage[2]``, three ``clk`` edges later. Every level's functional constraints therefore carry (constraints/vpr_func.sdc, which revision B's constraints source, and constraints/vpr_111_func.sdc) a multicycle of 3 for setup and 2 for hold from the ``vocab_target`` flops to the ``channel_rdata`` D pins. The hold check stays on the launch edge. The row registers into ``channel_rdata`` keep their single cycle. The checker tests/vpr_readback_check.sv, bound into the RTL simulation of every run of the bench (``make sim-word-latency``), requires ``vocab_target`` to read the same just before each of the two edges ahead of every ``channel_rdata`` load and at the load itself, and a run without a load fails. ``make sim-readback-bad`` shows it failing on a quantizer that loads ``vocab_target`` one edge late (on ``vocab_stage[0]``), which the bench itself passes. Sign-off's exceptions check names the two lines as needing the project's proof, and this checker is that proof. The base took it from release 1.4 on: as one cycle, the read-back read −1.99 ns after detailed routing at 10 ns (run 42) and kept the global-route repair at −0.48 ns (run 49).

Global route and estimate
-------------------------

From release 1.4 every level is built by the same stage scripts and is judged at global route: setup met and no overflow there before detailed routing starts, and the global route's slack within about 0.3 ns of the routed slack on the level's 30 worst endpoints. A level differs from another only by its design description, constraints, synthesis period and ECO scripts.

- Each slice's 7-bit partial register is placed, after global placement, at the centre of the cells that drive it within three levels, beside the last adders of its popcount. The wire to the fold, up to 1.15 mm for slices 2 and 3, then falls in the fold's cycle, not in the popcount's.
- From global route on, the estimate takes each routing layer's resistance and capacitance from flow/layer_rc.tcl, fitted to extraction over 7,088 nets of run 47's routed base (scripts/calibrate_layers.tcl, which writes the file and names the run). Metal5 carries 0.217 fF/um in place of the hand table's 0.086, and Metal2 0.104 in place of 0.169. With the hand table global route read run 47's placement 1.6 ns better than extraction at 9.0 ns (−0.470 against −2.051 ns), and with the fit 0.04 ns worse.
- The clock tree is built with the hand table (``tree_layer_rc`` in flow/common.tcl). Built with the fitted one, it detoured around the macro rows and spread by 1.7 ns at global route (run 54).
- Global route repairs slew, capacitance and setup in up to three rounds, each routed from scratch, and leaves hold to the repair round after detailed routing, which times the extracted route. The estimate misjudges the long clock nets that cross a macro row through the column gap: on the base at 10 ns it clocked leaf slice 1's partial registers 0.67 ns later than they came out routed (0.74 pF estimated against 0.56 pF extracted on their clock net). Delay cells put in at global route against that skew, up to ten on one popcount path, cost 0.5 ns of setup once routed (runs 68 to 70). Without them the base read −0.148 ns after detailed routing against +0.122 at global route, and 19 of its 30 worst endpoints came within 0.3 ns of global route (the grade: 28 of 30; run 71).
- The repair round after detailed routing, and the ECO stage on a setup miss, put a strong buffer (``sg13g2_buf_8``) beside the driver of each stage whose output slew is over 0.5 ns on the paths within 0.1 ns of failing at slow in the flow's timing. repair_timing left such a stage on the grade: a ``sg13g2_nand3_1`` in node slice 3's popcount drove 98 fF at 1.33 ns of slew and took 1.14 ns of the −0.094-ns path into its partial register (run 71).
- After global placement each synchronizer's first stage is moved onto its second stage, and legalization sets the two side by side, so that no scan hop buffer loads a first stage.
- The ECO stage of the base and the grade splits a clock net with more than eight loads into groups of at most eight, each behind a copy of its driver at the group's centre, and holds each port register's clock arrival at slow, extracted, within 0.4 ns of the mean ``clk`` register arrival (sign-off's limit is 0.5 ns): a clock gate with a port register over the limit late loses the tree's delay buffer nearest it, and a register over it early gets a delay cell in front of its clock pin (``sg13g2_dlygate4sd1_1``, or ``sg13g2_buf_2`` within 0.15 ns of the limit). Placement's estimate can misjudge that arrival by 0.3 ns. Revision B keeps the base's tree.

Antennas
--------

Macro inputs
~~~~~~~~~~~~

The kit's antenna rule is cumulative: while a metal level is etched, a gate collects the charge of every metal that already joins it, up to 200 times its own area, unless diffusion (a driver's output or a diode) is on the same piece. A net that leaves a macro's input pin on a low metal and reaches its driver only on a high one carries its whole low route on the macro's gate. Sign-off's antenna check and the kit's deck count a driver that only a higher metal joins, so they pass such nets; a stricter reading of the deck (run 64) found three gates over 200: ``u_node_mem0/A_ADDR[7]`` on the base (215.2), and on the grade ``u_node_mem0/A_ADDR[5]`` (244.5) and ``u_score_mem/B_ADDR[6]`` (234.4). Each macro input is therefore protected by construction.

A macro input's estimated ratio at a metal level is the pin's own metal up to that level (the macro LEF's ANTENNAPARTIALMETALAREA), plus the route of the pin's piece of the net on each level up to it (length times the drawn width, 0.2 um on Metal2 to Metal5), plus an excess for the via pads and line ends where the route meets the pin, over the pin's gate area (ANTENNAGATEAREA, 0.20085 um² on every input used here but the enables of the built-in self-test). The excess comes from the nets of run 64's gates, found in the routed databases by their metal on each level (scripts/macro_input_routes.tcl): they carry 0.37, 0.38 and 0.38 um² more than their LEF metal and routes, and the worst, 0.38 um², is kept. With it the estimate gives 215.2, 244.5 and 234.4 for the three gates, as run 64 measured. The route that a pin may carry below the level that joins its driver, in 0.2-um wire, is then (200 × 0.20085 − own metal − 0.38) / 0.2 um:

.. list-table::
   :header-rows: 1

   * - Pins
     - Own metal (um²)
     - Longest route without a diode (um)
   * - address, single-port macros (``A_ADDR``)
     - 7.77 to 14.47
     - 126.6 to 160.1
   * - address, two-port macro (``A_ADDR``, ``B_ADDR``)
     - 8.77 to 17.03
     - 113.8 to 155.1
   * - clock, enables (``A_CLK``, ``A_MEN``, ``A_REN``, ``A_WEN``)
     - 2.88 to 4.05
     - 178.7 to 184.5
   * - data (``A_DIN``)
     - 1.79
     - 190.0
   * - bit mask (``A_BM``)
     - 0.72
     - 195.3

The worst bound, 113.8 um, is on the two-port macro's address pins. Each pin is held to its own figure. The data pins' LEF gives them the same gate area and little metal, but run 64's reading did not flag data nets that this estimate puts up to 415 (``u_leaf_mem3/A_DIN[12]``, 406 um of route), so inside the macro they carry more gate or diffusion than the LEF gives; the step follows the LEF, which is what the abstract and the top level see, and protects them too.

The step (flow/macro_diodes.tcl) runs on the routed base twice: before the repair round (stage ``macro_diodes``) and after the ECO stage (stage ``eco_diodes``), since both reroute nets. For every macro input whose estimated ratio at any level below the one that joins diffusion is over 200 (flow/antenna.tcl), it puts an ``sg13g2_antennanp`` beside the pin, on the pin's net, and routes the change as one incremental edit, as the repair round does with its diodes. A diode already on the net counts as diffusion at the level where its piece of the net joins the pin's, so a pin that a diode already protects is under the ratio and left alone, and one whose diode joins only above its long run gets one of its own. The edit's reroute can move another macro input's net, so the pins are looked at again on the new routes, up to three rounds, and the step stops the build if a pin is still over 200 after them. ``reports/macro_diodes.rpt`` and ``reports/eco_diodes.rpt`` list each diode with its pin, net, route below the level that joins diffusion, bound and ratio, and the same pins after the edit. On run 47's routed base the step put in 14 diodes, 13 on data pins and one on ``u_node_mem0/A_ADDR[7]``, and the reroute left no router marker.

Revision B runs the same step on its rerouted database before its ECO stage and again after it, but only on macro inputs whose net it rerouted or added (the nets whose wire differs from the base's final database), and its diodes count in its 3%. Revision C adds no cell: its router keeps every unchanged wire as drawn but those on Metal1 or Metal2 over a used spare (see Revision C), and a changed or rerouted net that broke the bound would have to be fixed by its route alone, or listed.

The project keeps no antenna check of its own: sign-off's antenna check is the verdict, and the estimate above only chooses the pins that get a diode.

Ports
~~~~~

No input port gets a diode at its pin. The top level's net into the block is the top level's to protect, and its antenna check needs the gate and diffusion behind each pin and the block's own metal on the pin's piece of the net, level by level, which each abstract gives (below). A diode at every pin would add 129 cells that the top level may not need, and the feature pins' diodes would have to move with revision B's pins and count in its 3%. Inside the block the port nets already pass the kit's rule (sign-off's antenna check); their routes reach from a few microns to about 1 mm (``clk``, whose net carries a repair diode).

Abstract figures
~~~~~~~~~~~~~~~~

Each level's LEF abstract is written from its own final database (flow/abstract.tcl) and carries, on every signal pin, what the pin's piece of the net joins inside the block, level by level, found from the routed wires as for the macro inputs:

- ``ANTENNAPARTIALMETALAREA`` for the block's metal of each layer on the piece, in um²;
- ``ANTENNADIFFAREA`` for the diffusion joined by each layer, cumulative: the driver's output on an output pin, and any diode;
- ``ANTENNAMODEL OXIDE1`` and ``ANTENNAGATEAREA`` for the gate area joined by each layer, cumulative, from the standard cells' and macros' LEF figures.

The abstract stops if an input pin joins no gate or an output pin no driver (``make check-antenna-figures-bad`` shows it). Pins, pin shapes, pin order, size and obstructions stay as written by the router's abstract, so the top level's floorplan does not move. The grade's abstract is its own file, with the base's pins and its own figures.

111-MHz grade
-------------

``vpr_111`` is the base laid out again for a 9.0-ns ``clk`` (111 MHz) in functional mode. It has the base's RTL at P = 56 and its ID (0x5650_5201), and the base's outline, pins, pin order, macro placement, power grid, spare clusters and fill rules, so that the top level can put it in the base's slot with the same pins, outline and obstructions and its own timing views and antenna figures. ``rclk``, scan shift at 25 MHz, the uncertainties, the port budgets, the IR-drop share and the layers are the base's. It is built from synthesis into build/vpr_111 by the base's stage scripts (``make grade-TARGET``), with its own constraints (constraints/vpr_111_func.sdc and vpr_111_shift.sdc, whose ``set_max_delay`` bounds are one 9.0-ns period) and a 9.0-ns synthesis period. Until release 1.3 it also had flow steps of its own; from release 1.4 they are every level's.

Budgets at 9.0 ns
~~~~~~~~~~~~~~~~~

The figures are at the slow corner with 0.3 ns of setup uncertainty and 5% derate, as in Timing budgets. A path between two registers has 8.0 ns for logic and wire. The measured columns give the worst setup slack of each path class with the grade's constraints, on release 1.2's base timed at 9.0 ns (run 51) and on the grade's own final database (run 56), both in the flow's timing with the hand-off SPEF.

.. list-table::
   :header-rows: 1

   * - Path
     - Left at 9.0 ns (ns)
     - Base layout (ns)
     - Grade (ns)
   * - 1024-deep macro read to its register, 0.59 to 0.99 from the tap
     - 1.2 to 1.6, of which about 0.3 is the pin buffer
     - +0.638
     - +0.735
   * - slice XOR and popcount into the partial register
     - about 1.7 after 6.3 of logic
     - −0.987
     - +0.069
   * - partial sum and fold
     - about 3.7 after 0.8 of wire and 3.5 of logic
     - +0.442
     - +0.101
   * - count times IDF into ``u_bow.stage_value``
     - register to register
     - +0.709
     - +0.699
   * - sorter offer into the entry registers
     - register to register
     - +0.845
     - +0.613
   * - sorter entry clock-gate enables
     - 7.1
     - +1.698
     - +1.308
   * - other clock-gate enables
     - 7.1
     - +0.502
     - +0.211
   * - register to macro inputs
     - 8.1
     - +1.054
     - +1.533
   * - vocabulary read-back, ``vocab_target`` into ``channel_rdata``
     - three periods (multicycle)
     - +2.571 (−0.831 as one period)
     - +3.042 (−0.022 as one period)
   * - feature inputs, 3.5 outside
     - 4.3
     - +2.595
     - +1.816
   * - candidate outputs, 4.0 outside
     - 3.8
     - +1.247
     - +2.367
   * - ``rclk``/``clk`` crossings, one 9.0-ns period
     - 9.0
     - +7.306
     - +6.970

On the base layout the popcount misses. Its worst paths start at the node feature copies as well as at the row registers, and the global placer leaves the partial register toward the fold, so the popcount cycle carries the long wire. On the grade the partial register stands beside its popcount, and the popcount and the fold share that chain's margin. The product and the sorter keep over 0.6 ns, so neither is placed by name. Sign-off reads the grade at +0.336 ns of setup at slow and +0.044 ns of hold at fast.

Placement and estimate
~~~~~~~~~~~~~~~~~~~~~~

- The partial registers, the fitted estimate and the clock tree's table are every level's (Global route and estimate). Release 1.3 had them in the grade alone.
- The macro taps keep their 0.8-ns lead. At 9.0 ns the 1024-deep read then leaves 9.0 − 0.3 − 0.34 − 7.70 + 0.8 = 1.46 ns, and the macro inputs keep over 7 ns. The leads after the grade's clock-tree stage are 0.63 to 1.06 ns at slow and 0.21 to 0.40 ns at fast.
- The ``clk`` flops spread over 0.798 ns at slow on the grade's final database (2.725 to 3.523 ns after the pin, extracted), above the 0.3 ns aimed at. The late row-register clocks of the slices carry part of the 1024-deep reads' margin, so they cannot be moved earlier alone.
