# Alaotra-CF

Alaotra-CF is the runtime join filter of a database accelerator: a cuckoo filter of 8,192 buckets of four 16-bit
fingerprints, held in 32 single-port 256 x 64 SRAM banks.
The build side of a join loads it with keys from a 128-bit stream, and the probe side then sends four keys a beat on a
256-bit stream and gets back one bit a key, in order, on a 64-bit bitmap stream.
It is one flat block in ASAP7 at 1.4 GHz (714 ps), with three probe lanes, in an L-shaped outline whose missing
northeast quarter holds the join engine.
Release 1.6 holds the 13-cycle probe latency after a stall or a burst of bank conflicts for every batch size, beat
shape and input rate, states a bank conflict by the keys' buckets, and is laid out again from synthesis.
Since release 1.6 the constraints give the bank clock pins and the read registers' clock pins the clock uncertainty of
both checks, on the same layout.

![Routed layout](doc/images/alaotra_cf.png)

The picture shows the routed block of release 1.6 (drawn at commit `c699b9b`, whose layout files are those of the
release): the east arm (banks 0 to 15) on the right, the north arm (banks 16 to 31) at the top left, the logic in
the corner quadrant and the spare clusters as magenta marks.
`make routed-picture` draws it; `make spare-picture` and `make scan-picture` draw its spare clusters
(`doc/images/spare_cells.png`) and its scan chains (`doc/images/scan_chains.png`).

## Targets and results

Each target is the specification's (`doc/specification.rst`, Budgets).
The figures are from the clean `make signoff` of commit `0ae6705` (`runs/constraints_pin_uncertainty.rst`), whose
final DEF is release 1.6's and whose sign-off figures equal those of release 1.6's clean run on `226cb38`
(`runs/release_1.6.rst`); each row names the check or the part of `make signoff` that measured it.
Figures marked with an asterisk rest on the SRAM's typical-only view or abstract power and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 714 ps (1.4 GHz) | setup slack +4.4 ps at SS, hold slack +0.7 ps at FF*, with 10 ps of SRAM latency carried and the SRAM's 55 ps derated checks | sign-off `slack` |
| Scan shift | 200 MHz | met, `scan_en` with 3.31 ns of setup slack at SS | sign-off `slack` (`shift` mode) |
| Probe rate, random keys | at least 80% of peak | 83.6% | sign-off `bench` (`+test=workload +seed=1`) |
| Insert rate, empty to 90% load | at least 50 keys per 100 cycles | 57.9 | sign-off `bench` (`+test=fill +seed=2`) |
| Conflict-free probe latency | at most 13 cycles | 13, for every batch size and beat shape, also after a 150-edge stall of `bitmap_ready`, after bursts of bank conflicts and in mixed traffic, from the edges that the interface gives | sign-off `bench` (`+test=latency +seed=3`, `+test=conflicts +seed=9`, `+test=random_latency +seed=31`) |
| Clock skew over flops and SRAM clock pins, with each SRAM's internal latency | at most 60 ps | 45.4 ps late at SS, 36.4 ps early at FF, at most 45.4 ps for any latency from 0 to 10 ps* | `clock` part |
| Clock insertion delay | at most 380 ps | 337.8 ps late at SS, 224.1 ps early at FF | `clock` part |
| Port registers from the mean clock arrival | within 30 ps | 18.3 ps | sign-off `clocks` (port skew) |
| Hold buffers | under 7% of cell area | 1.37% (1.03% at bank inputs, 0.02% at scan inputs, 0.10% behind input ports, 0.23% elsewhere) | `targets` part; `handoff/hold_buffers.txt` |
| SLVT cells | at most 28% | 2.28% | `targets` part |
| Static IR drop | at most 3% per rail | 1.72% (12.1 mV) on VSS* | sign-off `ir` |
| Starting utilization over the L | 63% | 63.0% (placed: 68.6%) | `floorplan` part |
| Die area (locked goal) | 77,700 to 77,800 um2 | 77,782 um2 | sign-off `goals` |
| Cell count | about 85,000 (size check: at most 1.5 times the locked 170,000) | 86,867 synthesized, 102,274 in the final layout with 1,836 spares | sign-off `size`; `targets` part |
| Line and branch coverage | at least 90% each | 99.5%, 98.6% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off `mutants` |
| DRC, LVS | no marker beyond a stock block's; clean | 0 judged markers; pass | sign-off `drc`, `lvs` |
| Power at the workload | none; sign-off's record holds it within 2% | 278.4 mW at TT, 237.0 mW of it in the banks* | sign-off `power` |

