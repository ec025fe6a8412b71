Alaotra-CF interface
====================

Alaotra-CF is a cuckoo filter that the join engine uses as a runtime join filter.
You load it from the build stream with the keys of one side of a join, then stream the keys of the other side through the probe stream and read back one bit per probe key on the bitmap stream.
A bit of zero means that the key was never inserted.
A bit of one means that it probably was.

This page gives everything that can be seen at the ports: signals, packet formats, configuration state, the hash functions, the outcome of every request, and what a reset does.
The block has one clock, ``clk``, and every port is timed against it.

Ports
-----

Every input is captured in a register at its pin, and every output leaves from a register.
All streams use valid/ready handshakes: a transfer happens at a rising edge of ``clk`` at which both valid and ready are high.
A source must hold its beat stable while valid is high and ready is low.

=================  =====  =====  =====================================================================
Port               Dir    Bits   Meaning
=================  =====  =====  =====================================================================
``clk``            in     1      Clock, 1.4 GHz in functional mode, 200 MHz in scan shift
``rst_n``          in     1      Synchronous reset, active low
``probe_valid``    in     1      Probe beat offered
``probe_ready``    out    1      Probe beat accepted at this edge if valid
``probe_data``     in     256    Four 64-bit keys, key k in bits [64k+63:64k]
``probe_keep``     in     4      Bit k set: key k is present
``probe_last``     in     1      Last beat of a probe batch
``probe_tag``      in     8      Batch tag, taken from the first beat of a batch
``build_valid``    in     1      Build beat offered
``build_ready``    out    1      Build beat accepted at this edge if valid
``build_data``     in     128    Two keys, four merge pairs or one command
``build_kind``     in     2      0 keys, 1 merge pairs, 2 command, 3 reserved
``build_keep``     in     4      Which keys (bits 1:0) or merge pairs (bits 3:0) are present
``build_last``     in     1      Last beat of a build batch
``bitmap_valid``   out    1      Bitmap word or status packet offered
``bitmap_ready``   in     1      The join engine takes the word at this edge if valid
``bitmap_data``    out    64     Result bits, or a status packet
``bitmap_status``  out    1      Set on a status packet
``bitmap_last``    out    1      Last word of a probe batch, and set on every status packet
``bitmap_tag``     out    8      Tag of the probe batch, or of the sync command
``bitmap_count``   out    7      Number of valid result bits, 0 to 64 (0 on a status packet)
``scan_en``        in     1      Scan shift enable, held low in functional mode
``scan_in``        in     16     Scan chain inputs
``scan_out``       out    16     Scan chain outputs
=================  =====  =====  =====================================================================

The scan ports serve manufacturing test only.
In functional mode ``scan_en`` must be low, ``scan_in`` is ignored and ``scan_out`` carries no meaning.

Hash functions
--------------

The hashes are H3 universal hashes, as in "Chapter 4, Bloom Filter", section 4.3.1 (H3 Class of Universal Hash Function).
Each output bit is the parity of the input ANDed with one row of a programmable coefficient matrix.

For a 64-bit key ``k`` and the key matrix ``K`` (29 rows ``K[0]`` to ``K[28]`` of 64 bits):

* ``h[r] = parity(k & K[r])`` for r = 0 to 28,
* the primary bucket index is ``i1 = h[12:0]``,
* the fingerprint is ``fp = h[28:13]``, except that a value of zero is replaced by one.

For a fingerprint ``fp`` and the alternate matrix ``A`` (12 rows ``A[0]`` to ``A[11]`` of 16 bits):

* ``alt[r] = parity(fp & A[r])`` for r = 0 to 11, and ``alt[12] = 1``,
* the alternate bucket index is ``i2 = i1 ^ alt``.

``alt`` is computed from the fingerprint after a zero has been replaced by one.

Because ``alt[12]`` is always one, ``i1`` and ``i2`` differ in bit 12, and the two buckets of a key always lie in different arms and therefore in different banks.
Since ``alt`` depends only on ``fp``, ``i1 = i2 ^ alt`` as well, so either bucket of an item gives the other.

