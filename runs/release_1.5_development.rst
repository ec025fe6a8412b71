Release 1.5: development runs
=============================

Release 1.5 mends the free stream arbiter and the probe latency after a backlog in the RTL, derates the SRAM's setup
and hold checks, and times ``scan_en`` in the shift mode.
Each of these changes the RTL or the constraints of the laid-out block, so release 1.5 is a new layout from synthesis,
with release 1.4's duplicates bit in the RTL (``eco/duplicates_flag.patch`` applied to ``rtl/`` and ``tb/``).
Every run below is ``make layout`` at four threads, in the working checkout or in a second one, from synthesis or from
the stage that changed, with the flow's own figures after the final stage.
The sign-off figures come from ``signoff run signoff/alaotra_cf.toml -j 4 --only slack,electrical`` on the same
layout, each with its own ``--out`` folder.

Stream arbiter
--------------

The free state's ready permission let a side take its last beat and keep ``probe_ready`` (or ``build_ready``) high
while the other side had a beat accepted at the same edge or was waiting, and a side that had just been given the
filter fell back to the free state before it took the beat it offered.
The testbench's new order cases failed on release 1.4's RTL:

::

   probe_ready high after edge 800, which accepted the last beat of the probe batch that tied with a build batch at edge 800
   probe word tag 102 ahead of an earlier build batch or its status packet
   P2 taken at edge 2068 ahead of B2 at edge 2081, which waited from edge 2066 when P1 was taken at edge 2067

``random_11`` also failed on a tie once ties were allowed in the random runs.
The free state now applies the owner states' rule to both sides, and a side that has just been given the filter keeps
it until it takes the beat it offered (commit d537980).
All order cases and the twelve runs pass at three lanes, and the order cases also with the top's ``LANES`` set to 4 in
a copy.

Probe latency after a backlog
-----------------------------

The ingress handed keys on whenever the reorder buffer had room, and the packer retires at most ``LANES`` entries a
cycle, which is also the most that the ingress hands on, so a backlog never shrank while the source kept full rate.
On release 1.4's RTL the latency run's new phases failed:

::

   latency after a bitmap stall: 3432 of 3432 keys over 13 edges, the first: ... (42 edges)
   latency after a burst of bank conflicts: 2298 of 3048 keys over 13 edges, the first: ... (14 edges)

The reorder buffer's limit now acts at ``probe_ready`` alone, from a count of entries in use that the pipeline's cycle
counts give (``doc/specification.rst``, Probe path; commit 187cf60).
The same phases then give, at three lanes:

::

   latency after a bitmap stall: 3444 keys in the window, edges:keys 12:847 13:2597
   latency after a burst of bank conflicts: 3052 keys in the window, edges:keys 12:751 13:2301

and the same bound at four lanes and at three further seeds each.
The price is the sustained rate on random keys: the workload run gives 82.1% of peak at three lanes (91.3% before),
and 84.1% at four lanes in a copy (87.8% before).

SRAM check derate and scan_en
-----------------------------

Trial 1 is release 1.4's RTL (commit 5f29af1) with the new constraints and release 1.4's flow.
The flow's final setup slack was -10.8 ps, and sign-off's timing showed four faults:

::

   fail setup/func/SS: -0.00981 ns (at least 0), probe_keep[1] to u_ingress.lane_pick[69]$_DFF_P_/D; 232 of 50489 endpoints miss
   fail hold/shift/FF: -0.026094 ns (at least 0), scan_en to spare_c06_flop_5/SE; 12 of 74800 endpoints miss
   fail slew/func/SS: 2 pins over; worst u_engine.u_key_hash.g_row[20].row_coeff[60]$_DFF_P_/D 0.32 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The bank inputs met hold with the 55 ps check: the flow's repair put 1,933 hold cells there (1,532 in release 1.3).
The spare flops took ``scan_en`` from the port's own net, ahead of its port buffer, and the flow cut every path from
``scan_en``, so nothing repaired their hold.
Trial 2 takes the spares' ``scan_en`` behind the port buffer, times hold from ``scan_en`` in the flow, and repairs slew
to 300 ps (flow-only constraints).
Its setup was still -11.5 ps at the same path: nine gates behind the port buffer, which repair could only size and
buffer, since it swapped no pins and rebuilt no cones.
Trial 3 lets setup repair do both, and the flow's final setup became +5.0 ps for 112 um2 more cells; the final
netlist still proved equal to the RTL in 21 s.
Sign-off's timing of trial 3 passed every check but one:

::

   fail setup/shift/SS: -0.076172 ns (at least 0), scan_en to u_engine.entry_data[847]$_DFFE_PP_/SE; 52 of 74800 endpoints miss

The path ran through 40 ``BUFx2`` cells.
The recovery stage had swapped and shrunk the buffers of ``scan_en``'s tree, whose setup the flow did not time, and
the mend after it buffered the slow branches again: the tree was 11 buffers deep after the clock tree stage and 33
after recovery.
The flow now gives ``scan_en``'s paths two functional cycles for setup (about 1 ns for the tree behind its input
budget), and the recovery stage holds the tree's buffers as it holds the clock tree's.
Trial 4 showed the two-cycle constraint alone leaves the tree 33 deep after recovery, so both are kept.

Release layout
--------------

Run 1 is the release RTL (commit 6d8820e, the flow of c5eb31c): 14 minutes from synthesis.
The tree of ``scan_en`` is 12 buffers deep at most, and sign-off's timing and electrical checks pass:

::

   PASS  electrical   13 of 13 items passed, 672 s
   PASS  slack        36 of 36 items passed, 676 s
   figures: period_ns=0.714 setup_slack_ns=0.005879 hold_slack_ns=0.000516

The worst hold end is a bank input at FF, with 55 ps of derated hold and 18 ps of uncertainty; ``scan_en`` has 3,345 ps
of setup slack at SS in the shift mode.

On run 1's layout, ``make handoff`` in the working tree and CI's clock step on a clean clone of its commit (94e33e9)
failed the clock report on the skew over flops and banks at SS:

::

   skew (estimate)      60.9 ps  target  60.0  MISSED  (earliest u_xbar.g_bank[19].u_slice.u_sram.u_ram/clk, latest u_xbar.g_bank[17].u_slice.data_in[37]$_DFF_P_/CLK)
   window 0.0 to 10.0 ps at SS  MISSED  (skew 60.9 ps at L = 0.0)

The clock tree stage sizes each bank's clock buffer for a lead of 14 ps over its command registers at FF.
Banks 18 and 19 got 13.7 ps there but 32.2 ps at SS, where the buffer's delay and the tree's scale apart, and the
banks are the earliest sinks, so their lead at SS adds to the flops' own 38.7 ps of skew.
The stage now takes, among the buffers that keep the lead at SS within 20 ps, the one nearest the target at FF (commit
be938b1), and the clean ``make signoff`` of 94e33e9, then in its sign-off part, was stopped.
Run 2 redid the layout from the clock tree stage: every bank leads by at most 20.1 ps at SS, the skew is 50.5 ps at
SS and 41.7 ps at FF, and the hold cells at the bank inputs went from 1,989 to 2,030 for the smaller leads at FF.

================================  ===========  ==========  ==========  =============  ==============  ==========
Run                               Setup (ps)   TNS (ps)    Hold (ps)   Cells (um2)    Hold cells      Sign-off
================================  ===========  ==========  ==========  =============  ==============  ==========
trial 1, new constraints          -10.8        -579.6      +1.0        16,684.6       2,649 (1.24%)   -9.8 / -26.1 ps, slew, port buffer
trial 2, scan_en and slew         -11.5        -672.5      +1.2        16,713.9       (1.32%)         not run
trial 3, cones rebuilt            +5.0         0           +1.2        16,826.0       (1.36%)         shift setup -76.2 ps
trial 4, two cycles for scan_en   +5.0         0           +1.2        --             --              not run
run 1, release RTL                +6.0         0           +1.1        16,804.2       2,935 (1.38%)   pass, +5.9 / +0.5 ps
run 2, bank lead at SS capped     +8.7         0           +1.1        16,842.2       3,004 (1.43%)   pass, +8.5 / +0.7 ps
================================  ===========  ==========  ==========  =============  ==============  ==========

Cell areas leave out the 1,887 spare cells.
Trial 4's figures equal trial 3's because only the untimed tree changed; its area was not read.
