Release 1.2: area and power recovery
====================================

Release 1.1 signed off with 8,855 hold cells (3.10% of the cell area), 6,434 of them on scan-input paths, and 23% of
its cells in LVT.
Release 1.2 re-implements the same function (the release 1.1 RTL, now in ``rtl/``) in the same outline and pins, with
the scan chains stitched on the built clock tree, hold repaired only where the final tree and chains miss, the hold
cells that the extracted timing does not need taken out, and threshold and size recovery on the routed database.
Every run below is a full-size run of the flow in a build folder of its own, on four threads.

Hold before repair, by class
----------------------------

The clock tree stage writes every hold miss before repair by class, with each class's worst path
(``build/layout/reports/3_cts_hold_before_repair.tsv`` and ``.rpt``).
On the scan2 to scan4 runs, whose clock tree stages are the same, and on the release layout, at the fast corner on
placement wires (the release flow times the input paths against a minimum input delay of -10 ps, section Sign-off on
the first recovered layout):

==============  ===================  ===================  ==============================================================
Class           scan2 to scan4       Release              Worst path of the release layout
==============  ===================  ===================  ==============================================================
Scan inputs     37 ends, -60.8 ps    28 ends, -67.7 ps    ``scan_in[4]`` to ``g_lane[2].u_lane.u_hash.g_row[16].row_coeff[21]`` (SI)
Bank inputs     293 ends, -11.3 ps   none                 --
Input ports     618 ends, -23.3 ps   655 ends, -34.7 ps   ``build_data[126]`` to ``u_decoder.port_data[126]``
Output ports    none                 none                 --
Other           1 end, -2.4 ps       none                 --
==============  ===================  ===================  ==============================================================

The causes and the fix at each cause:

- Scan inputs.
  In release 1.1 the chains were stitched by strips after global placement, before the tree existed, so a flop's
  scan input was often driven from a flop on another branch, and hold at the fast corner carried the skew between the
  branches, the derate on the clock path that they do not share and the 8 ps uncertainty.
  The fix is the order on the tree (``doc/layout.rst``, Scan chains): with it only 28 to 37 scan inputs miss, and the
  worst of them are the first flops of chains, fed from their ``scan_in`` ports, whose minimum input delay of 0
  counts from the mean clock arrival while the flop's own clock comes later.
  Those are input-port paths in effect and take a few delay cells each.
  The chains change leaf about 1,400 times and cross between the tree's two branches twice on the release layout
  (chains 2 and 12), and none of those crossings was among the misses, so no lock-up latch was placed.
- Bank inputs.
  The SRAM's view asks for 50 ps of hold at every input, and with the 8 ps uncertainty that is more than a command
  register's clock-to-output and wire at the fast corner.
  The bank clock lead (each bank clocked about 14 ps ahead of its command registers) is what keeps them met: on the
  scan2 run 293 bank inputs missed by up to 11.3 ps before repair, and on the release layout, whose smaller leaf
  buffers let the bank buffers lead by more, none did, and the 201 delay cells at the bank inputs come from the routing
  and recovery stages, on extracted wires.
  The hold cells at the bank inputs are therefore the cost of the SRAM's hold time, not of the lead.
  The lead is also what the read path needs: on the release layout the worst read path, from a bank's clock pin
  through its read data to an arm read register, has 13.0 ps of setup slack at SS, and the worst bank input 3.2 ps of
  hold at FF (``scripts/bank_paths.tcl``).
  A smaller lead would take the read path's slack one for one, so a lead under about 8 ps would leave it under the
  5 ps that release 1.2 aims at, and it would add hold cells at the bank inputs rather than save them.
  A larger lead was tried (run expB below): aimed at 24 ps, half of the banks reached 14 to 24 ps, and the bank-input
  hold cells fell from 2,096 to 1,882 in that run, but each picosecond of lead also widens the skew that counts the
  SRAM clock pins, and leaves less of the 60 ps for the SRAM's own latency.
  The lead of 14 ps is kept.
- Input ports.
  The port budgets count from the mean clock arrival, and the input registers of the streams sit on leaves up to
  25 ps later than the mean, so a minimum input delay of 0 misses hold by that much.
  The fix at the cause would clock those registers earlier, which the tree builder does not offer without a tree of
  our own; they keep their delay cells (134 cells, 0.08% of the cell area on the release layout).
- Other.
  One register-to-register end between two leaves missed by 2.4 ps on the scan2 run and none on the release layout;
  the 361 delay cells counted as other on the release layout were added after routing, on extracted wires.

Hold margin
-----------

The repairs in the clock tree and routing stages add no margin beyond the constraints' 8 ps: ``-hold_margin 0``, and
ends that meet hold are not padded.
Without the second setting the repair padded every end that met hold by less than a few picoseconds, which put 1,149
delay cells into the scan2 run at the clock tree stage alone.
The recovery stage keeps 3 ps (``recover_hold_margin``): sign-off read 252 ends up to 1.9 ps worse than the flow on the
first recovered layout (run scan4, sign-off hold at FF -1.9 ps), all of them ends that the flow had at 0 to 2 ps.

Runs
----