A bucket index splits into the bank ``index[12:8]`` and the row ``index[7:0]``.
Banks 0 to 15 form the east arm and banks 16 to 31 the north arm.
A bucket holds four 16-bit slots, slot s in bits [16s+15:16s] of the bank word, and a slot of zero is empty.

Items and results
-----------------

An item is a fingerprint together with its pair of buckets, ``(fp, {i1, i2})``.
Two keys that give the same item cannot be told apart by the filter, and the second one is a duplicate.

A probe of key ``k`` returns one when any of these holds, and zero otherwise:

* pass-all is in force (see `Configuration state`_), or the filter is unconfigured,
* an item with the fingerprint of ``k`` is stored in bucket ``i1`` or ``i2`` of ``k``,
* a stash entry holds the fingerprint of ``k`` with a bucket index equal to ``i1`` or ``i2`` of ``k``.

Two items with the same fingerprint have either the same bucket pair or two disjoint ones, so the result depends only on the set of stored items and the pass-all state, and not on where the evictions placed them.
A reference model can therefore predict every result bit exactly.
In particular, every key that was inserted since the last clear returns one, and a key that was not returns one only if it shares an item with an inserted key (a false positive).

Build stream
------------

A build batch is a run of beats ending with one that has ``build_last`` set.
Batches matter only to the stream arbiter (see `Ordering and conflicts`_).
The kind of each beat is given by ``build_kind``.

Keys (``build_kind`` = 0)
   Key 0 is ``build_data[63:0]`` and key 1 is ``build_data[127:64]``.
   ``build_keep[0]`` and ``build_keep[1]`` tell which are present, and ``build_keep[3:2]`` is ignored.
   Present keys are inserted in the order key 0, key 1.

Merge pairs (``build_kind`` = 1)
   Four 32-bit slots, pair j in ``build_data[32j+31:32j]``.
   A pair holds a bucket index in bits [12:0] and a fingerprint in bits [28:13]; bits [31:29] are ignored.
   ``build_keep[j]`` tells whether pair j is present, and present pairs are inserted in the order 0 to 3.
   The item is ``(fp, {index, index ^ alt(fp)})``.
   The pair's index is the item's ``i1``, and ``index ^ alt(fp)`` its ``i2``.
   A pair with a fingerprint of zero is dropped and counted as an error.
   Merging is meaningful only between filters loaded with the same coefficients.
   The join engine must load the same coefficients before it merges, because the filter cannot check this.

Command (``build_kind`` = 2)
   One command a beat, whatever ``build_keep`` holds.
   The opcode is ``build_data[7:0]``, the argument ``build_data[15:8]``, the tag ``build_data[23:16]`` and the value ``build_data[127:64]``.
   ``build_data[63:24]`` is ignored, and so is the argument of every command but the two writes.

Reserved (``build_kind`` = 3)
   The beat is dropped and counted as an error.

Commands:

======  ==================  =======================================================================================
Code    Command             Effect
======  ==================  =======================================================================================
0x01    Write key row       ``K[argument] = value`` for argument 0 to 28; marks the filter unconfigured
0x02    Write alternate     ``A[argument] = value[15:0]`` for argument 0 to 11; marks the filter unconfigured
0x03    Commit              Starts the clear sweep and marks the filter configured
0x04    Clear               Starts the clear sweep; the configured state is unchanged
0x05    Set kick limit      Kick limit = ``value[7:0]``, where values above 128 give 128 and 0 sends a displaced item straight to the stash
0x06    Set mode            Forced pass-all = ``value[0]``; the other bits are ignored
0x07    Sync                Queues a status packet with the command's tag
======  ==================  =======================================================================================

A write with an argument out of range, and any other opcode, does nothing but count an error.
Every dropped key, dropped merge pair, reserved beat and rejected command counts one error.

Every command takes effect after every earlier build entry has completed, evictions included, and before any later one starts.
A command is accepted like any other beat, so the join engine never waits for it at the port.
While the filter drains for a command, ``build_ready`` is low.
From the edge that executes a commit or clear until its sweep ends, ``build_ready`` is low as well, and beats accepted before that edge wait inside the block and are handled after the sweep.

Configuration state
-------------------

