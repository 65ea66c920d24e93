# Saltpeter-MPS

Saltpeter-MPS is the multipath searcher of a WCDMA base-station uplink
receiver. Once a slot it captures a 384-chip segment of two-antenna samples,
correlates it against the long scrambling code of up to four users at 256
half-chip delays, adds the power into a profile per user over a window of
slots, and finds up to eight paths per user by cancel-and-search. Paths leave
on a 48-bit valid/ready report port, and firmware reaches the registers and
the cancellation tail over a 25 MHz configuration ring. It is hardened as one
flat IHP SG13G2 block at 115.2 MHz with seven SRAM macros and 8 correlator
lanes, and the receiver ASIC carries six copies. Release 1.3 added to each
search end record the number of hypotheses whose profile clipped, made as an
ECO on release 1.2's routed database. On main that change is now part of the
sources (`rtl/`, `model/`, `tb/`, `tests/cases/`), and the next all-layer
base, release 1.4 with spare cells, is being built from them; the figures
below are still release 1.3's.

![Routed layout](doc/images/layout.png)

The routed block of release 1.3 from run 16 (`make eco-reports`), with the
ECO's cells in red and drawn larger than they are: sample buffers and profile
memories in grey along the south and north edges, the tail memory at the east
end, the TopMetal1 supply straps in yellow, the hand-placed clock trunks in
green, the lane slices in orange on the west of the band and the cancel
pipeline's slices near the north row. The ECO's logic sits between those
slices and the report queue, and its one cell at the south edge is the delay
cell at the write enable of the profile memory `u_prof1`.

## Targets and results

Figures come from run 16, one `make signoff THREADS=8` in a clean clone of
commit `51190e3`, which rebuilt release 1.2 and signed it off, then built
release 1.3's ECO on that database and signed it off (both SIGNOFF PASS,
own checks passed). Each row names its source; the record is
`runs/15_release_1_3.rst`. Release 1.2 (run 12, `runs/12_release_1_2.rst`)
and release 1.1 (run 09, `runs/09_release_1_1.rst`) are beside it; release
1.0's figures are in `runs/06_clean_rebuild.rst`.

