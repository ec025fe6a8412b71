# Alaotra-CF

Alaotra-CF is the runtime join filter of a database accelerator: a cuckoo filter of 8,192 buckets of four 16-bit
fingerprints, held in 32 single-port 256 x 64 SRAM banks.
The build side of a join loads it with keys from a 128-bit stream, and the probe side then sends four keys a beat on a
256-bit stream and gets back one bit a key, in order, on a 64-bit bitmap stream.
It is one flat block in ASAP7 at 1.4 GHz (714 ps), with three probe lanes, in an L-shaped outline whose missing
northeast quarter holds the join engine.
Release 1.4 adds a duplicates bit to the status packet, which tells the join engine whether the build's keys were
unique, as a metal-only ECO on release 1.3's final layout: twelve of its spare cells take the new logic, and only the
metal and via masks M2 to M7 and V1 to V6 change.

![Routed layout](doc/images/alaotra_cf_eco.png)

The picture shows the routed block of release 1.4 (commit `58c77e9`): the east arm (banks 0 to 15) on the right, the
north arm (banks 16 to 31) at the top left, the logic in the corner quadrant, the spare clusters as magenta marks and
the four clusters whose spares the ECO uses in yellow.
`make eco-picture` draws it; `make routed-picture`, `make spare-picture` and `make scan-picture` draw release 1.3's
layout, its spare clusters (`doc/images/spare_cells.png`) and its scan chains (`doc/images/scan_chains.png`).

## Targets and results

Each target is the specification's (`doc/specification.rst`, Budgets).
The figures are those of release 1.4 (commit `58c77e9`), from the ECO configuration's sign-off in the clean
`make signoff` of commit `76c8bc0`, whose layout files the release keeps unchanged (`runs/release_1.4.rst`); each row
names the check or the part of `make signoff` that measured it.
Figures marked with an asterisk rest on the SRAM's typical-only view or abstract power and are estimates.

| Target | Limit | Result | Commit and run |
|---|---|---|---|
| Clock | 714 ps (1.4 GHz) | setup slack +3.0 ps at SS, hold slack +0.4 ps at FF*, with 10 ps of SRAM latency carried | `76c8bc0`, clean `make signoff` (ECO sign-off `slack`) |
| Probe rate, random keys | at least 80% of peak | 91.3% | `76c8bc0`, clean `make signoff` (ECO sign-off `bench`, `+test=workload +seed=1`) |
| Insert rate, empty to 90% load | at least 50 keys per 100 cycles | 57.9 | `76c8bc0`, clean `make signoff` (ECO sign-off `bench`, `+test=fill +seed=2`) |
| Conflict-free probe latency | at most 13 cycles | 13 | `76c8bc0`, clean `make signoff` (ECO sign-off `bench`, `+test=latency +seed=3`) |
| Clock skew over flops and SRAM clock pins, with each SRAM's internal latency | at most 60 ps | 51.1 ps late at SS, 36.5 ps early at FF, at most 51.1 ps for any latency from 0 to 10 ps* | `76c8bc0`, clean `make signoff` (`eco_clock` part) |
| Clock insertion delay | at most 380 ps | 338.8 ps late at SS, 226.7 ps early at FF | `76c8bc0`, clean `make signoff` (`eco_clock` part) |
| Port registers from the mean clock arrival | within 30 ps | 10.3 ps at SS | `76c8bc0`, clean `make signoff` (ECO sign-off `clocks`, port skew) |
| Hold buffers | under 7% of cell area | 1.05% (0.67% at bank inputs, 0.03% at scan inputs, 0.09% behind input ports, 0.26% elsewhere) | `76c8bc0`, clean `make signoff` (`eco_targets` part); `handoff/hold_buffers.txt` |
| SLVT cells | at most 28% | 2.67% | `76c8bc0`, clean `make signoff` (`eco_targets` part) |
| Static IR drop | at most 3% per rail | 1.72% (12.1 mV) on VSS* | `76c8bc0`, clean `make signoff` (ECO sign-off `ir`) |
| Starting utilization over the L | 63% | 63.0% (placed: 68.5%) | `76c8bc0`, clean `make signoff` (`floorplan` part) |
| Die area (locked goal) | 77,700 to 77,800 um2 | 77,782 um2 | `76c8bc0`, clean `make signoff` (ECO sign-off `goals`) |
| Cell count | about 85,000 (size check: at most 1.5 times the locked 170,000) | 87,082 synthesized from the patched RTL, 101,423 in the final layout with 1,887 spares, 12 of them used | `76c8bc0`, clean `make signoff` (ECO sign-off `size`; `eco_targets` part) |
| Line and branch coverage | at least 90% each | 99.5%, 98.5% | `76c8bc0`, clean `make signoff` (ECO sign-off `coverage`) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `76c8bc0`, clean `make signoff` (ECO sign-off `mutants`) |
| DRC, LVS | no marker beyond a stock block's; clean | 0 judged markers; pass | `76c8bc0`, clean `make signoff` (ECO sign-off `drc`, `lvs`) |
| Power at the workload | none; sign-off's record holds it within 2% | 279.2 mW at TT, 237.0 mW of it in the banks* | `76c8bc0`, clean `make signoff` (ECO sign-off `power`) |

