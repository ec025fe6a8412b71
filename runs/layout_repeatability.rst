Repeatable layout runs
======================

A CI run from a clean clone routed with -56 ps of setup slack and 12 router violations, where the local run recorded in
``layout_first_route.rst`` had -34.2 ps and none.
The CI run's own logs were not kept, so its commit could not be read back.
The local run's stage digests were compared with the committed files instead: every layout script, setting and
constraint in them equals the committed one, but its netlist was synthesized at 11:25 from the RTL of commit f224c71.
Nine RTL files changed in the commits after it, so any later clean clone synthesizes and places another netlist.
The thread count was also taken from ``TOOL_THREADS``, which the environment can override.

Two clean clones of commit 17dc2c4 were then built side by side with ``make synth final``, each in its own build folder,
with the thread count fixed at four in ``flow/flow.mk``.
Every file that the two runs wrote matched byte for byte:

================================  ==================
File                              SHA-256 (first 16)
================================  ==================
``build/synth/alaotra_cf.v``      8607550fb97f072f
``build/layout/1_floorplan.def``  12e35d7f1a0eeddc
``build/layout/2_place.def``      bed0a8201c84d5b2
``build/layout/3_cts.def``        9b81934f70fa940d
``build/layout/4_route.def``      2f245fbec848b258
================================  ==================

The placement stage run again from the same floorplan on two threads wrote the same ``2_place.def`` as on four.
Synthesis, placement, the clock tree and routing therefore repeat on this machine for one commit, and a difference
between CI and a local run comes from their inputs.
Each stage's digest now also holds the platform views that the stages read, the router's version and the thread count
(``build/layout/environment.txt``), so a local build folder cannot keep a stage that those have outdated.
The routed clone had +16.5 ps of setup slack, +7.3 ps of hold slack and no router violation on the flow's extraction.

Not checked: the detailed router on another thread count, and a run on another machine.
