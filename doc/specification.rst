Alaotra-CF specification
========================

Alaotra-CF is the runtime join filter of a database accelerator.
It is a cuckoo filter of 8,192 buckets, each holding four 16-bit fingerprints, stored in 32 single-port 256 x 64 SRAM banks (``fakeram_256x64``).
You load it with the keys of the build side of a join from a 128-bit build stream, and then send the probe side's keys, four at a time, on a 256-bit probe stream.
For each probe key one bit leaves on the 64-bit bitmap stream to the join engine.
The accelerator carries 16 of these filters, one per join pipeline.

The block is implemented flat in ASAP7 at 1.4 GHz (714 ps) in an L-shaped outline, with about 85,000 standard cells.
What is visible at the ports is specified in ``interface.rst``, and the floorplan is derived in ``floorplan.rst``.
This page covers the function, the units and their pipeline, the memories, clocking and test, and the budgets.

The filter follows the cuckoo filter as described in "An Analysis of the Hardware-Friendliness of AMQ Data Structures for Network Security", section 2.3 (Cuckoo Filter and Its Variants): partial-key cuckoo hashing with buckets of four fingerprints and an alternate bucket formed by XOR with a hash of the fingerprint.
The hashes are of the H3 class described in "Chapter 4, Bloom Filter", section 4.3.1.

Function
--------

Each 64-bit key is hashed by a programmable AND-XOR matrix into a 13-bit bucket index ``i1`` and a 16-bit fingerprint, and the alternate bucket is ``i2 = i1 ^ alt(fp)``.
The exact definitions are in ``interface.rst``.
Bit 12 of ``alt`` is always one, and bit 12 of an index selects the arm, so a key's two buckets always lie in different arms.
A simple model of filling to overflow, which is not kept in the repository, showed no loss of load factor from this restriction.

Inserting and probing never overlap.
A stream arbiter hands the filter to the build side or the probe side for whole batches and drains the active side before it switches.
Because of this, evictions are never visible to a probe, and an inserted key is never reported absent.

The coefficients are loaded by commands on the build stream.
Any coefficient write marks the filter unconfigured, and a commit command ends the load, clears the table and marks it configured.
A table is therefore never probed with coefficients other than those it was built with.
While the filter is unconfigured, probes return ones and build entries are dropped.

Units
-----

================  =========================  =========================================================================
Unit              Module                     Content
================  =========================  =========================================================================
Probe ingress     ``cf_probe_ingress``       Probe port registers, skid buffer, carry of up to three keys, key distribution to the lanes, sequence numbers
Probe lanes       ``cf_probe_lane``          One per lane: own key and alternate hash units with their own coefficient copies, one request queue per arm, fingerprint and sequence delay lines, compare of four slots per arm and eight stash entries
Hash units        ``cf_key_hash``,           AND-XOR hashes with a local, clock-gated copy of their coefficient matrix
                  ``cf_alt_hash``
Bank crossbar     ``cf_crossbar``            Per-bank round-robin arbiters, corner command registers, bank command pipeline, AND-OR read chain along each arm, write data broadcast
Bank slices       ``cf_bank_slice``          Bank command register and the SRAM wrapper ``cf_sram_bank``
Insert engine     ``cf_insert_engine``       Own hash units, bucket read-modify-write with duplicate drop, lock table, retry entries, four eviction contexts, stash, overflow
Bitmap packer     ``cf_bitmap_packer``       128-entry reorder buffer, in-order retire, word packing per batch with a deadline flush, status merge, bitmap port registers
Packet decoder    ``cf_packet_decoder``      Build port registers, beat parsing, commands, configuration bus, clear sweep, counters, status packets
Stream arbiter    ``cf_stream_arbiter``      Batch-granular round robin between the build and probe streams
Reset             ``cf_reset_ctrl``          Two port registers on ``rst_n`` and a pipelined, replicated reset tree
================  =========================  =========================================================================