### Release 1.4's own targets

| Item | Release 1.3 | Release 1.4 target | Release 1.4 result | Commit and run |
|---|---|---|---|---|
| Cells added, removed, resized, moved | none | 0 each | 0, 0, 0, 0 (29 nets routed again, at most 29) | `76c8bc0`, clean `make signoff` (ECO sign-off `frozen`, `goals`) |
| Base layers | release 1.3's | unchanged | unchanged: sign-off `frozen` (`base_layers`), and the mask report lists only M2 to M7 and V1 to V6 as changed, 12 masks | `76c8bc0`, clean `make signoff` (ECO sign-off `frozen`; `eco_masks` part); `handoff/mask_changes.tsv` |
| Setup at SS, sign-off | +9.0 ps | at least +5 ps | +3.0 ps, missed (`signoff/pending`, `eco_setup`) | `76c8bc0`, clean `make signoff` (ECO sign-off `slack`) |
| Hold at FF, sign-off, with 10 ps of SRAM latency carried | +0.4 ps | at least 0 | +0.4 ps | `76c8bc0`, clean `make signoff` (ECO sign-off `slack`) |
| SRAM latency window | 0 to 10.4 ps | 0 to 10 ps at least | 0 to 10.4 ps in sign-off; in the flow's clock report 0 to 11.1 ps at FF and read data to 32.7 ps at SS | `76c8bc0`, clean `make signoff` (ECO sign-off `slack`, `eco_clock` part) |
| Skew and insertion delay | 51.1 ps, 338.8 ps at SS | at most 60 ps and 380 ps | 51.1 ps, 338.8 ps | `76c8bc0`, clean `make signoff` (`eco_clock` part) |
| Standard-cell power at the workload, TT | 42.2 mW | at most 43.0 mW | 42.2 mW* | `76c8bc0`, clean `make signoff` (ECO sign-off `power`, less the banks) |
| IR drop, DRC, LVS | 1.72%, 0 judged markers, pass | within limits, clean | 1.72%, 0, pass | `76c8bc0`, clean `make signoff` (ECO sign-off `ir`, `drc`, `lvs`) |
| Pin order, outline, port budgets | release 1.3's | equal | equal: the pin report, 77,782 um2, the same constraints | `76c8bc0`, clean `make signoff` (`eco_pin_order` part, ECO sign-off `frozen`, `goals`) |
| Free spares (a figure, no target) | 1,887 cells, 1.28%, 35.4 um | none | 1,875 cells, 1.27%, 35.4 um from the farthest flop | `76c8bc0`, clean `make signoff` (`eco_spares` part) |

## Release 1.4

Release 1.4 is commit `58c77e9`.
Its function is release 1.3's with bit [3] of a status packet set when an item was dropped as a duplicate since the
previous sync (`doc/interface.rst`, Status packets).
Release 1.3's build stays as it was at `faba02a`: `rtl/`, `tb/`, the constraints and the flow stages are unchanged,
`make` rebuilds its final layout byte for byte (DEF sha256 `cc22a722...`), and `make signoff` still signs it off.
The change is a patch in `eco/` and a stage on that layout (`doc/layout.rst`, Metal-only ECO with the spares):

