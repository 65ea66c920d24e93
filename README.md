# Saltpeter-MPS

Saltpeter-MPS is the multipath searcher of a WCDMA base-station uplink
receiver. Once a slot it captures a 384-chip segment of two-antenna samples,
correlates it against the long scrambling code of up to four users at 256
half-chip delays, adds the power into a profile per user over a window of
slots, and finds up to eight paths per user by cancel-and-search. Paths leave
on a 48-bit valid/ready report port, and firmware reaches the registers and
the cancellation tail over a 25 MHz configuration ring. It is hardened as one
flat IHP SG13G2 block at 115.2 MHz with seven SRAM macros and 8 correlator
lanes, and the receiver ASIC carries six copies. Release 1.6 is an
all-layer layout with two changes on release 1.5: `STATUS.CLIPPED`, which
1.5 added with spare cells, is in the RTL, and each reset is taken at a clock
edge, so that a reset pin that falls near an edge can no longer load a tail
write at a mixed address, change a record held on the report port or mix a
byte leaving the ring node. Release 1.5 was the first fix made in the metal
layers alone, on release 1.4's layout.

![Routed layout](doc/images/layout.png)

The routed block of release 1.6 from run 36 (`make reports`): sample buffers
and profile memories in grey along the south and north edges, the tail memory
at the east end, the TopMetal1 supply straps in yellow, the hand-placed clock
trunks in green, the lane slices in orange on the west of the band and the
cancel pipeline's slices near the north row, and the spare groups in purple,
drawn larger than they are: twice as dense over the control logic in the
east half as elsewhere.

## Targets and results

Figures of release 1.6 come from run 36, one `make signoff THREADS=8` in a
clean clone of commit `372d6f1` after `.ci/run` in the same clone; the record
is `runs/21_release_1_6.rst`. Release 1.5's are run 30's
(`runs/20_release_1_5.rst`) and release 1.4's run 26's
(`runs/19_release_1_4.rst`); earlier releases' figures are in their records.

