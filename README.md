# Alaotra-CF

Alaotra-CF is the runtime join filter of a database accelerator: a cuckoo filter of 8,192 buckets of four 16-bit
fingerprints, held in 32 single-port 256 x 64 SRAM banks.
The build side of a join loads it with keys from a 128-bit stream, and the probe side then sends four keys a beat on a
256-bit stream and gets back one bit a key, in order, on a 64-bit bitmap stream.
It is one flat block in ASAP7 at 1.4 GHz (714 ps), with three probe lanes, in an L-shaped outline whose missing
northeast quarter holds the join engine.
Release 1.2 re-implements release 1.1's function in the same outline and pins with fewer cells and less power: the
scan chains follow the clock tree, hold is repaired only where the final tree misses it, and a recovery stage on the
routed database swaps thresholds, downsizes and removes hold cells that are not needed.

![Routed layout](doc/images/alaotra_cf.png)

The picture shows the routed block of release 1.2 (commit `2ff1c6e`): the east arm (banks 0 to 15) on the right, the
north arm (banks 16 to 31) at the top left, and the logic in the corner quadrant.
`make routed-picture` draws it, and `make scan-picture` draws the scan chains over the placement
(`doc/images/scan_chains.png`).

## Targets and results

Each target is the specification's (`doc/specification.rst`, Budgets).
The figures are those of release 1.2 (commit `2ff1c6e`), from the clean `make signoff` of commit `e20cbcc`, whose tree
differs from the release only in `runs/signoff.csv`, which that run wrote again byte for byte (`runs/release_1.2.rst`);
each row names the check or the part of `make signoff` that measured it.
Figures marked with an asterisk rest on the SRAM's typical-only view or abstract power and are estimates.

| Target | Limit | Result | Commit and run |
|---|---|---|---|
| Clock | 714 ps (1.4 GHz) | setup slack +7.0 ps at SS, hold slack +1.1 ps at FF* | `e20cbcc`, clean `make signoff` (sign-off `slack`) |
| Probe rate, random keys | at least 80% of peak | 91.3% | `e20cbcc`, clean `make signoff` (sign-off `bench`, `+test=workload +seed=1`) |
| Insert rate, empty to 90% load | at least 50 keys per 100 cycles | 57.9 | `e20cbcc`, clean `make signoff` (sign-off `bench`, `+test=fill +seed=2`) |
| Conflict-free probe latency | at most 13 cycles | 13 | `e20cbcc`, clean `make signoff` (sign-off `bench`, `+test=latency +seed=3`) |
| Clock skew over flops and SRAM clock pins | at most 60 ps | 54.2 ps late at SS, 37.8 ps early at FF* | `e20cbcc`, clean `make signoff` (`clock` part, final stage) |
| Clock insertion delay | at most 380 ps | 307.2 ps late at SS, 196.8 ps early at FF | `e20cbcc`, clean `make signoff` (`clock` part, final stage) |
| Port registers from the mean clock arrival | within 30 ps | 14.9 ps at SS | `e20cbcc`, clean `make signoff` (sign-off `clocks`, port skew) |
| Hold buffers | under 7% of cell area | 0.39% (0.07% at bank inputs, 0.03% at scan inputs, 0.08% behind input ports, 0.20% elsewhere) | `e20cbcc`, clean `make signoff` (`targets` part); `handoff/hold_buffers.txt` |
| SLVT cells | at most 28% | 2.60% | `e20cbcc`, clean `make signoff` (`targets` part) |
| Static IR drop | at most 3% per rail | 1.72% (12.1 mV) on VSS* | `e20cbcc`, clean `make signoff` (sign-off `ir`) |
| Starting utilization over the L | 63% | 63.0% (placed: 67.9%) | `e20cbcc`, clean `make signoff` (`floorplan` part) |
| Die area (locked goal) | 77,700 to 77,800 um2 | 77,782 um2 | `e20cbcc`, clean `make signoff` (sign-off `goals`) |
| Cell count | about 85,000 (size check: at most 1.5 times the locked 170,000) | 87,068 synthesized, 97,845 in the final layout | `e20cbcc`, clean `make signoff` (sign-off `size`; `targets` part) |
| Line and branch coverage | at least 90% each | 99.5%, 98.5% | `e20cbcc`, clean `make signoff` (sign-off `coverage`) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `e20cbcc`, clean `make signoff` (sign-off `mutants`) |
| DRC, LVS | no marker beyond a stock block's; clean | 0 judged markers; pass | `e20cbcc`, clean `make signoff` (sign-off `drc`, `lvs`) |
| Power at the workload | none; sign-off's record holds it within 2% | 278.8 mW at TT, 237.0 mW of it in the banks* | `e20cbcc`, clean `make signoff` (sign-off `power`) |