| Target | Required | Release 1.3, run 16 | Release 1.2, run 12 | Release 1.1, run 09 |
|---|---|---|---|---|
| Setup at slow (1.08 V, 125 C), 5% OCV, 0.26 ns | slack >= 0 at 8.680 ns | +0.333 ns func, +13.72 ns shift; TNS 0 | +0.333 ns func, +13.72 ns shift; TNS 0 | +0.276, +14.16 |
| Hold, slow / typical / fast | slack >= 0 | +0.304 / +0.166 / +0.084 ns | +0.304 / +0.166 / +0.080 ns | +0.252 / +0.151 / +0.055 |
| Hold at `u_prof1.u_macro/A_WEN`, fast | no less than 1.2's +0.080 ns | +0.288 ns (delay cell added by the ECO) | +0.080 ns (the worst endpoint) | |
| Lanes, cycles per user | (256/L)(256 + L/2) | L = 8, 8,320 (bench workload) | same | same |
| Four users' correlation | within half a slot (38,400) | 33,284 from the last chip | same | same |
| Cancel pass | at most 264 cycles | 263 | same | same |
| Paths and profiles | bit-exact against the model | 12 of 12 runs on the RTL and both netlists (patched bench and cases) | 12 of 12 | 12 of 12 |
| Clipped count in the search end record | as the interface | 2 in `saturation`, 0 and 2 in its second section, on the RTL and both netlists; 256 in the cancel unit's bench | field 0 | field 0 |
| Power in the workload, typical corner | at most 20.0 mW | 11.55 mW | 11.54 mW | 11.58 mW |
| Clock network power | at most 6.0 mW | 4.30 mW | 4.29 mW | 4.31 mW |
| Placed cells | about 31,000 | 37,568 (30,309 logic cells) | 37,499 (30,235 logic cells) | 38,283 |
| ECO: released cells moved, cells added | 0, at most 238 (twice the change's 119 cells) | 0 moved, 141 added (72 removed, 0 resized, 563 nets rerouted) | | |
| Outline | die at most 2,310,000 um2 | 1915.20 x 1205.82 um, 2,309,386 um2 | same | same |
| Starting utilization, aspect | 53%, 1.6:1 | 52.8% of the frozen core, 1.600 | same | same |
| Insertion delay, skew (every sink, SRAMs included) | 2.7 ns, 0.6 ns | 2.357 ns, 0.437 ns (clock report) | 2.357 ns, 0.439 ns | 2.341, 0.414 |
| SRAM clock lead | up to about 0.3 ns | 0.111 to 0.300 ns (clock report) | 0.110 to 0.299 ns | 0.127 to 0.286 |
| Static IR drop | 3% per rail | 0.105% VDD, 0.091% VSS (fed at every TopMetal1 strap) | 0.105% VDD, 0.091% VSS | 0.098%, 0.087% |
| DRC, LVS, antennas | clean | 0 markers, 12 of 12, 0 (kit deck, main rules) | same | same |
| Kit's extra DRC rules (`make drc-extra`, `make eco-drc-extra`) | clean | running on the same layout, no verdict yet (runs/15) | PASS, 0 markers | PASS, 0 markers |
| Slew, capacitance, fanout | Liberty limits | 19 of 19 items pass | same | same |
| Slices after routing | within one row (3.78 um) | 1,048 registers, 0.00 um | same | same |
| Scan chains on `clk` | balanced, within one flop | 530 or 531 flops, and chain 6 540 with the ECO's nine flops | within one flop | within one flop |
| Mutants, all / control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 (patched RTL) | 29 of 30, 17 of 20 | same |

## Closed and open

Release 1.3 is **signed off**: run 16 rebuilt release 1.2 from a clean
checkout of `51190e3` and built the ECO on it in one `make signoff`
(119 minutes at 8 threads). It gave `SIGNOFF PASS mps` for 1.2 and
`SIGNOFF PASS mps_eco1` for the ECO (`29 passed`), with both power goals
and the ECO's own goals met (`cells_moved` 0, `cells_added` 141 of at
most 238), and the project's own checks passed on both databases: scan
shift through every chain, four-state simulation, floorplan and scan
targets, insertion delay and skew over every sink, the slice check, and on
the ECO the cancel unit's bench. The release run on the ECO's database
(run 17, `signoff run signoff/mps_eco1.toml --release`) gave
`SIGNOFF PASS mps_eco1: 31 passed`, with `lock` and `record` passing too.
The kit's extra DRC rules on the ECO's layout were still running when this
was written (see the table).

Release 1.2 (run 12, commit `c8b35a8`, release run 13), release 1.1 (run
09, commit `472397d`, release run 10) and release 1.0 (run 06, commit
`3f048d6`, release run 07) were signed off the same way and stay buildable
from their tags.

Closed: the specification (`doc/spec.rst`), the interface
(`doc/interface.rst`, changed by 1.3 in the search end record only), the
review table (`doc/design_review.rst`, R1 to R17, the clock gating review G1
to G13 and the clipped count review E1 to E3), the bit-exact model, the RTL
with 26 clock gates, the bench (12 runs, 100% line and branch coverage with
four listed exclusions, locked; 1.3's bench, cases and model changes are
part of the sources on main), constraints for `func` and `shift`, the flow to GDS and hand-off
views, the ECO stages (`flow/eco.mk`), the integration notes
(`doc/integration.rst`), and the project's own checks, each seen to fail
once on a bad input.