- `eco/duplicates_flag.patch` changes a copy of the RTL, the testbench, the model and its case file in
  `build/eco/source`: the insert engine gives the decoder `decide_valid` and `decide_valid & ~duplicate`, which the
  decoder registers, and the flag takes their difference until a sync clears it into the packet.
- `make eco` cuts the patched cones where they meet release 1.3's netlist, maps them onto the spare types, binds them
  to 12 spares (3 SDFHx1, 3 INVx2, 4 AND2x2, 1 OA211x2, 1 OR2x2 in clusters 11, 13, 14 and 26), moves their pins from
  the tie nets, and routes the 29 changed nets with every other wire held.
  The farthest a used spare stands from what it joins is 61.5 um (between two of the new flops' logic), and 44.1 um to
  a release cell.
- `signoff/alaotra_cf_eco.toml` signs the ECO off with the same locked limits, a `[frozen]` table from release 1.3's
  final layout and goals of no cell added, removed, resized or moved and at most 29 nets routed again.
- `make eco-equiv` proves the ECO's final netlist equal to the patched RTL, and fails, as it must, on an inverted
  output (`make eco-equiv-case`).
- `make eco-masks` compares release 1.3's GDS with the ECO's layer by layer (`handoff/mask_changes.tsv`), and the
  release's GDS with itself, which must show no change.

Its runs, each in a clean checkout with an empty build folder, beside the locked limits and testbench so that the lock
check was judged (`runs/release_1.4.rst`):

| Run | Command | Verdict | Record |
|---|---|---|---|
| Clean sign-off | `make signoff` (on `76c8bc0`) | SIGNOFF PASS alaotra_cf, 28 passed, and SIGNOFF PASS alaotra_cf-eco, 29 passed; every part passed but `hold_agreement`, which failed as listed in `signoff/pending` | `runs/release_1.4.rst` |
| Release bars | `signoff run signoff/alaotra_cf_eco.toml -j 4 --release` (on `58c77e9`) | SIGNOFF PASS alaotra_cf-eco, 30 passed (record: 17 of 17) | `runs/release_1.4.rst` |
| Hand-off reports | `make handoff` (on `58c77e9`, in the working tree, whose ECO layout equals the clean clones') | written from the ECO's final layout, committed in `handoff/` | `runs/release_1.4.rst` |
| CI | `bash .ci/run`, with an empty `HOME` (on `76c8bc0`) | 20 passed, 0 failed, 1,929 s | `runs/release_1.4.rst` |

Closed in this release:

- The duplicates bit, specified with when it is predictable beside the overflow bit, reviewed before the ECO was
  designed (`doc/design_review.rst`, Release 1.4), and tested by the patched bench.
- The metal-only ECO on the spares, with its own sign-off, equivalence, mask report and checks on both layouts.
- The clock report's failing case now fails on its own criterion with exit 1 (`make check-clock-case`).

Open in this release:

- Setup at SS is +3.0 ps against release 1.4's own target of +5 ps (`signoff/pending`, `eco_setup`): the only release
  net of the duplicate decision has 17 ps of slack, and the nearest spare flop is 19 um from its driver
  (`runs/release_1.4_eco.rst`). The clock itself is met at every corner.
- The flow and sign-off still differ by up to 0.76 ps of hold at the inputs of 17 banks (`hold_agreement`), tried again
  in this release's clean run.
- The open items below.

## Release 1.3, the base of the ECO

Release 1.3 is commit `faba02a`, and its final layout is the database that release 1.4's ECO starts from.
`rtl/`, `tb/`, `constraints/` and the flow stages are still release 1.3's, so `make synth final-gate gds` builds it, and
`make signoff` signs it off again before the ECO; in release 1.4's clean run it gave SIGNOFF PASS alaotra_cf, 28 passed,
with the same final DEF (`runs/release_1.4.rst`).
Its function is release 1.2's: `rtl/` and `tb/` were unchanged then, and `tb/` equals the locked testbench.
The block was laid out again from synthesis with the same outline, pins, pin order and port budgets:

- Spare cells: 37 clusters of 51 cells each, placed after global placement where they cover every flop within 30 um,
  with their inputs tied low, their outputs open, and the gates held from every repair step; their 6 scan flops a
  cluster are clocked and sit in the chains (`doc/layout.rst`, Spare cells, which also gives the metal-only ECO that
  uses them). `handoff/spare_cells.tsv` lists every spare.
- SRAM latency window: the constraints carry 10 ps of SRAM internal clock latency as extra uncertainty at the bank
  clock pins and the read registers, so that the flow and sign-off time the window's upper end, and the clock report
  judges the skew at both ends (`doc/integration.rst`, Clock). The window is closed by 1,532 hold cells at the bank
  inputs, with release 1.2's bank clock lead.
- Flow and sign-off: the routed stages extract with OpenROAD's extraction as sign-off does, and read the constraints
  again after each extraction, since the router's own extraction read hold up to 2.9 ps better than sign-off and the
  port budgets' reference register was picked before the SPEF (`runs/release_1.3_hold_agreement.rst`,
  `runs/release_1.3_development.rst`). The recovery stage keeps 1 ps of hold margin, against 3 ps.

Its runs, each in a clean checkout with an empty build folder, beside the locked limits and testbench so that the lock
check was judged (`runs/release_1.3.rst`):

| Run | Command | Verdict | Record |
|---|---|---|---|
| Clean sign-off | `make signoff` (on `fb9b889`) | SIGNOFF PASS alaotra_cf, 28 passed; every part passed but `hold_agreement`, which failed as listed in `signoff/pending` | `runs/release_1.3.rst` |
| Release bars | `signoff run signoff/alaotra_cf.toml -j 4 --release` (on `faba02a`) | SIGNOFF PASS alaotra_cf, 29 passed (record: 17 of 17) | `runs/release_1.3.rst` |
| Hand-off reports | `make handoff` (on `fb9b889`) | written from the final layout, committed in `handoff/` | `runs/release_1.3.rst` |
| CI | `bash .ci/run`, with an empty `HOME` (on `fb9b889`) | 16 passed, 0 failed | `runs/release_1.3.rst` |

Its figures, from the clean `make signoff` of `fb9b889`:

| Item | Release 1.2 | Release 1.3 |
|---|---|---|
| Setup at SS, hold at FF in sign-off | +7.0 ps, +1.1 ps | +9.0 ps, +0.4 ps with 10 ps of SRAM latency carried |
| SRAM latency window | 0 to 3.2 ps | 0 to 10.4 ps |
| Standard-cell area without the spares, spares | 16,512.77 um2, none | 16,614.08 um2, 213.09 um2 (1.28%, 37 clusters, 1,887 cells) |
| Flop to nearest spare cluster | none | 35.4 um |
| Hold cells | 775, 0.39% | 2,275, 1.05% |
| Standard-cell power at the workload, TT | 41.8 mW | 42.2 mW |
| Skew, insertion at SS | 54.2 ps, 307.2 ps | 51.1 ps, 338.8 ps |
| Flow and sign-off hold, 100 worst ends | up to 1.9 ps apart | up to 0.76 ps apart (`hold_agreement`) |

Closed in this release:

- Spare cells for metal-only ECOs, with their check, its failing case and their hand-off table.
- Timing closed for 0 to 10 ps of SRAM internal clock latency, with the window in the constraints and in the clock
  report, and its failing case.
- The cause of the hold gap between the flow and sign-off, and the flow's fix at it.

Open in this release:

- The flow and sign-off differ by up to 0.76 ps of hold at the inputs of 17 banks, because sign-off's timer loads
  those banks' clock buffers with the whole pin capacitance (`signoff/pending`, row `hold_agreement`).
- The clock tree has two more levels than release 1.2's and arrives about 30 ps later at the flops, so a top
  balanced to release 1.2 must move its clock (`doc/integration.rst`, Clock); the spare flops on the ungated clock
  are the likely cause, but no layout without them was made.
- The open items below.

## Release 1.2

Release 1.2 is commit `2ff1c6e`: release 1.1's function in the RTL, the scan chains ordered on the clock tree, hold
repaired at its cause and a recovery stage on the routed database, signed off with SIGNOFF PASS in one clean
`make signoff` and in its `--release` run (`runs/release_1.2.rst`, `runs/release_1.2_recovery.rst`).
It rebuilds from a checkout of its commit with the commands of its own README.

| Item | Release 1.2 (`2ff1c6e`) | Release 1.3 (`faba02a`) |
|---|---|---|
| Cells, standard-cell area | 97,845, 16,512.77 um2 | 101,423, 16,614.08 um2 without the spares, 213.09 um2 of spares |
| Hold cells (bank inputs, scan inputs, input ports, other) | 775 (201, 79, 134, 361) | 2,275 (1,532, 70, 152, 521) |
| SRAM latency window | 0 to 3.2 ps | 0 to 10.4 ps |
| Setup at SS, hold at FF in sign-off | +7.0 ps, +1.1 ps | +9.0 ps, +0.4 ps |
| Skew, insertion at SS | 54.2 ps, 307.2 ps | 51.1 ps, 338.8 ps |
| Standard-cell power at the workload | 41.8 mW | 42.2 mW |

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
The clean `make signoff` of commit `76c8bc0` (`runs/release_1.4.rst`) ends with:

```
release 1.3 verdict: SIGNOFF PASS alaotra_cf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
release 1.4 verdict: SIGNOFF PASS alaotra_cf-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
make signoff: every part passed or failed as listed in signoff/pending
```

Sign-off is the installed `signoff` command; only its SIGNOFF PASS is signed off.

| Area | State |
|---|---|
| Specification, interface, review table | `doc/`, with every finding of the design review and the second review covered (`doc/design_review.rst`) |
| Reference model and protocol models | `model/`; the Murphi models run by `make model`, outside CI |
| RTL | 21 modules at full size, `LANES` = 3 from the cell count; release 1.1's error count is in `rtl/cf_packet_decoder.sv`, and release 1.4's duplicates bit is the patch `eco/duplicates_flag.patch` |
| Testbench | release 1.1's, locked, 12 runs, all passing; the ECO's patched copy adds the duplicates checks to its twelfth run; coverage, mutants and gate-level simulation pass at sign-off on both configurations |
| Constraints | `func` and `shift` modes, every exception with its reason |
| Layout | six stages from synthesis to GDS in about 11 minutes on four threads, with 37 spare clusters, no router violation, timing met at every corner for 0 to 10 ps of SRAM latency; the metal-only ECO stage on the final layout in about 3 minutes |
| Hand-off | `make handoff`: views, pin order, clock reports, clock tree, hold-buffer share, scan chains, spare cells with the used ones marked, and the changed masks, all from the ECO's layout (`doc/integration.rst`) |

### RTL freeze

The RTL was frozen at commit `9b1b8bd`, and its one change since is release 1.1's error count, which came into
`rtl/` at commit `77d0efe` for release 1.2.
The outline was fixed from the frozen RTL's synthesized netlist (87,375 cells, 13,690 um2 of cells by their LEF sizes,
at 63.0% starting utilization over the L with the banks), and `flow/settings/floorplan.tcl` holds it since commit
`c6614c6` (`runs/signoff_full.rst`, section RTL freeze).
Release 1.3's synthesis gives 87,100 cells and again 63.0% starting utilization.
The locked limits fix the same die (`die_area_um2` between 77,700 and 77,800 um2):