The skew counts each SRAM from its clock pin, since the SRAM's view has no internal clock latency, so it is an estimate.
Up to 50.6 ps of internal latency keeps it within 60 ps at both corners, but more than about 3 ps needs hold cells at
the bank inputs, since release 1.2 removed those that its own timing did not need (`doc/integration.rst`, Clock).

### Release 1.2's own targets

| Item | Release 1.1 | Release 1.2 target | Release 1.2 result | Commit and run |
|---|---|---|---|---|
| Hold cells on scan-input paths | 6,434 (377.94 um2) | at most 1,600 | 79 (5.50 um2) | `e20cbcc`, clean `make signoff` (`targets` part) |
| Hold-cell share of cell area | 3.10% | at most 1.5% | 0.39% (775 cells, 64.17 um2) | `e20cbcc`, clean `make signoff` (`targets` part) |
| Standard-cell area | 17,162.12 um2 | at most 16,900 um2 | 16,512.77 um2 (97,845 cells) | `e20cbcc`, clean `make signoff` (`targets` part) |
| Standard-cell power at the workload, TT | 44.3 mW | at most 43.0 mW, leakage apart | 41.8 mW, of which 0.10 mW leakage* | `e20cbcc`, clean `make signoff` (sign-off `power`, less the banks' 237.0 mW) |
| Setup slack at SS in sign-off | +9.7 ps | at least +5 ps | +7.0 ps | `e20cbcc`, clean `make signoff` (sign-off `slack`) |
| Hold slack at FF in sign-off | +7.2 ps | at least 0 | +1.1 ps | `e20cbcc`, clean `make signoff` (sign-off `slack`) |
| Pin order, outline, port budgets | `handoff/pin_order.tsv`, 77,782 um2 | equal | equal: 527 lines of the pin report, 77,782 um2, the same constraints | `e20cbcc`, clean `make signoff` (`pin_order` part, sign-off `goals`, `sdc`) |

## Release 1.2

Release 1.2 is commit `2ff1c6e`.
Its function is release 1.1's: the error count per sync interval is now in the RTL, the reference model and its case
file, and `tb/` holds release 1.1's testbench, locked, with all 12 runs.
No other RTL change went in.
Release 1.1's ECO (its patch, sign-off configuration, make rules and CI steps) left main, and stands at commit
`9365c9b`.

The block is laid out again from synthesis with the same outline, pins and pin order (held to release 1.1's report by
`make check-pin-order`), and the same constraints and port budgets:

- The 16 chains are stitched in the clock tree stage, leaf by leaf on the tree as built, with the regions and chain
  lengths of release 1.1 (1,425 to 1,968 flops, a spread of 543), and no lock-up latch (`doc/layout.rst`, Scan
  chains); `handoff/scan_chains.tsv` gives every chain in shift order with each flop's leaf.
- Hold is repaired only in the clock tree stage and after routing, with no margin beyond the constraints' 8 ps there,
  and the recovery stage keeps 3 ps, which a sign-off run showed to be needed (`runs/release_1.2_recovery.rst`, Hold
  margin).
- The recovery stage `4_recover` swaps LVT and SLVT cells to RVT, downsizes, and removes hold cells where the worst
  setup slack keeps 10 ps, then routes the changed nets again and mends what the new routes miss
  (`doc/layout.rst`, Recovery on the routed database).
- The tree builder may use BUFx6f and BUFx8 leaves, which took the standard cells' power at the workload from 43.3 to
  41.6 mW on the same flow.

Its runs, each in a clean checkout with an empty build folder, beside the locked limits and testbench so that the lock
check was judged (`runs/release_1.2.rst`):

| Run | Command | Verdict | Record |
|---|---|---|---|
| Clean sign-off | `make signoff` (on `e20cbcc`, which differs only in the recorded `runs/signoff.csv`, which this run wrote again byte for byte) | SIGNOFF PASS alaotra_cf, 28 passed; every part passed | `runs/release_1.2.rst` |
| Release bars | `signoff run signoff/alaotra_cf.toml -j 4 --release` (on `2ff1c6e`) | SIGNOFF PASS alaotra_cf, 29 passed (record: 17 of 17) | `runs/release_1.2.rst` |
| Hand-off reports | `make handoff` (on `e20cbcc`) | written from the final layout, committed in `handoff/` | `runs/release_1.2.rst` |
| CI | `bash .ci/run`, with an empty `HOME` (on `e20cbcc`) | 15 passed, 0 failed | `runs/release_1.2.rst` |

Closed in this release:

- Release 1.1's function in the RTL, with the locked testbench.
- Scan chains ordered on the clock tree, the scan chain report for pattern generation, and its check.
- Hold repair at its cause, each class's cause and fix written down (`runs/release_1.2_recovery.rst`).
- The recovery stage on the routed database.
- The size check's ceiling of 170,000 cells is given with its reason in the specification's budget table, and the
  pending row that read it as the planned size is gone.

Open in this release:

- No release bar failed, and `signoff/pending` is empty.
- Hold at FF has 1.1 ps in sign-off: the recovery stage keeps 3 ps in the flow, and sign-off reads about 2 ps less.
- A memory with more than about 3 ps of internal clock latency needs hold cells at the bank inputs again, where
  release 1.1 allowed about 10 ps (`doc/integration.rst`, Clock).
- The open items below.

## Release 1.1 and release 1.0

Release 1.1 is commit `9365c9b`: the error count per sync, as a functional ECO on the routed database of release 1.0,
signed off with SIGNOFF PASS in one clean `make signoff` and in its `--release` run (`runs/release_1.1.rst`).
Release 1.0 is commit `6053403`, signed off the same way (`runs/signoff_closure.rst`, `runs/release_1.0.rst`).
Either rebuilds from a checkout of its commit with the commands of its own README: `make synth final gds` for
release 1.0's layout, then `make eco` for release 1.1's, and `make signoff` for both sign-offs.

| Item | Release 1.0 (`6053403`) | Release 1.1 (`9365c9b`) |
|---|---|---|
| Cells, standard-cell area | 106,368, 17,156.93 um2 | 106,442, 17,162.12 um2 |
| Hold cells | 8,855, 3.10% | 8,855, 3.10% |
| Setup at SS, hold at FF | +10.3 ps, +6.6 ps | +9.7 ps, +7.2 ps |
| Power at the workload | 281.3 mW | 281.3 mW, 44.3 mW of it in the standard cells |

## Status

The design is complete at full size, routed in the outline fixed at RTL freeze.
The clean `make signoff` of commit `e20cbcc` (`runs/release_1.2.rst`) ends with:

```
verdict: SIGNOFF PASS alaotra_cf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
make signoff: every part passed
```

Sign-off is the installed `signoff` command; only its SIGNOFF PASS is signed off.

| Area | State |
|---|---|
| Specification, interface, review table | `doc/`, with every finding of the design review and the second review covered (`doc/design_review.rst`) |
| Reference model and protocol models | `model/`; the Murphi models run by `make model`, outside CI |
| RTL | 21 modules at full size, `LANES` = 3 from the cell count; release 1.1's error count is in `rtl/cf_packet_decoder.sv` |
| Testbench | release 1.1's, locked, 12 runs, all passing; coverage, mutants and gate-level simulation pass at sign-off |
| Constraints | `func` and `shift` modes, every exception with its reason |
| Layout | six stages from synthesis to GDS in about 6 minutes on four threads, no router violation, timing met at every corner |
| Hand-off | `make handoff`: views, pin order, clock reports, clock tree, hold-buffer share and scan chains (`doc/integration.rst`) |

### RTL freeze

The RTL was frozen at commit `9b1b8bd`, and its one change since is release 1.1's error count, which came into
`rtl/` at commit `77d0efe` for release 1.2.
The outline was fixed from the frozen RTL's synthesized netlist (87,375 cells, 13,690 um2 of cells by their LEF sizes,
at 63.0% starting utilization over the L with the banks), and `flow/settings/floorplan.tcl` holds it since commit
`c6614c6` (`runs/signoff_full.rst`, section RTL freeze).
Release 1.2's synthesis gives 87,100 cells and again 63.0% starting utilization.
The locked limits fix the same die (`die_area_um2` between 77,700 and 77,800 um2):