Open and weak points:
- Placed cells are 37,568 in release 1.3 against about 31,000. The 31,000 is what
  synthesis gives at 8 lanes, the smallest lane count the plan allows, and
  the layout stages add the rest (specification, section Size; cell table in
  `runs/12/cell_table.rst`): 3,899 electrical repair buffers, 1,586 clock
  tree cells, 871 tie cells, 640 hold repair cells and 149 port buffers in
  1.2. The electrical repair buffers are the largest part: 3,030 of them
  keep the kit's fanout limit of 8, and 832 sit in the tree of `scan_en`
  alone, which reaches every scan flop and clock gate (`make repair-buffers`
  on run 12's database, `runs/12/repair_buffers.rst`). Nothing was tried on
  them.
- Mutants 29 of 30 and 17 of 20 in both releases, above both bars. Of the four survivors, two
  (90, 93) are proven to change no output by unit proofs that finish
  (`tests/formal`, in CI), which the tool does not see. Two (10, 102) end a
  `NOT_READY` window one ring cycle earlier or later than the design, which
  the interface allows, so no test at the ports may tell them apart. They are
  listed in `doc/test_plan.rst`, section Mutants.
- The ECO's chain 6 is nine flops longer than the others, so the spec's
  balance within one flop holds only for the chains as 1.2 stitched them
  (specification, section Scan and test); a tester's shift takes 540 cycles
  instead of 531.
- The ECO's own timing estimate, in its edit stage, has global-route
  parasitics only on the nets that it touched, so its figures there are not
  a guide; the hold repair on the touched nets rested on it, and only the
  sign-off's extracted timing judged the result.
- The kit's extra DRC rules on release 1.3's layout (`make eco-drc-extra`'s
  command, on development build 4's GDS, whose DEF is run 16's byte for
  byte) had no verdict when this was written: one part of nine was still
  running (`runs/15_release_1_3.rst`).
- Run 18 cloned the tag `v1.3` into an empty folder and ran `.ci/run`
  with an empty home folder: `CI PASS` in 966 s. Its `make signoff` was
  not repeated from the tag; run 16 built the same code from `51190e3`.
- The static drop is computed with ideal supplies at every TopMetal1 strap;
  the chip's own drop comes on top.
- The views have not been tried in a chip-level route or timing run, and
  there is no capture-mode SDC and no typical-corner model
  (`doc/integration.rst`, section Not checked, and estimates).

## Release 1.3

Release 1.3 adds the clipped count to the search end record: its power field
(bits 23:0, always 0 before) now gives the number of the user's hypotheses
whose profile value was 2^24 - 1 when pass 0 read it, 0 to 256. Nothing else
at the ports or in the registers changes (*Saltpeter-MPS interface*,
section Report records; `doc/integration.rst`, section Release 1.3).

It is an ECO, made the way a block owner changes a block that chip
integration already holds. `rtl/`, `tb/`, `tests/cases/`, `model/` and the
flow stages of 1.2 stay as they are, so `make` still rebuilds 1.2's
database. The changes to the RTL, the model (with a second section of the
`saturation` case), the bench and the cases are patches in `eco/`, which
`make eco-src` applies to a copy in `build/eco/src`. `flow/eco.mk`
synthesizes the patched RTL with 1.2's settings, and two scripted stages
work on 1.2's routed database: `flow/scripts/eco_edit.tcl` takes over the
logic that changed (found by `flow/scripts/eco_diff.py`, which simulates
both netlists and lets z3 prove every net it reuses), places it with every
released cell locked, stitches the nine new flops into chain 6, routes the
touched nets globally and repairs hold on them only;
`flow/scripts/eco_route.tcl` routes them in detail. The ECO's sign-off
(`signoff/mps_eco1.toml`) holds the locked limits, the power goals, a
`[frozen]` table against 1.2's database (ports, pins, pin order, outline,
placement and clock tree kept, except the nine new flops and the 72 cells
that the change left without a load) and its own goals on cells moved and
added.

Against release 1.2 (run 12): the ECO adds 141 cells (the change's
119, 19 buffers that keep the fanout limit, and three hold delay cells, one of
them at `u_prof1.u_macro/A_WEN`) and removes 72. No released cell moves or
changes size, and 563 nets are routed again. Placed cells go from 37,499 to
37,568 and the wire length from 2.168 to 2.183 m (+0.7%). Setup at the slow
corner stays at +0.333 ns. Hold at the fast corner goes from +0.080 to
+0.084 ns: `A_WEN`, the worst endpoint of 1.2, goes from +0.080 to +0.288 ns
with its delay cell, and the worst endpoint of 1.3 is a scan input at
+0.084 ns, as in 1.2. Power rises by 0.005 mW to 11.55 mW. The register mean
of `clk` is 2 ps later, and the timing models' port figures move by at most
0.02 ns, each within its budget. Chain 6 grows by the nine new flops to 540.
The cycle, coverage and mutant figures are unchanged.

