Interface: keys ahead in the beat and the latency bound
=======================================================

Release 1.6's interface bounded the probe latency of a key accepted at edge e when ``bitmap_ready`` was high from
edge e - 4 and when "Neither the key nor any key accepted in the 18 + 12 x ``LANES`` edges before edge e meets a bank
conflict".
The other keys of the beat accepted at edge e are not before edge e, so the sentence left out the keys ahead of a key
in its own beat.
Bits leave in batch order, so a key waits for the bits of the keys ahead of it.
With keys 0 and 2 of a four-key beat in one bank, key 3 can share no bank with any key within three edges and still
leave at edge e + 14, behind key 2's bit.
No block that keeps the order can hold key 3 to 13 edges while key 2 is late, and the requirements bound probes
without bank conflicts, which that beat has, so the sentence was wrong and not the block.

The bench did not show it because its windows leave out every key of an edge at which any key meets a bank conflict
(``outside_bound`` in ``tb/alaotra_cf_tb.sv``), so no key of such a beat was ever judged.

Fix
---

``doc/interface.rst``, Rates and latency, now reads "Neither the key, nor a key ahead of it in its beat, nor any key
accepted in the 18 + 12 x ``LANES`` edges before edge e ... meets a bank conflict" (commit 1ee1741).
The README and ``doc/verification.rst`` say the same, and ``doc/verification.rst`` states where the bench's own reading
differs.
The RTL, constraints and layout are release 1.6's, so no full sign-off run was made.
``make bench`` passed its twelve runs at 1ee1741, and CI (``bash .ci/run`` with an empty ``HOME``, in a clean clone of
aa2472b with an empty build folder) ended with ``16 passed, 0 failed`` in 1,463 s, its final DEF equal to release
1.6's (``6b64776e...``).

Runs
----

``interface_beat_keys.patch`` adds a judge to a scratch copy of the bench, written by ``git diff`` against
``tb/alaotra_cf_tb.sv`` at 1ee1741.
For every delivered key accepted at least 18 + 12 x ``LANES`` edges after the run's first probe key, it applies the
bench's ``bitmap_ready`` condition and records the key under three readings of the conflict condition:

* the release 1.6 sentence: no conflict on the key or in the W edges e - W to e - 1,
* the corrected sentence, which the interface now gives: also none on a key ahead of it in its beat,
* the bench's reading: no conflict on any key accepted from edge e - W + 1 to edge e.

It fails nothing and prints one ``LATENCY_READING`` line per reading at the end of the run.
The patched bench ran on the RTL of 1ee1741 (release 1.6's) with ``make bench-lanes LANES=2``, ``3`` and ``4``, each
with the twelve runs of ``design.json`` and with 28 more (``+test=random_latency`` at seeds 32 to 43, ``+test=conflicts``
and ``+test=random`` at seeds 20 to 27), 120 runs in all, on 2026-12-24.
Every run passed the bench's own checks.
The lines were summed over the 40 runs of each lane count with this script, reading the logs of ``build/bench_lanes2``,
``3`` and ``4`` (each ``make bench-lanes`` empties its folder, so the logs were moved aside between the two sets):

::

   import re, sys
   totals = {}
   for line in sys.stdin:
       m = re.search(r'lanes=(\d) reading="([^"]+)" covered=(\d+) max=(\d+) over13=(\d+)', line)
       t = totals.setdefault(m.group(1, 2), [0, 0, 0])
       t[0] += int(m.group(3)); t[1] = max(t[1], int(m.group(4))); t[2] += int(m.group(5))
   for (lanes, reading), (covered, longest, late) in sorted(totals.items()):
       print(lanes, reading, covered, longest, late)

=====  =========================  ============  ========  ============
Lanes  Reading                    Keys covered  Longest   Over 13
=====  =========================  ============  ========  ============
2      release 1.6 sentence       139,873       15        52
2      corrected sentence         139,234       13        0
2      bench's reading            139,193       13        0
3      release 1.6 sentence       149,172       15        7
3      corrected sentence         148,745       13        0
3      bench's reading            148,865       13        0
4      release 1.6 sentence       148,055       14        2
4      corrected sentence         147,728       13        0
4      bench's reading            147,925       13        0
=====  =========================  ============  ========  ============

The corrected sentence covers 425, 265 and 233 keys that the bench's reading leaves out, at two, three and four lanes,
and all of them left within 13 edges.
The bench's reading covers some keys that the interface does not (a conflict exactly W edges before), and those too
left within 13 edges.
A late key under the old sentence, from ``+test=random_latency +seed=35`` at three lanes, is the fourth key of its beat:

::

   LATENCY_READING lanes=3 reading="release 1.6 sentence" covered=2947 max=14 over13=2 first_over="key 7 of batch tag 144 accepted at edge 22719 (serial 7507, 3 in its beat): 14 edges"
   LATENCY_READING lanes=3 reading="corrected sentence" covered=2927 max=13 over13=0 first_over=""

Not checked
-----------

The judge is not part of the bench or of sign-off, and the bench's windows still use their own reading, so sign-off
does not judge a key whose beat meets a conflict only behind it.
The example beat above was reasoned from the order rule and not run as a directed case.
The runs are random and directed traffic, not a proof, and the judge itself was not seen to fail on a bad input
beyond the late keys that the old sentence gives.
