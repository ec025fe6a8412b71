Verification
============

Top-level testbench
-------------------

The testbench ``alaotra_cf_tb`` (``tb/alaotra_cf_tb.sv``, with its reference model in ``tb/cf_tb_pkg.sv``) checks ``alaotra_cf`` at its ports against ``doc/interface.rst``.
Its stimulus and checks were written from that page, and it instantiates the top once as ``dut`` with its default parameters.
Three later phases (the last phase of ``latency`` and the stalled tiny batches of ``switch``, and the word deadline check) were added to catch surviving mutants, so their stimulus was chosen with the RTL in view, while their checks remain those of the interface.
It uses no DPI, writes no files and never looks inside the design.

Each run drives the clock at ``+period_ns``, holds ``rst_n`` low for 16 edges at power-up, and then feeds the probe and build streams from queues of batches that the run builds.
The inputs change at the falling edge, so a transfer is known before the rising edge that makes it.
Every output is judged at every edge once the first reset has acted (two edges after it is first sampled low).
The last line of a run is ``BENCH PASS`` only if every check passed; otherwise the first failure is printed as ``BENCH FAIL`` with the edge and the transfer concerned.
A watchdog ends a run that goes past 300,000 edges (600,000 for ``fill`` and ``overflow``), and every wait inside a run has its own limit.

Stimulus comes from a generator of its own, seeded by ``+seed``, so the keys do not depend on the simulator or on the design's timing.
Idle cycles drive random data on both streams, which the design must ignore.

Reference model
~~~~~~~~~~~~~~~

The model holds the coefficients that the run loaded, the set of stored items, and the configuration state of ``doc/interface.rst``.
It computes the H3 hashes, turns every key and merge pair into its item, drops duplicates, and counts items and errors exactly.
A probe bit depends only on the set of items and on pass-all, so the model predicts every bit exactly until the filter can overflow.

The model applies the batches of both streams in the order their first beats were accepted, a probe batch first when both are accepted at one edge.
After such a tie, the bench also checks that ``probe_ready`` is low at the edge after the one that takes the probe batch's last beat.
Each probe bit is compared in order within its batch, wherever the design splits the batch into words.

Where the interface leaves a choice to the design, the model keeps a range instead of a value:

* The stash count lies between a lower and an upper bound, since eviction order decides it.
  Each new item can add at most one entry, so the model knows that overflow is impossible until its upper bound reaches eight.
* Once overflow is possible, a probe of a key that is not stored may return one.
  Such a bit is held back and must be explained by an overflow flag in the next status packet; if that packet shows no overflow, the bit fails.
* A status packet settles the bounds: its overflow flag, stash count and item count become the model's state.

