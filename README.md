# Alaotra-CF

Alaotra-CF is the runtime join filter of a database accelerator: a cuckoo filter of 8,192 buckets of four 16-bit
fingerprints, held in 32 single-port 256 x 64 SRAM banks.
The build side of a join loads it with keys from a 128-bit stream, and the probe side then sends four keys a beat on a
256-bit stream and gets back one bit a key, in order, on a 64-bit bitmap stream.
It is one flat block in ASAP7 at 1.4 GHz (714 ps), with three probe lanes, in an L-shaped outline whose missing
northeast quarter holds the join engine.

![Routed layout](doc/images/alaotra_cf.png)

The picture shows the routed block at commit 9a31a38, whose final DEF is byte-identical to that of the release:
the east arm (banks 0 to 15) on the right, the north arm (banks 16 to 31) at the top left, and the logic in the
corner quadrant.
`make routed-picture` draws it.

## Targets and results

Each target is the specification's (`doc/specification.rst`, Budgets).
Every figure comes from the clean `make signoff` of commit `6053403` (`runs/signoff_closure.rst`), whose RTL is
that of commit `9b1b8bd`; the row names the sign-off check or the part of `make signoff` that measured it.
Figures marked with an asterisk rest on the SRAM's typical-only view or abstract power and are estimates.

| Target | Limit | Result | Commit and run |
|---|---|---|---|
| Clock | 714 ps (1.4 GHz) | setup slack +10.3 ps at SS, hold slack +6.6 ps at FF* | `6053403`, clean `make signoff` (sign-off `slack`) |
| Probe rate, random keys | at least 80% of peak | 91.3% | `6053403`, clean `make signoff` (sign-off `bench`, `+test=workload +seed=1`) |
| Insert rate, empty to 90% load | at least 50 keys per 100 cycles | 57.9 | `6053403`, clean `make signoff` (sign-off `bench`, `+test=fill +seed=2`) |
| Conflict-free probe latency | at most 13 cycles | 13 | `6053403`, clean `make signoff` (sign-off `bench`, `+test=latency +seed=3`) |
| Clock skew over flops and SRAM clock pins | at most 60 ps | 43.2 ps late at SS, 33.7 ps early at FF* | `6053403`, clean `make signoff` (clock part, final stage) |
| Clock insertion delay | at most 380 ps | 317.2 ps late at SS, 208.8 ps early at FF | `6053403`, clean `make signoff` (clock part, final stage) |
| Port registers from the mean clock arrival | within 30 ps | 9.2 ps at SS | `6053403`, clean `make signoff` (sign-off `clocks`, port skew) |
| Hold buffers | under 7% of cell area | 3.10% (0.37% at bank inputs, 2.20% at scan inputs, 0.15% behind input ports, 0.38% elsewhere) | `6053403`, clean `make signoff` (targets part); `handoff/hold_buffers.txt` |
| SLVT cells | at most 28% | 2.66% | `6053403`, clean `make signoff` (targets part) |
| Static IR drop | at most 3% per rail | 1.72% (12.1 mV) on VSS, 1.09% on VDD* | `6053403`, clean `make signoff` (sign-off `ir`) |
| Starting utilization over the L | 63% | 63.0% | `6053403`, clean `make signoff` (layout and floorplan parts) |
| Die area (locked goal) | 77,700 to 77,800 um2 | 77,782 um2 | `6053403`, clean `make signoff` (sign-off `goals`) |
| Cell count | about 85,000 | 87,343 | `6053403`, clean `make signoff` (sign-off `size`) |
| Line and branch coverage | at least 90% each | 99.3%, 98.3% | `6053403`, clean `make signoff` (sign-off `coverage`) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `6053403`, clean `make signoff` (sign-off `mutants`) |
| DRC, LVS | no marker beyond a stock block's; clean | 0 judged markers; pass | `6053403`, clean `make signoff` (sign-off `drc`, `lvs`) |
| Power at the workload | none; sign-off's record holds it within 2% | 281.3 mW at TT, 237.0 mW of it in the banks* | `6053403`, clean `make signoff` (sign-off `power`) |

The skew counts each SRAM from its clock pin, since the SRAM's view has no internal clock latency, so it is an estimate.

## Release 1.0

Release 1.0 is commit `6053403`.
Every figure in this file comes from that commit's runs unless its row names another:

| Run | Command | Verdict | Record |
|---|---|---|---|
| Clean sign-off | `make signoff`, from a clean checkout with an empty build folder | SIGNOFF PASS, 27 passed; every part passed | `runs/signoff_closure.rst` |
| Release bars | `signoff run signoff/alaotra_cf.toml -j 4 --release` | SIGNOFF PASS, 28 passed (record: 17 of 17) | `runs/release_1.0.rst` |
| Hand-off reports | `make handoff` | written, committed in `handoff/` | `runs/release_1.0.rst` |
| New user's commands | the commands below, in order, with an empty `HOME` | every step exited 0 | `runs/release_1.0.rst` |
| CI | `bash .ci/run`, with an empty `HOME` | 14 passed, 0 failed | `runs/release_1.0.rst` |

The commits after `6053403` add run records, the hand-off reports and documents, and change no file that
`make signoff` or `make handoff` reads: `git diff --stat 6053403` lists only `README.md`, `doc/`, `handoff/` and
`runs/`.

