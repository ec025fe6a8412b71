# Alaotra-CF

Alaotra-CF is the runtime join filter of a database accelerator: a cuckoo filter of 8,192 buckets of four 16-bit
fingerprints, held in 32 single-port 256 x 64 SRAM banks.
The build side of a join loads it with keys from a 128-bit stream, and the probe side then sends four keys a beat on a
256-bit stream and gets back one bit a key, in order, on a 64-bit bitmap stream.
It is one flat block in ASAP7 at 1.4 GHz (714 ps), with three probe lanes, in an L-shaped outline whose missing
northeast quarter holds the join engine.
Release 1.1 restarts the error count of the status packets at each sync; it is a functional ECO on the routed
database of release 1.0 (`doc/layout.rst`, Functional ECO).

![Routed layout](doc/images/alaotra_cf.png)

The picture shows the routed block at commit 9a31a38, whose final DEF is byte-identical to that of release 1.0:
the east arm (banks 0 to 15) on the right, the north arm (banks 16 to 31) at the top left, and the logic in the
corner quadrant.
`make routed-picture` draws it.
Release 1.1 adds 128 cells and removes 54 in the corner quadrant, which `make eco-picture` marks in red
(`doc/images/alaotra_cf_eco.png`).

## Targets and results

Each target is the specification's (`doc/specification.rst`, Budgets).
The figures are those of the block as released, release 1.1, from the clean `make signoff` of commit `9365c9b`
(`runs/release_1.1.rst`), whose sign-off part for the ECO ran `signoff/alaotra_cf_eco.toml`; each row names the check or
the part of `make signoff` that measured it.
Figures marked with an asterisk rest on the SRAM's typical-only view or abstract power and are estimates.

| Target | Limit | Result | Commit and run |
|---|---|---|---|
| Clock | 714 ps (1.4 GHz) | setup slack +9.7 ps at SS, hold slack +7.2 ps at FF* | `9365c9b`, clean `make signoff` (ECO sign-off `slack`) |
| Probe rate, random keys | at least 80% of peak | 91.3% | `9365c9b`, clean `make signoff` (ECO sign-off `bench`, `+test=workload +seed=1`) |
| Insert rate, empty to 90% load | at least 50 keys per 100 cycles | 57.9 | `9365c9b`, clean `make signoff` (ECO sign-off `bench`, `+test=fill +seed=2`) |
| Conflict-free probe latency | at most 13 cycles | 13 | `9365c9b`, clean `make signoff` (ECO sign-off `bench`, `+test=latency +seed=3`) |
| Clock skew over flops and SRAM clock pins | at most 60 ps | 43.2 ps late at SS, 33.7 ps early at FF* | `9365c9b`, clean `make signoff` (`eco_clock` part, final stage) |
| Clock insertion delay | at most 380 ps | 317.2 ps late at SS, 208.8 ps early at FF | `9365c9b`, clean `make signoff` (`eco_clock` part, final stage) |
| Port registers from the mean clock arrival | within 30 ps | 9.2 ps at SS | `9365c9b`, clean `make signoff` (ECO sign-off `clocks`, port skew) |
| Hold buffers | under 7% of cell area | 3.10% (0.37% at bank inputs, 2.20% at scan inputs, 0.15% behind input ports, 0.39% elsewhere) | `9365c9b`, clean `make signoff` (`eco_targets` part); `handoff/hold_buffers.txt` |
| SLVT cells | at most 28% | 2.65% | `9365c9b`, clean `make signoff` (`eco_targets` part) |
| Static IR drop | at most 3% per rail | 1.72% (12.1 mV) on VSS* | `9365c9b`, clean `make signoff` (ECO sign-off `ir`) |
| Starting utilization over the L | 63% | 63.0% (placed: 69.1%) | `9365c9b`, clean `make signoff` (`eco_floorplan` part) |
| Die area (locked goal) | 77,700 to 77,800 um2 | 77,782 um2 | `9365c9b`, clean `make signoff` (ECO sign-off `goals`) |
| Cell count | about 85,000 | 87,068 in the patched synthesis; 87,343 in release 1.0's, which the layout keeps but for the ECO's cones | `9365c9b`, clean `make signoff` (sign-off `size`, both configurations) |
| Line and branch coverage | at least 90% each | 99.5%, 98.5% | `9365c9b`, clean `make signoff` (ECO sign-off `coverage`) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `9365c9b`, clean `make signoff` (ECO sign-off `mutants`) |
| DRC, LVS | no marker beyond a stock block's; clean | 0 judged markers; pass | `9365c9b`, clean `make signoff` (ECO sign-off `drc`, `lvs`) |
| Power at the workload | none; sign-off's record holds it within 2% | 281.3 mW at TT, 237.0 mW of it in the banks* | `9365c9b`, clean `make signoff` (ECO sign-off `power`) |
| ECO: cells added, removed | at most 141, 72 (goals from the cones) | 128, 54 | `9365c9b`, clean `make signoff` (ECO sign-off `frozen`, `goals`) |
| ECO: cells resized, moved | none | 0, 0 | `9365c9b`, clean `make signoff` (ECO sign-off `frozen`, `goals`) |
| ECO: nets rerouted | at most 352 (goal from the cones) | 251 | `9365c9b`, clean `make signoff` (ECO sign-off `frozen`, `goals`) |

