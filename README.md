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

Figures come from the runs named in the last column (records in `runs/`),
on commit `465fd06` and later commits that changed no RTL or flow script.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 115.2 MHz (8.680 ns) | placed setup WNS 0.00 ns, ideal clocks | runs/02 |
| Lanes, cycles per user | (256/L)(256 + L/2) | L = 8, 8,320 | bench workload |
| Four users' correlation | within half a slot (38,400) | 33,284 from last chip | bench workload |
| Cancel pass | at most 264 cycles | 263 | bench workload |
| Paths and profiles | bit-exact against the model | 12 of 12 bench runs pass | `signoff --only bench` |
| Placed cells | about 31,000 | 39,483 (3,914 buffers) | runs/02 |
| Starting utilization, outline | 53%, 1.6:1 | 52.8%, 1905.60 x 1190.70 um core | runs/02 |
| Slices | every sliced register within one row | 1,048 registers, largest move 0.00 um | runs/02 |
| Insertion delay, skew | 2.7 ns, 0.6 ns | not measured yet | |
| Static IR drop | 3% per rail | not measured yet | |
| DRC, LVS | clean | not run yet | |

## Closed and open

Closed: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
the review table (`doc/design_review.rst`, R1 to R17), the bit-exact model
(`model/`), the full RTL at 8 lanes, the top-level bench with twelve runs,
mutants (29 of 30 and 17 of 20 on the default draw), line and branch coverage
(100% with four listed exclusions), constraints for `func` and `shift`, and the
flow through detailed placement with the floorplan check.

Open: clock tree, routing, GDS, the full sign-off run and the hand-off views.
The design is not signed off.

## Building and testing

Tools the project needs, all used where the machine installs them:
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test and checks that `model/gen_cases.py` still
writes the committed `tests/cases`, then `signoff run signoff/mps.toml --only
lock,design,bench,mutants`, the four-state simulation (`tests/fourstate`),
the flow through detailed placement, `signoff run --early` on the placed
database, and the floorplan check with its failing case.

Other targets: `make synth`, `make floorplan`, `make place`,
`make check-floorplan`, and `tests/scan/run.sh DATABASE` for the scan shift
simulation. `build/` holds every result and is never committed.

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