## Clock uncertainty at the bank and read register pins

Commit `af76aa3` gives the bank clock pins and the read registers' clock pins the clock uncertainty of both checks,
which closes `alaotra_cf:sdc:uncertainty/func` and `alaotra_cf:sdc:uncertainty/shift`.
A `set_clock_uncertainty` on a pin replaces the clock's there.
The constraints had given the 32 bank clock pins a hold uncertainty alone (the clock's 8 ps plus the SRAM's 10 ps of
latency) and the 512 read registers' clock pins a setup uncertainty alone (20 plus 10 ps).
Sign-off's timer gives a check that a pin's constraint leaves out no uncertainty, so in both modes sign-off had timed
setup into the banks without the clock's 20 ps and hold into the read registers without its 8 ps; the router's timer
gives that check the clock's uncertainty, so the flow had timed both as intended (`tools/README.rst`, Clock
uncertainty at a pin).
Now the bank clock pins also take the clock's 20 ps for setup and the read registers' clock pins its 8 ps for hold
(`constraints/common.sdc`; `doc/integration.rst`, Clock).
The clock report fails on a pin that the SDC gives one check's uncertainty alone; with release 1.6's constraints it
fails on the final layout, and `make check-clock-uncertainty-case` is its failing case.
The report reads the functional constraints; the `shift` mode takes the same lines from `constraints/common.sdc`.
Sign-off's `sdc` check passed both the old and the new constraints, so the clock report stands in for it here.

The layout, built again from synthesis with the new constraints, has release 1.6's final DEF (`6b64776e...`), so every
layout figure is release 1.6's.
In sign-off's timer on that layout (`runs/constraints_pin_uncertainty.tcl`) the two checks lose exactly the clock's
uncertainty and stay met; the block's worst setup and hold are other checks and do not move:

| Check | Release 1.6's constraints | Now |
|---|---|---|
| Setup into the bank inputs, `func` at SS | +279.6 ps | +259.6 ps |
| Hold into the read registers, `func` and `shift` at FF | +18.5 ps | +10.5 ps |
| Setup into the bank inputs, `shift` at SS | +4,565.6 ps | +4,545.6 ps |
| Worst setup at SS, worst hold at FF (sign-off `slack`) | +4.4 ps, +0.7 ps | +4.4 ps, +0.7 ps |

| Run | Command | Verdict |
|---|---|---|
| Clean sign-off | `make signoff` (on `0ae6705`) | SIGNOFF PASS alaotra_cf, 28 passed; every part passed but `hold_agreement` (0.776 ps, as before), which failed as listed in `signoff/pending`; 5,415 s; `runs/signoff.csv` as committed |
| Release bars | `signoff run signoff/alaotra_cf.toml -j 4 --release` (on `97c301c`, working tree, final DEF `6b64776e...`) | SIGNOFF PASS alaotra_cf, 29 passed (record: 17 of 17), `report.json` release: true; 3,889 s |
| CI | `bash .ci/run`, with an empty `HOME` (on `0ae6705`) | 16 passed, 0 failed, 1,791 s; final DEF `6b64776e...` |

The hand-off reports were written again by `make handoff` and change only in their headers and in the clock report's
new line.

## Release 1.6

Release 1.6 is commit `7e155ee`; its code and layout files are those of commit `226cb38`.
The commits after it up to `9f73ab5` add documents, run records, the hand-off reports, the picture and
`runs/signoff.csv`, change one testbench comment and touch no RTL, constraint or flow file; commit `af76aa3` then
changes the constraints (section Clock uncertainty at the bank and read register pins).
It keeps release 1.5's function, order rules and timing, and mends the probe latency bound after a stall of
`bitmap_ready` or a burst of bank conflicts for batches shorter than `LANES` keys and beats with fewer keys, which
release 1.5's interface had left out (`doc/interface.rst`, Rates and latency; `doc/specification.rst`, Probe path):

- The ingress counts the words still to leave the bitmap port, one for each batch end and status packet, and takes a
  beat only while at most 13 are ahead of it, because a stream of short batches keeps the port busy in every cycle.
- After a stall the port stays closed until the stall's backlog has drained, because words that leave before their
  batch ends are not counted.
