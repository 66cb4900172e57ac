Rowan-VPR specification
=======================

Rowan-VPR is the loop-closure place recognizer of the warehouse-robot SoC. It turns each keyframe's 256-bit binary features into a weighted bag of visual words, keeps an inverted index of up to 160 stored keyframes, and answers a query with the four most similar stored keyframes. It is one flat hardened block on IHP SG13G2 with 16 SRAM macros, clocked at 100 MHz. The ports, the register map and the behaviour seen at them are in the interface description, which this document does not repeat.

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
- **Insert.** The list is the P heaviest words with v > 0, ordered by falling v with the lower word first among equal v (P = ``POSTINGS_PER_KEYFRAME``). Their weights become the keyframe's postings. 8-bit weights that sum to 255 carry at most 255 non-zero words, and P is at most 96, so the cut is needed for inserts.

Scoring
~~~~~~~

For a query with weights q(w) and a stored keyframe K with posting weights d(K, w), score(K) is the sum over the query's weighted words of min(q(w), d(K, w)), with d = 0 for a word that K does not hold. This is the L1 similarity 2 − |q − d|₁ of the two unit-sum vectors, in units of 1/255 and with both sums at 255. The result is the at most four keyframes with score(K) > THRESHOLD, best first, with the lower keyframe number first among equal scores.

Database
~~~~~~~~

The database holds at most CAPACITY = min(256, floor(10240/P)) keyframes, 160 at P = 64. An insert takes keyframe number KEYFRAMES, stores one posting for each weighted word, and adds 1 to KEYFRAMES. An insert into a full database stores nothing.

Each word has an index entry with a list head row [11:0], a tail row [23:12] and its IDF [31:24]. A posting row holds three postings {keyframe[7:0], weight[7:0]} in bits [15:0], [31:16] and [47:32], the next row in [59:48] and the number of postings used (1 to 3) in [61:60]. Bits [63:62] are 0. Row 0 is the null row, so a head of 0 is an empty list. Rows are taken in order from a free-row counter that starts at 1 and are released only by a clear or a core reset. A list is appended at its tail, so a list holds its keyframes in insertion order.

The worst case for rows is 10,240 postings with two empty slots in each of 1,000 tail rows, which is 4,080 rows of the 4,095 that exist, so no insert within CAPACITY can run out of rows.

Sizing
~~~~~~

``POSTINGS_PER_KEYFRAME`` is a parameter of ``vpr``, legal from 32 to 96, and sizes the sorter. Its value, chosen at the first synthesis to bring the block nearest the planned 31,000 cells, and both cell counts are recorded under Implementation.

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

A lone feature, which finds both engines idle, has its word 42 cycles after its last beat is accepted at the port: 3 cycles through the ingest and into the node engine, three levels of 13 cycles. This is inside the 48-cycle limit, which an assertion in the quantizer holds in every simulation.

Scorer pipeline
~~~~~~~~~~~~~~~

The scorer accepts one posting every cycle, including back-to-back postings to one keyframe. Port B reads score(K) at S0, the read data is registered at S1, S2 adds min(q, d) to it, and S3 writes the sum through port A. The macro has no conflict handling, and a read captured on the edge that writes the same row returns undefined data. A posting therefore takes its base from the newest write to its keyframe captured at or after its own read edge, which can be any of the three postings ahead of it, matched by cycle and not by posting count. The loop is the forwarding multiplexer and a 16-bit adder between registers.

The best-four scan starts after the last write has landed. It reads score(K) for K from 0 to KEYFRAMES−1 through port B and writes 0 to the same row through port A one cycle later, so every query starts from a clean score memory. Rows at or above KEYFRAMES are never written by a query and stay 0.

Throughput
~~~~~~~~~~

.. list-table:: 512-feature query against 160 keyframes of 64 postings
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
