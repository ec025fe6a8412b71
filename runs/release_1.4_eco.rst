Release 1.4: the duplicates flag as a metal-only ECO
====================================================

Release 1.4 makes bit [3] of a status packet the duplicates flag (``doc/interface.rst``, Status packets) as a metal-only
ECO on the final layout of release 1.3 (commit ``faba02a``, final DEF sha256 ``cc22a722...``).
This record gives the development runs of the stage, on that layout rebuilt by ``make`` in the working tree, in the
order they were made, failed ones included.
The clean sign-off runs of the release commit are in ``runs/release_1.4.rst``.
Slack figures here are the flow's, from the ECO's final stage (``build/eco/layout/reports/``), at SS for setup and FF
for hold, with the release's constraints.

Rebuilt base
------------

``make eco`` first rebuilt release 1.3's layout from the floorplan, because the working tree's build folder held
digests of another state.
The rebuilt ``build/layout/5_final.def`` has sha256 ``cc22a72247cb31875497980176ac405f57c618b83bff3ec708fb25eb48a92128``,
byte for byte release 1.3's (12 min 11 s on four threads).

Cut net
-------

The first RTL change registered ``decide_valid & duplicate`` (``outcome_drop``) in the decoder.
The release netlist holds no net of that function or its complement: ``flow/eco_cut.py`` found 85 nets of the patched
cone constant under random values and walked into the compare tree, and the review (finding E1) showed 33 gates of
types that no cluster holds on 84 cut nets.
The only release net of the duplicate decision is ``u_engine._21380_`` (``decide_valid & ~duplicate``, AND3x2, 17.0 ps
of setup slack at SS), so the change registers that net and ``decide_valid`` instead, and the drop is formed after the
registers.

The first cut finder matched nets by their signatures over 512 random columns alone.
It paired ``decide_valid & ~duplicate`` with ``decide_valid`` and the new ``status_data[3]`` next state with the old
one, because ``sync_go`` and ``duplicate`` are zero in every random column.
The finder now proves each match before taking it: a counterexample from Z3 becomes a new column and the walk starts
again (four columns were needed), and where Z3 gives no answer in 10 s, ABC proves the miter (the comparator cone of
``_21380_`` against the patched one: Z3 timed out after 60 s and after 120 s with its SAT tactic, ABC proved it in
0.16 s).

Runs of the stage
-----------------

==== ============================================== ============== =========================================================
Run  Change                                         Worst setup    Cause
==== ============================================== ============== =========================================================
1    first cut with proofs                          -43.2 ps       tap on ``u_decoder.u_error_count._031_`` (the counter's
                                                                   clear-enable, 18 loads), 57 um from its driver
2    ``_031_`` and ``_032_`` avoided                -37.5 ps       ``status_data[3]``: an AND2 57 um from the mux fed by the
                                                                   ``~sync_go`` buffer ``net12425`` (22 loads); and
                                                                   ``entry_write_pending[0]`` -0.4 ps from the ``_21380_`` tap
3    drop from ``stored`` and ``outcome_park``      -47.4 ps       ``stored``'s buffer ``net7422`` (21 ps, on the drain path)
     instead of ``_21380_``                                        loaded 62 um away, ``item_count.high[0]`` -10.0 ps;
                                                                   ``outcome_park`` has 10.7 ps on an INVx1; reverted
4    sync enable buffers avoided                    -4.6 ps        ``own_data[90]``: ``decide_valid``'s buffer ``net7917``
                                                                   (46 ps) tapped 39 um away; ``status_data[3]`` +2.8 ps
5    the status mux as one AO331 spare              -9.9 ps        the AO331x1 and its doubled ``sync_go`` pins are slower
                                                                   than an AND2 and an OR2; reverted
6    ``net7917`` avoided (kept)                     +0.4 ps        ``entry_write_pending[0]`` through the ``_21380_`` tap;
                                                                   ``status_data[3]`` +2.8 ps; hold +1.1 ps unchanged
==== ============================================== ============== =========================================================

Each run routed its changed nets with no router violation in about 10 s, with about 102,400 other nets held as special
wiring.
Run 6 binds 12 spares (3 SDFHx1, 3 INVx2, 4 AND2x2, 1 OA211x2, 1 OR2x2) in clusters 11, 13, 14 and 26, and changes 29
nets, 9 of them new.

The worst path of run 6, from the flow's report:

.. code-block:: text

   u_engine._41489_/Y (AND3x2_ASAP7_75t_L)     3   5.4 fF   48.2 ps    813.9 ps   u_engine._21380_
   u_engine._42929_/Y (AO21x2_ASAP7_75t_L)     9   6.1 fF   47.5 ps    861.4 ps
   ...
   u_engine.entry_write_pending[0]$_DFFE_PP_/D                          978.2 ps   slack +0.4 ps

``u_engine._21380_`` carries 3.99 fF of wire after the ECO, against 0.54 fF before, because the nearest spare flop,
``spare_c26_flop_5``, stands 19.3 um from its driver.
No spare is nearer, no cell can be moved or sized in a metal-only change, and the net's function exists nowhere else in
the release, so release 1.4 misses its own setup target of +5 ps at SS (``signoff/pending``, row ``eco_setup``).
``status_data[3]`` gets ``sync_go`` and its complement from ``net4410`` and ``net4411``, the copies next to it (34 ps of
slack before the ECO), and is the next worst path at +2.8 ps.

Bound on the nets routed again
------------------------------

The ECO's ``nets_rerouted`` goal is the patch's own count of changed nets, 29: the 9 new nets of the mapped cone, 6
release nets that gain a load, the 3 scan nets on the QN of the used flops, 10 tie nets that lose a pin and the old
next-state net of ``status_data[3]`` (``signoff/alaotra_cf_eco.toml``).
The sign-off configuration and its goals were written after the development runs above, from the patch of run 6, and
the goal has not been widened.

Equivalence
-----------

The first run of ``make eco-equiv`` had no answer after 20 minutes of its 30-minute budget and was stopped.
The three used spare flops keep their spare names in the layout, so the check's hints from the patched synthesis did
not pair them.
The check's copy of the netlist now takes the registers' names from the patched synthesis
(``tools/equiv_rename_registers.py``), and the ECO's final netlist is proved equal to the patched RTL in 22 s
(exit 0); the inverted-output case ends with exit 1, not equivalent.