- A lane that holds more than four keys, one key a cycle's worth, is passed over until it catches up, because lane 0,
  which the ingress fills first, kept a backlog at any rate below the peak. The arm queues are five deep, the most a
  lane can hold.

The interface's bound now has two conditions, `bitmap_ready` high from four edges before the key and no bank conflict
on the key, on a key ahead of it in its beat or in the 18 + 12 x `LANES` edges before it, and a bank conflict is stated
by the keys' buckets: two probe keys accepted within three edges of each other with buckets in one bank.
The condition on batch sizes and status packets is gone.
The testbench gains latency phases after stalls and bursts for every batch size and beat shape, and a mixed-traffic
phase, each seen to fail on release 1.5's RTL (`doc/verification.rst`, Latency after a backlog), and
`make bench-lanes` runs the bench on a copy of the top at two or four lanes.
A review of the admission rule found three faults, one serious, all mended (`doc/design_review.rst`, Release 1.6).
The layout is new from synthesis, with no change to the constraints or the flow (`runs/release_1.6_development.rst`).

Its runs (`runs/release_1.6.rst`); the sign-off and CI ran in clean checkouts with empty build folders, beside the
locked limits so that the lock check was judged, and the release bars in the working tree, whose final DEF equals the
clean checkout's:

| Run | Command | Verdict |
|---|---|---|
| Clean sign-off | `make signoff` (on `226cb38`) | SIGNOFF PASS alaotra_cf, 28 passed; every part passed but `hold_agreement`, which failed as listed in `signoff/pending` |
| Release bars | `signoff run signoff/alaotra_cf.toml -j 4 --release` (on `7e155ee`) | SIGNOFF PASS alaotra_cf, 29 passed (record: 17 of 17), `report.json` release: true |
| Hand-off reports | `make handoff` | written from the final layout, committed in `handoff/` |
| CI | `bash .ci/run`, with an empty `HOME` (on `226cb38`) | 16 passed, 0 failed, 2,017 s |

| Item | Release 1.5 (`dedbc1a`) | Release 1.6 |
|---|---|---|
| Latency after a stall, one- and two-key batches | 14 edges | 12 edges |
| Latency after a burst, two-key batches | 15 edges | 12 edges |
| Latency in mixed traffic (`random_latency`, seed 31) | 6 of 3,391 judged keys over 13 edges, up to 15 | every key at 12 or 13 edges |
| Sustained probe rate, random keys, at two, three and four lanes | 87.3%, 82.1%, 84.1% | 90.8%, 83.6%, 82.0% |
| Arm queue entries | 6 | 5 |
| Cells, synthesized and placed | 87,412, 103,309 | 86,867, 102,274 |
| Setup at SS, hold at FF in sign-off | +8.5 ps, +0.7 ps | +4.4 ps, +0.7 ps |
| Standard-cell area without the spares | 16,842 um2 | 16,703 um2 |
| Hold cells (share, at bank inputs) | 3,004 (1.43%, 2,030) | 2,796 (1.37%, 2,128) |
| Skew, insertion at SS | 50.5 ps, 354.7 ps | 45.4 ps, 337.8 ps |
| Power at the workload, TT | 278.1 mW, 41.1 mW in cells | 278.4 mW, 41.4 mW in cells |
| Spares | 1,887 in 37 clusters, 34.1 um | 1,836 in 36 clusters, 33.0 um |

Closed in this release:

- The probe latency bound for every batch size, beat shape and input rate, with status packets in flight, at two,
  three and four lanes, and its tests.
- A bank conflict stated by the keys' buckets.
- The rate figures of two, three and four lanes in the documents.

Open in this release:

- The mixed-traffic phase misses the old fault at about half of its seeds at three lanes; its seed in the bench was
  chosen where it fails on release 1.5's RTL.
- The bound has no spare edge for a key carried into the next cycle below four lanes, and the limit of 13 words rests
  on the bench's phases and the review's runs, not on a proof.
- The flow and sign-off still differ by up to 0.78 ps of hold at the inputs of some banks (`hold_agreement`), tried
  again in this release's clean run.
- The open items below.

## Release 1.5

Release 1.5 is commit `dedbc1a`: the stream arbiter's order rules, the probe latency after a backlog for batches of at
least `LANES` keys, the SRAM's derated checks and `scan_en` timed in the shift mode, laid out again from synthesis with
release 1.4's duplicates bit in the RTL, and signed off with SIGNOFF PASS in one clean `make signoff` and in its
`--release` run (`runs/release_1.5.rst`, `runs/release_1.5_development.rst`).
Its setup at SS was +8.5 ps and its hold at FF +0.7 ps; the sustained probe rate on random keys was 82.1% of peak.