=====================  ===========  ============================================================================
State                  After reset  Meaning
=====================  ===========  ============================================================================
Key matrix ``K``       unknown      29 rows of 64 bits
Alternate ``A``        unknown      12 rows of 16 bits
Configured             0            Set by commit; cleared by any coefficient write
Kick limit             128          Kicks an eviction walk may make before its item goes to the stash
Forced pass-all        0            Every probe returns one while set
Overflow               0            Set when an item finds the stash full; cleared by the clear sweep
Stash                  empty        Eight entries of (fingerprint, bucket index, other bucket); an entry stays until the clear sweep empties the stash
Item count             0            Items stored since the last clear sweep (24 bits, saturating)
Error count            0            Dropped entries and rejected commands since the last sync executed, or since reset (16 bits, saturating)
=====================  ===========  ============================================================================

Pass-all is in force while forced pass-all or overflow is set.
While the filter is unconfigured, every probe returns one without a bank access, and every key and merge pair is dropped and counted as an error.
The join engine must write every row of both matrices between a reset and the first commit, because a row that is not written keeps an unknown value.

The clear sweep writes zero to every row of every bank, 256 cycles with all 32 banks in parallel.
It also empties the stash and clears the overflow flag and the item count.
Both ready outputs stay low while it runs.
The bank contents are never trusted from power-up: the sweep runs after every reset.

Status packets
--------------

A sync command queues one status packet, which leaves on the bitmap stream with ``bitmap_status`` = 1, ``bitmap_last`` = 1, ``bitmap_count`` = 0 and ``bitmap_tag`` equal to the command's tag.
It reports the state after every build entry ahead of the sync has completed.

==========  ==============================================================
Bits        Field
==========  ==============================================================
[0]         Configured
[1]         Overflow
[2]         Forced pass-all
[3]         Duplicates (from release 1.4; zero in release 1.3 and earlier)
[7:4]       Stash entries in use, 0 to 8
[15:8]      Kick limit
[31:16]     Error count
[55:32]     Item count
[59:56]     Number of probe lanes (``LANES``)
[63:60]     Zero
==========  ==============================================================

The error count (bits [31:16]) gives the errors counted since the previous sync executed, or since reset if no sync has executed since then.
The count restarts at zero at the edge that executes the sync, which is also the edge at which the packet takes its fields.
Because a sync, like every command, executes only after every earlier build entry has been handled, an error belongs to the packet of the first sync that follows its beat on the build stream:

* An error caused by a beat ahead of the sync is counted in that sync's packet, even when the beat arrives in the cycle just before the sync.
* An error caused by a beat behind the sync is counted in the next sync's packet, even when the beat follows the sync in the next cycle.
* Of two syncs back to back, the second reports only the errors of the beats between them, which is zero when there are none.
* The count saturates at 65,535 within one interval. The next sync reports 65,535 and restarts the count at zero.
* A reset sets the count to zero and discards the errors counted before it, so the first packet after a reset counts from the reset.

Apart from the errors past saturation and those that a reset discards, no error is lost or counted in two packets.
This rule holds from release 1.1.
Release 1.0 (commit 6053403) never restarts the count: each of its packets gives the errors counted since reset, saturating at 65,535.

Bit [3] is one when at least one item was dropped as a duplicate (see `Inserting`_) in the same interval as the error count: since the previous sync executed, or since reset if no sync has executed since then.
This covers an item equal to one stored in a bucket or the stash and an item equal to one on its way in, including the other key of the same beat and another pair of the same merge beat.
The bit clears at the edge that executes the sync, with the count, so a duplicate belongs to the packet of the first sync that follows its beat on the build stream, even when that beat is next to the sync on either side.
Of two syncs back to back, the second reports a duplicate only if one of the beats between them was dropped as such.
A clear or commit sweep leaves the bit unchanged, and a reset clears it.
A duplicate is still not an error and is not counted.
A drop for any other reason (an unconfigured filter, a merge pair with a zero fingerprint, a reserved beat or a rejected command) never sets it.

Until overflow every inserted item is stored, so an item is dropped as a duplicate exactly when it equals an item inserted earlier since the last clear sweep.
Once overflow has happened, an item that was lost, or displaced and lost, is not found by a later equal item, and which items are lost depends on the eviction order.
Bit [3] is therefore predictable, and means what follows, only for a packet whose overflow bit is clear and whose interval holds either no sweep or no insert ahead of its last sweep.
For such a packet:

* A zero proves that no two keys inserted since the later of the previous sync and the last sweep were equal, because the later of two equal keys gives an item equal to a stored one and is dropped as a duplicate.
  It also proves that none of them equals a key inserted between the last sweep and the previous sync.
* A one means that at least one item equalled another: two equal keys, two equal merge pairs, a key and a merge pair of the same item, or two different keys that give the same item (a false positive of the filter).

A zero covers its own interval only.
A join engine that takes its unique-key path for a whole build must therefore see bit [3] at zero in every packet since the commit or clear that started the build, and the overflow bit clear in the last of them.
Because a sweep leaves the bit as it was, duplicates inserted before the commit or clear show in the first packet after it: issue a sync right after the commit or clear, and ignore its bit [3].
With the overflow bit set, a one still means that an item was dropped as a duplicate, but a zero proves nothing.

The duplicates bit holds from release 1.4.
Release 1.3 (commit faba02a) and earlier send bit [3] as zero.

Inserting
---------

Each key is hashed to its item, and each merge pair gives its item directly.
An item equal to one already stored (in a bucket or the stash) or on its way in is dropped as a duplicate, and does not count as an error.
Otherwise it goes into the first empty slot of bucket ``i1``, or else of bucket ``i2``.
When both are full, an eviction walk moves it into one of the eight slots and carries the item it displaces to that item's other bucket, repeating up to the kick limit.
A walk that reaches the limit puts the item it carries into the stash.
An item that finds the stash full sets the overflow flag and is lost, and from then on every probe returns one until the next clear.

Which slot each item ends in, and which item is lost at overflow, depend on the eviction order and are not part of this interface.
Until overflow every inserted item is stored, so every probe result is predictable.
After it, every probe returns one.
Once an eviction walk has run, whether overflow has happened can only be learnt from a status packet, so a checker reads the overflow flag from a sync's status packet before it predicts probe results.
The stash count never falls between clears, and overflow is set only with all eight stash entries in use.
The item count after overflow is implementation dependent.

Probe stream
------------

A probe batch is a run of beats ending with one that has ``probe_last`` set.
Its keys are the present keys of its beats, in beat order and within a beat in the order key 0 to key 3.
A beat with ``probe_keep`` of zero is allowed and adds no key, and a batch may be empty.
The tag of a batch is ``probe_tag`` of its first beat.

Bitmap stream
-------------

Each probe batch yields one or more bitmap words, in batch order, each with the batch's tag.
Bit j of a word, for j below ``bitmap_count``, is the result of the next key of the batch in order, and the bits above ``bitmap_count`` are zero.
The last word of a batch has ``bitmap_last`` set.
An empty batch yields exactly one word with ``bitmap_count`` = 0 and ``bitmap_last`` set.
A word with ``bitmap_count`` = 0 is always the last word of its batch.
A batch whose bits have all left in earlier words when its last beat arrives also ends with such a word.
Such a word meets the latency bound, counted from the edge that accepts the last beat of its batch.
A word never holds bits of two batches.

Where a batch's bits are split into words is not part of this interface.
A word is sent as soon as it holds 64 bits, when its batch ends, and when its oldest bit would otherwise miss the latency bound, so words shorter than 64 bits are normal.
A word shorter than 64 bits that does not end its batch leaves at the last edge that keeps its oldest bit within the bound, and not earlier, unless it has no room for another ``LANES`` bits.

Status packets and bitmap words leave in stream order.
A status packet follows every word of every probe batch that takes effect before the build batch that holds its sync command, a probe batch tied with it included, and precedes every word of later probe batches.

Ordering and conflicts
----------------------

The build and probe streams never use the filter at the same time.
The stream arbiter gives the filter to one side for a whole batch, drains it, and switches only at a batch boundary.
The probe side is drained when every accepted key's result has reached the bitmap packer, and the build side when the insert engine holds no item and has no bank access queued or in flight.
When both sides wait, it alternates between them batch by batch, and when only one waits, that side keeps the filter without a drain between its batches.
If the first beats of both streams are accepted at the same edge, the probe batch goes first, and the decoder holds the build beat until the switch.
Batches of the two streams take effect in the order of the edges that accept their first beats, and a probe batch first when both first beats are accepted at one edge.