Closed in this release:

- The design at full size, routed in its fixed outline, signed off by `make signoff` from a clean checkout: the
  whole sign-off with `--record` ended with SIGNOFF PASS, and every own check of the project passed in the same run.
- The hand-off: the views built by `make views` and used as a top uses them (`runs/views_usage.rst`), the pin order,
  the clock report at SS and FF, the clock tree as built and the hold-buffer share in `handoff/`, and the
  integration notes (`doc/integration.rst`).

Open in this release:

- No release bar failed, and `signoff/pending` lists no sign-off check.
  It holds one row of the project's own: the locked planned size (`cells = 170000`) misstates the specification's
  85,000 cells.
- The open items of the section below: four surviving mutants, the two-branch clock tree, estimates on the SRAM's typical-only view,
  IR drop from ideal supplies at the block's pins, one extraction for every corner, DRC on sampled windows, no scan
  patterns, and the bench at `LANES` = 3 only.

## Status

The design is complete at full size, routed in the outline fixed at RTL freeze, and signed off.
The clean `make signoff` of commit `6053403` (`runs/signoff_closure.rst`) ends with:

```
SIGNOFF PASS alaotra_cf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
make signoff: every part passed
```

Sign-off is the installed `signoff` command; only its SIGNOFF PASS is signed off.

| Area | State |
|---|---|
| Specification, interface, review table | `doc/`, with every finding of the design review and the second review covered (`doc/design_review.rst`) |
| Reference model and protocol models | `model/`; the Murphi models run by `make model`, outside CI |
| RTL | 21 modules at full size, `LANES` = 3 from the cell count, frozen (below) |
| Testbench | 11 runs, all passing; coverage, mutants and gate-level simulation pass at sign-off |
| Constraints | `func` and `shift` modes, every exception with its reason |
| Layout | synthesis to GDS in 210 s on four threads (`make signoff`'s layout part), no router violation, timing met at every corner |
| Hand-off | `make handoff`: views, pin order, clock reports, clock tree and hold-buffer share (`doc/integration.rst`) |

### RTL freeze

The RTL is frozen at commit `9b1b8bd`, the last commit that changed `rtl/`.
Any later RTL change needs a reason from a report, a review or a failing test; none was made.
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

## Building and testing

The test command is `bash .ci/run`.
It installs what it uses (it needs root for `apt-get`) and runs sign-off's function checks, the layout flow with its
stage gates, both equivalence proofs, early sign-off on the placed design and the project's own checks with their
failing cases, and prints how many steps passed.
It does not run the whole sign-off, `make views` or `make model`.

A new user builds and checks the block with these commands, in order, from the checkout's root:

| Step | Command | What it does | Time (`6053403`) |
|---|---|---|---|
| 1 | `mkdir -p /var/cache/alaotra-cf/build && ln -sfn /var/cache/alaotra-cf/build build` | puts the build folder outside the checkout | 0 s |
| 2 | `make synth` | synthesis into `build/synth/` | 17 s |
| 3 | `make final gds` | the layout flow through the final stage, and the GDS (`doc/layout.rst`) | 206 s |
| 4 | `make handoff` | the hand-off views into `build/layout/views/`, and the reports into `handoff/` | 34 s |
| 5 | `make equiv` | equivalence of the synthesized and the final netlist with the RTL | 42 s |
| 6 | `make checks check-cases targets` | the reset, scan shift and clock checks, their failing cases, and the hold-buffer and SLVT shares | 59 s |
| 7 | `make signoff` | every stage again, then the whole sign-off with `--record` and every own check, each part timed | 4,275 s |
| 8 | `signoff run signoff/alaotra_cf.toml -j 4 --release --out build/signoff-release` | the release bars | 3,886 s |
| 9 | `bash .ci/run` | the CI steps (needs root for `apt-get`) | 973 s |

Steps 2 to 6 and 9 ran beside steps 7 and 8, and steps 7 and 8 beside each other, each in a clean checkout of its own
on one machine of 15 cores.
The layout stages are rerun when the content of their inputs changes, and use four threads (`LAYOUT_THREADS`);
sign-off runs four checks at a time (`SIGNOFF_JOBS`).
`make signoff` fails unless every part passes and the verdict is SIGNOFF PASS; its logs and `parts.tsv`, the time and
state of each part, are in `build/signoff_parts/`.
Other targets:

| Command | What it does |
|---|---|
| `make views` | the hand-off views alone (`doc/integration.rst`) |
| `make ci-function` | sign-off's lock, design, bench, coverage and mutants checks |
| `make model` | the Murphi protocol models, outside CI |

The project needs these installed tools:

- `signoff`, the sign-off command, which judges the design against `signoff/alaotra_cf.toml`;
  only its `SIGNOFF PASS` is signed off.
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
| `scripts/` | the own checks and reports: floorplan, clock report and tree, pin order, scan shift, targets, views in use |
| `signoff/` | sign-off configuration, the locked limits, and the pending list |
| `handoff/` | the integrator's reports, written by `make handoff` from the final layout |
| `tools/` | everything that names the tools |
| `doc/` | specification, interface, floorplan, layout, verification, integration and design review |
| `runs/` | the table of runs, `signoff.csv` as sign-off recorded it, and a record of each run that decided something |