The skew counts each SRAM from its clock pin, since the SRAM's view has no internal clock latency, so it is an estimate.
Up to 52.6 ps of internal latency keeps it within 60 ps at both corners, and more than about 10 ps needs hold cells at
the bank inputs (`doc/integration.rst`, Clock).

## Release 1.1

Release 1.1 is commit `9365c9b`.
It changes one rule at the ports: each status packet gives the errors counted since the previous sync, not since reset
(`doc/interface.rst`, Status packets).
The change is an ECO on the routed database of release 1.0: the release's RTL, testbench and scripts are unchanged, so
`make` still rebuilds that database and `make signoff` still signs it off, and the RTL, model and bench change is the
patch `eco/error_count_since_sync.patch`, which `make` applies to a copy.
The base has no spare cells, so the ECO adds its cells in free sites and routes the touched nets on every layer.

Its runs, each in a clean checkout of commit `9365c9b` with an empty build folder, beside the locked limits so that the
lock check was judged (`runs/release_1.1.rst`):

| Run | Command | Verdict | Record |
|---|---|---|---|
| Clean sign-off | `make signoff` | SIGNOFF PASS for both: alaotra_cf, 28 passed; alaotra_cf-eco, 29 passed; every part passed | `runs/release_1.1.rst` |
| Release bars | `signoff run signoff/alaotra_cf_eco.toml -j 4 --release` | SIGNOFF PASS alaotra_cf-eco, 30 passed (record: 17 of 17) | `runs/release_1.1.rst` |
| Hand-off reports | `make handoff` | written from the ECO's layout, committed in `handoff/` | `runs/release_1.1.rst` |
| New user's commands | the commands below, in order, with an empty `HOME` | every step exited 0 | `runs/release_1.1.rst` |
| CI | `bash .ci/run`, with an empty `HOME` | 18 passed, 0 failed | `runs/release_1.1.rst` |

Against release 1.0, setup slack at SS went from +10.3 to +9.7 ps on the same input path, whose port budget sign-off
now counts from another register near the mean clock arrival, 0.6 ps later; release 1.0's worst hold path, also an
input path, gained as much, so the worst hold slack at FF is now that of a scan path that did not change, +7.2 ps
against +6.6 (`runs/release_1.1.rst`, Before and after).
The ECO added 128 cells (42 of them tap buffers), removed 54, moved and resized none, and rerouted 251 nets, each
within the goal derived from the cones.
The commits after `9365c9b` add run records, the hand-off reports and documents, and rename one CI step (`ce01aa1`).

Closed in this release:

- The error count per sync interval, in the RTL patch, the reference models and the testbench, whose new run
  `+test=errors` covers errors around a sync, errors in the beats next to it, syncs back to back, saturation and a
  reset in mid-traffic, and fails on the release 1.0 RTL.
- The ECO as a scripted stage on the routed release 1.0 database (`make eco`), proved equal to the patched RTL by the
  equivalence tool (`make eco-equiv`) and by sign-off's `equiv` and `rtl` checks, held to release 1.0 by the
  `[frozen]` table and bounded by goals on its frozen figures.
- Both releases signed off in one clean `make signoff`, with every own check on both final layouts.
- The hand-off from the ECO's layout, with the range of SRAM internal clock latency that keeps the skew target
  (up to 52.6 ps) and its bearing on hold at the bank inputs (`doc/integration.rst`, Clock).

Open in this release:

- No release bar failed, and `signoff/pending` lists no sign-off check; its one row of the project's own,
  `lock_cells`, stands as in release 1.0.
- The open items below, those of release 1.0 and the limits of the new testbench run.

## Release 1.0

Release 1.0 is commit `6053403`, the base that the ECO starts from.
Its clean `make signoff` ended with SIGNOFF PASS (27 passed) and every own check passing, and its `--release` run with
SIGNOFF PASS (28 passed); `runs/signoff_closure.rst` and `runs/release_1.0.rst` hold both.
Its figures were those of the table above except where the ECO moved them (`runs/release_1.1.rst`, Before and after).