| Target | Required | Release 1.6, run 36 | Release 1.5, run 30 (ECO) | Release 1.4, run 26 |
|---|---|---|---|---|
| Setup at slow (1.08 V, 125 C), 5% OCV, 0.26 ns | slack >= 0 at 8.680 ns | +0.075 ns func, +13.48 ns shift; TNS 0 | +0.372 ns func, +13.05 ns shift; TNS 0 | +0.372 ns func, +13.05 ns shift; TNS 0 |
| Hold, slow / typical / fast | slack >= 0 | +0.295 / +0.172 / +0.066 ns | +0.252 / +0.163 / +0.055 ns | +0.252 / +0.163 / +0.055 ns |
| Paths through the change | slack >= 0 | all cells placed and routed again | setup +0.620 ns or more (write qualifier), hold +0.197 ns or more (eco-paths) |  |
| Lanes, cycles per user | (256/L)(256 + L/2) | L = 8, 8,320 (bench workload) | L = 8, 8,320 (bench workload) | same |
| Four users' correlation | within half a slot (38,400) | 33,284 from the last chip | 33,284 from the last chip | same |
| Cancel pass | at most 264 cycles | 263 | 263 | same |
| Paths and profiles | bit-exact against the model | 12 of 12 runs on the RTL and both netlists (locked cases) | 12 of 12 runs on the RTL and both netlists (patched cases) | 12 of 12 |
| `STATUS.CLIPPED` | as the interface | in the RTL; the patched cases pass on the RTL (CI), not run on the netlists | 0 before a clip and in the eleven runs without one, set by `saturation`, kept by writes of 0 and a set-and-clear cycle, cleared by a write of 1 and a core reset, on the RTL and both netlists | bit 2 reads 0 |
| Reset pin falling at any moment (reset race check) | tail access, record and ring byte whole | 21 of 21 simulations on the synthesized and placed netlists; with a metastable synchronizer flop left unknown for 2 ns, 6 of 21 fail (open) | release 1.5's synchronizer: 14 of 21 fail (tail write at `x0000x0x`) | as 1.5 |
| Power in the workload, typical corner | at most 20.0 mW | 12.15 mW | 12.06 mW | 12.06 mW |
| Clock network power | at most 6.0 mW | 4.61 mW | 4.51 mW | 4.51 mW |
| Cells added, removed, moved, resized by the change | 0 each | new layout | 0, 0, 0, 0 (`[frozen]`); 6 spare cells used, 18 nets rerouted |  |
| Masks to remake against the base | metal layers only | all | Metal1, Via1, Metal2, Via2, Metal3 (`make eco-masks`) | all |
| Placed cells | about 31,000 | 38,310, or 37,642 without the spare cells | 38,242, as 1.4 | 38,242, or 37,574 without the spare cells (30,309 logic cells) |
| Spare cells | 1 to 2% of the logic cells, on a grid | 668 in 36 groups, none used | 668 in 36 groups, 6 used (two NAND2, OAI21, AOI21, inverter, flop of g13) | 668 in 36 groups: 432 gates, 56 flops, 180 tie cells |
| Ports, pin shapes, pin order, outline | as release 1.4 | same as 1.5's (`flow/compare_lef.py` against a `v1.5` build's power grid stage) | same as 1.4's (`make eco-compare-lef`) | same as 1.3's |
| Outline | die at most 2,310,000 um2 | 1915.20 x 1205.82 um, 2,309,386 um2 | 1915.20 x 1205.82 um, 2,309,386 um2 | same |
| Insertion delay, skew (every sink, SRAMs included) | 2.7 ns, 0.6 ns | 2.419 ns, 0.402 ns (clock report, routed) | 2.352 ns, 0.452 ns (clock report, routed) | 2.352 ns, 0.452 ns |
| SRAM clock lead | up to about 0.3 ns | 0.181 to 0.257 ns | 0.138 to 0.214 ns | 0.138 to 0.214 ns |
| Static IR drop | 3% per rail | 0.105% VDD, 0.098% VSS | 0.102% VDD, 0.087% VSS | 0.102%, 0.087% |
| DRC, LVS, antennas | clean | 0 markers, 12 of 12, 0 (kit deck, main rules) | 0 markers, 12 of 12, 0 (kit deck, main rules) | same |
| Kit's extra DRC rules | clean | PASS, 0 markers (run 38 on run 34's GDS, whose DEF equals run 36's; 862 rules, 5,710 s at 4 threads) | PASS, 0 markers (run 32; 862 rules, 11,498 s at 4 threads) | PASS, 0 markers (run 29) |
| Slew, capacitance, fanout | Liberty limits | 19 of 19 items pass | 19 of 19 items pass | 19 of 19 |
| Slices after routing | within one row (3.78 um) | 1,048 registers, 0.00 um | 1,048 registers, 0.00 um | same |
| Scan chains on `clk` | balanced, within one flop | chain 7 533 flops, chains 0 to 6 532 | chain 4 533 flops with the new flop, chains 0 to 3 and 5 to 7 532 | 532 each |
| Mutants, all / control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 (patched copy; none drawn in the new logic) | 29 of 30, 17 of 20 |

## Closed and open