On main, the change is part of the sources: `rtl/` equals the patched copy
that 1.3's flow synthesized, and the patches, `signoff/mps_eco1.toml` and the
ECO's release-specific targets have left main. Release 1.3 is rebuilt from
its tag only. To rebuild both releases, clone the repository into an empty
folder, check out `v1.3` and run `make signoff THREADS=8`. It rebuilds release 1.2,
signs it off, and then builds and signs off the ECO on that database; the
views of 1.2 appear in `build/flow/views` and those of 1.3 in
`build/eco/flow/views`. Checking out `v1.2` instead gives release 1.2
alone. Release 1.3 is the annotated tag `v1.3`. Run 16 built commit
`51190e3`, and the commits up to the tag change only documents, run records
and `runs/signoff.csv`.

## Release 1.2

Release 1.2 recovers hold repair area with the RTL, the constraints, the
outline, the clock and the clock tree script of 1.1. The flow now stitches
each scan chain with the flops behind one clock gate in a row
(`flow/scripts/scan_stitch.tcl`). In 1.1, 898 scan-in paths crossed from one
gate's branch of the tree to another's and took 912 delay cells, found by
`make hold-cells` on run 09's database (`runs/09/hold_cells.rst`). In 1.2
the hold repair cells fall from 1,439 to 640 and the placed cells from
38,283 to 37,499; setup slack at the slow corner rises from +0.276 to
+0.333 ns and hold at the fast corner from +0.055 to +0.080 ns. Scan wires
are longer (wire length +2.1%, shift setup slack -0.44 ns), skew rises from
0.414 to 0.439 ns, and power is about the same (11.54 mW). Nothing at the
functional ports or in the registers changes. The nine chains keep their
ports, lengths and flops, but chains 0 to 7 hold their flops in a new
order (chain 8 on `ring_clk` is unchanged), so scan patterns for 1.2 must
be built from 1.2's own chain listing
(`build/flow/scan_chains.txt`) and netlist. The timing models' port figures move by
up to 0.14 ns (report port clock to output at the slow corner, 4.619 to
4.759 ns against at most 7.137 ns), each within its budget
(`doc/integration.rst`, section Port timing). The
record is `runs/12_release_1_2.rst`.

Release 1.2 is the annotated tag `v1.2` on commit `9223104`. To build it,
clone the repository into an empty folder, check out `v1.2` and run
`make signoff THREADS=8`; the views appear in `build/flow/views`. Run 12
built commit `c8b35a8`, and the commits up to the tag change only documents,
run records and `runs/signoff.csv`. Run 14 (runs/14) followed these steps
from the tag: `.ci/run` passed with an empty home folder (609 s), and
`make signoff` gave SIGNOFF PASS with 96 of 97 figures, the routed DEF and
every view but the dated SPEF byte for byte the same as run 12's.

## Release 1.1

Release 1.1 cuts the block's power from 31.27 to 11.58 mW in the sustained
workload, and the clock network's from 15.65 to 4.31 mW, with the outline,
the clock and every target of 1.0 held. Twenty more register groups that
load in few cycles now sit behind clock gates (the code generators, the
sample port and write-data registers, the event and record queues, the
report port data, the SRAM read registers and the ring crossing's
registers), and the clock tree's leaves and free-running stripes are sized
to their loads. The power breakdown before and after, the activity that
chose the gated groups, the tree attempts and run 09 are in
`runs/09_release_1_1.rst`.

Release 1.1 is the annotated tag `v1.1` on commit `5cdfbe8`. To build it,
clone the repository into an empty folder, check out `v1.1` and run
`make signoff THREADS=8`; the views appear in `build/flow/views`, and
`make integration-tables RUN=...` writes the tables of `doc/integration.rst`
from them. Run 11 (runs/11) did exactly that from the tag: `.ci/run` passed
with an empty `HOME` (503 s), and `make signoff` gave SIGNOFF PASS with 96 of
97 figures, the routed DEF and every view but the dated SPEF and GDS byte
for byte the same as run 09's.

