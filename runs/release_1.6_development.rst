Release 1.6: development runs
=============================

Release 1.6 mends the probe latency after a stall of ``bitmap_ready`` or a burst of bank conflicts for batches shorter
than ``LANES`` keys and for beats with fewer keys, which release 1.5's interface had left out of the bound.
The change is in the probe ingress and the packer, so release 1.6 is a new layout from synthesis.
The directed runs below were made on copies of the testbench and the RTL with the top's ``LANES`` default changed, one
run a case (a 150-edge stall or 1,500 random keys, then conflict-free keys), with each key judged from the fourth edge
after ``bitmap_ready`` rose or 18 + 12 x ``LANES`` edges after the last random key.

Cause
-----

Release 1.5 took a beat only while the reorder buffer's entries in use, with the keys handed on since, numbered at
most 10 x ``LANES``.
That count matches the schedule only when ``LANES`` keys arrive every cycle.
At a lower rate a lag of one or two cycles stays inside the limit, and two parts of the path cannot run faster than
such an input, so the lag never drained:

- The bitmap port sends one word a cycle, and a batch shorter than ``LANES`` keys is a word of its own, so one such
  batch a cycle keeps the port busy in every cycle.
- The ingress fills the open lanes in lane order, so below the peak rate lane 0 takes a key every cycle, and its arm
  queues, which send one request a cycle, keep any extra key.

On release 1.5's RTL (commit 268c9fb), 150 cases at two, three and four lanes (batches of 1, 2, 3, 5 and 8 keys in beats
of keep 0001, 0011, 0111, 1111 and 1010) gave 30 failures, every one at three or four lanes:

::

   3 s_stall b1 k1 | 14:2094|    one-key batches after the stall, every key at 14 edges
   3 s_burst b2 k3 | 15:2294|    two-key batches after the burst, every key at 15 edges
   4 s_burst b3 k7 | 14:2205|    three-key batches of three-key beats at four lanes

The project's new phases failed the same way (``doc/verification.rst``), and at two lanes three-key beats after a burst
left one key in three at 14 edges at three of four seeds.

First fix
---------

Commit 6e5d54e added two counts to the ingress.
It counts the words still to leave the bitmap port (one for each beat accepted with ``probe_last`` and for each status
packet queued, less each word that leaves with ``bitmap_last``) and takes a beat only while at most 13 are ahead of it.
The limit was found on the one-key batches after a stall: 11 and 12 held the bound but took 2,460 and 2,270 edges for
2,094 keys, 13 kept one key an edge with every key at 12 edges, and 14 and 15 gave 13 and 14 edges.
It also passes over a lane that holds more than four keys, one key a cycle's worth, so that keys go to the other lanes
while it catches up.
With that rule no queue held more than four entries, and four, five and six entries gave the same rate and latency, so
the queues were cut from six entries to four.
All 150 cases then passed with every key within 13 edges, and the rate on random keys rose at three and two lanes:

=========================  ====================  ====================
``+test=workload``         Release 1.5           Commit 6e5d54e
=========================  ====================  ====================
two lanes (copy)           87.3%                 90.8%
three lanes                82.1%                 83.6%
four lanes (copy)          84.1%                 82.0%
=========================  ====================  ====================

Review and second fix
---------------------

A review of the first fix (``doc/design_review.rst``, Release 1.6) found that the words count leaves out the words
that leave before their batch ends (G1).
After a stall such words are not held to their deadline, so a backlog of batches longer than ``LANES`` keys leaves more
words than it counts, and with short batches of random shapes a key taken 8 edges after ``bitmap_ready`` rose left 16
edges after it at four lanes:

::

   GENMISS key 0 of batch tag 101 (5 keys) accepted at edge 13724 left at edge 13740 (16 edges)

It also found that a lane can reach five keys (G3) and that the words count's derivation had no edge to spare below four
lanes (G2).
Commit e4bb62e keeps the port closed after a stall until the packer sees no word waiting behind the output register,
no word stalled and no overdue reorder-buffer entry, makes the arm queues five deep and asserts that no lane holds more.
The review's mixed random runs then had no key within the bound's conditions over 13 edges at seeds 10 to 16 and 20 to
29, at two, three and four lanes (three of seven seeds at three lanes and six of seven at four had misses before), the
150 cases all passed again, and the rates were unchanged.
The queue's pointer check compared with the ring size in the pointer's own width, which is zero for a ring of four, so
it fired on every cycle until commit c699b9b compared them as integers.

Layout runs
-----------

Both RTL versions were laid out with ``make layout`` at four threads in the working checkout, from synthesis, and
judged with ``signoff run signoff/alaotra_cf.toml -j 4 --only slack,electrical,clocks``, each with its own ``--out``
folder, and with ``make check-clock targets``.
Neither needed a change to the constraints or the flow.

=====================================  ====================  ====================
Item                                   Commit 6e5d54e        Commit c699b9b
=====================================  ====================  ====================
Synthesized cells                      85,250                86,899
Flow, route stage: setup, hold         +36.4 ps, -6.0 ps     +31.0 ps, -6.3 ps
Flow, final stage: setup, hold         +7.1 ps, +1.2 ps      +4.3 ps, +1.1 ps
Router violations                      0                     0
Sign-off setup at SS, hold at FF       +7.0 ps, +0.7 ps      +4.4 ps, +0.7 ps
Shift setup at SS                      +3.31 ns              +3.31 ns
Skew, insertion at SS (clock report)   51.6 ps, 337.9 ps     45.4 ps, 337.8 ps
Cell area without the spares           16,534 um2            16,703 um2
Hold cells (share)                     2,648 (1.28%)         2,796 (1.37%)
=====================================  ====================  ====================

The worst setup path of the second layout runs inside the insert engine (``u_engine.context_data[39]`` to
``u_engine.victim_loc[0]``), away from the changed logic.
The cell counts in the table are the synthesis step's own (``build/synth/cells_by_unit.txt``); sign-off's size check
counts 86,867 cells in the second netlist, against 87,412 in release 1.5's.
The ingress went from 3,242 to 3,408 cells with the backlog rule.
The clean sign-off of the release is in ``runs/release_1.6.rst``.
