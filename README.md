# Saltpeter-MPS

Saltpeter-MPS is the multipath searcher of a WCDMA base-station uplink
receiver. Once a slot it captures a 384-chip segment of two-antenna samples,
correlates it against the long scrambling code of up to four users at 256
half-chip delays, adds the power into a profile per user over a window of
slots, and finds up to eight paths per user by cancel-and-search. Paths leave
on a 48-bit valid/ready report port, and firmware reaches the registers and
the cancellation tail over a 25 MHz configuration ring. It is hardened as one
flat IHP SG13G2 block at 115.2 MHz with seven SRAM macros and 8 correlator
lanes, and the receiver ASIC carries six copies.

![Routed layout](doc/images/layout.png)

The routed block of run 06 (`make reports`): sample buffers and profile
memories in grey along the south and north edges, the tail memory at the east
end, the TopMetal1 supply straps in yellow, the hand-placed clock trunks in
green, the lane slices in orange on the west of the band and the cancel
pipeline's slices near the north row.

## Targets and results

Figures come from run 06, one `make signoff` in a clean clone of commit
`3f048d6` (SIGNOFF PASS, own checks passed), with the RTL frozen at
`102bbfa`. Each row names its source; the record is `runs/06_clean_rebuild.rst`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup at slow (1.08 V, 125 C), 5% OCV, 0.26 ns | slack >= 0 at 8.680 ns | +0.253 ns func, +13.41 ns shift; TNS 0 | run 06, sign-off |
| Hold, slow / typical / fast | slack >= 0 | +0.207 / +0.128 / +0.083 ns | run 06, sign-off |
| Lanes, cycles per user | (256/L)(256 + L/2) | L = 8, 8,320 | bench workload |
| Four users' correlation | within half a slot (38,400) | 33,284 from the last chip | bench workload |
| Cancel pass | at most 264 cycles | 263 | bench workload |
| Paths and profiles | bit-exact against the model | 12 of 12 runs on the RTL and both netlists | run 06, sign-off |
| Placed cells | about 31,000 | 37,816 (30,751 at synthesis, see below) | run 06, sign-off |
| Outline | die at most 2,310,000 um2 | 1915.20 x 1205.82 um, 2,309,386 um2 | run 06, sign-off |
| Starting utilization, aspect | 53%, 1.6:1 | 52.8% of the frozen core, 1.600 | run 06, floorplan |
| Insertion delay, skew (every sink, SRAMs included) | 2.7 ns, 0.6 ns | 2.032 ns, 0.419 ns | run 06, clock_report.tcl |
| SRAM clock lead | about 0.3 ns | 0.217 to 0.327 ns | run 06, clock_report.tcl |
| Static IR drop | 3% per rail | 0.080% VDD, 0.073% VSS (fed at every TopMetal1 strap) | run 06, sign-off |
| DRC, LVS, antennas | clean | 0 markers, 12 of 12, 0 (kit deck, main rules) | run 06, sign-off |
| Slew, capacitance, fanout | Liberty limits | 19 of 19 items pass | run 06, sign-off |
| Power in the workload | | 31.27 mW (15.65 mW clock network) | run 06, sign-off |
| Slices after routing | within one row (3.78 um) | 1,048 registers, 0.00 um | run 06, slice_check.tcl |

## Closed and open

The block is **signed off**: run 06 rebuilt it from a clean checkout of
`3f048d6` in one `make signoff` (72 minutes at 8 threads) and gave
`SIGNOFF PASS mps: 28 passed`, and the project's own checks (scan shift
simulation, four-state simulation, floorplan and scan targets, insertion
delay and skew, slice check after placement and after routing) passed on the
same database.

RTL freeze: the RTL is frozen at commit `102bbfa`, and the outline is frozen
with it. Any later RTL change needs a reason from a report, a review row or a
failing test.

Closed: the specification (`doc/spec.rst`, with the size at 8 lanes), the
interface (`doc/interface.rst`), the review table (`doc/design_review.rst`,
R1 to R17), the bit-exact model, the RTL, the bench (12 runs, 100% line and
branch coverage with four listed exclusions), constraints for `func` and
`shift`, the flow to GDS and hand-off views, the integration notes
(`doc/integration.rst`), and the project's own checks, each seen to fail once
on a bad input.

Open and weak points:
- Placed cells are 37,816 against about 31,000. The 31,000 is what synthesis
  gives at 8 lanes, the smallest lane count the plan allows, and the layout
  stages add about 7,000 (specification, section Size). Hold repair's 850
  delay cells and buffers are the area left to recover.
- Mutants 29 of 30 and 17 of 20, above both bars. Of the four survivors, two
  (90, 93) are proven to change no output by unit proofs that finish
  (`tests/formal`, in CI), which the tool does not see. Two (10, 102) end a
  `NOT_READY` window one ring cycle earlier or later than the design, which
  the interface allows, so no test at the ports may tell them apart. They are
  listed in `doc/test_plan.rst`, section Mutants.