The sizing parameter is ``LANES``, the number of probe lanes, and 2 to 4 are accepted.
It is set from the cell count of the first synthesis, to come nearest the planned 85,000 cells.
The first synthesis at four lanes gave 95,227 cells, of which each lane took about 9,000 and the insert engine 28,700 (``make synth``, recorded at commit 0e922b3).
At three lanes, with the insert engine's eight retry entries, synthesis gave 84,166 cells (commit 1fa9108), so ``LANES`` is 3.
Peak probe rate is then three keys a cycle.
The RTL as frozen (commit 9b1b8bd) gives 87,375 cells, with the later fixes of the ingress carry, the ready twin registers and the staged configuration bus.

=============  ======  ======================================================
Unit           Cells   Note
=============  ======  ======================================================
Probe lanes    27,369  three lanes, each with its own 29 x 64 coefficient copy
Insert engine  30,970  own hash unit, eight retry entries, four contexts, stash
Crossbar       13,259  32 bank slices included
Packer         7,925
Ingress        3,542
Decoder        1,992
Other          2,318   top-level buffers, arbiter, reset
Total          87,375
=============  ======  ======================================================

These counts come from the synthesis step of the flow (``make synth``, ``build/synth/cells_by_unit.txt``) at commit 9b1b8bd.

Probe path
~~~~~~~~~~

The ingress registers each probe beat at the west edge and hands one key a cycle to each lane.
With fewer than four lanes it carries up to three keys into the next cycle, so that a beat of four keys does not take two cycles on three lanes.
Each key gets a 7-bit sequence number in batch order.
``probe_ready`` also falls while a part of the path behind the port is behind its schedule, so that a backlog drains instead of delaying every later key.
Three parts can fall behind, and each has its own count.

The reorder buffer holds 128 entries.
A key handed to a lane in cycle j is allocated in cycle j + 1 and can first retire in cycle j + 9, so full rate keeps 9 x ``LANES`` entries in use.
A beat taken at edge e is judged on the count in use four cycles earlier plus the keys handed on three cycles earlier, and is taken only if they number at most 10 x ``LANES`` (11 x ``LANES`` for a beat that reaches the lanes whole in its own cycle).
Summed over the twelve cycles to its retire, that leaves no backlog ahead of the beat's keys, so each retires in its first retire cycle.
While a word waits at the bitmap port the limit is 128 - 5 x ``LANES`` entries, because the bound does not apply then and the buffer must not overflow.

The bitmap port sends one word a cycle, and every batch and every status packet needs a word of its own, so a stream of short batches can keep the port busy in every cycle.
The ingress counts the words still to leave: one for each beat accepted with ``probe_last``, and one for each status packet that the packer queues, less one for each word that leaves with ``bitmap_last``.
A one-beat batch whose keys all reach the lanes in the cycle after its beat leaves 12 edges after the beat when nothing is ahead of it, and the count falls one edge after a word leaves.
A beat accepted at edge e therefore finds 13 words counted, those of the beats accepted at edges e - 13 to e - 1, when such batches arrive at every edge and none is late.
A beat is accepted only while at most 13 words are counted, with a beat accepted at the edge before counted as a word.
With fewer than four lanes a key carried into the next cycle leaves at edge 13, and the limit leaves no edge to spare for it.
The limit was set from these counts and checked by the testbench's latency phases at two, three and four lanes.
Words that leave before the end of their batch are not counted, so the limit alone does not cover a backlog of long batches.

After a stall the port therefore stays closed until the stall's backlog has drained.
The packer marks the backlog from a word held at the port until no word waits behind the output register, no word is stalled in the word register and no reorder-buffer entry is overdue, and ``probe_ready`` stays low while it is marked and no word is held.
During the stall itself the words limit is lifted, and the batch records limit what is taken.

A key counts against its lane from the cycle it is handed on to the cycle after its requests leave both arm queues, which is four cycles when it does not wait, so one key a cycle keeps four keys in a lane.
A lane that holds more than four after this cycle is passed over in the next, so that the keys go to the other lanes until it has caught up.
Without this, lane 0, which the ingress fills first, would keep a backlog for as long as the input stays below the peak rate.
The open flag is a cycle old when it is used, so a lane can reach five keys, and an assertion checks that it never holds more.

``probe_ready`` is high in a cycle only if the keys held in the ingress after the previous edge (the carry and every beat not yet handed to the lanes, with a beat accepted at that edge counted as four keys) number at most 3 x ``LANES`` - 4.
The last key of an accepted beat then reaches a lane at most one cycle after the first, and a source faster than ``LANES`` keys a cycle waits at the port: at three lanes the ingress takes three beats of four keys in four cycles.

