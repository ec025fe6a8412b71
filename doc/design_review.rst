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