## Status

The design is complete at full size, routed in the outline fixed at RTL freeze, and signed off in both releases.
The clean `make signoff` of commit `9365c9b` (`runs/release_1.1.rst`) ends with:

```
release 1.0 verdict: SIGNOFF PASS alaotra_cf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
release 1.1 verdict: SIGNOFF PASS alaotra_cf-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
make signoff: every part passed
```

Sign-off is the installed `signoff` command; only its SIGNOFF PASS is signed off.

| Area | State |
|---|---|
| Specification, interface, review table | `doc/`, with every finding of the design review and the second review covered (`doc/design_review.rst`) |
| Reference model and protocol models | `model/`; the Murphi models run by `make model`, outside CI |
| RTL | 21 modules at full size, `LANES` = 3 from the cell count, frozen (below); release 1.1's change is the patch in `eco/` |
| Testbench | 11 runs in release 1.0 and 12 with the patch, all passing; coverage, mutants and gate-level simulation pass at sign-off in both configurations |
| Constraints | `func` and `shift` modes, every exception with its reason |
| Layout | synthesis to GDS in about 210 s on four threads, and the ECO stage with its final stage and GDS in about 2 minutes, no router violation, timing met at every corner |
| Hand-off | `make handoff`: views, pin order, clock reports, clock tree and hold-buffer share of the ECO's layout (`doc/integration.rst`) |

### RTL freeze

The RTL is frozen at commit `9b1b8bd`, the last commit that changed `rtl/`.
Any later RTL change needs a reason from a report, a review or a failing test; the one change since, release 1.1's
error count, was made as an ECO whose patch stands in `eco/`, and `rtl/` is unchanged.
The outline is fixed from that RTL's synthesized netlist (87,375 cells, 13,690 um2 of cells by their LEF sizes, at 63.0%
starting utilization over the L with the banks), and `flow/settings/floorplan.tcl` holds it since commit `c6614c6`
(`runs/signoff_full.rst`, section RTL freeze).
The locked limits fix the same die (`die_area_um2` between 77,700 and 77,800 um2):