Moved with the change: hold at the fast corner falls from +0.083 to
+0.055 ns (worst at the tail memory's data input), insertion delay rises
from 2.032 to 2.341 ns because a gate and its leaf tree sit below the hub,
the SRAMs' lead is 0.127 to 0.286 ns instead of 0.217 to 0.327 ns, hold
repair needs 589 more cells, and the timing models' port figures move with
the later tree, every port within its budget (`doc/integration.rst`, section
Port timing).

## Release 1.0

Release 1.0 is the annotated tag `v1.0` on commit `e5eeb73`. It hands over the
block of run 06, built in one `make signoff` from a clean clone of `3f048d6`;
the release run (runs/07, `signoff run signoff/mps.toml --release` on that
database at `c9201ac`) gave `SIGNOFF PASS mps: 30 passed`. Run 08 (runs/08)
cloned that commit into an empty folder and followed the README of the time:
`make ci` passed, and `make signoff` gave SIGNOFF PASS with the routed layout
and the views byte for byte the same as run 06's.

To rebuild release 1.0, clone the repository into an empty folder, check out
`v1.0` (or commit `e5eeb73`) and run `make signoff THREADS=8`; the views
appear in `build/flow/views`. A clean build of `e5eeb73` for run 09's
measurements gave the same power as run 06 (31.27 mW).

## Building and testing

Tools the project needs, all used where the machine installs them:
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus
Verilog, SymbiYosys, KLayout, z3 (the ECO's netlist difference,
`flow/scripts/eco_diff.py`, proves with it), Python 3 with NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run` (about 16 minutes at 8
threads on a clean clone; 934 s in run 15):

    make ci

It runs the model's self-test and checks that `model/gen_cases.py` still
writes the committed `tests/cases`, then `signoff run signoff/mps.toml --only
lock,design,bench,coverage,mutants`, the ECO's patch step on a patch with
stale context, the cancel unit's bench (`make unit-cancel`), the four-state simulation
(`tests/fourstate`), the unit proofs (`tests/formal`), the flow through
detailed placement, `signoff run --early` on the placed database, and the
floorplan check. The SDC check, the power table, the unit proofs, the
floorplan check, the patch step (a patch with stale context) and the cancel
unit's bench (an 8-bit counter) are each also run once on a bad input and
must fail there.

`make signoff` rebuilds everything from a clean checkout: synthesis, every
layout stage, GDS, the hand-off views, the reports, the whole sign-off run
with `--record`, the power breakdown of its power report
(`build/flow/reports/power_table.rst`), and the project's own checks, all
(the cancel unit's bench among them). At `v1.3`, `make signoff` also built
and signed off the ECO of release 1.3 (119 minutes at 8 threads in run 16,
after CI had built release 1.2 up to placement; the ECO's part took 47
minutes).
Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make views`, `make reports` (cell table, worst
endpoints, congestion summary, layout picture), `make check-floorplan`,
`make clock-report`, `make slice-check`, `make drc-extra` (the kit's extra
DRC rules, which the whole run leaves out, on THREADS cores), `make activity`
(each register group's load fraction in the workload, from an RTL simulation),
`make power-table` and `make integration-tables RUN=...`. For the ECO:
`make eco-src` (applies the patches in `eco/`, none on main, to a copy),
`make eco-synth`, `make eco-route`, `make eco-gds`, `make eco-views`,
`make eco-reports`, `make eco-own-checks`, `make eco-signoff
ECO_CONFIG=...`, `make eco-drc-extra`, `make eco-cases-patch` and
`make eco-integration-tables RUN=...`; they work on main's own routed
database in `build/flow`. A stage reruns when the content of its
inputs changes. `build/` holds every result and is never committed.

## Hand-off views

`make views` writes release 1.2's views into `build/flow/views`, and
`make eco-views` release 1.3's into `build/eco/flow/views`, with the same
files:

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
| `tests/fourstate/`, `tests/scan/`, `tests/formal/`, `tests/views/`, `tests/unit/` | the project's own checks |
| `flow/` | ORFS synthesis settings, SDC, Tcl stages, the ECO's stages (`eco.mk`), floorplan check, report generators |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table, test plan, integration notes |
| `runs/` | run table, records and report excerpts |