The other side is waiting when its valid was high without a transfer at the edge before, or when its first beat was accepted in a tie.
When the active side's batch has drained and the other side is not waiting, the filter is released, and the other side's ready output rises one edge later; a batch that the released side starts at that edge goes ahead of it.
When the other side is waiting, the ready output of the active side falls at the edge that accepts its last beat, so a batch that follows directly is not started before the switch.
Which stream's batch is accepted first is the arbiter's choice, so a join engine that needs a build to finish before probing must wait for the status packet of a sync command at the end of the build.

==========================================  ==============================================================================
Requests that meet                          Outcome
==========================================  ==============================================================================
Two probe keys on one bank in one cycle     Both are served, one a cycle later (round-robin per bank); results unchanged
Probe of a bucket being inserted            Cannot happen: a probe batch starts only after every earlier build entry, evictions included, has completed
Two inserts on one bucket                   Served in arrival order; the second sees the first's write
An eviction walk and a new key, one bucket  Served one after the other, in either order; the stored set is the same, placement may differ
Duplicate keys in flight together           One is stored and every other one is dropped
A command and traffic                       The command takes effect between the build entries before and after it; probe batches see the state before or after it, by the order of the batches
Build and probe batches                     Whole batches, in the order of their first beats, probe first in a tie
Status packet and bitmap words              Stream order, as above
Reset and any of these                      Reset discards all that is in flight (see below)
==========================================  ==============================================================================

Reset
-----

There is one clock domain, so a reset always resets the whole block.
Let edge R be the first edge at which ``rst_n`` is sampled low.

* A beat transferred on the probe or build stream at edge R is discarded.
* From edge R on, ``probe_ready``, ``build_ready`` and ``bitmap_valid`` are low, so no transfer happens at edge R + 1 or later.
  A bitmap word transferred at edge R is a normal transfer.
* Every key, item, status packet and word in flight is discarded.
  The configuration state takes the values in the table above, and the bank contents are cleared by the sweep.
* A reset of a single edge has the full effect.

Let edge E be the first edge at which ``rst_n`` is sampled high again.
The clear sweep then runs, and ``probe_ready`` and ``build_ready`` rise together at most 300 edges after E.
The present design raises them at edge E + 259 (``make check-reset`` reports it on the RTL and both netlists), so the first transfer can happen at edge E + 260.
The first beat offered at that point is accepted and handled normally.
After a reset the filter is unconfigured, so probes return ones and keys are dropped until a commit.

Rates and latency
-----------------

=================================================  ==========================================================
Figure                                             Requirement
=================================================  ==========================================================
Peak probe rate                                    ``LANES`` keys a cycle
Sustained probe rate, random keys                  at least 0.8 of peak
Probe latency without bank conflicts               at most 13 cycles, from the edge that accepts a key's beat to the edge that transfers the word with its bit, with ``bitmap_ready`` high
Insert rate, empty filter to 90% load              at least one key per two cycles on average
=================================================  ==========================================================

The latency bound holds for a key accepted at edge e when both of these hold:

* ``bitmap_ready`` is high from edge e - 4 until the word with the key's bit is transferred.
* Neither the key, nor a key ahead of it in its beat, nor any key accepted in the 18 + 12 x ``LANES`` edges before edge e (54 at three lanes, 66 at four) meets a bank conflict.

Two probe keys meet a bank conflict when they are accepted within three edges of each other and a bucket of one lies in the same bank as a bucket of the other, that is, when an ``i1`` or ``i2`` of one equals an ``i1`` or ``i2`` of the other in bits [12:8].
The bound holds for every batch size, beat shape and input rate, for the first key of a word, when the probe input pauses in mid-word, and when a status packet leaves between the words of probe batches.
After a stall of the bitmap stream or a burst of bank conflicts, ``probe_ready`` holds keys back at the port until the keys in flight have caught up, so the bound applies again from the edges above even while the source offers keys at full rate.
With fewer than four lanes, a source that offers more than ``LANES`` keys a cycle is held back at the port by ``probe_ready``.
