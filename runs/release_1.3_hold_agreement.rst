Release 1.3: hold in the flow against sign-off
==============================================

Release 1.2's recovery stage keeps a hold margin of 3 ps, because sign-off read 252 scan-input ends of the first
recovered layout up to 1.9 ps worse than the flow (``release_1.2_recovery.rst``, section Hold margin).
This record finds the cause on the release 1.2 final layout, where both timings exist for the same database.

What was compared
-----------------

The flow's timing and sign-off's were compared end by end at FF, on the release 1.2 final layout
(``build/layout/5_final.odb`` of the release clone) and on sign-off's run of it
(``timing/func/FF/sta.tsv``), with the constraints of commit 2ff1c6e that both used.
``scripts/hold_agreement.tcl`` times a layout at FF as the stages do (``flow/load.tcl`` with both corners, the SDC
with scan_en left free, ``flow/flow_constraints.tcl``, ``flow/parasitics.tcl`` and the SPEF at each corner) and
writes the hold slack of every endpoint.
``scripts/hold_agreement.py`` lists the 100 worst sign-off hold ends with both slacks and fails when one differs by
more than 0.5 ps.

On this layout the 100 worst sign-off hold ends are all bank inputs (99 ``wd_in``, one ``addr_in``, 12 banks), from
+1.06 to +2.34 ps.
The worst scan input fed from a register is at +2.51 ps.
The flow as released reads every one of them better than sign-off:

::

   hold_agreement: largest difference +2.860 ps at u_xbar.g_bank[0].u_slice.u_sram.u_ram/wd_in[3]
   hold_agreement: mean absolute difference 1.724 ps, mean +1.724 ps (flow minus sign-off)
   hold_agreement: FAILED, 2.860 ps against a limit of 0.5 ps

Experiments
-----------

Each row is one timing session at FF in the router with one factor of the flow's setup changed to sign-off's.
Differences are flow minus sign-off on the 100 worst sign-off hold ends.

=====================================================================  ==========  ==========  ============================================
Change from the flow's setup                                           Max (ps)    Mean (ps)   Ends that moved
=====================================================================  ==========  ==========  ============================================
none: the flow's setup on the release 1.2 final layout                 +2.860      1.724       --
one corner with the FF views only                                      +2.860      1.724       port paths only (mean clock arrival)
sign-off's SEQ views, clock gate conditions removed                    +2.860      1.724       none
scan_en held at 0 by case analysis, no false path                      +2.860      1.724       2 ends, by 0.002 ps
the SDC's own minimum input delay, not -10 ps                          +2.860      1.724       795 input-fed ends, by 10 ps
the recovery stage's SPEF in place of the final one                    +2.806      1.655       all
the router's extraction without via resistance                         +3.384      2.255       all
the router's older extraction engine                                   +1.525      1.008       all
the router's extraction with a context depth of 1 layer                +2.050      1.092       all
the router's extraction with a coupling reach of 1 track               +2.196      1.243       all
sign-off's SPEF                                                        +0.772      0.584       all
sign-off's SPEF, corners, views, scan_en, input delays and reads       +0.772      0.584       as the row above on the 100
=====================================================================  ==========  ==========  ============================================

The derates, the clock reconvergence pessimism (-20.39 ps in the flow and -20.38 ps in sign-off on the worst path,
with the same SPEF) and the bank's typical-only view, which the flow reads for both corners, agree.
The flow's extraction uses the via resistances that sign-off sets (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on
V6 and V7, 6.3 on V8), because the platform's ``set_layer_rc -via`` stores them in the database.
The bank latency window of commit e961925 moves only the 2,368 bank-input ends, each by 10 ps, and no scan input.

Cause
-----

The flow extracts with the router's own extraction, sign-off with OpenROAD's, on the same rules file.
On the release 1.2 final layout the router's SPEF has 170.7 pF of wire capacitance against sign-off's 157.2 pF,
more of it to ground, and a net's capacitance is 17% higher on the median net and 42% or more on one net in ten.
Short paths are slower in the flow, so it reads hold too well.
On the worst end it clocks the launching register 2.3 ps earlier and the bank 3.5 ps earlier than sign-off, and reads
+3.24 ps where sign-off reads +1.06.
With sign-off's SPEF in the flow's own timing, every scan input fed from a register within 20 ps of zero
(1,231 ends) agrees with sign-off within 0.11 ps, where the flow's SPEF gives -1.61 to +3.17 ps.
None of the router's extraction settings comes near sign-off's.