## Release 1.4

Release 1.4 is commit `58c77e9`: release 1.3's layout with the duplicates bit added as a metal-only ECO on twelve spare
cells, which changed only the masks M2 to M7 and V1 to V6, signed off with SIGNOFF PASS in one clean `make signoff` and
in its `--release` run (`runs/release_1.4.rst`, `runs/release_1.4_eco.rst`).
Its setup at SS was +3.0 ps against its own target of +5 ps.
The patch (`eco/`), the ECO stage (`flow/eco.mk`, `flow/eco_*`, `tools/eco.mk`), its sign-off configuration
(`signoff/alaotra_cf_eco.toml`) and the mask report (`scripts/mask_changes.py`) stay in the tree, outside the build
and CI; they run at commit `58c77e9` with the commands of its README (`make synth final-gate gds eco`).

## Release 1.3 and release 1.2

Release 1.3 is commit `faba02a`: release 1.2's function laid out again with 37 spare clusters and with timing closed
for 0 to 10 ps of SRAM internal clock latency, the routed stages extracting as sign-off does (`runs/release_1.3.rst`).
Release 1.2 is commit `2ff1c6e`: release 1.1's function in the RTL, the scan chains ordered on the clock tree, hold
repaired at its cause and a recovery stage on the routed database (`runs/release_1.2.rst`).
Both were signed off with SIGNOFF PASS in one clean `make signoff` and in their `--release` runs, and each rebuilds
from a checkout of its commit with the commands of its own README.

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
The clean `make signoff` of commit `0ae6705` (`runs/constraints_pin_uncertainty.rst`) ends with:

```
verdict: SIGNOFF PASS alaotra_cf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
make signoff: every part passed or failed as listed in signoff/pending
```

Sign-off is the installed `signoff` command; only its SIGNOFF PASS is signed off.

| Area | State |
|---|---|
| Specification, interface, review table | `doc/`, with every finding of the design reviews covered (`doc/design_review.rst`) |
| Reference model and protocol models | `model/`; the Murphi models run by `make model`, outside CI |
| RTL | 21 modules at full size, `LANES` = 3 from the cell count; the error count of release 1.1 and the duplicates bit of release 1.4 are in the RTL |
| Testbench | 12 runs, all passing, with the order cases of release 1.5 and the latency phases of release 1.6; coverage, mutants and gate-level simulation pass at sign-off |
| Constraints | `func` and `shift` modes, every exception with its reason; the shift mode times `scan_en` |
| Layout | six stages from synthesis to GDS in about 16 minutes on four threads, with 36 spare clusters, no router violation, timing met at every corner for 0 to 10 ps of SRAM latency |
| Hand-off | `make handoff`: views, pin order, clock reports, clock tree, hold-buffer share, scan chains and spare cells (`doc/integration.rst`) |

### RTL freeze

The RTL was frozen at commit `9b1b8bd`. Its changes since are release 1.1's error count, which came into `rtl/` at
commit `77d0efe` for release 1.2, in release 1.5 the duplicates bit, the stream arbiter's free state and the
probe admission rule, and in release 1.6 the admission rule's words and lane counts with five-deep arm queues.
The outline was fixed from the frozen RTL's synthesized netlist (87,375 cells, 13,690 um2 of cells by their LEF sizes,
at 63.0% starting utilization over the L with the banks), and `flow/settings/floorplan.tcl` holds it since commit
`c6614c6` (`runs/signoff_full.rst`, section RTL freeze).
Release 1.6's synthesis gives 86,867 cells (sign-off's count) and again 63.0% starting utilization.
The locked limits fix the same die (`die_area_um2` between 77,700 and 77,800 um2):