A lane hashes its key in two stages, computes the alternate bucket in a third, and writes one request into each of its two arm queues.
Each queue is five deep, since a lane never holds more than five keys, and a request can pass straight through an empty queue in the cycle it is written.
Pass-all and the configured state are sampled per key when its requests are written, and such a key passes the queues without a bank request and returns one with the same latency.
The stash must not change while a probe batch is in flight, which the stream arbiter guarantees.
The lane keeps the fingerprint and sequence number of each request in a delay line matched to the fixed read latency.
When a bucket returns, the lane compares its four slots with the fingerprint and sends one hit bit for that arm, with the sequence number, to the reorder buffer.
Each lane keeps its own registered copy of the stash, which is stable while the lane holds a key because the arbiter drains the build side before probes start; an assertion checks this.
The stash hit is computed when the east request leaves its queue, from the fingerprint and the east bucket against each stash entry's bucket and other bucket, and travels with the east-arm result.

The reorder buffer holds, for each sequence number, whether each arm has reported and whether either hit.
Complete entries retire in order into the word register, up to ``LANES`` a cycle, also across one batch end.
The entries before the end complete the word, which is sent in the next cycle with ``bitmap_last`` set, and the entries after it start the next batch's word in a second word register of ``LANES`` bits.
The packer compares each column's next entry with the first three batch ends a cycle ahead.
A key allocated nine or more cycles before it retires never gets the deadline hold, and a word held up by ``bitmap_ready`` keeps collecting bits until it holds 64 or its batch ends.
A word is sent when it holds 64 bits, when its batch ends, and when its oldest bit reaches its deadline.

Probe pipeline, counted in clock edges from the edge that accepts the beat:

====  =================================================================  =======================
Edge  Stage                                                              Where
====  =================================================================  =======================
0     Beat register                                                      west edge
1, 2  Hash stages, ``i1`` and the fingerprint at edge 2                  lane
3     Alternate hash, ``i2``, requests written or bypassed into queues   lane
4     Arbitration and grant, corner command register                     crossbar hub
5     Bank command register, drives the SRAM pins                        arm channel
6     SRAM samples the command                                           macro
7     Arm read register after the AND-OR read chain                      arm inner end
8     Lane read register and compare                                     lane
9     Hit bits into the reorder buffer                                   packer
10    In-order retire into the word register                             packer
11    Bitmap output register                                             north-facing edge
====  =================================================================  =======================

The word is transferred at edge 12 when ``bitmap_ready`` is high, so a key's bit leaves 12 cycles after its key enters, within the bound of 13.
The spare cycle is used by the deadline flush, which lets a word collect the bits of consecutive cycles.

Bank crossbar
~~~~~~~~~~~~~

Each arm has ``LANES + 1`` requesters: one queue of each lane, and the insert engine's own port, which is the only one that writes.
Every cycle the head of each queue is presented to the round-robin arbiter of its bank.
The grant returns to the queue in the same cycle, so a granted head leaves at the next edge.
A losing head stays at the head and is presented again in the next cycle, which forms the crossbar's replay queue.
Each bank's round-robin pointer moves to the requester after the winner, and only on a grant, so a head is granted within ``LANES + 1`` cycles of its first presentation.
A lane's requester input is shared with one of the insert engine's read ports, and the two never request in the same cycle: the lanes request only while the probe side owns the filter, and the engine's extra ports only while the build side does.

A read granted in cycle t passes the corner command register at edge t+1 and the bank command register at edge t+2, the SRAM samples it at edge t+3, and the arm read register captures the data at edge t+4.
The latency is fixed, so the returning data needs no tag, and each requester drives its own read select from the bank number it asked for.
Accesses to one bank are served in grant order, so a read granted after a write to the same bank returns the written word.

The arm read data would not fit the spine as raw SRAM outputs (1,024 bits an arm).
The read select is therefore an AND-OR chain: at each channel of four banks, every requester selects among that channel's banks and ORs the result into its own 64-bit chain, 256 bits in all at three lanes.
The arm read register captures a bank's output at the edge at which the SRAM samples that bank's next command, so no register may stand between the SRAM and the arm read register.
The chain registers each requester's select once for every 16 data bits, beside its gates, so that only the chain itself travels along the spine.

