# Saltpeter-MPS

Saltpeter-MPS is the multipath searcher of a WCDMA base-station uplink
receiver. Once a slot it captures a 384-chip segment of two-antenna samples,
correlates it against the long scrambling code of up to four users at 256
half-chip delays, adds the power into a profile per user over a window of
slots, and finds up to eight paths per user by cancel-and-search. Paths leave
on a 48-bit valid/ready report port, and firmware reaches the registers and
the cancellation tail over a 25 MHz configuration ring. It is hardened as one
flat IHP SG13G2 block at 115.2 MHz with seven SRAM macros and 8 correlator
lanes.

![Detailed placement](doc/images/placement.png)

The picture is the detailed placement (`make place`): sample buffers on the
west ends of the south and north rows, profile memories beside them, the tail
memory at the east end, lane slices in orange on the west of the band and the
cancel pipeline's slices near the north row.

## Targets and results

Figures come from the whole sign-off run of runs/05 (SIGNOFF PASS), on the
scripts of commit `7b9773e` and the RTL frozen at `102bbfa`. Each row names
the run that gave it; records are in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at slow (1.08 V, 125 C), 5% OCV, 0.26 ns | slack >= 0 at 8.680 ns | +0.345 ns func, +13.50 ns shift | runs/05, sign-off |
| Hold, slow / typical / fast | slack >= 0 | +0.226 / +0.136 / +0.087 ns | runs/05, sign-off |
| Lanes, cycles per user | (256/L)(256 + L/2) | L = 8, 8,320 | bench workload |
| Four users' correlation | within half a slot (38,400) | 33,284 from the last chip | bench workload |
| Cancel pass | at most 264 cycles | 263 | bench workload |
| Paths and profiles | bit-exact against the model | 12 of 12 runs on the RTL and both netlists | runs/05, sign-off |
| Placed cells | about 31,000 | 41,692 (30,751 logic cells at synthesis) | runs/05 |
| Starting utilization, outline | 53%, 1.6:1 | 52.8%, core 1905.60 x 1190.70 um | runs/02 |
| Insertion delay, skew (every sink, SRAMs included) | 2.7 ns, 0.6 ns | 1.973 ns, 0.438 ns | runs/05, clock_report.tcl |
| SRAM clock lead | about 0.3 ns | 0.238 to 0.345 ns | runs/05, clock_report.tcl |
| Static IR drop | 3% per rail | 0.107% (fed at every TopMetal1 pin) | runs/05, sign-off |
| Slices after routing | within one row (3.78 um) | 1,048 registers, 0.00 um | runs/05, slice_check.tcl |
| DRC, LVS, antennas | clean | 0, 12 of 12, 0 (kit deck without the extra rules) | runs/05, sign-off |
| Slew, capacitance, fanout | Liberty limits | 19 of 19 items pass | runs/05, sign-off |
| Power in the workload | | 30.99 mW | runs/05, sign-off |

## Closed and open

The block is **signed off**: the whole run of runs/05 gave
`SIGNOFF PASS mps: 29 passed`, and the project's own checks (scan shift
simulation, four-state simulation, floorplan and scan targets, insertion
delay and skew, slice check) passed on the same database.

RTL freeze: the RTL is frozen at commit `102bbfa`. Any later RTL change needs
a reason from a report, a review row or a failing test. CI runs coverage with
the bench and mutants.

Closed: the specification (`doc/spec.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`, R1 to R17,
each with a passing bench run or flow check), the bit-exact model, the full
RTL at 8 lanes, the bench (12 runs, 100% line and branch coverage with four
listed exclusions, mutants 29 of 30 and 17 of 20), constraints for `func` and
`shift`, the flow to GDS and hand-off views, and the project's own checks,
each seen to fail once on a bad input.

Open and weak points:
- The kit's extra DRC rules were not run: over 10,000 cells they run on one
  core each for over an hour on this die, and a release leaves them out
  (`[decks] extra_rules = false`).
- Placed cells are 41,692 against about 31,000 asked for; 8 lanes is the
  smallest lane count the plan allows (runs/01).
- Four mutant survivors are argued unreachable at the ports (a cycle of
  NOT_READY timing, a register read only in one state, a lane valid that lands
  on the take edge, a write-through read enable); the tool's proof timed out
  on them.
- The static drop is computed with ideal supplies at every TopMetal1 pin; the
  chip's own drop comes on top.
- The hand-off views were written from the signed-off database by running
  `views.tcl` directly; `make views` has not been run from a clean checkout.
- `make signoff` from a clean checkout has not been run end to end in one go;
  runs 03 to 05 built the stages in steps.

## Building and testing

Tools the project needs, all used where the machine installs them:
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run` (7 to 13 minutes at 8
threads on a clean clone):

    make ci

It runs the model's self-test and checks that `model/gen_cases.py` still
writes the committed `tests/cases`, then `signoff run signoff/mps.toml --only
lock,design,bench,mutants`, the four-state simulation (`tests/fourstate`),
the flow through detailed placement, `signoff run --early` on the placed
database, and the floorplan check with its failing case.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make views` (GDS, LEF, netlist, SDC, Liberty and
SPEF for the slow and fast corners, each corner in a session of its own),
`make check-floorplan`, `make clock-report`, `make slice-check`, and
`make signoff`, which rebuilds everything from a clean checkout, runs the whole
sign-off and then the project's own checks (several hours). `build/` holds
every result and is never committed.

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench `mps_tb` |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated bench inputs and expected records |
| `tests/fourstate/`, `tests/scan/` | the project's own simulation checks |
| `flow/` | ORFS synthesis settings, SDC, Tcl stages, floorplan check |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table, test plan, integration notes |
| `runs/` | run table and records |
