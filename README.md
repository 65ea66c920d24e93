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

The routed block of run 12 (`make reports`): sample buffers and profile
memories in grey along the south and north edges, the tail memory at the east
end, the TopMetal1 supply straps in yellow, the hand-placed clock trunks in
green, the lane slices in orange on the west of the band and the cancel
pipeline's slices near the north row.

## Targets and results

Figures come from run 12, one `make signoff` in a clean clone of commit
`c8b35a8` (release 1.2; SIGNOFF PASS, own checks passed). Each row names its
source; the record is `runs/12_release_1_2.rst`. Run 09 (release 1.1,
`runs/09_release_1_1.rst`) and run 06 (release 1.0) are beside it.

| Target | Required | Release 1.2, run 12 | Release 1.1, run 09 | Release 1.0, run 06 |
|---|---|---|---|---|
| Setup at slow (1.08 V, 125 C), 5% OCV, 0.26 ns | slack >= 0 at 8.680 ns | +0.333 ns func, +13.72 ns shift; TNS 0 | +0.276, +14.16 | +0.253, +13.41 |
| Hold, slow / typical / fast | slack >= 0 | +0.304 / +0.166 / +0.080 ns | +0.252 / +0.151 / +0.055 | +0.207 / +0.128 / +0.083 |
| Lanes, cycles per user | (256/L)(256 + L/2) | L = 8, 8,320 (bench workload) | same | same |
| Four users' correlation | within half a slot (38,400) | 33,284 from the last chip | same | same |
| Cancel pass | at most 264 cycles | 263 | same | same |
| Paths and profiles | bit-exact against the model | 12 of 12 runs on the RTL and both netlists | same | same |
| Power in the workload, typical corner | at most 20.0 mW (goal since 1.1) | 11.54 mW | 11.58 mW | 31.27 mW |
| Clock network power | at most 6.0 mW (goal since 1.1) | 4.29 mW | 4.31 mW | 15.65 mW |
| Placed cells | about 31,000 | 37,499 (30,237 at synthesis without its buffers) | 38,283 | 37,816 |
| Hold repair cells | (part of the above) | 640 (`make hold-cells`) | 1,439 | 850 |
| Outline | die at most 2,310,000 um2 | 1915.20 x 1205.82 um, 2,309,386 um2 | same | same |
| Starting utilization, aspect | 53%, 1.6:1 | 52.8% of the frozen core, 1.600 | same | same |
| Insertion delay, skew (every sink, SRAMs included) | 2.7 ns, 0.6 ns | 2.357 ns, 0.439 ns (clock report) | 2.341, 0.414 | 2.032, 0.419 |
| SRAM clock lead | up to about 0.3 ns | 0.110 to 0.299 ns (clock report) | 0.127 to 0.286 | 0.217 to 0.327 |
| Static IR drop | 3% per rail | 0.105% VDD, 0.091% VSS (fed at every TopMetal1 strap) | 0.098%, 0.087% | 0.080%, 0.073% |
| DRC, LVS, antennas | clean | 0 markers, 12 of 12, 0 (kit deck, main rules) | same | same |
| Kit's extra DRC rules (`make drc-extra`) | clean | PASS, 0 markers (runs/12) | PASS, 0 markers (runs/09) | timed out, no result |
| Slew, capacitance, fanout | Liberty limits | 19 of 19 items pass | same | same |
| Slices after routing | within one row (3.78 um) | 1,048 registers, 0.00 um | same | same |
| Mutants, all / control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | same | same |

## Closed and open

