Release 1.3: spare cells and the bank latency window
====================================================

Release 1.3 lays out release 1.2's RTL again with spare cell clusters and with timing closed for a bank internal clock
latency of 0 to 10 ps.
Every run below is ``make final gds`` in the working checkout at four threads, from synthesis or from the stage that
changed, with the flow's own figures after the final stage.
The sign-off figures come from ``signoff run signoff/alaotra_cf.toml -j 4 --only ...`` on the same layout, each with
its own ``--out`` folder.

Spare cells
-----------

The first placement with spares (run r13a, 36 cells a cluster: 4 flops, 8 inverters, 8 buffers, 14 other gates and 2
tie cells) chose 37 clusters for a cover radius of 30 um, which gave about 154 um2, 0.93% of the standard-cell area,
under the 1.0% asked for.
Rather than shrink the radius, which sets the reach and not the stock, the mix was raised to 51 cells (6 flops, 12
inverters, 10 buffers, 20 other gates, 3 tie cells), in the shares of release 1.1's ECO (``doc/layout.rst``, Spare
cells).
The same 37 clusters then hold 213.1 um2, 1.28%, and the worst flop is 35.4 um from a cluster's centre:

::

   spare_report: spare area 213.09 um2 in 1887 cells and 37 clusters, standard cells without spares 16622.56 um2
   spare_report: ok      spare share 1.282% of the standard-cell area (limit 1.0% to 2.0%)
   spare_report: ok      flop distance 35.43 um to the nearest cluster at worst, 0 of 23831 flops beyond 40.0 um

With the cluster taken out that alone reaches the most flops (cluster 09, the only one within 40 um of 402 flops),
the check fails as it must (``make check-spare-case``):

::

   spare_report: MISSED  flop distance 47.06 um to the nearest cluster at worst, 402 of 23831 flops beyond 40.0 um

Equivalence of the final netlist with the RTL passed with the spares in (the checker drops the unread cells), and a
sign-off run of ``lvs``, ``grid``, ``routing``, ``placement``, ``ir`` and ``clocks`` on run r13b passed every item.

The 222 spare flops are sinks of the ungated clock.
The tree of every release 1.3 run has sinks at levels 10 to 12, against 6 to 10 in release 1.2, 1,759 buffers against
1,603, and an insertion delay about 30 ps longer (338.8 ps at SS against 307.2).
The spare flops are the likely cause, since they add sinks on the root's own net in 37 places, but no run without
them was made to show it.

Bank latency window
-------------------

The constraints carry the window's upper end as extra uncertainty (``doc/integration.rst``, Clock).
On release 1.2's layout the clock report then fails the window at FF:

::

   window 0.0 to 10.0 ps at FF  MISSED  (hold slack into the bank inputs -6.8 ps at L = 10.0)
   widest window at FF  0 to 3.2 ps, set by the hold slack into the bank inputs

With the window in the constraints, the tree stage's and the router's hold repair pad the bank inputs, and the read
paths are repaired with the extra 10 ps.
On the release layout the window is met at both corners, and the report fails as it must on a window of 0 to 60 ps
(``make check-clock-window-case``):

::

   window 0.0 to 10.0 ps at SS  met
   widest window at SS  0 to 32.7 ps, set by the setup slack of the read data
   window 0.0 to 10.0 ps at FF  met
   widest window at FF  0 to 11.1 ps, set by the hold slack into the bank inputs

The bank clock lead was not changed.
It buys hold at the bank inputs and setup on the read data alike, and the setup into the banks has 282 ps at SS, but
the banks are the earliest sinks and the skew at SS has 8.9 ps left below 60 ps at L = 0, so a lead that replaced the
10 ps of hold cells would break the skew target.

Flow and sign-off
-----------------

The first sign-off timing of a release 1.3 layout (run r13b) read hold at FF 2.5 ps below the flow, at the bank inputs.
The cause was the router's own extraction (``release_1.3_hold_agreement.rst``), and the stages now extract with
OpenROAD as sign-off does.
With it, the flow's figures moved toward sign-off's, and two more differences came to light:

- Setup after the recovery stage's mend was 4.2 ps in the flow (run r13c), on two paths that the mend's own new routes
  had slowed.
  The mend now runs a second round where the first leaves a path under the margin.
- Sign-off read setup at SS 2.3 ps below the flow (run r13d, +3.5 against +5.8 ps), on input paths.
  The port budgets count from the register nearest the mean clock arrival, and each stage picked that register when
  it read the constraints, on the wires it started from, before the SPEF.
  That register was clocked 7.3 ps earlier at SS than the one that sign-off picks on the extracted tree.
  The stages now read the constraints again after each extraction (run r13e).

Runs
----

=======  ========================================================  ==========  ==========  ==========  ===========  ==========  =========
Run      Change                                                    Setup SS    Hold FF     Hold cells  Cell area    Sign-off    Sign-off
                                                                   (flow)      (flow)                  w/o spares   setup       hold
=======  ========================================================  ==========  ==========  ==========  ===========  ==========  =========
r13a     spares, 36 cells a cluster (placement only)               --          --          --          --           --          --
r13b     51 cells a cluster, window in the constraints             +7.2 ps     +3.1 ps     1,004       16,622.6     +6.1 ps     +0.6 ps
r13c     OpenROAD's extraction, recovery hold margin 1 ps          +4.2 ps     +1.1 ps     --          --           --          --
r13d     two rounds of mending                                     +5.8 ps     +1.1 ps     2,274       16,614.4     +3.5 ps     +0.3 ps
r13e     constraints read again after each extraction              +8.6 ps     +1.1 ps     2,275       16,614.1     +9.0 ps     +0.4 ps
=======  ========================================================  ==========  ==========  ==========  ===========  ==========  =========

Cell area is in um2.
Sign-off's figures are its ``slack`` check at SS and FF in ``func`` mode, with the window's 10 ps carried at the bank
pins and the read registers.
Standard-cell power at the workload at TT was 42.2 mW on runs r13b, r13d and r13e (sign-off's ``power`` less the
banks' 237.0 mW), with 0.38 mW of it in the spares.
The hold cells of run r13b are fewer because the router's extraction read the bank inputs' hold about 2.5 ps better
than sign-off; 401 of them were at the bank inputs, against 1,532 from run r13d on.

Not run
-------

- No layout without spare flops was made, so the tree's two extra levels are not proven to come from them.
- A larger bank clock lead was weighed from the skew figures, not tried.
- Shift mode, where the read registers' extra setup uncertainty also applies, was timed only by sign-off.