| Item | Value | Run |
|---|---|---|
| Core bounding box (2:1) | W = 391.392 um, H = 195.48 um | clean `make signoff`, layout part (`build/layout/floorplan.json`) |
| Core area of the L (three quarters of W x H) | 57,382 um2 | clean `make signoff`, layout part |
| Die (bounding box, as sign-off measures it) | 393.552 x 197.64 um = 77,782 um2 | clean `make signoff` (`die_area_um2`) |
| Starting utilization over the L | 63.0% (cells and banks over the L's core area) | clean `make signoff`, floorplan part |
| Placed utilization over the L | 68.5% (final DEF) | clean `make signoff`, floorplan part |

`doc/floorplan.rst` derives these sizes.

## Open items

- Four mutants survive and no test at the ports can catch them: an idle read enable, a choice between free retry
  entries, a counter bit that needs more items than the filter holds, and a write to a free retry entry
  (`doc/verification.rst`, Results). The testbench is locked in this release, so they stay listed.
- The clock tree keeps the tree builder's own topology: its root at the concave corner and two branches, the north
  arm reached through the corner quadrant, in place of the plan's three branches, one a region
  (`doc/floorplan.rst`, Tree as built; `doc/design_review.rst`, D1).
- The input registers of the streams are clocked after the mean arrival that the port budgets count from, so they
  keep 152 delay cells; clocking them earlier would need a tree of the project's own (`runs/release_1.2_recovery.rst`).
- Routing the recovery stage's changed nets again moves the wires beside them and cost up to 20 ps of setup in the
  development runs, which the stage mends; so it downsizes only where every net of the cell has 40 ps of slack.
- Every SRAM timing, power and IR figure is an estimate, since the SRAM has a typical-only view, no internal clock
  latency (the constraints carry 10 ps of it) and abstract power.
- The flow and sign-off differ by up to 0.76 ps of hold at bank inputs, a `tool:` row in `signoff/pending`
  (`runs/release_1.3_hold_agreement.rst`).
- The clock tree is two levels deeper than release 1.2's, 30 ps longer at SS, and the cause is not proven.
- Release 1.4's setup at SS is +3.0 ps against its own target of +5 ps (`signoff/pending`, `eco_setup`), and a
  metal-only change cannot mend it (`runs/release_1.4_eco.rst`).
- The used spare flops keep their spare names in the layout and the netlist (`spare_c13_flop_4`, `spare_c26_flop_5`,
  `spare_c11_flop_3`); the equivalence tool's copy names them after the registers they hold, since without that it
  found no answer in 20 minutes. Sign-off's own equivalence checks pair them unaided.
- The ECO's cut finder proves each matched net with a solver, but the whole cut rests on the final equivalence proof;
  its net choices follow the avoid list in `flow/eco.mk`, which was drawn up from the development runs' paths, not from
  a timing query in the finder.
- The sign-off configuration of the ECO and its `nets_rerouted` bound of 29 were written after the ECO's development
  runs, from the final patch's net count; the bound was not widened (`runs/release_1.4_eco.rst`).
- Two RTL variants of the new logic pass every bench run, since no sequence at the ports can tell them apart: the set
  taking priority over the sync's clear, and the registered decision without its reset (`doc/verification.rst`,
  Release 1.4).