Release 1.2 is **signed off**: run 12 rebuilt it from a clean checkout of
`c8b35a8` in one `make signoff` (60 minutes at 8 threads) and gave
`SIGNOFF PASS mps: 28 passed`, with both power goals met, and the project's
own checks (scan shift simulation, four-state simulation, floorplan and scan
targets, insertion delay and skew, slice check after placement and after
routing) passed on the same database. The release run on that database
(runs/13, `signoff run signoff/mps.toml --release`) gave
`SIGNOFF PASS mps: 30 passed`, with `lock` and `record` passing too.
The kit's extra DRC rules, which the whole run leaves out as at every
release above 10,000 cells, were run apart by the command of
`make drc-extra THREADS=4` on the GDS of both signed-off releases and gave
`PASS drc 3 of 3 items passed` with 0 markers in every part: on run 12's
GDS (1.2) in 10,626 s, on run 09's (1.1) in 10,112 s, the latch-up rules
(LU.c, LU.c1) taking most of it (`runs/12_release_1_2.rst` and
`runs/09_release_1_1.rst`, sections The kit's extra DRC rules). Release
1.0's attempt ran on one core and stopped at its time-out.

Release 1.1 (run 09, commit `472397d`, release run 10) and release 1.0
(run 06, commit `3f048d6`, release run 07) were signed off the same way and
stay buildable from their tags.

Closed: the specification (`doc/spec.rst`), the interface
(`doc/interface.rst`, unchanged by 1.1 and 1.2), the review table
(`doc/design_review.rst`, R1 to R17 and the clock gating review G1 to G13),
the bit-exact model, the RTL with 26 clock gates, the bench (12 runs, 100%
line and branch coverage with four listed exclusions, unchanged since 1.0 and
locked), constraints for `func` and `shift`, the flow to GDS and hand-off
views, the integration notes (`doc/integration.rst`), and the project's own
checks, each seen to fail once on a bad input.

Open and weak points:
- Placed cells are 37,499 against about 31,000. The 31,000 is what synthesis
  gives at 8 lanes, the smallest lane count the plan allows, and the layout
  stages add the rest (specification, section Size; cell table in
  `runs/12/cell_table.rst`): 3,899 electrical repair buffers, 1,586 clock
  tree cells, 871 tie cells, 640 hold repair cells and 149 port buffers.
  Release 1.2 took the hold repair cells from 1,439 to 640. The electrical
  repair buffers are now the largest part: 3,030 of them keep the kit's
  fanout limit of 8, and 832 sit in the tree of `scan_en` alone, which
  reaches every scan flop and clock gate (`make repair-buffers` on run 12's
  database, `runs/12/repair_buffers.rst`). Nothing was tried on them.
- Mutants 29 of 30 and 17 of 20, above both bars. Of the four survivors, two
  (90, 93) are proven to change no output by unit proofs that finish
  (`tests/formal`, in CI), which the tool does not see. Two (10, 102) end a
  `NOT_READY` window one ring cycle earlier or later than the design, which
  the interface allows, so no test at the ports may tell them apart. They are
  listed in `doc/test_plan.rst`, section Mutants.
- The static drop is computed with ideal supplies at every TopMetal1 strap;
  the chip's own drop comes on top. In run 12 its worst point on `VDD`
  (1.26 mV) lies near the middle of the block, at (967.7, 601.0) um.
- The worst hold endpoint, `u_prof1.u_macro/A_WEN` (+0.080 ns at the fast
  corner), is one that the flow's hold repair at global route could not
  mend within its setup margin (`runs/12_release_1_2.rst`); it passes at
  sign-off, with less margin than the repair aims for.
- The views have not been tried in a chip-level route or timing run, and
  there is no capture-mode SDC and no typical-corner model
  (`doc/integration.rst`, section Not checked, and estimates).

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
floorplan check. The SDC check, the power table, the unit proofs and the
floorplan check are each also run once on a bad input and must fail there.

`make signoff` rebuilds everything from a clean checkout: synthesis, every
layout stage, GDS, the hand-off views, the reports, the whole sign-off run
with `--record`, the power breakdown of its power report
(`build/flow/reports/power_table.rst`), and the project's own checks
(60 minutes at 8 threads in run 12).
Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make views`, `make reports` (cell table, worst
endpoints, congestion summary, layout picture), `make check-floorplan`,
`make clock-report`, `make slice-check`, `make drc-extra` (the kit's extra
DRC rules, which the whole run leaves out, on THREADS cores), `make activity`
(each register group's load fraction in the workload, from an RTL simulation),
`make power-table` and `make integration-tables RUN=...`. A stage reruns when the content of its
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