The rest, up to 0.81 ps at bank inputs, lies in sign-off's timer.
It loads a driver with the whole far capacitance when the near capacitance is under a thousandth of it, and the
router keeps the pi model.
That is the case at 23 of the 32 buffers that drive a bank's clock pin (about 0.02 fF near, 92 ohm, 25 fF at the
pin).
On bank 14 the router's Ceff is 20.66 fF, and the two timings of the capture clock part only at that buffer, first
in the router and then in sign-off (load in fF, slew, delay and arrival in ns):

::

   25.15071    0.01801    0.01689    0.17306 ^ clkbuf_bank11901/Y (BUFx12f_ASAP7_75t_L)
   25.15071    0.01934    0.01761    0.17378 ^ clkbuf_bank11901/Y (BUFx12f_ASAP7_75t_L)

The banks under the threshold read +0.50 to +0.79 ps on average, the 9 above it within 0.12 ps.
Moving 0.02 fF of each bank clock net from the pin to the buffer in the SPEF moves the flow's hold by 0.01 ps at
most and sign-off's by up to 0.78 ps, and the two then agree within 0.063 ps on the 100 worst ends.
No setting of the flow reproduces that rule, so it stays as margin.

Fix
---

The routing, recovery and final stages extract with OpenROAD as sign-off does (``flow/extract.tcl``, run by
``extract_spef`` in ``flow/parasitics.tcl`` on the DEF that the stage writes), and read that SPEF at both corners.
On the release 1.2 final layout its SPEF equals sign-off's below the header, and an extraction takes 48 to 59 s.
The recovery stage's hold margin then drops from 3 to 1 ps, which covers the bank clock rule (0.81 ps) and the rest
(0.2 ps).

=========================================================  ==========  ==========  =====================================
Run                                                        Max (ps)    Mean (ps)   Result
=========================================================  ==========  ==========  =====================================
flow setup on the release 1.2 final layout                 +2.860      1.724       failed
flow setup with OpenROAD's extraction, same layout         +0.772      0.584       failed, the bank clock rule alone
the same, bank clock nets moved, against sign-off's timer  +0.063      0.016       passed
=========================================================  ==========  ==========  =====================================

With OpenROAD's extraction, setup at SS on the 100 worst sign-off setup ends also agrees better: -0.08 ps on
average (-1.1 to +1.6) against -1.84 ps (-4.6 to +6.6).

On the release 1.3 layout
-------------------------

The release flow extracts with OpenROAD, reads the constraints again after each extraction and keeps 1 ps of hold
margin in the recovery stage.
``make check-hold-agreement`` on its final layout, against sign-off's timing of the same layout, gives:

::

   hold_agreement: largest difference +0.763 ps at u_xbar.g_bank[10].u_slice.u_sram.u_ram/addr_in[2]
   hold_agreement: mean absolute difference 0.481 ps, mean +0.479 ps (flow minus sign-off)
   hold_agreement: FAILED, 0.763 ps against a limit of 0.5 ps

The 100 worst ends are 95 bank inputs of 22 banks and 5 other ends.
Every difference over 0.07 ps is at the inputs of 17 banks, where the flow reads up to 0.76 ps better than
sign-off, the bank clock rule above; at the other 5 banks and the 5 other ends the two agree within 0.07 ps.
The comparison therefore stays open in ``signoff/pending`` (row ``hold_agreement``, a ``tool:`` row), and sign-off's
own hold check, +0.4 ps at FF, is what the release is held to.
``make check-hold-agreement-case`` moves every flow slack by 1 ps, as the router's extraction did, and the comparison
then fails by 1.763 ps.

What was not checked
--------------------

Only the release 1.2 final layout was timed.
The first recovered layout, where the 252 scan-input ends were seen, was not timed again.
Each extraction adds about a minute.
No circuit simulation shows which timer is right at the bank clock buffers.
Shift mode, the typical corner and hold at SS were not compared.
With OpenROAD's extraction the input-fed ends read 0.7 to 1.4 ps below sign-off even without the -10 ps offset of
``flow/flow_constraints.tcl``, but the offset was kept, since its own cause was not looked at again.