- The IR drop is the block's own, fed from ideal supplies at its M9 pins; the top's bumps are not known.
- One extraction serves every corner, in sign-off and in the views; no fast-RC or slow-RC extraction was run.
- Sign-off's DRC runs on 160 of the die's 800 windows.
- No test pattern set or fault coverage comes with the scan chains; the shift simulation checks the chains only.
- The testbench runs `LANES` = 3 only, since a bench may not override parameters.
- The timing models hold `scan_en` low, so they have no arc from it; shift is timed on the netlist.
- The port requirements in `doc/integration.rst` were measured on release 1.0's views, and the views of releases 1.2
  to 1.4 were not read again by a top.
- Release 1.1's testbench run `+test=errors` checks saturation at 65,540 errors, not at exactly 65,535, and neither of
  its resets falls on the edge of a status packet; some older tests draw two random keys in one argument list
  (`doc/verification.rst`, Release 1.1).

## Building and testing

The test command is `bash .ci/run`.
It installs what it uses (it needs root for `apt-get`) and runs sign-off's function checks, the layout flow with its
stage gates (routing, recovery and final), every equivalence proof, early sign-off on the placed design, the
project's own checks with their failing cases, and for the ECO its lock, design and bench checks on the patched copy,
the ECO stage with its gate and its equivalence proofs, and prints how many steps passed.
It does not run the whole sign-off, the ECO's coverage and mutants, its GDS, mask report and own checks, the views or
`make model`, which `make signoff` and `make handoff` run.