Checks at the ports
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 63 15

   * - Plusargs
     - What the run shows
     - Findings
   * - ``+test=workload +seed=1``
     - 4,096 random keys are built, then 20,480 probes (half of them inserted keys) run in 256-key batches with ``bitmap_ready`` high.
       The run prints ``FIGURE probe_rate_pct``, the keys accepted per edge over a 4,000-edge window that starts 200 edges after the first probe, divided by the ``LANES`` of the status packet, and fails under 80.
       Its activity is the power workload.
     - M7
   * - ``+test=fill +seed=2``
     - 29,492 random keys (90% of 32,768 slots) go into an empty filter in 512-key batches that end with a sync.
       The run prints ``FIGURE insert_rate_pct``, the keys per 100 edges from the first key offered to the status packet.
       Its bound of 50 is the sign-off goal ``bench_insert_rate_pct``, so the run itself fails only on a wrong result and the figure stays in the report.
       Then 2,048 inserted keys (all ones) and 2,048 fresh keys are probed.
     - R3
   * - ``+test=latency +seed=3``
     - Conflict-free probes (no bank used twice within eleven keys, chosen with the model's hash) run at full rate, then in batches of 1 to 150 keys with pauses of up to 30 edges in mid-word, then with a pause past the deadline after every beat, and last as 520 single keys, each alone in its word, so that every reorder entry is the oldest bit of a word several times.
       The run ends with a reset while 14 short batches wait behind a stalled ``bitmap_ready``, followed by twelve 8-key batches, each alone in flight.
       The 235 keys sent ahead of that backlog were chosen from the present packer's batch-end records, so that the ends recorded before the reset fall inside those batches.
       Any key over 13 edges fails, and the largest is printed as ``FIGURE conflict_free_latency_cycles``.
       Two phases then check the bound after a backlog, on keys that meet no bank conflict (any 16 in a row use 16 different east and 16 different north banks) offered at full rate in beats of four.
       In the first, ``bitmap_ready`` is held low for 150 edges and raised for good while 3,300 more keys are offered, and every key accepted from the fourth edge after the rise is held to 13 edges.
       In the second, 1,500 random keys (with bank conflicts) come first, and every key accepted 18 + 12 x ``LANES`` edges or more after the last of them, and after the last key with a bank conflict, is held to 13 edges.
       Each phase prints a histogram of the latencies in its window.
       The run then checks the bound after a bitmap stall for small batches and every beat shape (``stall_batches``, ``stall_sweep`` and ``stall_status``, see `Latency after a backlog`_).
       In every run, a word that does not end its batch and still has room for ``LANES`` more bits fails if it leaves before its oldest key has waited 13 edges.
     - R4, M8
   * - ``+test=reconfig +seed=4``
     - A build under one coefficient set, a partial load (probes all ones, keys and pairs dropped as errors), the rest of the load and a commit (earlier keys absent), a second build, merge pairs that name either bucket or a zero fingerprint, a clear, kick limits of 200, 255, 129, 7, 0 and 128, forced pass-all with a merge from a filter that overflowed, and a clear and a commit while unconfigured.
     - R1, M6
   * - ``+test=reset +seed=5``
     - Ten resets of 1 to 6 edges (two of exactly one edge) in mid-traffic: probes under backpressure with a build waiting, eviction walks with probes waiting and a status packet stalled, the clear sweep, full-rate probes, and full-rate builds with probes waiting.
       Three of them are timed so that edge R carries a bitmap word, a probe beat and a build beat, and the run fails unless it met all three.
       After each, a probe batch and a build beat are offered from the release on and must be taken at the first edge with ready high.
       The build beat is either two keys (two errors) or a key-row write that the next load keeps, so that a lost beat shows in later probes.
       Before each reset the kick limit and forced pass-all are changed, and the reset state is then read back before the filter is loaded and used.
     - R2, M2
   * - ``+test=overflow +seed=6``
     - With a zero alternate matrix, 17 items of one bucket pair go in one at a time: eight fill the slots, each further one adds exactly one stash entry, and the seventeenth sets overflow.
       Probes of the same fingerprints in other buckets must return zero.
       Then duplicates of stored and stashed items, a clear, and twelve items of one pair with kick limit 0 (four stash entries).
       Four pairs of ten items go in one batch with kick limit 128 (eight walks for four contexts, with keys waiting behind them, and exactly eight stash entries), followed by a ninth stash item that sets overflow.
       After a clear, 32 pairs are filled to exactly eight items each in one batch (no stash entry), and one more item for eight of them fills the stash without overflow.
       Both of these contended batches also hold keys with the same raw fingerprints in bucket pairs of their own, which must not be taken for duplicates, and duplicates a few beats behind their originals.
       Sixteen pairs of twelve items in one batch then overflow, and last the filter is filled to 96% of the slots with kick limit 16 in 4,096-key steps, each followed by a status packet and probes.
     - M4, R5, S1
   * - ``+test=edges +seed=7``
     - Empty batches alone, back to back and of several empty beats, batches of 60 to 68 keys, batches whose later beats carry other tags (the first beat's tag must be used), every probe keep pattern, pauses in mid-word with and without backpressure, a three-key build, every ``build_keep`` pattern of keys and merge pairs, and commands with any ``build_keep``.
     - R4, M5, S4
   * - ``+test=switch +seed=8``
     - ``bitmap_ready`` low for 3,000 edges, batches of up to three keys that pile up behind short stalls of ``bitmap_ready``, long random stalls, probe batches back to back while a build batch waits (the later batches probe the build's keys), build batches back to back while a probe batch waits (which must not see the second build), one stream alone in one batch and in one-beat batches (which must be taken at the same pace, within 25%, since that side keeps the filter), and both streams at random with mode changes, with ties.
       Two directed cases check the order between the streams.
       In the first, a one-beat probe batch and a build batch are taken at one edge with the arbiter free, and a second probe batch follows at once; the build batch is a sync, forced pass-all, a beat of new keys, two beats of new keys, new keys with a sync, or a clear, and the second probe batch must see it.
       In the second, a build batch ends while a one-beat probe batch waits, and the next build batch is first offered at each edge up to one past the edge that takes the probe batch; in the trial that offers it exactly one edge before, ``probe_ready`` must fall with the probe batch, and the build batch must go ahead of the probe batch that follows.
       The run fails unless that trial happened.
       A third case checks the release of the filter: a probe batch holds the filter alone and drains, and a one-beat sync batch is first offered at each edge from five before to one after the edge at which ``build_ready`` rises on a late offer, alone and with a second probe batch offered right behind the first.
       Every trial must take the build beat at the first edge with ``build_ready`` high, within two edges of its offer once the filter is released, never inside a probe batch, and with its status packet behind the second batch's words; the run fails unless one trial offered the build beat at the release edge.
     - S3
   * - ``+test=conflicts +seed=9``
     - Keys and pairs while unconfigured, the reserved kind, unknown opcodes, rows out of range (configuration kept), zero-fingerprint pairs, duplicates in one beat and in flight, keys that give the same item (same hash, swapped buckets, raw fingerprints zero and one), two to four probe keys of one beat on one bank, and three inserts on one bucket back to back.
       The run then checks the bound after a burst of bank conflicts for small batches and every beat shape (``burst_batches``, ``burst_sweep`` and ``beat_latency``, see `Latency after a backlog`_).
     - R1
   * - ``+test=random +seed=10`` and ``+test=random_latency +seed=31``
     - Everything legal at random: both streams, ties between them, merges, commands, reloads, resets and bitmap backpressure.
       The second run then checks the latency bound in mixed traffic (``mixed_latency``, see `Latency after a backlog`_).
     -

To run the bench outside signoff, build it with Verilator from the project's root and run each entry:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module alaotra_cf_tb -Mdir build/tb/obj \
       -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
       $(RTL files of design.json) tb/fakeram_256x64.v tb/cf_tb_pkg.sv tb/alaotra_cf_tb.sv
   build/tb/obj/Valaotra_cf_tb +test=reset +seed=5 +period_ns=0.714

To reduce a failure to its transfers, add ``+trace=FROM +trace_to=TO``: the run then prints the ports at every edge in that range.

Results
~~~~~~~

Against the RTL of release 1.6 (commit 226cb38, ``LANES`` = 3), with Verilator 5.046 as sign-off runs it, all twelve runs pass in the clean ``make signoff`` (``runs/release_1.6.rst``, 11.8 s of simulation in all).

=======================================  ==================  =========================================================
Figure                                   Value               Run
=======================================  ==================  =========================================================
``probe_rate_pct``                       83.6 (goal 80)      ``+test=workload +seed=1``
``insert_rate_pct``                      57.9 (goal 50)      ``+test=fill +seed=2``
``conflict_free_latency_cycles``         13 (bound 13)       ``+test=latency +seed=3``
=======================================  ==================  =========================================================

Coverage over all runs is 99.5% of lines (1,501 of 1,509) and 98.6% of branches (556 of 564).
Of the 30 mutants drawn over all modules, 28 are caught and 3 more were replaced as proved equivalent; of the 20 in control logic, 18 are caught.
The survivors change no output that a run can reach:

=======  ====================================================  ==================================================================
Mutant   Change                                                Why no run catches it
=======  ====================================================  ==================================================================
6        bank 9's access enable held at one                    adds idle reads of row 0 that the read chain never selects and that never write; sign-off's analysis of unused reads did not finish on this design
21       the insert engine admits into another free retry      uses another free entry, never a busy one, so only timing changes (insert rate 55.6 instead of 57.9, above the goal)
         entry
105      bit 19 of the item count held at zero                 needs over 524,288 stored items, while the filter overflows at 32,776
107      a free retry entry's fields overwritten               the fields are loaded again when the entry is next admitted, and nothing reads them while it is free
=======  ====================================================  ==================================================================

Latency after a backlog
~~~~~~~~~~~~~~~~~~~~~~~

These phases hold the probe latency bound (``interface.rst``, Rates and latency) to every batch size and beat shape after ``bitmap_ready`` has stalled or bank conflicts have built a backlog.
A key accepted at edge e must leave at most 13 edges later when ``bitmap_ready`` is high from edge e - 4 until its word is transferred, and when neither the key, nor a key ahead of it in its beat, nor any key accepted in the W edges before edge e meets a bank conflict.
Two probe keys meet a bank conflict when they are accepted at most three edges apart and have a bucket in one bank (bucket index bits [12:8]).
W is 18 + 12 x ``LANES`` (``LATENCY_AFTER_CONFLICT_BASE`` and ``LATENCY_AFTER_CONFLICT_PER_LANE`` in ``tb/cf_tb_pkg.sv``).

The bench records the banks of every probe key as it is accepted and judges a key of a window when ``bitmap_ready`` has been high since edge e - 4 and no key accepted after edge e - W, up to edge e itself, meets a bank conflict.
That reading differs from the interface's at both ends of the span.
It leaves out every key of a beat in which any key meets a bank conflict, also the keys ahead of the conflicting ones, and it judges a key whose last conflict came exactly W edges before it, which the interface does not bound.
It looks up each of the W edges before a key, because Verilator's ``prev()`` on an associative array finds nothing for an index that is not stored.
Until that was changed, the conflict condition was never met under Verilator, which sign-off runs the bench in, although the windows of one batch size passed there either way.
A key in a window that the bench's reading does not cover fails the run as a bench fault, and so does a window with fewer keys than its floor (nine tenths of the keys planned).
The window of ``mixed_latency`` instead leaves such keys out and counts them, because its traffic puts keys outside the conditions on purpose.
A burst window starts W edges after the last random key, or after the last key with a bank conflict when that comes later, because the first conflict-free keys can share a bank with the last random ones.
Every window prints a histogram of its latencies and fails with its first late key.

The conflict-free keys come from a pool of 1,216 rotation keys, a quarter of which are stored, and every beat is offered at the first edge the source can.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Plusargs
     - Run
     - Windows
   * - ``+test=stall_batches``
     - ``latency``
     - One-key batches (``probe_keep`` 0001) and two-key batches (0011), one beat each, with ``bitmap_ready`` low for 150 edges after 40 keys. About 1,000 keys are judged from the fourth edge after the rise.
   * - ``+test=stall_sweep``
     - ``latency``
     - The same stall with batches of 1, 2, 3, 4, 5 and 8 keys, one size a window, in beats of keep 0111, 1111, 1010, 0001, 0011 and 0111 in that order. About 800 keys a window.
   * - ``+test=stall_status``
     - ``latency``
     - A sync is offered while a 240-key batch of one-key beats is open across the stall, so its status packet leaves among the judged words, and one-key batches follow. The run fails unless the packet leaves inside the window.
   * - ``+test=burst_batches``
     - ``conflicts``
     - 1,500 random keys in two-key batches, then conflict-free keys in the same batches. About 1,000 keys are judged.
   * - ``+test=burst_sweep``
     - ``conflicts``
     - 400 random keys, then conflict-free keys, in batches of 1, 2, 3, 4, 5 and 8 keys in beats of keep 1010, 0001, 0011, 0111, 1111 and 1010. About 800 keys a window.
   * - ``+test=beat_latency``
     - ``conflicts``
     - 1,500 random keys in three-key beats (0111), then conflict-free keys in the same beats, once in 240-key batches and once in one-beat batches. At two lanes every beat needs two lane cycles.
   * - ``+test=mixed_latency``
     - ``random_latency``
     - One window over 100 segments of mixed traffic, described below. The floors are 1,200 judged keys, 500 of them within 30 edges of the bound's start after a stall and 25 within 30 edges of it after a bank conflict.

A window holds batches of a single size, because with the six sizes in turn every window passed on release 1.5's RTL at three lanes, where runs of one-key batches failed.
The sweeps pair each size with two shapes, so that with the cases above every size and every shape is met, but not every pair.

``mixed_latency`` starts with a reset and a new set of coefficients, and it draws its traffic and ``bitmap_ready`` from generators of its own, seeded from the complement of ``+seed``.
It therefore gives the same window alone and after the random traffic, whose own draws depend on the simulator's order of argument evaluation.
The probe source is kept eight beats ahead, and the traffic runs without a break across 100 segments (10,800 to 13,400 edges for the phase alone at seeds 1 to 16).
Each segment offers batches of 0 to 8 keys, and 8% of the batches hold 9 to 100 keys.
Three batches in four use random ``probe_keep`` patterns, with empty beats and now and then an empty last beat, and the others use full beats.
Most segments run at full rate, and a quarter add random gaps between beats.
Half of the segments put syncs on the build stream between the probe batches, one or two to a build batch.
The keys come from the rotation pool, except that a quarter of the segments open with 10 to 60 edges of random keys, which meet bank conflicts.
In each segment ``bitmap_ready`` then stalls for 1 to 150 edges (62% of the segments), stalls for 1 to 4 edges, is random for 10 to 70 edges, or stays high.
In half of the segments with random keys the sink waits until the keys after the last bank conflict can be judged, so that the bound is also judged after a burst.
The window prints how many keys it judged and left out, and the histogram of the judged keys.

The bench may not set ``LANES``, so ``make bench-lanes LANES=N RUNS="+test=... +seed=...;..."`` runs it on a copy of the top with another default.
Those runs are outside sign-off.

Results
^^^^^^^

On the present RTL every window passes, with every judged key at 12 or 13 edges, in ``make bench`` at three lanes and in ``make bench-lanes`` at two and four lanes with the ``latency``, ``conflicts`` and ``workload`` runs, ``stall_batches`` and ``burst_batches`` at seeds 3 and 4, and ``beat_latency`` at seeds 3 to 6 (commit c699b9b).
Release 1.5's RTL (commit ``268c9fb``) fails them.
The simulator's runs (``make bench`` at three lanes, ``make bench-lanes`` at two and four) gave these windows, each with its histogram as edges:keys:

.. list-table::
   :header-rows: 1
   :widths: 10 32 58

   * - Lanes
     - Window
     - Result
   * - 3
     - ``stall_batches``, one-key and two-key
     - 14:1007 and 14:1014, every key at 14 edges
   * - 3
     - ``stall_sweep``, 1-key (0111) and 2-key (1111)
     - 14:807 and 14:814, the other four windows pass
   * - 3
     - ``burst_batches``
     - 15:1014
   * - 3
     - ``burst_sweep`` in the ``conflicts`` run, 5-key (1111)
     - 13:656 14:164, which passes when the phase runs alone
   * - 4
     - ``stall_batches`` (seeds 3 and 4)
     - 14:1007 and 14:1014
   * - 4
     - ``burst_batches`` (seeds 3 and 4)
     - 14:1014 and 15:1014
   * - 4
     - ``beat_latency``, one-beat batches
     - 15:1023
   * - 4
     - ``stall_sweep``, 1-key and 2-key
     - 14:807 and 14:814
   * - 2
     - ``beat_latency``, 240-key batches (seeds 4, 5 and 6)
     - 13:758 14:379, 13:760 14:380 and 13:758 14:379, one key in three late; seed 3 passes
   * - 2
     - ``beat_latency``, one-beat batches (seed 6)
     - 13:682 14:341

``stall_status`` and ``burst_sweep`` pass at all three lane counts when run alone (seed 3). At two lanes every phase passes at seed 3, and ``beat_latency`` fails at seeds 4, 5 and 6.
The window checks were each seen to fail on a bench changed in a scratch copy, not kept in the repository: a stall window opened at the edge that starts the stall (keys outside the conditions and keys at 154 to 162 edges), a burst window opened 18 edges after the last conflict instead of W (keys outside the conditions), and windows offered an eighth of their keys (under the floor).
The burst gap of 18 edges gave no late key on release 1.5's RTL, so the conflict judge and not the bound caught it.

Mixed traffic
^^^^^^^^^^^^^

The mixed window found a fault that the windows of one batch size had missed.
On the RTL of commits ``268c9fb`` and ``6e5d54e``, a few keys accepted 4 to 7 edges after ``bitmap_ready`` rises leave 14 to 16 edges after their beat, and the run fails.
The RTL of commit ``c699b9b`` passes.
The run ``+test=random_latency +seed=31`` gave the results below, with ``make bench`` and ``make bench-lanes`` on the present RTL and with the bench's simulator command on a scratch copy of the older RTL, whose ``LANES`` default was replaced as ``make bench-lanes`` does.
Each histogram is given as edges:keys.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - RTL
     - Lanes
     - Result
   * - ``c699b9b``
     - 2
     - Passes, 2,094 keys judged, 12:258 13:1836 (39,128 edges)
   * - ``c699b9b``
     - 3
     - Passes, 3,438 keys judged, 12:1490 13:1948 (36,130 edges)
   * - ``c699b9b``
     - 4
     - Passes, 3,865 keys judged, 12:1966 13:1899 (36,479 edges)
   * - ``6e5d54e``
     - 3
     - Fails, 4 of 3,185 keys late, all at 14 edges
   * - ``6e5d54e``
     - 4
     - Fails, 24 of 4,103 keys late, 14:17 15:5 16:2
   * - ``268c9fb`` (release 1.5)
     - 3
     - Fails, 6 of 3,391 keys late, 14:2 15:3 16:1
   * - ``268c9fb`` (release 1.5)
     - 4
     - Fails, 25 of 3,960 keys late, 14:15 15:2 16:8

At three lanes the first late key on ``6e5d54e`` is key 4 of batch tag 245, accepted at edge 24497 and transferred at edge 24511.
Built with Verilator 5.046 as shown above, the same run gives the same windows at three lanes on all three versions, and the twelve runs pass on the present RTL in 18.7 s (488,833 edges, against 17.8 s before this phase).
Some runs take a different number of edges under Verilator (31,164 for this one).

The phase alone (``+test=mixed_latency``, seeds 1 to 16) passes on the present RTL at two, three and four lanes, with 1,763 to 3,831 keys judged, every one at 12 or 13 edges.
It fails on ``6e5d54e`` at 9 of the 16 seeds at three lanes and at 15 at four lanes, and on ``268c9fb`` at 4 and 16.
Over seeds 1 to 40 at three lanes it fails at 21 seeds on ``6e5d54e`` and at 13 on ``268c9fb``, so it misses the fault at about half of the seeds or more.
Seed 31 was chosen for the host run as one at which both older versions fail at three and four lanes.

The mixed window was seen to fail on a bench changed in a scratch copy, at seed 31 on the present RTL at three lanes: without the condition on ``bitmap_ready`` (3,754 keys late), with that condition taken only up to the edge that accepts the key (3,677 keys late), with the bound started at the rise of ``bitmap_ready`` instead of four edges later (58 keys late, up to 34 edges), without the conflict judge (113 keys late, up to 18 edges), and with 12 segments instead of 100 (510 keys judged, under the floor).
With the conflict gap cut to 18 edges it still passes, so this window does not check the length of that gap.

Release 1.1
~~~~~~~~~~~

Release 1.1 restarts the error count at each sync (``interface.rst``, section Status packets).
It was built as an ECO whose patch, ``eco/error_count_since_sync.patch`` at commit ``9365c9b``, changed this testbench in a copy.
Since release 1.2 the patched testbench is the one in ``tb/``, held equal to the locked copy by sign-off's ``lock`` check, and the RTL, the model and its case file carry the change too.
The patch changes the reference model so that a sync takes the count into its packet and then sets it to zero, and the checks of ``+test=conflicts`` now expect the count of each interval (8, 12, 720, 4 and 0) instead of a running total.
It also adds a twelfth run, ``+test=errors +seed=12``, written from the interface page.
Every packet of that run is compared with the reference model and with a count that the test works out from its own stimulus:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What the run does
   * - Errors before and after a sync
     - Dropped keys and pairs, reserved beats, a bad opcode and a bad row while unconfigured, with the error of a batch without a sync carried past a probe batch to the next sync (7, 3 and 2 errors)
   * - An error next to the sync
     - 25 triples of an error beat, a sync and an error beat, over every pair of the four one-error kinds and the four-pair beat, each beat accepted at the first edge at which ``build_ready`` is high (2 to 4 edges apart); and intervals of 255, 256, 257, 511, 512, 513, 1,023 and 1,024 errors whose last error comes just before the sync, across the carry between the counter's halves
   * - Syncs back to back
     - Syncs within one batch and as one-beat batches (3, 0, 0, 1, 0, 0, 0, 5, 0), then six syncs behind a ``bitmap_ready`` stall of 300 edges
   * - Saturation, then a sync
     - 65,540 errors report 65,535, the next interval reports 2, and an immediate sync then reports 0
   * - Reset in mid-traffic
     - A reset of 1 to 4 edges at a build transfer, after 20 errors were reported and about 125 more counted, and a single-edge reset during probe traffic about 610 errors into an interval; after each, a probe beat and a four-error build beat with a sync are offered from the release on, both are accepted at the first edge with ready high, and the packet reports 4

The same run fails on the release 1.0 RTL, as it must: its first packet after a sync reports 10 errors where the interface gives 3.

The patch also brings the Python model (``model/cf_model.py``) and its case file ``tests/cases/model_identity.json`` to the new rule, and its self-test gains a section on the count per interval (``python3 model/cf_model.py --self-test``, 7,277 checks, 0 failures).

On the patched sources, with the ECO's sign-off configuration (``signoff run signoff/alaotra_cf_eco.toml --only lock,design,bench,gatesim,coverage,mutants``, at commit ``c72b7a1``), all twelve runs pass in 7.4 s of simulation, and so do the gate-level runs on the patched synthesis and on the ECO's final netlist.
Coverage is 99.5% of lines (1,455 of 1,463) and 98.5% of branches (537 of 545), with nothing uncovered in the decoder or the counters.
Mutants are caught as in release 1.0 (28 of 30 over all modules, 18 of 20 in control logic), and the survivors are the same four, 6, 21, 106 and 108.
No mutant of that draw falls on the new clear of the error count.

A bench built from RTL variants in a scratch folder, not kept in the repository, showed what the new run catches: the clear two edges late, a drain that does not wait for a pending error or for the counter's carry, no saturation, a counter without reset, and a sync that does not wait for the previous packet.
It does not catch the clear one edge late, which no sequence at the ports can show, because no error can reach the counter at that edge.
The run checks saturation at 65,540 errors, not at exactly 65,535, and neither of its resets falls on the edge of a status packet.
Some older tests still make several random draws in one argument list (such as two ``fresh_key`` calls for one beat), so which key goes into which slot may differ between simulators, although the number of draws does not.

Release 1.2
~~~~~~~~~~~

Release 1.2 keeps release 1.1's function, and its testbench is release 1.1's, locked: ``tb/`` must equal the locked
copy, which sign-off's ``lock`` check compares, so no test was changed or added in this release.
All 12 runs pass on release 1.2's RTL and on its synthesized and final netlists, and coverage and mutants are as given
in ``runs/release_1.2.rst``.
The four survivors (6, 21, 106 and 108) stay listed with the reasons in the table above, since a better test would
need a change to the locked bench.

The layout changes of this release are checked by the project's own scripts: the scan shift simulation shifts a
pattern through all 16 chains of the final netlist, ``scripts/scan_chain_report.py`` fails on a chain that takes a
clock leaf in more than one run (``make check-scan-order-case``), and ``make check-pin-order`` holds the pins to release
1.1's committed report and fails on a moved pin (``make check-pin-order-case``).

Release 1.3
~~~~~~~~~~~

Release 1.3 keeps the RTL and the locked testbench of release 1.2, so no test was changed or added, and the four
survivors stay listed.
The spare flops sit in the scan chains, and the scan shift simulation shifts its pattern through them with the other
flops; they take no part in the functional runs, since their D inputs are tied low and no logic reads them.
The equivalence check of the final netlist passes with the spares in.

The new layout checks each have a failing case:

==========================================  ========================================================================
Check                                       Failing case
==========================================  ========================================================================
``make check-spares``: spare share and      ``make check-spare-case``: the placed layout without the cluster that
flop reach                                  alone reaches 402 flops, 47.1 um from the nearest other cluster
``make check-clock``: SRAM latency window   ``make check-clock-window-case``: the final layout at FF against a window
                                            of 0 to 60 ps
``make check-hold-agreement``: the flow's   ``make check-hold-agreement-case``: the flow's slacks moved by 1 ps, as
hold against sign-off's                     the router's own extraction moved them
==========================================  ========================================================================

Release 1.4
~~~~~~~~~~~

Release 1.4 added the duplicates bit of the status packet (``interface.rst``, Status packets) as a metal-only ECO on
release 1.3, with its bench and model change in ``eco/duplicates_flag.patch``; since release 1.5 both are in ``tb/``
and the RTL.
The reference model follows the rule: it sets the flag when it drops an item as a duplicate, clears it
at a sync and at a reset, leaves it through a sweep, and compares bit [3] of every packet, which the old check held at
zero.
It leaves the bit unchecked in a packet whose overflow bit is set, or whose interval has a sweep after inserts while
an overflow was possible; it knows that no overflow was possible when at most eight items were inserted since the last
sweep or an earlier packet ruled it out.
The ``overflow`` run and the two ``random`` runs leave 5, 5 and 2 packets open so; every other packet is checked.

The sign-off limits allow twelve bench runs, so the duplicates test runs inside the twelfth, ``+test=errors``, after
the error-count test, and can also run alone as ``+test=duplicates``.
Its checks are written from the interface page, and each prints the bit and the error count it expects:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Stimulus and expected packets
   * - Unconfigured drops
     - Equal keys, four equal merge pairs, a reserved beat and zero-fingerprint pairs while unconfigured: bit 0 with 7, 4 and 0 errors
   * - Before and after a sync
     - Duplicates ahead of a sync, after it, and of a key still on its way in across the sync, and intervals with none, also as one-beat batches around a probe batch (8 packets)
   * - Within one beat
     - The same key twice in one key beat, and a merge pair naming another pair's item by its other bucket in one merge beat
   * - Next to a sync
     - Every pair of eight beat kinds around a sync (key beat, sync, key beat), 64 triples: new keys, four kinds of duplicate, a reserved beat, zero-fingerprint pairs and an unknown opcode, each beat at the first edge with ``build_ready`` high
   * - Syncs back to back
     - Bits 1, 0, 1, 0, 0, 1, 0, again behind a 300-edge stall of ``bitmap_ready``
   * - Errors that are no duplicates
     - On a configured filter, a reserved beat of stored keys, equal zero-fingerprint pairs, an unknown opcode and a row out of range: bit 0 with 7 errors; a row write that unconfigures the filter makes stored keys errors (bit 0), and after the commit the same keys are new, then duplicates
   * - Clear between syncs
     - A duplicate before a clear still shows; keys after a clear equal to ones before it give 0; a duplicate after it gives 1; a clear alone gives 0; a duplicate before a commit gives 1
   * - Stashed items
     - Ten items on one empty bucket pair with a kick limit of 3 and a zero alternate matrix, two of them in the stash (checked), each inserted again in its own interval as key 0, key 1 or a merge pair: bit 1 in all ten packets, the stash still at 2
   * - Resets
     - Resets of 1 to 4 edges at a build transfer among duplicates, and a single-edge reset at the edge that transfers a packet showing a duplicate; after each, a probe batch and a build beat of two equal keys with a sync are offered from the release on, both accepted at the first edge with ready high, and the first packet shows bit 0 with 2 errors

On the release 1.3 RTL the run fails, as it must: its first packet after a duplicate reports bit [3] = 0 where the
interface gives 1 (``status packet tag 238 (0300000500008001): duplicates 0, expected 1``), and the ``fill``,
``overflow`` and ``conflicts`` runs fail there too.
The checks that expect 0 were each seen to fail on RTL variants in a scratch folder, not kept in the repository: a flag
without reset, a flag that a sweep also clears, error drops that set it, a flag set on every stored item, the bit stuck
at 1, the registered decision stuck, the sync's clear inverted or stuck, the drop inverted and the drop two edges late.
Two variants pass every run, and no sequence at the ports can tell them from the design: the set taking priority over
the sync's clear (a drop cannot pulse at the sync's edge) and the registered decision without its reset (it is loaded
at every edge of the reset).
The patched Python model (``model/cf_model.py``) follows the rule, and its self-test gains a section on it (7,285
checks, 0 failures, ``python3 model/cf_model.py --self-test``).

On the patched sources, the ECO's sign-off configuration passes all 12 runs (9.2 s of simulation), the gate-level runs
on the patched synthesis and on the ECO's final netlist, coverage of 99.5% of lines (1,465 of 1,473) and 98.5% of
branches (542 of 550), and mutants as before (28 of 30 over all modules, 18 of 20 in control logic), with the same four
survivors (``runs/release_1.4.rst``).
No mutant of that draw, nor of a second draw with another seed (26 of 30, 16 of 20, survivors in older logic only), fell
on the new logic, so no survivor there asked for a better test.
The scan shift simulation and the four-state reset check pass on the ECO's final netlist, with the three used spare
flops in their chains.

What the bench does not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``LANES`` other than the default in sign-off, since the bench may not override parameters. ``make bench-lanes`` runs it at two and four lanes outside sign-off.
* The latency of a key whose beat meets a bank conflict only in keys behind it. The interface bounds such a key, but the bench's windows leave it out (`Latency after a backlog`_). A judge that reads the interface's conditions key by key, applied in a scratch copy of the bench, found 923 such keys in 120 runs at two, three and four lanes, all within 13 edges (``runs/interface_beat_keys.rst``).
* In release 1.0, saturation of the error count at 65,535, which takes about 131,000 edges of reserved beats (release 1.1's ``+test=errors`` reaches it in about 65,500 edges with beats of four dropped pairs), and of the item count, which no run can reach.
* Which slot an item takes, which item is lost at overflow, and the item count after overflow, none of which the interface defines.
* The bitmap stream while ``bitmap_valid`` is low, and ``scan_out`` in functional mode, which the interface leaves undefined.
* The scan ports, which the scan shift simulation covers.