| Item | Value | Run |
|---|---|---|
| Core bounding box (2:1) | W = 391.392 um, H = 195.48 um | clean `make signoff`, layout part (`build/layout/floorplan.json`) |
| Core area of the L (three quarters of W x H) | 57,382 um2 | clean `make signoff`, layout part |
| Die (bounding box, as sign-off measures it) | 393.552 x 197.64 um = 77,782 um2 | clean `make signoff` (`die_area_um2`) |
| Starting utilization over the L | 63.0% (cells and banks over the L's core area) | clean `make signoff`, layout part |
| Placed utilization over the L | 69.1% (final DEF) | clean `make signoff`, floorplan part |

`doc/floorplan.rst` derives these sizes.

## Open items

- The locked size (`cells = 170000` in `signoff/alaotra_cf.limits.toml`) is twice the specification's 85,000 cells.
  The size check is held to the lock as it stands, and `signoff/pending` lists the difference (`lock_cells`).
- Four mutants survive and no test at the ports can catch them: an idle read enable, a choice between free retry
  entries, a counter bit that needs more items than the filter holds, and a write to a free retry entry
  (`doc/verification.rst`, Results).
- The clock tree keeps the tree builder's own topology: its root at the concave corner and two branches, the north
  arm reached through the corner quadrant, in place of the plan's three branches, one a region.
  The skew and insertion targets are met with margin (`doc/floorplan.rst`, Tree as built; `doc/design_review.rst`).
- Every SRAM timing, power and IR figure is an estimate, since the SRAM has a typical-only view, no internal clock
  latency and abstract power.
- The IR drop is the block's own, fed from ideal supplies at its M9 pins; the top's bumps are not known.
- One extraction serves every corner, in sign-off and in the views; no fast-RC or slow-RC extraction was run.
- Sign-off's DRC runs on 160 of the die's 800 windows.
- No test pattern set or fault coverage comes with the scan chains; the shift simulation checks the chains only.
- The testbench runs `LANES` = 3 only, since a bench may not override parameters.
- The timing models hold `scan_en` low, so they have no arc from it; shift is timed on the netlist.
- Release 1.1's new run checks saturation at 65,540 errors, not at exactly 65,535, and neither of its resets falls on
  the edge of a status packet; some older tests draw two random keys in one argument list, so which key takes which
  slot may differ between simulators (`doc/verification.rst`, Release 1.1).
- No proof shows that the ECO's netlist differs from the release 1.0 RTL: eqcheck had no answer with free registers
  and could not pair the registers by name; the new testbench run, which fails on the release 1.0 RTL, shows the
  difference instead (`tools/README.rst`, ECO equivalence).

## Building and testing

The test command is `bash .ci/run`.
It installs what it uses (it needs root for `apt-get`) and runs sign-off's function checks on both configurations,
the layout flow with its stage gates, the ECO stage with its gate, every equivalence proof, early sign-off on the
placed design and the project's own checks with their failing cases, and prints how many steps passed.
It does not run the whole sign-off, the views or `make model`.

A new user builds and checks both releases with these commands, in order, from the checkout's root:

| Step | Command | What it does | Time (`9365c9b`) |
|---|---|---|---|
| 1 | `mkdir -p /var/cache/alaotra-cf/build && ln -sfn /var/cache/alaotra-cf/build build` | puts the build folder outside the checkout | 0 s |
| 2 | `make synth` | release 1.0's synthesis into `build/synth/` | 19 s |
| 3 | `make final gds` | release 1.0's layout through the final stage, and its GDS (`doc/layout.rst`) | 251 s |
| 4 | `make eco` | release 1.1: the patched copy and its synthesis, the ECO stage on the routed database, its final stage, gate and GDS (`doc/layout.rst`, Functional ECO) | 126 s |
| 5 | `make handoff` | the hand-off views of the ECO's layout into `build/eco/layout/views/`, and the reports into `handoff/` | 55 s |
| 6 | `make equiv eco-equiv` | equivalence of release 1.0's synthesized and final netlists with its RTL, and of the ECO's final netlist with the patched RTL | 75 s |
| 7 | `make checks check-cases targets eco-checks` | the reset, scan shift and clock checks, their failing cases, and the hold-buffer and SLVT shares, on both layouts | 89 s |
| 8 | `make signoff` | both releases again, each with its whole sign-off with `--record` and every own check, each part timed | 9,344 s |
| 9 | `signoff run signoff/alaotra_cf_eco.toml -j 4 --release --out build/signoff-release` | the release bars of release 1.1 | 4,024 s |
| 10 | `bash .ci/run` | the CI steps (needs root for `apt-get`) | 1,856 s |

Steps 2 to 7, 8, 9 and 10 ran side by side, each in a clean checkout of its own on one machine of 15 cores, and step 9
after `make synth final-gate gds eco` (308 s).

The layout stages are rerun when the content of their inputs changes, and use four threads (`LAYOUT_THREADS`);
sign-off runs four checks at a time (`SIGNOFF_JOBS`).
`make signoff` runs release 1.0's build, sign-off and own checks, then the ECO stage, its sign-off and the same own
checks on its layout; it fails unless every part passes and both verdicts are SIGNOFF PASS.
Its logs and `parts.tsv`, the time and state of each part, are in `build/signoff_parts/`.
Other targets:

| Command | What it does |
|---|---|
| `make views` | release 1.0's hand-off views alone |
| `make eco-views` | the hand-off views of the ECO's layout, which `make handoff` also writes |
| `make eco-picture` | the ECO's routed block with its added cells marked (`doc/images/alaotra_cf_eco.png`) |
| `make ci-function`, `make ci-eco-function` | sign-off's lock, design, bench, coverage and mutants checks, for release 1.0 and for the ECO |
| `make model` | the Murphi protocol models, outside CI |

The project needs these installed tools:

- `signoff`, the sign-off command, which judges release 1.0 against `signoff/alaotra_cf.toml` and release 1.1 against
  `signoff/alaotra_cf_eco.toml`; only its `SIGNOFF PASS` is signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in [`tools/README.rst`](tools/README.rst),
  with their versions and the steps each one runs.
- OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME` (`/opt/orfs/flow`), KLayout's Python module
  (`$PYTHON_EXE`), Verilator, `patch`, and rumur for `make model`.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module a file, top `alaotra_cf` (release 1.0) |
| `eco/` | release 1.1's patch to the RTL, testbench and model, and the registers it changes |
| `tb/`, `tests/` | the top-level testbench and its SRAM model, the unit benches, and the own checks' cases |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | the SDC by mode (`func`, `shift`) |
| `flow/` | the layout stages, their settings and scripts |
| `scripts/` | the own checks and reports: floorplan, clock report and tree, pin order, scan shift, targets, views in use |
| `signoff/` | sign-off configurations of both releases, the locked limits, and the pending list |
| `handoff/` | the integrator's reports, written by `make handoff` from the ECO's final layout |
| `tools/` | everything that names the tools |
| `doc/` | specification, interface, floorplan, layout, verification, integration and design review |
| `runs/` | the table of runs, `signoff.csv` as sign-off recorded it, and a record of each run that decided something |
