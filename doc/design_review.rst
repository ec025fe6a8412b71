Design review
=============

The architecture plan was reviewed before design work by reviewers who had no part in it and received only the requirements and the plan.
Each finding below is a concrete case that fails on the plan as first written, with the fix that the specification adopted and the test or run that shows the fix.
A second reading of the plan against the requirements gave the cases S1 to S4.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - R1
     - A key built under one coefficient set is probed after a new set is loaded without a clear, and is reported absent; a load that stops partway leaves a mixed matrix unnoticed.
     - Any coefficient write marks the filter unconfigured; a commit clears the table and marks it configured; unconfigured probes return ones; merging needs equal coefficients.
     - bench ``+test=reconfig``
   * - R2
     - A clock gate enabled only by its unit's activity stays shut during the synchronous reset, so stash entries and ready outputs keep their power-up values.
     - Every clock gate's enable includes the unit's reset and the clear.
     - gate simulation from random and all-ones starts; four-state reset simulation; bench ``+test=reset``
   * - R3
     - One requester per arm limits the insert engine to about 1.85 cycles per key at 90% load, against the requirement of 2.
     - During a build the engine also reads through the idle lanes' requester inputs, and runs four eviction contexts beside the main pipeline.
     - bench ``+test=fill`` (``insert_rate_pct``)
   * - R4
     - The 13-cycle bound was counted only for the key that completes a word; the first key of a word waits about 26 cycles, and without limit when the input pauses.
     - The bound holds for every key: the packer sends a partial word when its oldest bit reaches its deadline.
     - bench ``+test=latency`` (``conflict_free_latency_cycles``)
   * - R5
     - Near 90% load both eviction contexts wait for buckets that a new key holds locked while it waits for a free context, and the build hangs.
     - A key that finds both buckets full with every context busy releases its locks and waits in a retry entry that the duplicate check also searches.
     - Murphi model ``insert_rmw``; bench ``+test=overflow``
   * - R6
     - 1,248 wires would cross the arm spine's inner end against about 820 tracks.
     - An AND-OR read chain of 64 bits per requester along each spine.
     - global route without overflow
   * - R7
     - Hold into the SRAM inputs at FF needs about 30 ps on each of 2,368 pins, which alone nears the 7% hold-buffer budget (an estimate from the SRAM's typical-only view).
     - The SRAM clock pins sit about 25 ps ahead of their command registers, and HB delay cells are allowed for hold repair.
     - hold-buffer share script; clock report

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Failing case
     - Fix or reason for none
     - Covered by
   * - M1
     - Four keys a beat on three lanes take two cycles a beat, 0.67 of peak.
     - The ingress carries up to three keys into the next cycle.
     - own simulation at ``LANES`` = 2 and 3
   * - M2
     - The ready outputs stay high for cycles after ``rst_n`` falls, so beats accepted then are lost.
     - The ready registers take ``rst_n`` from the pin; ``interface.rst`` states the boundary edge.
     - bench ``+test=reset``
   * - M3
     - An unconfigured probe hashes unreset coefficients into unknown bank numbers, and the platform's SRAM model ORs writes, so the sweep leaves unknowns.
     - Unconfigured lanes request no bank, and the project's simulations use an overwriting SRAM model.
     - four-state reset simulation
   * - M4
     - Which insert overflows the stash depends on the LFSR and on context interleaving, so probe bits near overflow cannot be predicted.
     - The LFSR resets to a fixed seed, and the bench reads the overflow flag from a status packet before checking probes.
     - bench ``+test=overflow``
   * - M5
     - An empty batch allocates nothing and never closes.
     - Every batch ends with a word, of count zero if empty.
     - bench ``+test=edges``
   * - M6
     - A merge from a filter that overflowed drops the items that it lost.
     - The mode register has a forced pass-all bit.
     - bench ``+test=reconfig``
   * - M7
     - The 0.90 probe rate is a saturation figure, and coupling through the ingress and both arm queues lowers it by an unmeasured amount.
     - If the bench shows under 0.85, the queues present their two oldest entries.
     - bench ``+test=workload`` (``probe_rate_pct``)
   * - M8
     - A read register in each bank slice would make the probe take all 13 cycles.
     - None is built: the SRAM output holds, and the arm read register captures it.
     - bench ``+test=latency``
   * - M9
     - A width of 392 um gives 63.3% utilization, and the corner branch of the clock tree is as long as the arm trunks.
     - The outline is sized from the first synthesis with W of at least 394 um, and the tree has three balanced branches.
     - utilization script; clock report
   * - M10
     - The clear sweep accesses all 32 banks at once, four times the probe peak.
     - None: the IR analysis counts every SRAM at 3.5 mW whatever its activity.
     - static IR run
   * - M11
     - Scan ports need a budget in functional mode too.
     - None needed: the specification's limits give every port 320 ps in ``func``.
     - ``signoff run --early``; timing runs

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Failing case
     - Outcome
     - Covered by
   * - S1
     - One retry register cannot take several keys in flight that all find both buckets full while every context is busy; the key that keeps its locks blocks the walks, and the build hangs.
     - Fixed: one retry entry for every item that can be in flight, reserved before the item takes its locks; all entries are searched for duplicates.
     - Murphi model ``insert_rmw`` (with and without the fix); bench ``+test=overflow``
   * - S2
     - With 380 ps of insertion delay, the ready outputs' 320 ps budget leaves no time, and the 404 inputs with zero minimum delay need hold delay near the insertion delay.
     - Wrong as stated: port budgets count from the mean clock arrival at the registers, so the insertion delay is not charged to them. Partly right for hold: an input register up to 30 ps late on the mean needs that much delay, which is added to the hold-buffer budget.
     - timing runs (``clocks``, ``slack``); hold-buffer share script
   * - S3
     - A probe beat accepted just after ``probe_last`` can wait for a whole build batch, because the arbiter sees the last beat a cycle late.
     - Fixed: the ready register's next state also takes valid and last from the pins, so ready falls at the edge that accepts the last beat when the other side waits.
     - bench ``+test=switch``
   * - S4
     - A build beat has room for two keys but no way to say how many it holds, so odd builds insert a phantom key or lose one.
     - Fixed: the port ``build_keep`` and the positions of keys and merge pairs in a beat are specified in ``interface.rst``.
     - bench ``+test=edges``

Departures from the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Plan
     - As built, and why
     - Shown by
   * - D1
     - The clock tree has three balanced branches from the concave corner, one for each region (M9).
     - The tree builder's own topology is kept: one root at the concave corner and two branches, a west one that serves the corner quadrant and most of the north arm, and an east one that serves the east arm and the east ends of the corner quadrant and the north arm. It meets the skew and insertion targets (54.2 ps of 60 in release 1.2, an estimate that counts each bank from its clock pin, and 307.2 ps of 380, ``handoff/clock_SS.txt``), so the three-branch tree was not built.
     - ``handoff/clock_tree.txt``, ``handoff/clock_SS.txt`` (``make handoff``); ``floorplan.rst``, section Tree as built

Release 1.4: the duplicates flag as a metal-only ECO
----------------------------------------------------

The new status bit, its RTL change and the ECO plan were reviewed before the ECO was designed, by a reviewer who had no part in them and received the requirements, the rule, the RTL change and the plan.
The reviewer worked overflow, duplicates next to a sync, syncs back to back, resets in mid-build, duplicates within a beat, in a merge beat and against the stash, error drops, a clear between syncs and the engine's gated clock through them, on the RTL and with a directed bench of its own.
The rule and the plan as first written are in the second column; what was changed is in the third.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Failing case
     - Fix or reason for none
     - Covered by
   * - E1 (serious)
     - The plan cut the new logic at a net ``decide_valid & duplicate``, which the release netlist does not hold. The only release net of the duplicate function is ``u_engine._21380_`` (``decide_valid & ~duplicate``, 17 ps of setup slack at SS), and the nearest spares are 19 um from its driver; a tap there was estimated at about +4 ps.
     - The engine gives the decoder ``decide_valid & ~duplicate`` and ``decide_valid``, which the decoder registers, so the cut is that net itself and its tap is one flop's pin. The tap's cost is measured on the extracted ECO layout and recorded (``runs/release_1.4_eco.rst``): it is the ECO's worst path, and release 1.4 misses its own setup target of +5 ps.
     - ECO stage reports; sign-off ``slack`` on the ECO configuration
   * - E2 (serious)
     - The draft made bit [3] predictable when no overflow happened in the interval ahead of its last insert. An item lost at overflow in one interval and inserted again in the next is stored, not dropped, with no overflow in that interval, and no port shows when an overflow happened.
     - The bit is specified only for a packet whose overflow bit is clear and whose interval holds no sweep or no insert ahead of its last sweep (``interface.rst``, Status packets). The model and the bench leave the bit open otherwise.
     - bench ``+test=errors`` (duplicates part); model self-test
   * - E3 (minor)
     - "The later one is dropped": when the earlier of two equal items is parked and re-queued behind the later one, the earlier is dropped.
     - The interface now says that one of the equal items is stored and every other one dropped. The bit and the item count do not depend on which.
     - none needed; the item count checks of the bench
   * - E4 (minor)
     - A zero covers its own interval only. Keys A, A before one sync and B, C before the next give a zero in the second packet for a build that holds A twice, and duplicates inserted before a commit show in the first packet after it.
     - The interface says that a join engine needs a zero in every packet since the commit or clear, the last with overflow clear, and a sync right after the commit or clear whose bit it ignores.
     - bench ``+test=errors`` (packets before and after a clear and a commit)
   * - E5 (minor)
     - The plan put the model and bench changes nowhere; the released bench fails on the patched RTL (reserved bits set), and changing it in place would break release 1.3's bench.
     - The bench, model and model case changes are in ``eco/duplicates_flag.patch`` with the RTL change, and apply to the copy only.
     - ``make ci-eco-function``; the release bench on release 1.3
   * - E6 (minor)
     - The argument that a sync cannot miss a drop was left unfinished and the RTL comment said one cycle. The earliest sync executes at edge D+3 for a drop decided in cycle D, with the flag set at D+2, so the margin is exactly one edge.
     - The comment and the specification give the two edges and say that no stage may be added on the path.
     - bench ``+test=errors`` (duplicates in the beat before a sync)
   * - E7 (minor)
     - The plan had no hand-off step, so the spare table would still list the used spares as free with tied inputs.
     - ``make handoff`` writes every report and view from the ECO's layout, and the spare table marks the used spares and their functions.
     - ``handoff/spare_cells.tsv``, ``handoff/mask_changes.tsv``

Release 1.5: the stream order and the probe admission rule
----------------------------------------------------------

The order rule of the stream arbiter and the admission rule of the probe ingress, with the conditions of the latency bound, were reviewed after their RTL had been written and tested, by a reviewer who had no part in them and received the requirements, the interface and the specification.
The reviewer worked the admission arithmetic cycle by cycle, the whole-beat rule at four lanes, the word hold of a fresh head key, the carry at three lanes, the buffer's peak under the relaxed limit while a word waits, ties with one- and two-beat build batches and the waiting rule, and ran directed cases on copies of the bench: bitmap stalls of 1 to 150 edges, bursts of 50 to 1,500 keys on one bank pair, and the workload at batch sizes of 4 to 256 keys over 24 seeds, at two, three and four lanes.
None of these broke the bound, overflowed the buffer or took the rate under 80% (81.4% to 82.4% at three lanes, 83.7% to 84.7% at four).

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Failing case
     - Fix or reason for none
     - Covered by
   * - F1 (minor)
     - The specification said that when the owner has drained and the other side does not wait, the arbiter is free and both ready outputs are high. The ready outputs are registered: a build side whose valid rises at the edge that frees the arbiter sees ``build_ready`` low at the next edge, and a probe batch offered at that edge is taken alone and goes first.
     - The specification and the interface say that the other side's ready output rises one edge after the filter is released, and that a batch that the released side starts at that edge goes ahead of it. The order of effect was already the order of the first beats.
     - bench ``+test=switch`` (release of the filter, also ``+test=release``)
   * - F2 (minor)
     - The status packet rule placed a sync's packet after the words of probe batches accepted before its build batch and before those of later ones, which leaves a probe batch tied with the build batch in neither.
     - The rule now follows the order of effect: the packet follows the words of a probe batch tied with its build batch.
     - bench ``+test=switch`` (tie with a sync)

Release 1.6: the probe admission rule for every batch size and lane count
-------------------------------------------------------------------------

The words count, the lane rule and the interface's new conditions of the latency bound were reviewed after their RTL had been written and run on the directed sweeps, by a reviewer who had no part in them and received the requirements, the interface, the specification and the change.
The reviewer added a checker that judges every key against the interface's two conditions and a mixed random test (batches of 0 to 8 keys, random ``probe_keep``, gaps, stalls, random ``bitmap_ready``, syncs, resets and bursts of random keys), worked the words count and the lane count cycle by cycle, searched the lane count and queue exhaustively, and ran about 1.2 million judged keys at two, three and four lanes.
Outside stalls no key within the conditions was late, the words count returned to zero at every idle point and never passed 18, no bank request of a key clear of conflicts by the stated definition was refused, and the workload gave 90.8%, 83.6% and 82.0% at two, three and four lanes (81.9% to 83.6% over three more seeds).

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Failing case
     - Fix or reason for none
     - Covered by
   * - G1 (serious)
     - After a stall, keys of a backlog retire late, so a word that does not end its batch is not held to its deadline and leaves as soon as the skid register frees. A backlog of batches longer than ``LANES`` keys then leaves more words than the ingress counts. At four lanes, with short batches of random shapes and syncs, a beat accepted 8 edges after ``bitmap_ready`` rose left 16 edges after it, with 13 words counted and 16 leaving ahead of it (three of seven seeds at three lanes and six of seven at four).
     - After a stall the port stays closed until the packer sees no word waiting behind the output register, no word stalled and no overdue reorder-buffer entry (``doc/specification.rst``, Probe path).
     - bench ``+test=mixed_latency``
   * - G2 (minor)
     - The specification said that a batch's last word leaves 12 edges after its last beat when nothing is ahead of it. Below four lanes a beat of four keys carries a key into the next cycle, and 400 isolated such batches left in 13 edges at two and three lanes, so the limit of 13 words has no edge to spare there.
     - The derivation is given for the one-beat batch whose keys reach the lanes at once, and the specification says that the limit has no spare edge for a carried key and was checked by the latency phases at two, three and four lanes. No run missed the bound from it.
     - bench ``+test=latency``, ``+test=conflicts``; ``make bench-lanes`` at two and four lanes
   * - G3 (minor)
     - The specification said that a lane never holds more than four keys. The open flag is a cycle old when it is used, and at four lanes a lane held five (seed 31, random segments). With queues four deep, only the round-robin bound on a head's refusals kept them from overflowing, with no margin at four lanes.
     - The arm queues are five deep, the specification states the five keys, and the ingress asserts that no lane holds more than its queues.
     - every bench run (assertions in the ingress and the arm queue)
