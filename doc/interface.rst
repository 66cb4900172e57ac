Rowan-VPR interface
===================

The block has three functional interfaces: the feature stream and the candidate stream on the core clock ``clk``, and the register port on its own clock ``rclk``. The scan ports are used only in test. Every feature and candidate port is driven by or lands in a flip-flop with no logic between, and so is every register-port output.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 100 MHz (111 MHz in the 111-MHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rclk``
     - in
     - 1
     -
     - Register-port clock, 25 MHz, asynchronous to ``clk``
   * - ``rrst_n``
     - in
     - 1
     - async
     - Register-port reset, active low
   * - ``feat_valid``
     - in
     - 1
     - clk
     - Beat valid
   * - ``feat_ready``
     - out
     - 1
     - clk
     - Beat accepted when ``feat_valid`` and ``feat_ready`` are high on a rising edge
   * - ``feat_data``
     - in
     - 64
     - clk
     - Beat b of a feature carries feature bits [64b+63:64b], b = 0 to 3
   * - ``feat_last``
     - in
     - 1
     - clk
     - Marks the last beat of a keyframe
   * - ``feat_mode``
     - in
     - 1
     - clk
     - 0 query, 1 insert; sampled with the first beat of a keyframe
   * - ``cand_valid``
     - out
     - 1
     - clk
     - Result beat valid
   * - ``cand_ready``
     - in
     - 1
     - clk
     - Result beat accepted when ``cand_valid`` and ``cand_ready`` are high
   * - ``cand_data``
     - out
     - 32
     - clk
     - Result beat, format below
   * - ``reg_req``
     - in
     - 1
     - rclk
     - Access request, four-phase
   * - ``reg_we``
     - in
     - 1
     - rclk
     - 1 write, 0 read; held while ``reg_req`` is high
   * - ``reg_addr``
     - in
     - 12
     - rclk
     - Register address (one address per 32-bit register); held while ``reg_req`` is high
   * - ``reg_wdata``
     - in
     - 32
     - rclk
     - Write data; held while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - 1
     - rclk
     - Access performed
   * - ``reg_rdata``
     - out
     - 32
     - rclk
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode; 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - clk, rclk
     - Chain inputs; chains 0 to 7 on ``clk``, chain 8 on ``rclk``
   * - ``scan_out``
     - out
     - 9
     - clk, rclk
     - Chain outputs

Feature stream
--------------

A keyframe is a sequence of features, and a feature is four beats. The source holds a beat, with ``feat_valid`` high, until it is accepted. The first beat accepted after reset, and the first beat accepted after a keyframe has ended, opens a keyframe, and its ``feat_mode`` selects query (0) or insert (1) for the whole keyframe. ``feat_mode`` on later beats is ignored. ``feat_last`` closes the keyframe.

- ``feat_last`` on beat 3 closes the keyframe with that feature included.
- ``feat_last`` on beat 0, 1 or 2 marks a short feature. The incomplete feature is dropped, SHORT_FEATURES counts it, and the keyframe closes with the features before it.
- A keyframe holds at most 512 features. Later complete features are accepted and dropped, and DROPPED_FEATURES counts each. ``feat_last`` still closes the keyframe, even on a dropped feature.
- A keyframe with no counted word weight (no feature, or only words whose IDF is 0) is empty.

``feat_ready`` is driven from a flip-flop and is never high on two consecutive cycles, so the block takes at most one beat every two cycles (eight cycles a feature, against the quantizer's 20). This is what lets a registered ready close a keyframe on its last beat without taking a beat of the next one.

After the beat with ``feat_last`` is accepted, ``feat_ready`` stays low until the keyframe's last result beat has been accepted on the candidate stream. Exactly one result is returned for every keyframe. ``feat_ready`` can also be low inside a keyframe when the quantizer is busy (backpressure), during a core reset and the reset sweep that follows it, during a database clear, and, before a keyframe's first beat, while a vocabulary or IDF access is waiting (see Ordering).

Candidate stream
----------------

A result is one to four beats, and the last beat has bit 31 set. ``cand_data`` reads 0 while ``cand_valid`` is low, and a beat that is not accepted stays unchanged until it is.

.. list-table:: Result beat
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31
     - LAST
     - 1 on the last beat of a result
   * - 30:28
     - KIND
     - 0 candidate, 1 no candidate, 2 inserted, 3 insert refused, 4 empty keyframe
   * - 27:26
     - RANK
     - Candidate rank, 0 for the best; 0 for other kinds
   * - 25
     - reserved
     - 0
   * - 24
     - MODE
     - The keyframe's ``feat_mode``
   * - 23:8
     - VALUE
     - KIND 0: the candidate's score. KIND 2: the number of postings stored. Otherwise 0
   * - 7:0
     - KEYFRAME
     - KIND 0: the candidate's keyframe. KIND 2: the keyframe number assigned. Otherwise 0

A query returns one beat for each stored keyframe whose score is strictly greater than THRESHOLD, at most four, in order of falling score, with the lower keyframe number first among equal scores. With no such keyframe it returns one beat of KIND 1. An insert returns one beat of KIND 2 when it was stored, of KIND 3 when the database was already full (nothing is stored and REFUSED_INSERTS counts it), and of KIND 4 when it was empty. An empty query returns one beat of KIND 4. Keyframe numbers are given in insertion order from 0 and are reused only after a database clear or a core reset. A full database is checked before emptiness, so an empty insert into a full database returns KIND 3.

The score of a stored keyframe is the sum, over the query's weighted words, of the smaller of the query's weight and the keyframe's weight for that word, so it lies between 0 and 255. The weights are defined in the specification (Bag-of-words arithmetic).

Register port
-------------

The host runs a four-phase handshake on ``rclk``. It raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four until it sees ``reg_ack`` high. ``reg_rdata`` is valid while ``reg_ack`` is high and reads 0 while it is low. The host then lowers ``reg_req``, and the block lowers ``reg_ack``. The host must wait for ``reg_ack`` low before it raises the next request. The host may withdraw a request by lowering ``reg_req`` before ``reg_ack`` rises. An access that has not been performed by then is dropped, and one that is being performed completes. Neither is acknowledged. ``reg_req`` is sampled on rising ``rclk`` edges, so a request still high on the edge at which ``reg_ack`` rises counts as acknowledged, and the host waits for ``reg_ack`` low. With ``clk`` at 10 ns and ``rclk`` at 40 ns, counting the edges of ``rclk`` from the edge after which the host changes ``reg_req``: for a plain register with the port idle, ``reg_ack`` rises 5 ``rclk`` cycles after ``reg_req`` rises (6 when a ``clk`` edge meets the ``rclk`` edge) and falls 2 cycles after ``reg_req`` falls. The block takes a request only once the core has ended the previous access, so a request raised as soon as ``reg_ack`` is low is acknowledged 6 to 8 cycles after it rises, and the first request after a withdrawal, which waits until the core has ended or dropped the withdrawn access, 5 to 11 cycles after it rises. A memory access (VOCAB_DATA, IDF_DATA, CONTROL.CLEAR) also waits until no keyframe is in progress and no sweep is running.

All registers are 32 bits wide. Unused bits read 0. A read of an unmapped address returns 0, and a write to an unmapped or read-only address is acknowledged and ignored, except where the table says that a write clears a counter.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - constant
     - Block identifier: 0x5650_5201 in the base, revision B and the 111-MHz grade, 0x5650_5202 in revision C
   * - 0x001
     - CONTROL
     - W
     - port
     - [0] CLEAR: writing 1 clears the database (list heads and tails, keyframe count, free row); reads 0
   * - 0x002
     - STATUS
     - RO
     - core
     - [0] BUSY, a keyframe is in progress; [1] SWEEP, a reset sweep or clear is running; [2] FULL, KEYFRAMES equals CAPACITY
   * - 0x003
     - THRESHOLD
     - RW
     - port, 0
     - [15:0] score threshold
   * - 0x004
     - KEYFRAMES
     - RO
     - core, 0
     - [8:0] stored keyframes
   * - 0x005
     - CAPACITY
     - RO
     - constant
     - [8:0] keyframe capacity, min(256, floor(10240/P)); [23:16] P, postings kept per keyframe
   * - 0x006
     - FREE_ROW
     - RO
     - core, 1
     - [11:0] next free posting row
   * - 0x008
     - VOCAB_INDEX
     - RW
     - port, 0
     - [2:0] word, [12:3] row, [13] memory (0 node, 1 leaf)
   * - 0x009
     - VOCAB_DATA
     - RW
     - none
     - Bits [32w+31:32w] of the node or leaf at VOCAB_INDEX; each read or write adds 1 to VOCAB_INDEX[13:0]
   * - 0x00A
     - IDF_INDEX
     - RW
     - port, 0
     - [9:0] word
   * - 0x00B
     - IDF_DATA
     - RW
     - none
     - [7:0] IDF of the word at IDF_INDEX; each read or write adds 1 to IDF_INDEX[9:0]
   * - 0x00C
     - DROPPED_FEATURES
     - RO, write clears
     - core, 0
     - [15:0] features dropped past 512, saturating
   * - 0x00D
     - SHORT_FEATURES
     - RO, write clears
     - core, 0
     - [15:0] short features, saturating
   * - 0x00E
     - REFUSED_INSERTS
     - RO, write clears
     - core, 0
     - [15:0] inserts refused because the database was full, saturating
   * - 0x00F
     - EMPTY_KEYFRAMES
     - RO, write clears
     - core, 0
     - [15:0] empty keyframes, saturating

"port" registers are reset by ``rrst_n``, "core" registers by ``rst_n``. A core reset alone keeps THRESHOLD, VOCAB_INDEX and IDF_INDEX.

Vocabulary layout
~~~~~~~~~~~~~~~~~

The vocabulary is a tree of 10-ary nodes, each a 256-bit binary descriptor. Node row 0 to 9 holds the level-1 nodes, and node row 10+10·i1+j holds child j of level-1 node i1. Leaf row 100·i1+10·i2+j holds child j of level-2 node (i1, i2). The node memory has 256 rows, so a node row uses VOCAB_INDEX[10:3], and the leaf memory has 1,024 rows. Rows 110 to 255 of the node memory and 1,000 to 1,023 of the leaf memory are never read by the quantizer. Word w of a row (VOCAB_INDEX[2:0]) holds descriptor bits [32w+31:32w]. Loading the whole vocabulary takes 8,880 writes, from VOCAB_INDEX 0 for the nodes and from 0x2000 for the leaves.

The IDF table has one 8-bit entry for each of the 1,000 words. Entries 1,000 to 1,023 are never read. Vocabulary and IDF contents are random at power-up and are kept through both resets and through a database clear.

Ordering
--------

- A register access is performed in the core, one at a time, in the order of the handshake.
- A memory access (VOCAB_DATA, IDF_DATA, CONTROL with CLEAR set) waits while a keyframe is in progress or a sweep is running. While it waits, a new keyframe's first beat is held off, so the access is performed before the next keyframe. An access raised at least 4 ``rclk`` cycles before a keyframe's last result beat is accepted, with no earlier access still ending (Register port), is performed before the next keyframe. If the access and a keyframe's first beat become possible in the same ``clk`` cycle, the keyframe goes first.
- A clear is acknowledged when it starts. SWEEP reads 1 until it has finished, and no keyframe starts before then.
- THRESHOLD is read when the best-four scan of a query starts. A write acknowledged before the query's first beat is accepted applies to that query. A write during a query may or may not apply to it.
- A counter that is cleared by a write in the same ``clk`` cycle as it counts an event ends at 0 in the base and revision B, and that event is lost. In revision C it ends at 1, so the event is counted.
- A keyframe in progress has no effect on VOCAB_INDEX or IDF_INDEX, and a register access has no effect on a keyframe in progress, except for THRESHOLD as above.

Logic versions
--------------

Four layouts share these ports. Revision B moves the feature pins to the west edge and keeps the base's logic. Revision C is revision B with a change made on the metal and via layers alone, and differs from it only in the two register-port behaviours below. The 111-MHz grade ``vpr_111`` is the base's logic, pins and outline laid out again for a 9.0-ns ``clk``, so it carries the base's ID and behaves exactly as the base at the ports, cycle for cycle. Software tells the versions apart by ID, and the grade from the base only by its clock.

.. list-table::
   :header-rows: 1

   * - Version
     - Feature pins
     - ID
     - Counter cleared in the cycle of an event
   * - Base
     - north edge
     - 0x5650_5201
     - ends at 0, event lost
   * - Revision B
     - west edge
     - 0x5650_5201
     - ends at 0, event lost
   * - Revision C
     - west edge
     - 0x5650_5202
     - ends at 1, event counted
   * - 111-MHz grade
     - north edge
     - 0x5650_5201
     - ends at 0, event lost

Resets
------

Both resets are asynchronous inputs that are synchronized, on assertion and on release, in every domain that they reach. The logic behind a reset changes only on clock edges, and the reset needs its clocks to run.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Takes effect
     - Clears
     - Keeps
   * - ``rst_n``
     - 4 ``clk`` cycles
     - on the third rising ``clk`` edge after it falls
     - keyframe in progress, result beat not yet accepted, counters, STATUS, KEYFRAMES, FREE_ROW, and, by a sweep of 1,024 ``clk`` cycles after release, the database and the count and score memories
     - vocabulary, IDF, THRESHOLD, VOCAB_INDEX, IDF_INDEX, the register handshake
   * - ``rrst_n``
     - 4 ``rclk`` cycles
     - on the second rising edge of ``rclk`` (register-port side) and the third rising edge of ``clk`` (core side) after it falls
     - ``reg_ack``, a waiting access (dropped, never performed), THRESHOLD, VOCAB_INDEX, IDF_INDEX
     - everything in the core, the database and any keyframe in progress

- During a core reset and its sweep ``feat_ready`` and ``cand_valid`` are low. A register access waits and is performed after the sweep, exactly once. ``feat_ready`` rises on the 1,029th or 1,030th ``clk`` edge after ``rst_n`` rises, unless a memory access is waiting.
- After a core reset, the first beat accepted opens a new keyframe as beat 0 of its first feature. A stream that resumes in the middle of a keyframe is therefore parsed from that beat. Its trailing partial feature, if any, counts as a short feature. The integration notes give the resulting rule for the feature extractor's reset.
- During a register-port reset ``reg_ack`` is low and ``reg_req`` is ignored. ``reg_req`` must be low when ``rrst_n`` rises. A request raised in the first ``rclk`` cycle after ``rrst_n`` rises is performed once the synchronizers release.
- A register-port reset during a memory access that has already been performed in the core, but not yet acknowledged to the host, loses only the acknowledge. The access is not repeated, and its auto-increment has happened.