==========  ======================================================================  ==========  =========  ===========  ===========  ==========
Run         Change                                                                  Setup (ps)  Hold (ps)  Hold cells   Cell area    Power (mW)
==========  ======================================================================  ==========  =========  ===========  ===========  ==========
base        release 1.1's flow on the release 1.1 RTL                               +12.6       +6.8       8,715        17,172 um2   --
scan1       chains on the tree, hold margins 5 and 3 ps as before                   +10.1       +7.5       4,184        16,834 um2   --
scan2       hold margins 0                                                          +11.8       +9.9       4,025        16,847 um2   --
expB        scan2 with a bank clock lead aimed at 24 ps                             +10.4       +9.6       3,808        16,784 um2   --
scan4       no padding of ends that meet hold, recovery stage (first version)       +7.5        +0.2       1,004        16,609 um2   43.34
run5        setup into scan inputs at 714 ps in the flow, recovery margin 3 ps      +0.1        +2.9       1,476        16,629 um2   --
run5b       resizes and removals only where every net keeps 40 ps                   +3.7        +2.9       1,477        16,639 um2   --
expC        leaf clock buffers down to BUFx6f                                       +4.9        +3.0       1,157        16,496 um2   41.64
run6        the committed flow with BUFx6f leaves and the hardened recovery         +4.9        +3.1       --           16,496 um2   41.66
run7        hold from the inputs repaired against a minimum input delay of -10 ps   +4.7        +3.1       1,238        16,554 um2   --
==========  ======================================================================  ==========  =========  ===========  ===========  ==========

Setup and hold are the flow's own, on its extraction, at SS and FF; power is that of the standard cells in sign-off's
``power`` check at the workload at TT.

The recovery stage
------------------

The first version of the stage (scan4) took each change where the setup slack at the changed cell's own outputs
stayed at the margin, and removed a hold cell where the hold slack of its string of hold cells covered the delays
taken out.
Both checks read the timer's slack at inner pins after each change, and both were wrong in the same way: after 4,204
resizes the stage read the worst setup slack at +3.5 ps where every resized cell had passed at +10 ps, and the first
removal rule counted two hold cells on one path against the same slack, and took out hold cells that were the only
buffer of an input port.
On the scan1 layout that version ended at -14.7 ps of setup and -26.3 ps of hold after the new routes.
The stage now keeps each change only while the worst setup slack of the whole block holds, which the timer keeps
exact, and checks hold at the moved loads themselves.

The resizer's own power recovery was tried in its place (``repair_timing -recover_power``) on the same layout, three
times: with a margin of 10 ps it resized 8,397 cells and took the whole change back at a worst slack of 9.89 ps, with 10
ps and half of the spare slack it did the same at 9.95 ps, and with 8 ps it did the same at 7.99 ps.

Routing the changed nets again costs setup: on the run5b layout the worst slack fell from +6.0 ps after the resizes to
-11.3 ps after the new routes, on paths whose own cells were not touched, since the detailed router moves the wires
beside the nets that it routes again.
Without any resize (a test on the same layout) the slack stayed at +6.65 ps.
The stage therefore resizes and removes only where every net that will be routed again has 40 ps of setup slack
(``recover_route_allowance``), and mends what the new routes miss, aiming at the margin.

Sign-off on the first recovered layout
--------------------------------------

A whole sign-off run on the scan4 layout (``signoff run signoff/alaotra_cf.toml -j 4``, commit ``fa113e8`` with the
layout of the working tree) gave:

::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 25 pins over; worst u_engine._38670_/A1 0.3391 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.059983 ns (at least 0), g_lane[2].u_lane.result_hit[1]$_DFF_P_/QN to
                u_engine.entry_data[1007]$_DFFE_PP_/SI; 1 of 50255 endpoints miss
           fail hold/func/FF: -0.001923 ns (at least 0), u_engine.u_item_alt.g_row[5].row_coeff[4]$_DFF_P_/QN to
                u_engine.pair_fp[16]$_DFF_P_/SI; 252 of 50255 endpoints miss, by 0.1867 ns in all

Every other check passed, DRC and LVS among them, and ``record`` failed only because ``runs/signoff.csv`` still held
release 1.1's figures.
The fixes, each in the next run:

- Setup into a scan input is timed at 714 ps in sign-off's ``func`` mode, while the flow had cut it.
  The chain's jump from a lane to the insert engine ran through a functional net with a 250 ps slew.
  The flow now times it too (commit ``16ab27b``).
- The resizes had left 25 pins over the 320 ps slew limit, which the stage's own check missed because it looked for
  the resized cell's name among the pins over the limit, and these were its loads.
  The mend after routing now repairs slew, capacitance and fanout first.
- Hold: the margin of 3 ps in the recovery stage (section Hold margin).

A timing run on the run6 layout (``--only slack,electrical,clocks,power``) then passed setup (+8.2 ps at SS, against
+4.9 in the flow) and every electrical item, but 29 ends from input ports missed hold at FF by up to 6.1 ps, where the
flow had +3.1.
Sign-off counts the port budgets at FF from a register clocked at 168.4 ps, the flow's two-corner session from one at
174.9 ps, so the flow read the input paths 6.5 ps late.
The flow now repairs hold from the inputs against a minimum input delay of -10 ps (commit ``992e49b``), and reads that
end at -6.7 ps, against sign-off's -6.1.
On the run7 layout the same timing run passed every slack item and failed only one electrical item: the routing stage's
setup repair had taken out the buffer of ``probe_keep[0]``, so the port buffers are now kept from repair.
