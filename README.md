# Alaotra-CF

Alaotra-CF is the runtime join filter of a database accelerator: a cuckoo filter of 8,192 buckets of four 16-bit
fingerprints, held in 32 single-port 256 x 64 SRAM banks.
The build side of a join loads it with keys from a 128-bit stream, and the probe side then sends four keys a beat on a
256-bit stream and gets back one bit a key, in order, on a 64-bit bitmap stream.
It is one flat block in ASAP7 at 1.4 GHz (714 ps), with three probe lanes, in an L-shaped outline whose missing
northeast quarter holds the join engine.

![Routed layout](doc/images/alaotra_cf.png)

The picture shows the routed block at commit 9a31a38: the east arm (banks 0 to 15) on the right, the north arm
(banks 16 to 31) at the top left, and the logic in the corner quadrant.
`make routed-picture` draws it.

## Status

The design is complete at full size and routed, and the whole sign-off has been run on it.
The figures below come from commit `4d1f027` (RTL of commit `9b1b8bd`), unless a row names another run.
Later commits change documents, checks and the fixed outline, and leave the final DEF byte-identical.

The whole sign-off (`signoff run signoff/alaotra_cf.toml --record`, from a clean checkout of commit `4d1f027`) ends
with **SIGNOFF PASS**: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge
(`runs/signoff_full.rst`).
Sign-off is the installed `signoff` command; only its SIGNOFF PASS is signed off.

| Area | State |
|---|---|
| Specification, interface, review table | `doc/`, with every finding of the design review and the second review covered (`doc/design_review.rst`) |
| Reference model and protocol models | `model/`; the Murphi models run by `make model`, outside CI |
| RTL | 21 modules at full size, `LANES` = 3 from the cell count, frozen (below) |
| Testbench | 11 runs, all passing; coverage, mutants and gate-level simulation pass at sign-off |
| Constraints | `func` and `shift` modes, every exception with its reason |
| Layout | synthesis to GDS in about 6 minutes on four threads, no router violation, timing met at every corner |
| Hand-off views | `make views` (`doc/integration.rst`) |

### RTL freeze

The RTL is frozen at commit `9b1b8bd`, the last commit that changed `rtl/`.
Any later RTL change needs a reason from a report, a review or a failing test.
The outline is fixed from that RTL's synthesized netlist (87,375 cells, 13,690 um2 of cells by their LEF sizes, at 63.0%
starting utilization over the L with the banks), and `flow/settings/floorplan.tcl` holds it since commit `c6614c6`
(`runs/signoff_full.rst`, section RTL freeze):

| Item | Value |
|---|---|
| Core bounding box (2:1) | W = 391.392 um, H = 195.48 um |
| Core area of the L (three quarters of W x H) | 57,382 um2 |
| Die (bounding box, as sign-off measures it) | 393.552 x 197.64 um = 77,782 um2 |
| Starting utilization over the L | 63.0% (cells and banks over the L's core area) |
| Placed utilization over the L | 67.2% |

`doc/floorplan.rst` derives these sizes.

## Targets and results

Each target is the specification's (`doc/specification.rst`, Budgets).
Figures marked with an asterisk rest on the SRAM's typical-only view or abstract power and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 714 ps (1.4 GHz) | setup slack +10.3 ps at SS, hold slack +6.6 ps at FF* | whole sign-off, commit `4d1f027` |
| Probe rate, random keys | at least 80% of peak | 91.3% | bench `+test=workload +seed=1` |
| Insert rate, empty to 90% load | at least 50 keys per 100 cycles | 57.9 | bench `+test=fill +seed=2` |
| Conflict-free probe latency | at most 13 cycles | 13 | bench `+test=latency +seed=3` |
| Clock skew over flops and SRAM clock pins | at most 60 ps | 43.2 ps late, 29.2 ps early* | `make final`, commit `9a31a38` (`runs/layout_clock_skew.rst`) |
| Clock insertion delay | at most 380 ps | 317.2 ps | same run |
| Hold buffers | under 7% of cell area | 3.10% | `make targets`, same layout |
| SLVT cells | at most 28% | 2.66% | same |
| Static IR drop | at most 3% per rail | 1.72% (12.1 mV)* | whole sign-off, commit `4d1f027` |
| Starting utilization over the L | 63% | 63.0% | `make floorplan` (`build/layout/floorplan.json`) |
| Cell count | about 85,000 | 87,343 | whole sign-off (`size`) |
| Line and branch coverage | at least 90% each | 99.3%, 98.3% | whole sign-off (`coverage`) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | whole sign-off (`mutants`) |
| DRC, LVS | no marker beyond a stock block's; clean | 0 judged markers; pass | whole sign-off (`drc`, `lvs`) |

The three bench figures are the testbench's own, on the RTL of commit `9b1b8bd`.
The skew counts each SRAM from its clock pin, because the SRAM's view gives no internal clock latency.

## Open items

- The locked size (`cells = 170000` in `signoff/alaotra_cf.limits.toml`) is twice the specification's 85,000 cells.
  The size check is held to the lock as it stands, and `signoff/pending` lists the difference (`lock_cells`).
- Four mutants survive and no test at the ports can catch them: an idle read enable, a choice between free retry
  entries, a counter bit that needs more items than the filter holds, and a write to a free retry entry
  (`doc/verification.rst`, Results).
- The clock tree keeps the tree builder's own topology, with its root at the concave corner.
  The three balanced branches of the plan, one along each arm and one into the corner quadrant, were not built,
  because the skew and insertion targets are met with margin (`runs/layout_clock_skew.rst`).
- Every SRAM timing, power and IR figure is an estimate, since the SRAM has a typical-only view, no internal clock
  latency and abstract power.
- The IR drop is the block's own, fed at its M9 pins; the top's bumps are not known.
- Sign-off's DRC runs on 160 of the die's 800 windows.
- No test pattern set or fault coverage comes with the scan chains; the shift simulation checks the chains only.
- The testbench runs `LANES` = 3 only, since a bench may not override parameters.

## Building and testing

The test command is `bash .ci/run`.
It installs what it uses (it needs root for `apt-get`) and runs sign-off's function checks, the layout flow with its
stage gates, both equivalence proofs, early sign-off on the placed design and the project's own checks with their
failing cases, and prints how many steps passed.
It does not run the whole sign-off, `make views` or `make model`.
Locally, with the tools installed:

| Command | What it does |
|---|---|
| `make synth` | synthesis into `build/synth/` |
| `make final gds` | the layout flow through the final stage, and the GDS (`doc/layout.rst`) |
| `make views` | the hand-off views (`doc/integration.rst`) |
| `make equiv` | equivalence of the synthesized and the final netlist with the RTL |
| `make ci-function` | sign-off's lock, design, bench, coverage and mutants checks |
| `make signoff` | every stage, then the whole sign-off and the project's own checks |
| `make checks check-cases targets` | the reset, scan shift and clock checks, their failing cases, and the hold-buffer and SLVT shares |
| `make model` | the Murphi protocol models, outside CI |

Make `build/` a link to a folder outside the checkout (for example `/var/cache/alaotra-cf/build`) before the first
run; the layout stages are rerun when the content of their inputs changes, and use four threads.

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
| `scripts/` | the own checks: floorplan, clock report, scan shift, targets |
| `signoff/` | sign-off configuration, the locked limits, and the pending list |
| `tools/` | everything that names the tools |
| `doc/` | specification, interface, floorplan, layout, verification, integration and design review |
| `runs/` | the table of runs and a record of each run that decided something |