| Item | Value | Run |
|---|---|---|
| Core bounding box (2:1) | W = 391.392 um, H = 195.48 um | clean `make signoff`, layout part (`build/layout/floorplan.json`) |
| Core area of the L (three quarters of W x H) | 57,382 um2 | clean `make signoff`, layout part |
| Die (bounding box, as sign-off measures it) | 393.552 x 197.64 um = 77,782 um2 | clean `make signoff` (`die_area_um2`) |
| Starting utilization over the L | 63.0% (cells and banks over the L's core area) | clean `make signoff`, floorplan part |
| Placed utilization over the L | 67.9% (final DEF) | clean `make signoff`, floorplan part |

`doc/floorplan.rst` derives these sizes.

## Open items

- Four mutants survive and no test at the ports can catch them: an idle read enable, a choice between free retry
  entries, a counter bit that needs more items than the filter holds, and a write to a free retry entry
  (`doc/verification.rst`, Results). The testbench is locked in this release, so they stay listed.
- The clock tree keeps the tree builder's own topology: its root at the concave corner and two branches, the north
  arm reached through the corner quadrant, in place of the plan's three branches, one a region
  (`doc/floorplan.rst`, Tree as built; `doc/design_review.rst`, D1).
- The input registers of the streams are clocked up to 25 ps after the mean arrival that the port budgets count from,
  so they keep 134 delay cells; clocking them earlier would need a tree of the project's own
  (`runs/release_1.2_recovery.rst`).
- Routing the recovery stage's changed nets again moves the wires beside them and cost up to 20 ps of setup in the
  development runs, which the stage mends; so it downsizes only where every net of the cell has 40 ps of slack.
- Every SRAM timing, power and IR figure is an estimate, since the SRAM has a typical-only view, no internal clock
  latency and abstract power.
- The IR drop is the block's own, fed from ideal supplies at its M9 pins; the top's bumps are not known.
- One extraction serves every corner, in sign-off and in the views; no fast-RC or slow-RC extraction was run.
- Sign-off's DRC runs on 160 of the die's 800 windows.
- No test pattern set or fault coverage comes with the scan chains; the shift simulation checks the chains only.
- The testbench runs `LANES` = 3 only, since a bench may not override parameters.
- The timing models hold `scan_en` low, so they have no arc from it; shift is timed on the netlist.
- The port requirements in `doc/integration.rst` were measured on release 1.0's views, and the views of release 1.2
  were not read again by a top.
- Release 1.1's testbench run `+test=errors` checks saturation at 65,540 errors, not at exactly 65,535, and neither of
  its resets falls on the edge of a status packet; some older tests draw two random keys in one argument list
  (`doc/verification.rst`, Release 1.1).

## Building and testing

The test command is `bash .ci/run`.
It installs what it uses (it needs root for `apt-get`) and runs sign-off's function checks, the layout flow with its
stage gates (routing, recovery and final), every equivalence proof, early sign-off on the placed design and the
project's own checks with their failing cases, and prints how many steps passed.
It does not run the whole sign-off, the views or `make model`.

A new user builds and checks release 1.2 with these commands, in order, from the checkout's root:

| Step | Command | What it does | Time (`e20cbcc`, `2ff1c6e`) |
|---|---|---|---|
| 1 | `mkdir -p /var/cache/alaotra-cf/build && ln -sfn /var/cache/alaotra-cf/build build` | puts the build folder outside the checkout | 0 s |
| 2 | `make synth final-gate gds` | synthesis, the six layout stages with the final gate, and the GDS (`doc/layout.rst`) | 371 s |
| 3 | `make handoff` | the hand-off views into `build/layout/views/`, and the reports into `handoff/` | 52 s |
| 4 | `make equiv checks check-cases targets ci-floorplan check-pin-order` | equivalence, the reset, scan shift and clock checks, their failing cases, the hold-buffer and SLVT shares, the floorplan, scan order and pin order checks | about 210 s |
| 5 | `make signoff` | all of it again from a clean build, with the whole sign-off with `--record`, each part timed | 4,352 s |
| 6 | `signoff run signoff/alaotra_cf.toml -j 4 --release --out build/signoff-release` | the release bars | 3,886 s |
| 7 | `bash .ci/run` | the CI steps (needs root for `apt-get`) | 1,165 s |

The times are those of the same commands in the clean clones of `runs/release_1.2.rst`, which ran side by side on one
machine of 15 cores; the commands were not run again as one sequence.
Step 4's time is the sum of the same parts of `make signoff`.

The layout stages are rerun when the content of their inputs changes, and use four threads (`LAYOUT_THREADS`);
sign-off runs four checks at a time (`SIGNOFF_JOBS`).
`make signoff` rebuilds the layout, runs the sign-off command with `--record`, then every own check on the final layout,
and fails unless every part passes and the verdict is SIGNOFF PASS.
Its logs and `parts.tsv`, the time and state of each part, are in `build/signoff_parts/`.
Other targets:

| Command | What it does |
|---|---|
| `make views` | the hand-off views alone |
| `make recover` | the layout through the recovery stage |
| `make scan-picture`, `make routed-picture` | the pictures in `doc/images/` |
| `make check-pin-order` | the pin order, pin places and outline against release 1.1's report |
| `make ci-function` | sign-off's lock, design, bench, coverage and mutants checks |
| `make model` | the Murphi protocol models, outside CI |

The project needs these installed tools:

- `signoff`, the sign-off command, which judges the block against `signoff/alaotra_cf.toml`; only its `SIGNOFF PASS`
  is signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in [`tools/README.rst`](tools/README.rst),
  with their versions and the steps each one runs.
- OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME` (`/opt/orfs/flow`), KLayout's Python module
  (`$PYTHON_EXE`), Verilator, and rumur for `make model`.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module a file, top `alaotra_cf` |
| `tb/`, `tests/` | the top-level testbench and its SRAM model, the unit benches, and the own checks' cases |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | the SDC by mode (`func`, `shift`) |
| `flow/` | the layout stages, their settings and scripts |
| `scripts/` | the own checks and reports: floorplan, clock report and tree, pin order, scan chains, scan shift, targets, leakage, bank paths, views in use |
| `signoff/` | the sign-off configuration, the locked limits, and the pending list |
| `handoff/` | the integrator's reports, written by `make handoff` from the final layout |
| `tools/` | everything that names the tools |
| `doc/` | specification, interface, floorplan, layout, verification, integration and design review |
| `runs/` | the table of runs, `signoff.csv` as sign-off recorded it, and a record of each run that decided something |