Insert engine
~~~~~~~~~~~~~

The engine takes one build key a cycle, hashing it with its own hash units, or one merge pair, which already holds its bucket index and fingerprint.
Up to eight items can be in flight between admission and their decision.
Each admitted item first reserves one of eight retry entries, then locks both of its buckets, and a later item that needs a locked bucket waits at admission.
Only the head of the admission queue asks for locks, and it takes both in the same cycle or neither.
The lock table is registered, so a lock released in cycle t can be granted from cycle t+1, and the head is granted ahead of a waiting eviction context.
Reserving a retry entry for every item in flight is what keeps the engine free of deadlock (see ``design_review.rst``, R5 and the second review's case 1).

With both locks held, the item reads both buckets, one in each arm.
When the data returns it is checked, together with the stash, the items carried by eviction contexts and the parked retry entries, for a duplicate.
A duplicate is dropped.
Otherwise the item is written into the first empty slot of ``i1``, or else of ``i2``, by writing the whole bucket back, and the lock is released when that write is granted.

The duplicate check uses the read data, the stash, the carried items and the parked items as they stood at the start of the decision cycle, and an item moves from a context into a bucket or the stash at one edge, so it is visible in exactly one place.

When both buckets are full, the item is handed to a free eviction context.
The context keeps the lock and the word of ``i1`` that the item read, and only ``i2`` is released, so the first kick is decided in the next cycle without reading ``i1`` again.
If no context is free, the item releases its locks and parks in its retry entry until a context frees up.
A context carries one item and a bucket.
For each kick it locks the bucket, reads it, writes the carried fingerprint into a slot chosen by an LFSR, releases the lock, and carries the displaced item on to that item's other bucket.
It never holds more than one lock, and never waits for a lock while holding one.
Every bucket that a walk reads is searched for an empty slot first, and only a full bucket is kicked.
The displaced item becomes the carried one at the grant of the context's write, so until then it stays in the locked bucket.
A walk that finds an empty slot ends with a write, and a full bucket read after ``kick_limit`` kicks sends the carried item to the stash.
A stash entry holds the bucket that the walk last read, which may be either of the item's buckets, and the item's other bucket, which the walk already knows as its next bucket.
Probes and the duplicate check therefore compare a key's bucket in one arm with both, and need no alternate hash of their own.
The victim slot comes from a 16-bit LFSR (x^16 + x^14 + x^13 + x^11 + 1, seed 0xACE1), reseeded by reset and by the clear, and context c uses bits [2c+1:2c].

A key costs two reads and a write, and each kick a read and a write.
During a build, the engine also issues reads through the idle lanes' requester inputs, so its reads are not limited to one a cycle per arm.
The own port is given to contexts before entries, and an item that is deciding keeps its place in that order whether or not it writes, so the port's address does not wait for the duplicate check; after a decision that stores to the stash or drops a duplicate, the port stays empty for a cycle.
The engine takes ``build_mode`` through a register of its own, which can lag the arbiter's by a cycle only while the engine is idle and no item is offered; an assertion checks this.
A retry entry lives at least nine cycles (admission, lock, read, four cycles of read latency, decision, write), and a kick takes at least eight.
With six entries the engine filled an empty filter to 90% load at 47 to 49% keys a cycle in its unit testbench (``tests/units/cf_insert_engine_tb.sv``), short of the requirement of 50.
Eight entries and the inherited first word raised that to 58 to 61% at three lanes, over five seeds, with 0.33 to 0.36 kicks per key (both runs written up at commit e97dad4).

Stream arbiter
~~~~~~~~~~~~~~

The arbiter has five states: free, probe, probe draining, build and build draining.
When the owner is drained, between batches, and the other side does not wait, the arbiter becomes free.
The ready outputs are registered, so the ready output of the side that did not own the filter rises one edge after the arbiter becomes free, and a side that starts waiting at that edge is served after any batch that the other side starts at the next edge.
If both sides' first beats are taken at the same edge, the probe side goes first and the decoder holds the build beat.
The owner gives up at a batch boundary when the other side waits, so its ready output falls at the edge that accepts its last beat.
The probe side is drained when every accepted key's reorder entry has been written by both arms, and the build side when the insert engine is idle with no request queued or read in flight.
These two rules come from the crossbar model, in which a weaker rule for either side let a probe read a bank that an insert was writing.
``build_mode`` follows the owner one edge later, so that no stream pin reaches its register.
Both sides are drained when the owner changes, so the delay only postpones the first build item after a switch.

Packet decoder
~~~~~~~~~~~~~~

The decoder registers the build port, splits each beat into items, and passes them to the insert engine in order.
Before a command takes effect it waits until the engine is idle.
Coefficient writes go out on a registered configuration bus to every coefficient copy, so no coefficient net leaves its unit.
The decoder also runs the clear sweep, keeps the counters and forms status packets, which the packer sends between batches.
The build port takes at most one beat every two cycles, which carries two keys, against the engine's sustained rate of about 0.6 keys a cycle.

A command executed at edge c takes effect as follows: ``configured`` and the kick limit change at edge c, a coefficient write leaves the decoder on the registered bus at edge c+2 and is registered again at each hash unit's input, so the row loads at edge c+3, and a commit or clear starts the sweep after edge c, which runs 256 cycles with ``build_ready`` low until after edge c+257.
The coefficient rows are not reset, and a commit does not check that every row has been written since reset.

The error counter counts every dropped entry and rejected command through a registered error step, and carries from its low byte into its high byte one cycle later.
In release 1.1 it restarts at zero at the edge that executes a sync, the same edge at which the status packet takes the count.
The drain that every command waits for includes the error step register and the counter's carry, so at that edge no error is on its way to the counter, and none is lost or counted in two packets.
Release 1.0 (commit 6053403) never restarts the counter, and each of its packets gives the errors since reset.
Release 1.1 made the change as an ECO on the routed database of release 1.0 (commit 9365c9b), and release 1.2 has it in the RTL.

From release 1.4, bit [3] of a status packet is the duplicates flag (``doc/interface.rst``, Status packets).
The insert engine gives the decoder its decision stage's ``decide_valid`` and ``decide_valid & ~duplicate``, which the decoder registers on arrival (``decision_seen`` with the reset, ``decision_unique_seen`` without), and a decision that was valid and not unique is a drop.
``duplicates_seen`` takes the drop, is cleared with priority by ``sync_go`` and by the reset, and the status register takes it into bit [3] at the ``sync_go`` edge, as it takes the error count.
A drop decided in cycle D sets the flag at edge D+2.
The engine's ``idle`` register is low in cycles D and D+1, because ``decide_valid`` is part of ``busy``, so the earliest sync executes at edge D+3 and its packet holds the drop.
No stage may be added on that path, because the margin is exactly the edge at D+2.
``decide_valid`` is part of the engine's clock gate enable, so the gate stays open in the cycle after every decision, and a drop is one pulse of the decoder's clock.
Release 1.3 (commit faba02a) and earlier send bit [3] as zero.
Release 1.4 made the change as a metal-only ECO on the final layout of release 1.3 (commit 58c77e9, with the RTL change as the patch ``eco/duplicates_flag.patch``), and release 1.5 has it in the RTL.

Memories, clocks, reset and test
--------------------------------

Each bank is one ``fakeram_256x64`` (16.72 x 42 um, all pins on its west edge in M4, 218 ps clock to output, 50 ps setup and hold).
The macro has a typical view only, so its timing is derated by 10% and every SRAM timing figure is an estimate.
The derate covers its setup and hold checks as well as its delays, so every bank input needs 55 ps of setup and of hold.
Its clock is never gated, and ``ce_in`` is driven only for a granted access or the sweep.
Its output holds until the next access, so the arm read register captures it directly and the bank slice has no read register.
The platform's behavioural model ORs a write into the old word, and the project's simulations use a model that overwrites (``tb/fakeram_256x64.v``).

There is one clock, ``clk``, in two modes:

=========  ==========  ======================================================================
Mode       Period      Conditions
=========  ==========  ======================================================================
``func``   714 ps      Setup uncertainty 20 ps, hold 8 ps, 5% OCV, SS 0.63 V 100 C, hold also at FF
``shift``  5 ns        ``scan_en`` free, so that shift, capture and ``scan_en`` itself are timed; uncertainty, OCV and corners as ``func``
=========  ==========  ======================================================================

Clock gates stand behind the wrapper ``cf_clock_gate``, with the test enable tied to ``scan_en``.
They cover the coefficient copies, the stash, each lane and the insert engine.
Every gate's enable includes the unit's reset and, where registers behind it are cleared by the clear sweep, the clear, so that a synchronous reset reaches the registers behind it.
The lanes hold nothing that the clear resets, so their gates take the reset alone.

``rst_n`` is registered twice at the port and fanned out through a pipelined, replicated reset tree.
The ready output registers also take ``rst_n`` from the pin, so the ports stop accepting at the first edge at which it is sampled low.
Each ready output and ``bitmap_valid`` has a twin register with the same next state, so that the register at the pin drives only the pin and the twin drives the logic inside.
No port accepts a transfer until the reset and the clear sweep are over.

Full scan uses 16 chains, each confined to one region (east arm, north arm or corner) and stitched by location after global placement.
ASAP7 scan flops give only QN, so the chains invert between cells.

Budgets
-------

========================  ====================================================================================
Item                      Derivation
========================  ====================================================================================
Stage time                714 ps less 20 ps setup uncertainty and the 5% late derate leaves about 660 ps for clock-to-output, logic, wire and setup
SRAM read stage           218 ps clock to output, 240 ps with the 10% derate, leaves about 400 ps for the AND-OR chain and the spine to the arm read register (estimate: the SRAM's view is typical only)
Probe latency             11 edges to the bitmap output register, transfer at edge 12, bound 13
Probe rate                The workload run gives 83.6% of peak at three lanes on random keys (clean ``make signoff`` of commit 226cb38), 82.0% at four and 90.8% at two with ``make bench-lanes`` (commit c699b9b), against 80%; holding keys at the port while the path is behind its schedule takes about 8 points at three lanes and 6 at four
Insert rate               58 to 61% keys a cycle in the insert engine's unit testbench (1.65 to 1.72 cycles per key, commit e97dad4), against 2 cycles
Macro area                32 x 702.24 = 22,472 um2 (16.72 x 42 um each)
Outline                   0.75 W H = (cell area + 22,472 um2) / 0.63 with H = W / 2; the frozen RTL's 13,690 um2 of cells give W = 391.2 um, rounded up to 391.392 um
Clock                     Skew at most 60 ps over every flop and SRAM clock pin, counting each SRAM's internal latency; insertion delay at most 380 ps
SRAM hold                 55 ps of derated hold plus 8 ps uncertainty and up to 10 ps of the SRAM's internal clock latency against about 32 ps from a command register in the same channel; the SRAM clock pins lead their command registers by 0.1 to 17.2 ps at FF (8.5 to 33.3 ps at SS, ``handoff/clock_FF.txt`` and ``clock_SS.txt``), and HB delay cells repair the rest; every figure here is an estimate on the SRAM's typical-only view
SRAM latency window       The SRAM may delay its own clock by 0 to 10 ps; the constraints add the 10 ps to the hold uncertainty at the SRAM clock pins and to the setup uncertainty at the arm read registers, give those pins the clock's own uncertainty for the other check, and the clock report judges the skew at both ends (``integration.rst``, Clock)
Spare cells               1.0% to 2.0% of the standard-cell area, in clusters that leave no flop more than 40 um from one (``layout.rst``, Spare cells)
Hold buffers              Under 7% of cell area
Threshold voltage         SLVT at most 28% of cells; LVT unrestricted
Static IR drop            At most 3% per rail at the workload's power, each SRAM counted at 3.5 mW
Utilization               63% at the start (63.0% with the frozen RTL), fixed with the outline at RTL freeze
Cell count ceiling        About 85,000 cells are planned; the size check holds the synthesized netlist to 170,000 at most, twice the plan, because synthesis settings alone move the count by half
========================  ====================================================================================

Port budgets count from the mean clock arrival at the registers, as the sign-off timing does.
The port registers are therefore placed and clocked near the mean arrival, within 30 ps, rather than early in the tree.