Release 1.6 is **signed off**: run 36 cloned the repository into an empty
folder at `372d6f1`, passed `.ci/run` with an empty home folder (785 s), and
ran `make signoff THREADS=8` (2,036 s), which built the block from nothing
and gave `SIGNOFF PASS mps: 28 passed` with every own check passed (scan
shift through every chain, four-state simulation, the reset race check on
the placed netlist, the floorplan, scan and spare-cell checks, the clock
report, the slice check and the cancel unit's bench). The release run on run
36's build (run 37, `signoff run signoff/mps.toml --release` in the main
checkout with run 36's recorded figures) gave `SIGNOFF PASS mps: 30
passed`, with `lock` (3 of 3) and `record` (20 of 20) passing too.
The release commit is tagged `v1.6`; the commits from `372d6f1` to the tag
change only documents, run records, report excerpts and `runs/signoff.csv`.
`.ci/run` passed with an empty home folder on a clean clone of the tag
(806 s, run 39).
The kit's extra DRC rules passed with no marker (run 38, `make drc-extra` at
4 threads on run 34's GDS, whose routed DEF equals run 36's byte for byte;
862 rules, 5,710 s), recorded after the tag. The commits after the tag
change only documents and run records: besides those records, the
specification, interface and integration notes were corrected on points that
the design already held (the dump's rate of four records every five cycles,
how long `NOT_READY` lasts after each reset, writes after a window's last
segment, frames cut after their check, `DROPPED` tail writes, the `ID` field
and resets low at power-up), and the story of the reset change was taken out
of them, since the run record of release 1.6 keeps it; the specification's
section on release 1.5 now says that the change was a patch at the tag
`v1.5` and is in the sources from 1.6. No figure of the release changed.

Release 1.5 (run 30, commit `72f64a7`, tag `v1.5` on `6c04865`, release run
31, extra DRC rules run 32) was signed off in the previous release as a
metal-only ECO on release 1.4's layout, and stays buildable from its tag.
Release 1.4 (run 26, commit `c5475a1`, tag `v1.4` on `4b97200`, release run
27, rebuilt from its tag in run 28, extra DRC rules run 29) was signed off
in the previous release, and run 30 rebuilt it from a clean clone with the
same figures.

The first candidate of 1.4 (run 21, commit `4610f0a`, rebuilt as run 25)
had also passed sign-off, but its own clock report failed at the tree stage
(2.704 ns of insertion delay in the flow's estimate against 2.7 ns). The
tree's balance now holds every branch's latest sink to 2.65 ns
(`runs/19_release_1_4.rst`, section The tree's balance), and run 26 is the
release.

Release 1.3 (run 16, commit `51190e3`, tag `v1.3` on `c14d3b0`, release run
17), release 1.2 (run 12, commit `c8b35a8`, tag `v1.2` on `9223104`, release
run 13), release 1.1 (run 09, commit `472397d`, tag `v1.1` on `5cdfbe8`,
release run 10) and release 1.0 (run 06, commit `3f048d6`, tag `v1.0` on
`e5eeb73`, release run 07) were signed off the same way and stay buildable
from their tags.

Closed: the specification (`doc/spec.rst`, with the reset synchronizer's
behaviour and its one open exposure in the section Clocks and resets), the
interface (`doc/interface.rst`, with `STATUS.CLIPPED` and the edges at which
each reset is taken and released), the review table
(`doc/design_review.rst`, R1 to R17, G1 to G13, E1 to E3, the spare cells'
review S1 to S8, the metal-only change's review C1 to C15 and the reset
change's review T1 to T8), the bit-exact model, the RTL with 26 clock gates,
the clipped count and `STATUS.CLIPPED`, the bench (12 runs, 100% line and
branch coverage with four listed exclusions, locked; the `STATUS.CLIPPED`
cases as `eco/model.patch` and `eco/cases.patch`, run on a copy), the cancel
unit's bench, constraints for `func` and `shift`, the flow to GDS with the
spare-cell stage, hand-off views, the ECO stages (`flow/eco.mk`: the
metal-only stages of 1.5 and the cell-adding stages of 1.3), the mask list
(`flow/compare_gds.py`), the integration notes (`doc/integration.rst`), the
spare-cell list (`doc/spare_cells.rst`), and the project's own checks, each
seen to fail once on a bad input.

Open and weak points:
- The reset synchronizer's second stage samples a pin that falls at any
  moment and drives the reset tree itself. A flop that settles within its
  clock-to-output time does no harm, but one that stays metastable for some
  nanoseconds could clear some registers and not others, and the report
  port could then offer a stale record for a cycle. `make
  resetrace-metastable` shows it (6 of 21 simulations fail with the flop
  unknown for 2 ns); it is a listed miss and not run in CI. A third stage
  closes it (a copy passed), but it releases the reset one edge later than
  the interface gives and the locked testbench requires (review row T4).
  How often it could happen depends on metastability constants that the kit
  does not give.
- The reset race check runs on the synthesized and placed netlists, not on
  the routed one: in a zero-delay simulation the clock tree's buffers make
  races between registers on different leaves. Its scenarios are three
  chosen cases (a tail write, records on the port, a passing frame), not
  every state of the block.
- The `STATUS.CLIPPED` cases run on the RTL in CI and not on the netlists;
  the locked cases, which the netlists pass, read bit 2 nowhere after a clip.
- Setup at the slow corner is +0.075 ns, against +0.372 ns in 1.4 on nearly
  the same logic; the layout's placement alone moves it by that much, and
  nothing was done to win it back.
- The metal-only stages serve sticky bits: a change with no new register
  (a changed compare, an extra qualifier), a new register without reset,
  one that enters the logic in another form, or two new registers in one
  chain stop them or are not handled (review rows C8 to C10).
- The scratch router reports two Metal2 spacing violations between new
  wires and the held wiring, which sign-off's routing check and DRC do not
  find on the final layout; the stage reports the count, and a window DRC
  against the release inside the stage is open (review row C7).
- Some cells of the control units lie farther from a spare group than the
  pitch suggests, up to 301 um, because lattice points that fall on the
  cancel slice array or the tail memory's halo are left out rather than
  moved (review row S3).
- Unused spare flops have `RESET_B` tied high; a fix takes a reset net with
  a free load within 60 um (as 1.5 did) or puts the group's buffer in place
  of one load of a reset net (review row S1), which has not been tried.
- Spare flops on the clock tree cost power: 0.28 mW in the flops and part
  of the clock network's rise from 4.30 mW in 1.3 to 4.61 mW in 1.6; leaves
  that carry spare flops are longer than others.
- Placed cells are 38,310 (37,642 without the spare cells) against about
  31,000. The 31,000 is what synthesis gives at 8 lanes, and the layout
  stages add the rest (cell table in `runs/36/cell_table.rst`): electrical
  repair buffers (3,862; about 830 served `scan_en` when counted in run 21),
  clock tree cells, tie cells, hold cells and 668 spare cells. Nothing was
  tried on the repair buffers.
- Mutants 29 of 30 and 17 of 20, above both bars. Of the four survivors, two
  (90, 93) are proven to change no output by unit proofs (`tests/formal`, in
  CI), which the tool does not see; two (10, 102) end a `NOT_READY` window
  one ring cycle earlier or later, which the interface allows
  (`doc/test_plan.rst`, section Mutants).
- The static drop is computed with ideal supplies at every TopMetal1 strap;
  the chip's own drop comes on top.
- The views have not been tried in a chip-level route or timing run, and
  there is no capture-mode SDC and no typical-corner model
  (`doc/integration.rst`, section Not checked, and estimates).
- Hold at the fast corner is +0.066 ns, the smallest margin of the
  release, at the tail memory's data (`u_tail.u_macro/A_DIN[9]`); the
  flow repairs hold to 0.10 ns in its own estimate. No chip-level timing
  has been run, and the block's place in a chip may cost some of it.

## Release 1.6

Release 1.6 answers a failing case filed against 1.5: with `rst_n` falling
late in the cycle in which a firmware write to `TAIL` is loaded into the
tail memory's pins, the write could land at an address made partly of the
firmware's bits and partly of the cancel unit's idle address, and the wrong
entry then survived every later core reset. Up to 1.5 the reset
synchronizer's second stage was cleared by the pin at once, so the core
reset, and every register that it clears, changed at any moment of a cycle,
while the registers at the ports and the memories' pins took the reset
synchronously from inputs that were still settling.

**The change.** `rtl/mps_reset_sync.sv`, which serves both domains, clears
only its first stage from the pin. The second stage, which drives the
domain's reset, has no clear, so the reset changes only just after a clock
edge. The edge that takes a reset completes as without it (a tail access
loaded into the pins is done as requested, a record on the port is held or
replaced as usual, a byte leaving the ring node is whole), and at the next
edge the port and strobe registers take their reset values through a timed
path. The reset is still caught at once however short, asserted at the first
rising edge after the pin falls and released at the second after it rises,
so the locked testbench holds as it was (*Saltpeter-MPS interface*, section
Resets). `STATUS.CLIPPED`, which 1.5 built from spare cells, is now part of
the RTL; its cases stay patches in `eco/`, because the bench's cases are
locked, and CI runs them on a copy.

**The check.** `tests/resetrace` simulates a gate-level netlist in Icarus
with a reset pin unknown for one whole cycle, around a tail write, records
held and taken on the report port, and a frame passing the ring node. On 1.5's
synchronizer it fails in every scenario (the tail write at address
`x0000x0x`, a held record turned unknown, a passing byte `x0x0x0x0`); on
1.6's all 21 simulations pass (`doc/test_plan.rst`, section Four-state and
scan shift simulations). A reviewer who had not written the change read it
and the first build (review rows T1 to T8): a first try with a third
synchronizer stage, which closes the exposure in row T4, was taken out again
because it moves the release one edge later than the locked testbench
requires.

**What changed for integration.** Every cell was placed and routed again,
so all masks, the netlist, the SPEF and the timing models are new. The
outline, the pins, their shapes and their order equal 1.5's
(`flow/compare_lef.py` against the abstract of a `v1.5` build's power grid
stage, after which no stage moves a pin), and so do the supply straps. The core's reset takes effect one edge later than
1.5's, and `rpt_valid` may stay high until the second edge after `rst_n`
falls. A `TAIL` write answered `DROPPED` holds its old or its new value, never a part, and is written again
(`doc/integration.rst`, sections Resets and Release 1.6). The run record is
`runs/21_release_1_6.rst`.

**Rebuilding.** Release 1.6 is the annotated tag `v1.6`. Clone the
repository into an empty folder, check out `v1.6`, run `.ci/run` and then
`make signoff THREADS=8`.

## Release 1.5

Release 1.5 is the block's first late change made as a block owner makes one
after the base masks are frozen: on release 1.4's routed layout, with spare
cells only. It adds `STATUS.CLIPPED` (bit 2 of `STATUS`), a sticky bit that
a clipped profile value in pass 0 sets and a write of 1 clears, so firmware
can poll `STATUS` for it instead of parsing every search end record
(`doc/interface.rst`, section Registers).

**Where it lives.** The RTL change follows the overrun flag's form and takes
the set from the cancel unit's existing clip compare. At the tag `v1.5` it
was a patch in `eco/` on release 1.4's sources; release 1.6 has it in the
sources. `eco/` now holds the model's change (`model.patch`) and the cases
that it generates (`cases.patch`), which `make eco-src` applies to a copy in
`build/eco/src`, because the bench and its cases are locked.

**The metal-only stages** (`flow/eco.mk`, `ECO_KIND = metal`, the default):
`flow/scripts/eco_patch.py` compares the patched synthesis with 1.4's netlist,
proves every match and every register pin behind a patched net with z3, and
maps the new logic onto the spare mix; `flow/scripts/eco_spare.tcl` picks
the group, cuts the spare inputs' ties, wires the cells, gives the flop a
reset net with a free load, puts it into the nearest chain link on its clock
path and gives it a scan enable; `flow/scripts/eco_metal_route.py` routes
only the touched nets, on Metal2 and Metal3, in a scratch database where
every other net stands as fixed wiring; `flow/scripts/eco_metal_final.py`
writes them back into the edited database. The stages change no cell and
touch no net routed above Metal3. The specification (section Spare cells,
first metal-only change) gives the plan, and review rows C1 to C15 its
findings.

**What changed.** Six spare cells of group g13 (two NAND2, an OAI21, an
AOI21, an inverter and a scan flop), 18 nets rerouted, 939 um of wire and 60
vias more. The masks to remake are Metal1, Via1, Metal2, Via2 and Metal3; every
front-end layer, the contacts and Metal4 upward are 1.4's (`make eco-masks`).
The LEF is 1.4's (`make eco-compare-lef`), and the timing models' port
figures did not move. Chain 4 holds 533 flops, the other chains on `clk`
532. Setup and hold at every corner, power, insertion delay and skew are
1.4's to within a picosecond or 0.001 mW; the paths through the change keep
at least 0.62 ns of slack (`runs/20_release_1_5.rst`, which also tries the
specification's pitch model on the routed change).

**Rebuilding.** Release 1.5 is the annotated tag `v1.5`. Clone the
repository into an empty folder, check out `v1.5` and run `make signoff
THREADS=8`: it builds and signs off release 1.4, then builds the ECO on its
database in `build/eco/flow` and signs that off with
`signoff/mps_eco2.toml`, runs the ECO's own checks, the mask list, the path
and wire reports and the LEF comparison. The views of 1.5 appear in
`build/eco/flow/views`, its spare-cell list with `make eco-spare-list
RUN=...`.

## Release 1.4

Release 1.4 is the next all-layer base of the block, as a block owner builds
one after an ECO. Its function is release 1.3's; what is new is in the layout.

**1.3's change in the sources.** The clipped-hypothesis count is part of
`rtl/`, `model/`, `tb/` (segment table of 72) and `tests/cases/`
(`saturation` with its second section), as 1.3's patches made them. `rtl/`
equals, file for file, the patched copy that 1.3's flow synthesized
(`build/eco/src/rtl` of run 16's clone of `51190e3`; `diff -r` shows no
difference, `runs/19_release_1_4.rst`). The cancel unit's bench of review
row E2 is `tests/unit/cancel_clip_tb.sv` (`make unit-cancel`, in CI and in
the own checks, and it must fail on the 8-bit counter of
`tests/cases/unit/clip_count_8bit.patch`). 1.3's patches, its sign-off
configuration and its release-specific targets have left main; the general
ECO stages in `flow/eco.mk` (patched copy, synthesis, the netlist
difference with its z3 proofs, the edit and the route) now read main's own
routed database in `build/flow`.

**Spare cells.** `flow/scripts/spares.tcl`, a stage after scan stitching and
before legal placement, lays 36 groups on a grid over the standard-cell area:
a lattice of about 139 x 149 um where the sequencer, the cancel pipeline, the
report queue, the register file and the ring node sit, and every other point
of it elsewhere. Each group holds two NAND2, two NOR2, two inverters, an
AND-OR-invert, an OR-AND-invert, an XOR, an XNOR, a 2:1 mux, a buffer and
one scan flop (two in the control region), with its own tie cells. The mix,
the number and the pitch are derived in the specification (section Spare
cells): with the group's buffer on the far wire, the pitch keeps a fix's
detour within the slack of all but the tightest 5% of the control units'
paths at the slow corner. The gates are kept from repair, their
inputs tied within the group and their outputs open; the spare flops sit on
leaves of the `clk` tree, so the tree already carries them, and are in no
scan chain. `doc/spare_cells.rst` lists every spare cell (generated by
`make spare-list`), the cell table counts them as a class of their own, the
layout picture marks the groups, and the floorplan check's group `spares`
checks their placement and connections (it fails on a layout without
spare cells, in CI).

**Against release 1.3 (run 16).** Setup at the slow corner is +0.372 ns
against +0.333 ns, hold at the fast corner +0.055 against +0.084 ns. Placed
cells go from 37,568 to 38,242 (37,574 without the 668 spare cells), the
wire length from 2.183 to 2.186 m, power from 11.55 to 12.06 mW, of which
0.28 mW in the spare flops, which the free-running stripes clock in every
cycle, and the clock network's from 4.30 to 4.51 mW. Insertion delay and
skew are 2.352 and 0.452 ns against 2.357 and 0.437 ns. The eight chains on
`clk` hold 532 flops each. The ports, pin shapes, pin order and outline are
1.3's, so integration can swap the block in; the timing models' port
figures move by up to 0.48 ns (the ring output's clock to output at the
slow corner, 3.104 to 2.622 ns against at most 24.5 ns) and 0.28 ns on
`clk` (`rpt_ready` setup, 0.331 to 0.607 ns against at most 2.281 ns),
each within its budget (`doc/integration.rst`, section Port timing). Shift
setup at the slow corner fell from +13.720 to +13.049 ns (a 20 ns maximum
delay from `rst_n`), hold at the slow corner from +0.304 to +0.252 ns and
setup at the typical corner from +2.760 to +2.621 ns; their causes, read
from the paths, are in `runs/19_release_1_4.rst`, as is the cause of the
smaller hold margin at the fast corner.

**Rebuilding.** Release 1.4 is the annotated tag `v1.4`. To build it, clone
the repository into an empty folder, check out `v1.4` and run `make signoff
THREADS=8`; the views appear in `build/flow/views`, the spare-cell list with
`make spare-list RUN=...`. Run 26 built commit `c5475a1`, and the commits up
to the tag change only documents, run records, report excerpts and
`runs/signoff.csv`; the tag is on `4b97200`. Run 28 followed these steps
from the tag (above). Each earlier release is rebuilt the
same way from its own tag (`v1.3`, `v1.2`, `v1.1`, `v1.0`), as its section
below says; `v1.3`'s `make signoff` rebuilds release 1.2 and then builds
and signs off the ECO on it.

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
Verilog, SymbiYosys, KLayout (with its Python module, for the GDS
comparison), z3 (the ECOs' netlist differences, `flow/scripts/eco_diff.py`
and `flow/scripts/eco_patch.py`, prove with it), Python 3 with NumPy, and
the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run` (about 13 minutes at 8
threads on a clean clone; 785 s in run 36):

    make ci

It runs the model's self-test and checks that `model/gen_cases.py` still
writes the committed `tests/cases`, the metal-only ECO's netlist difference
(`flow/scripts/eco_patch.py`) on the small netlists of
`tests/cases/eco/shared_load`, then `signoff run signoff/mps.toml --only
lock,design,bench,coverage,mutants`, the ECO's patch step on a patch with
stale context, the cancel unit's bench (`make unit-cancel`), the
`STATUS.CLIPPED` cases (the patched model against the patched cases, `make
eco-cases`, and `signoff run signoff/mps_eco2.toml --only
design,bench,coverage,mutants` on the patched copy), the LEF comparison
(`flow/compare_lef.py`) on two small abstracts, the GDS comparison
(`flow/compare_gds.py`) on small layouts from `tests/cases/gds/make_cases.py`,
the four-state simulation (`tests/fourstate`), the unit proofs
(`tests/formal`), the flow through detailed placement, the reset race check
(`tests/resetrace`) on the synthesized netlist and on a copy synthesized with
release 1.5's synchronizer, `signoff run --early` on the placed database, and
the floorplan check. The SDC check, the power table, the unit proofs, the
floorplan check (wrong pin sides, and a layout without spare cells), the
patch step (a patch with stale context), the cancel unit's bench (an 8-bit
counter), the LEF comparison (a moved pin), the GDS comparison (a moved
cell), the ECO's netlist difference (a patched net whose other register must
not change) and the reset race check (release 1.5's synchronizer, in each of
its three scenarios) are each also run on a bad input and must fail there.