A new user builds and checks release 1.4 with these commands, in order, from the checkout's root:

| Step | Command | What it does | Time (`76c8bc0`, `58c77e9`) |
|---|---|---|---|
| 1 | `mkdir -p /var/cache/alaotra-cf/build && ln -sfn /var/cache/alaotra-cf/build build` | puts the build folder outside the checkout | 0 s |
| 2 | `make synth final-gate gds` | synthesis, release 1.3's six layout stages with the final gate, and the GDS (`doc/layout.rst`) | 733 s |
| 3 | `make eco` | the patched copy, its synthesis, the metal-only ECO stage with its gate, and the ECO's GDS | 171 s |
| 4 | `make handoff` | the hand-off views into `build/eco/layout/views/`, and the reports into `handoff/` | 432 s |
| 5 | `make eco-equiv eco-checks check-mask-case` | the ECO's equivalence, its reset, scan shift, clock, targets, spare and mask checks | 633 s |
| 6 | `make signoff` | all of it again from a clean build, with both sign-offs with `--record` and every own check on both layouts, each part timed | 9,625 s |
| 7 | `signoff run signoff/alaotra_cf_eco.toml -j 4 --release --out build/signoff-release` | the release bars on the ECO configuration | 3,724 s |
| 8 | `bash .ci/run` | the CI steps (needs root for `apt-get`) | 1,929 s |