- The kit's extra DRC rules have no result. The whole run leaves them out,
  as at a release above 10,000 cells, and `make drc-extra` runs them alone.
  On run 06's GDS, on one core, the two other items of that run passed, but
  the extra rules' deck (run flat on one thread) had not finished after
  180 minutes, and the command stopped it: `SIGNOFF FAIL mps-drc-extra`,
  `klayout had not finished after 180 minutes`. Its configuration now allows
  twice that (`patience = 6`), which has not been tried.
- The release run (runs/07) gave `SIGNOFF PASS mps: 30 passed` with
  `--release` on run 06's database, at commit `c9201ac`, and release 1.0 is
  tagged (see below).
- The static drop is computed with ideal supplies at every TopMetal1 strap;
  the chip's own drop comes on top.
- The views have not been tried in a chip-level route or timing run, and
  there is no capture-mode SDC and no typical-corner model
  (`doc/integration.rst`, section Not checked, and estimates).

## Release 1.0

Release 1.0 is the annotated tag `v1.0` on commit `e5eeb73`. It hands over the
block of run 06, built in one `make signoff` from a clean clone of `3f048d6`;
the release run (runs/07, `signoff run signoff/mps.toml --release` on that
database at `c9201ac`) gave `SIGNOFF PASS mps: 30 passed`. The commits after
`3f048d6` up to the tag change documents, records, the integration table
generator, the unit proofs and CI only. Run 08 (runs/08) cloned that commit into an empty folder and followed this
README: `make ci` passed, and `make signoff` gave SIGNOFF PASS with the
routed layout and the views byte for byte the same as run 06's.

The views are the set listed under Hand-off views. To rebuild them, clone the
tag into an empty folder and run `make signoff THREADS=8` (or `make views` for
the views alone); they appear in `build/flow/views`, and
`make integration-tables RUN=...` writes the tables of `doc/integration.rst`
from them.

What stays open at 1.0: the placed cells above the first plan (specification,
section Size), mutants 10 and 102 (allowed by the interface), the kit's extra
DRC rules (no result, see above), the ideal supply behind the IR figure, and the
points of `doc/integration.rst`, section Not checked, and estimates.

## Building and testing

Tools the project needs, all used where the machine installs them:
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus
Verilog, SymbiYosys, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

The test command, which CI runs through `.ci/run` (about 10 minutes at 8
threads on a clean clone):

    make ci

It runs the model's self-test and checks that `model/gen_cases.py` still
writes the committed `tests/cases`, then `signoff run signoff/mps.toml --only
lock,design,bench,coverage,mutants`, the four-state simulation
(`tests/fourstate`), the unit proofs (`tests/formal`), the flow through
detailed placement, `signoff run --early` on the placed database, and the
floorplan check. The SDC check, the unit proofs and the floorplan check are
each also run once on a bad input and must fail there.

`make signoff` rebuilds everything from a clean checkout: synthesis, every
layout stage, GDS, the hand-off views, the reports, the whole sign-off run
with `--record`, and the project's own checks (72 minutes at 8 threads).
Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make views`, `make reports` (cell table, worst
endpoints, congestion summary, layout picture), `make check-floorplan`,
`make clock-report`, `make slice-check`, `make drc-extra` and
`make integration-tables RUN=...`. A stage reruns when the content of its
inputs changes. `build/` holds every result and is never committed.

## Hand-off views

`make views` writes into `build/flow/views`:

| File | Content |
|---|---|
| `mps.gds` | layout with the seven SRAM macros |
| `mps.lef` | abstract: outline, signal pins, TopMetal1 supply straps, Metal1 to Metal5 obstructions |
| `mps.v` | netlist with the scan chains stitched |
| `mps_slow.lib`, `mps_fast.lib` | timing models, each written in a session with only its corner loaded |
| `mps_slow.spef`, `mps_fast.spef` | extracted parasitics |
| `mps_func.sdc`, `mps_shift.sdc` | constraints by mode, with resolved figures and no sourced file |

How to place, connect, time and test the six copies is in
`doc/integration.rst`. At `v1.0`, `make views` also leaves `mps_views.sdc` in
that folder, the flow's copy of the constraints without input drivers from
which the timing models are written. It is no view, and later commits write
it outside the folder.

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench `mps_tb` |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated bench inputs and expected records, and bad inputs of the checks |
| `tests/fourstate/`, `tests/scan/`, `tests/formal/`, `tests/views/` | the project's own checks |
| `flow/` | ORFS synthesis settings, SDC, Tcl stages, floorplan check, report generators |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table, test plan, integration notes |
| `runs/` | run table, records and report excerpts |