`make signoff` rebuilds everything from a clean checkout: synthesis, every
layout stage, GDS, the hand-off views, the reports, the whole sign-off run
with `--record`, the power breakdown of its power report
(`build/flow/reports/power_table.rst`), and the project's own checks (scan
shift, four-state simulation, the reset race check on the placed netlist,
floorplan, scan and spare-cell checks, clock report, slice check, the cancel
unit's bench). It took 2,036 s at 8 threads in run 36, after `.ci/run` had
built the layout up to placement. `make resetrace-metastable` runs the reset race check with a
metastable synchronizer flop left unknown for 2 ns, a listed miss (see
Closed and open). At `v1.5`, `make signoff` built release 1.4 and then the
metal-only ECO of 1.5 on its database (105 minutes at 8 threads in run 30),
and at `v1.3` the ECO of release 1.3.
Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make views`, `make reports` (cell table, worst
endpoints, congestion summary, layout picture), `make check-floorplan`,
`make clock-report`, `make slice-check`, `make drc-extra` (the kit's extra
DRC rules, which the whole run leaves out, on THREADS cores), `make activity`
(each register group's load fraction in the workload, from an RTL simulation),
`make power-table`, `make integration-tables RUN=...`, `make spares` (the
spare-cell stage), `make spare-list RUN=...` (writes `doc/spare_cells.rst`
from the routed database), `make compare-lef OLD_LEF=...` (outline, pins,
pin shapes and pin order of the views' abstract against an earlier
release's) and `make compare-gds OLD=... NEW=... OUT=...` (the layers and
top-level cell places of two GDS files, the mask list of a metal-only
change). For the ECO:
`make eco-src` (applies the patches in `eco/` to a copy),
`make eco-synth`, `make eco-route`, `make eco-gds`, `make eco-views`,
`make eco-reports`, `make eco-own-checks`, `make eco-signoff` (with
`ECO_CONFIG`, by default `signoff/mps_eco2.toml`), `make eco-masks`,
`make eco-paths`, `make eco-compare-lef`, `make eco-spare-list RUN=...`,
`make eco-drc-extra`, `make eco-cases-patch` and `make eco-integration-tables
RUN=...`; they work on main's own routed database in `build/flow`. `eco/`
now holds only the `STATUS.CLIPPED` cases (`model.patch`, `cases.patch`),
because the bench and its cases are locked; a later change adds its own
patches there.
`ECO_KIND=cells` selects the stages of release 1.3, which place new cells. A stage reruns when the content of its
inputs changes. `build/` holds every result and is never committed.

## Hand-off views

`make views` writes release 1.6's views into `build/flow/views` (at `v1.5`,
`make eco-views` wrote 1.5's into `build/eco/flow/views`), with these files:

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
| `tests/fourstate/`, `tests/scan/`, `tests/formal/`, `tests/views/`, `tests/unit/`, `tests/resetrace/` | the project's own checks |
| `flow/` | ORFS synthesis settings, SDC, Tcl stages, the ECO's stages (`eco.mk`), floorplan check, report generators |
| `eco/` | patches applied to a copy: the `STATUS.CLIPPED` cases, which the locked cases lack |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table, test plan, integration notes |
| `runs/` | run table, records and report excerpts |