The times are those of the same commands in the clean clones of `runs/release_1.4.rst`, some of which ran side by side
on one machine of 15 cores; the commands were not run again as one sequence.
Step 5's time is the sum of the same parts of `make signoff`.

The layout stages are rerun when the content of their inputs changes, and use four threads (`LAYOUT_THREADS`);
sign-off runs four checks at a time (`SIGNOFF_JOBS`).
`make signoff` rebuilds release 1.3's layout, runs its sign-off with `--record` and every own check on it, then the ECO
stage, the ECO's sign-off with `--record` and every own check on the ECO's layout, and fails unless every part passes,
or fails under a row of its own name in `signoff/pending`, and both verdicts are SIGNOFF PASS.
Its logs and `parts.tsv`, the time and state of each part, are in `build/signoff_parts/`.
Other targets:

| Command | What it does |
|---|---|
| `make views`, `make eco-views` | the hand-off views of release 1.3's layout or of the ECO's, alone |
| `make eco-equiv`, `make eco-equiv-case` | the ECO's final netlist against the patched RTL, and the check's failing case |
| `make eco-masks`, `make check-mask-case` | the changed mask layers, the release's GDS against itself, and the comparison's failing case |
| `make ci-eco-function` | sign-off's lock, design and bench checks on the ECO configuration |
| `make eco-picture` | the picture of the ECO's layout in `doc/images/` |
| `make recover` | the layout through the recovery stage |
| `make scan-picture`, `make routed-picture`, `make spare-picture` | the pictures in `doc/images/` |
| `make check-spares`, `make check-spare-case` | the spare share, flop reach and tie connections, and the check's failing case |
| `make check-hold-agreement` | the flow's hold against sign-off's, end by end, after a sign-off run |
| `make check-pin-order` | the pin order, pin places and outline against release 1.1's report |
| `make ci-function` | sign-off's lock, design, bench, coverage and mutants checks |
| `make model` | the Murphi protocol models, outside CI |

The project needs these installed tools:

- `signoff`, the sign-off command, which judges release 1.3 against `signoff/alaotra_cf.toml` and release 1.4 against
  `signoff/alaotra_cf_eco.toml`; only its `SIGNOFF PASS` is signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in [`tools/README.rst`](tools/README.rst),
  with their versions and the steps each one runs.
- OpenROAD (`openroad`), which extracts the routed stages, OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`
  (`/opt/orfs/flow`), KLayout's Python module (`$PYTHON_EXE`), Verilator, Yosys with ABC (`yosys`, `yosys-abc`) and Z3
  (`z3`) for the ECO's cone, and rumur for `make model`.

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
| `handoff/` | the integrator's reports, written by `make handoff` from the ECO's final layout |
| `eco/` | release 1.4's patch and the registers it changes |
| `tools/` | everything that names the tools |
| `doc/` | specification, interface, floorplan, layout, verification, integration and design review |
| `runs/` | the table of runs, `signoff.csv` as sign-off recorded it, and a record of each run that decided something |