| Item | Value | Run |
|---|---|---|
| Core bounding box (2:1) | W = 391.392 um, H = 195.48 um | clean `make signoff`, layout part (`build/layout/floorplan.json`) |
| Core area of the L (three quarters of W x H) | 57,382 um2 | clean `make signoff`, layout part |
| Die (bounding box, as sign-off measures it) | 393.552 x 197.64 um = 77,782 um2 | clean `make signoff` (`die_area_um2`) |
| Starting utilization over the L | 63.0% (cells and banks over the L's core area) | clean `make signoff`, floorplan part |
| Placed utilization over the L | 68.6% (final DEF) | clean `make signoff`, floorplan part |

`doc/floorplan.rst` derives these sizes.

## Open items

- The sustained probe rate on random keys is 83.6% of peak at three lanes against the floor of 80%, and 82.0% at four
  lanes in a copy of the top, thin margins.
- The latency bound after a backlog rests on the admission counts and the stall's backlog rule, checked by the
  bench's phases, `make bench-lanes` at two and four lanes and directed random runs, not proved; the limit of 13 words
  leaves no edge to spare for a key carried into the next cycle below four lanes, and the conflict window of
  18 + 12 x `LANES` edges is a measured bound (`doc/specification.rst`, Probe path). The mixed-traffic phase catches
  release 1.5's fault at about half of its seeds at three lanes.
- The bench's latency windows leave out a key whose beat meets a bank conflict only in keys behind it, which the
  interface bounds, so sign-off does not judge such keys. A judge added to a scratch copy of the bench found 923 of them
  in 120 runs at two, three and four lanes, all within 13 edges (`runs/interface_beat_keys.rst`).
- Four mutants survive and no test at the ports can catch them: an idle read enable, a choice between free retry
  entries, a counter bit that needs more items than the filter holds, and a write to a free retry entry
  (`doc/verification.rst`, Results).
- Two RTL variants of the duplicates logic pass every bench run, since no sequence at the ports can tell them apart:
  the set taking priority over the sync's clear, and the registered decision without its reset
  (`doc/verification.rst`, Release 1.4).
- The clock tree keeps the tree builder's own topology, in place of the plan's three branches, one a region: its root
  at the concave corner and the north arm reached through the corner quadrant; in release 1.6 the root's buffer drives
  a single branch that splits further down (`handoff/clock_tree.txt`; `doc/floorplan.rst`, Tree as built, for release
  1.2's two branches; `doc/design_review.rst`, D1).
- The input registers of the streams are clocked after the mean arrival that the port budgets count from, so they
  keep delay cells behind the input ports (47 cells); clocking them earlier would need a tree of the project's own
  (`runs/release_1.2_recovery.rst`).
- Routing the recovery stage's changed nets again moves the wires beside them, which the stage mends; so it downsizes
  only where every net of the cell has 40 ps of slack.
- The flow times `scan_en`'s setup over two functional cycles, a flow-only exception; sign-off times it in the `shift`
  mode at 200 MHz, where it has 3.32 ns of slack.
- Every SRAM timing, power and IR figure is an estimate, since the SRAM has a typical-only view, no internal clock
  latency (the constraints carry 10 ps of it) and abstract power.
- The flow and sign-off differ by up to 0.78 ps of hold at bank inputs, a `tool:` row in `signoff/pending`, tried
  again in this release's clean run (`runs/release_1.3_hold_agreement.rst`, `runs/release_1.6.rst`).
- The IR drop is the block's own, fed from ideal supplies at its M9 pins; the top's bumps are not known.
- One extraction serves every corner, in sign-off and in the views; no fast-RC or slow-RC extraction was run.
- Sign-off's DRC runs on 160 of the die's 800 windows.
- No test pattern set or fault coverage comes with the scan chains; the shift simulation checks the chains only.
- The 12 bench runs are at `LANES` = 3 only, since a bench may not override parameters; the two- and four-lane runs
  of this release were made with `make bench-lanes` on a copy of the top with its default changed, outside sign-off.
- The timing models hold `scan_en` low, so they have no arc from it; shift is timed on the netlist.
- The port requirements in `doc/integration.rst` were measured on release 1.0's views, and the views of later
  releases were not read again by a top.
- Release 1.1's testbench run `+test=errors` checks saturation at 65,540 errors, not at exactly 65,535, and neither of
  its resets falls on the edge of a status packet; some older tests draw two random keys in one argument list
  (`doc/verification.rst`, Release 1.1).

## Building and testing

The test command is `bash .ci/run`.
It installs what it uses (it needs root for `apt-get`) and runs sign-off's function checks, the layout flow with its
stage gates (routing, recovery and final), every equivalence proof, early sign-off on the placed design, and the
project's own checks with their failing cases, and prints how many steps passed.
It does not run the whole sign-off, the views or `make model`, which `make signoff` and `make handoff` run.

A new user builds and checks release 1.6 with these commands, in order, from the checkout's root:

| Step | Command | What it does | Time (`226cb38`) |
|---|---|---|---|
| 1 | `mkdir -p /var/cache/alaotra-cf/build && ln -sfn /var/cache/alaotra-cf/build build` | puts the build folder outside the checkout | 0 s |
| 2 | `make synth final-gate gds` | synthesis, the six layout stages with the final gate, and the GDS (`doc/layout.rst`) | 940 s |
| 3 | `make handoff` | the hand-off views into `build/layout/views/`, and the reports into `handoff/` | 54 s |
| 4 | `make signoff` | all of it again from a clean build, with the sign-off run with `--record` and every own check, each part timed | 6,272 s |
| 5 | `signoff run signoff/alaotra_cf.toml -j 4 --release --out build/signoff-release` | the release bars | 5,196 s |
| 6 | `bash .ci/run` | the CI steps (needs root for `apt-get`) | 2,017 s |

The times are those of the same commands in the runs of `runs/release_1.6.rst`, some of which ran side by side on one
machine of 15 cores; the commands were not run again as one sequence.

The layout stages are rerun when the content of their inputs changes, and use four threads (`LAYOUT_THREADS`);
sign-off runs four checks at a time (`SIGNOFF_JOBS`).
`make signoff` rebuilds the layout, runs the sign-off with `--record` and every own check on it, and fails unless every
part passes, or fails under a row of its own name in `signoff/pending`, and the verdict is SIGNOFF PASS.
Its logs and `parts.tsv`, the time and state of each part, are in `build/signoff_parts/`.
Other targets:

| Command | What it does |
|---|---|
| `make views` | the hand-off views alone |
| `make bench` | the 12 testbench runs in the simulator |
| `make bench-lanes LANES=2 RUNS="+test=beat_latency +seed=4"` | testbench runs on a copy of the top at two or four lanes, outside sign-off |
| `make recover` | the layout through the recovery stage |
| `make scan-picture`, `make routed-picture`, `make spare-picture` | the pictures in `doc/images/` |
| `make check-spares`, `make check-spare-case` | the spare share, flop reach and tie connections, and the check's failing case |
| `make check-clock` | the clock report at SS and FF, with the SRAM latency window and the uncertainty that the constraints give the bank and read register clock pins |
| `make check-clock-uncertainty-case` | the clock report's failing case for a pin given one check's uncertainty alone |
| `make uncertainty-paths` | what the router's timer and sign-off's give a check that a pin's uncertainty leaves out, on a small case (`tools/README.rst`) |
| `make check-hold-agreement` | the flow's hold against sign-off's, end by end, after a sign-off run |
| `make check-pin-order` | the pin order, pin places and outline against release 1.1's report |
| `make ci-function` | sign-off's lock, design, bench, coverage and mutants checks |
| `make model` | the Murphi protocol models, outside CI |

The project needs these installed tools:

- `signoff`, the sign-off command, which judges the block against `signoff/alaotra_cf.toml`; only its `SIGNOFF PASS`
  is signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in [`tools/README.rst`](tools/README.rst),
  with their versions and the steps each one runs.
- OpenROAD (`openroad`), which extracts the routed stages, OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`
  (`/opt/orfs/flow`), KLayout's Python module (`$PYTHON_EXE`), Verilator and rumur for `make model`; release 1.4's
  ECO at its commit also needs Yosys with ABC and Z3.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module a file, top `alaotra_cf` |
| `tb/`, `tests/` | the top-level testbench and its SRAM model, the unit benches, and the own checks' cases |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | the SDC by mode (`func`, `shift`) |
| `flow/` | the layout stages, their settings and scripts, and release 1.4's ECO stage, which runs at its commit |
| `scripts/` | the own checks and reports: floorplan, clock report and tree, pin order, scan chains, scan shift, targets, leakage, bank paths, views in use, and release 1.4's mask report |
| `signoff/` | the sign-off configuration, the locked limits, release 1.4's ECO configuration, and the pending list |
| `handoff/` | the integrator's reports, written by `make handoff` from the final layout |
| `eco/` | release 1.4's patch and the registers it changes, outside the build since release 1.5 |
| `tools/` | everything that names the tools |
| `doc/` | specification, interface, floorplan, layout, verification, integration and design review |
| `runs/` | the table of runs, `signoff.csv` as sign-off recorded it, and a record of each run that decided something |
