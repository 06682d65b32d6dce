# Nandina-CTP

Nandina-CTP is the corner-turn and depth-transform block of a swept-source
OCT camera processor, built for IHP SG13G2 at 140 MHz. It takes 128-frame
sweeps as 64-pixel row segments on a 48-bit camera stream, removes a running
background spectrum, stores each segment in ping-pong SRAM stacks, reads it
back pixel by pixel, resamples it to linear wavenumber, applies a Hann window
and a 128-point FFT to two pixels at a time, and sends 64 magnitude bins per
pixel out on a 32-bit depth stream. The top level `ctp_top` holds the camera
input, the tables, the read sequencer, the merge, an AHB-Lite register port,
an IEEE 1149.1 TAP and a March C- BIST controller over four hardened
partitions `ctp_part`, each with five SRAM macros.

![ctp_top routed](doc/images/ctp_top_route.png)

## Status

Release 1.4.1 takes the layout of revision 1.4 to the kit's filler rules
and to antenna ratios measured on the GDS, in metal and vias alone: the
metal fill draws no box under the kit's minimum filler width of 1 um, and
the nets of the 1.4 top within 15% of the antenna limits are routed again
with metal bridges. The function, the base layers, the routed partition
and the top's cells are those of release 1.4. Every figure below comes
from one `make signoff` run from a clean checkout of commit `783bae3` in
an empty build folder (runs part-141 and eco-141, recorded in
`runs/release_1_4_1.rst`), unless its row names another run. That run
rebuilt the 1.2 layouts and the 1.3 patch, whose routed DEF matched their
record in `runs/routed_bases.csv`, made the 1.4 patch and its antenna
bridges on the 1.3 top, and signed off the partition and the 1.4 top. The
1.2 and 1.3 tops were not signed off again there: their routed databases
are those that runs top-11 and eco-13 signed off, and only their fill
changed.

Both levels pass their whole sign-off in that run: `SIGNOFF PASS ctp_part`
(30 checks) and `SIGNOFF PASS ctp_top_eco14` (32 checks, with `frozen`,
`equiv`, `rtl` and `record`), and all nine of the project's own checks
passed on the partition and the 1.4 top, among them the GDS checks that
stand in where sign-off cannot see (the kit's extra rules on windows, and
antenna ratios with drivers counted from the metal that joins them), so
`make signoff` ended without an error. The release runs and the hand-off
views of the same layouts are recorded in the Release 1.4.1 section
below.

| target (requirements) | measured | run |
|---|---|---|
| core 140 MHz at slow, 1.08 V, 125 C with OCV | partition setup slack +0.800 ns, top +0.099 ns (sign-off, every mode and corner); flat across the levels +0.098 ns | part-141, eco-141 |
| hold, also at fast | partition +0.092 ns, top +0.130 ns (sign-off, every mode and corner); flat +0.092 ns between registers | part-141, eco-141 |
| fabric 70 MHz, TCK 20 MHz, asynchronous | met; every crossing bounded from its own registers and listed; the read data and the BIST fail flags, which the far side takes behind a synchronized qualifier, have no reset, so a core reset cannot change them (sign-off `crossings`, `exceptions`) | eco-141 |
| scan shift 25 MHz | met in the shift mode at every corner, with `scan_en` timed (sign-off slack) | part-141, eco-141 |
| uncertainty 200 ps core, 3% elsewhere, hold 50 ps | sign-off `sdc` passes | part-141, eco-141 |
| modes functional, scan shift, memory BIST | one SDC per mode and level, all timed by sign-off | part-141, eco-141 |
| full scan, chains within 10%, none over 300 | partition: 22 chains of 289 to 290 flops; top: 112 chains of 272 to 290 (6.2% apart), as in 1.3; the scan shift simulation passes through every chain of both final netlists | part-141, eco-141 |
| port budgets camera 3.2, depth 2.9, AHB 7, TAP 20 ns | sign-off `sdc` and `clocks` pass | part-141, eco-141 |
| top outline rectangle, ports on west, east and south | 5,797.92 x 1,481.76 um (8,591,126 um2, goal at most 8,592,000); every signal pin at its fixed position (0 of 407 moved); outline, pins and ports unchanged from 1.3 (sign-off `frozen`, 161 nets routed again) | eco-141 |
| channels at most 40 um | 30.24 um | eco-141 |
| partition rectangle, aspect at most 2:1, 56% | 1,421.76 x 1,270.08 um (1,805,749 um2, goal at most 1,806,000), aspect 1.12; 60.0% of the core with every placed cell (ties included, filler and decap not) and the macros | part-141 |
| partition ports on the edge facing the spine | all 193 on the south edge | part-141 |
| layers and grid | signals Metal2 to Metal5; partition grid Metal5 and TopMetal1 (10 um), top TopMetal1 (6 um) and TopMetal2 (15 um), both unchanged by the patch (sign-off `frozen`) | part-141, eco-141 |
| static IR drop 2% at 1.25 times the power of the full-rate fringe workload | power from the `fringe_power` run (non-zero resampling weights, every multiplier working) over its steady-state window: partition 0.116% (VDD) and 0.117% (VSS) at 59.00 mW; top 0.507% (VDD) and 0.401% (VSS) with each partition at its 59.00 mW, 264.08 mW in all; both levels together 0.778% and 0.648% at 1.25 times the power (`make ir-budget`) | part-141, eco-141 |
| antenna-clean, density fill | sign-off `antenna` clean at both levels; the kit's antenna deck with drivers counted only from the metal that joins them finds no gate at 200 on either level's whole GDS (`make antenna-gds`), after the 1.4 top's 108 nets within 15% of the limits were routed again with bridges; density passes on the merged, filled GDS of both levels (Metal2 36.84% in the partition and 36.61% at the top, the lowest metal, against 35%), with no fill box under 1 um | part-141, eco-141 |
| decap 4% of partition cell area, spares 2% within 150 um | decap in every row gap (84.0% of the other cells' area in the partition); unused spare gates and flops 3.24% of the other placed cells in the partition (1,053 in 81 groups) and 3.60% at the top after both patches (1,095, 23 used in groups 20, 27, 35, 37, 39, 45, 47, 50, 56, 62 and 63); every flop within 150 um of an unused spare flop (partition 109.0 um, top 116.9 um) | part-141, eco-141 |
| global route within capacity before detailed routing | 0 at both levels in the 1.2 base; each patch and the antenna bridges routed their nets with 0 router violations | part-141, eco-141 |
| DRC and LVS clean on the merged, filled GDS | DRC and LVS clean at both levels (the kit's deck without its extra rules, as at a release over 10,000 cells; the top takes the partition as a black box that passed its own run); the kit's main deck and extra rules pass on 16 windows of the partition and 15 of the top, 120 um each (`make drc-windows`, 12.8% and 2.5% of the dies) | part-141, eco-141 |
| BIST and TAP passing in simulation on the final netlist | every testbench run passes on the synthesized and final netlists of both levels (sign-off `gatesim`), the memory-fault BIST run with BIST_STATUS captured around a core reset, the tap run with IDCODE 0x2C7B0001 and the cases run with the RAW case among them | part-141, eco-141 |
| four samples per cycle, one segment per 2,048 cycles | `FIGURE segment_cycles 2048`, for resampling tables with i <= n + 112 in every entry (a table that reads further ahead holds the camera at some segment starts, *Nandina-CTP interface*, Depth stream) | part-141, eco-141 |
| about 88,000 placed cells and 20 macros | partition: 33,763 placed standard cells without filler and decap; top: 32,496, the same cells as 1.2; the block: 167,548 placed cells and 20 SRAM macros | part-141, eco-141 (`make cell-counts`) |

Closed: the specification with its revisions 1.3 and 1.4, the reference
model, the RTL of both levels (frozen at commit `25200c9`; revisions 1.3
and 1.4 are patches applied to copies, listed in the specification), the
self-checking testbench (twelve runs, with a memory-fault BIST run through
the TAP, IDCODE compared with the specification's literal value of each
revision, RAW set and cleared across frames, reads and BIST_STATUS met by
a core reset, and a stack released under a paused or slow camera) and the
partition's unit testbench, constraints by mode with every crossing
bounded from its own registers, synthesis with equivalence, placement
with a strict constraint gate at both levels, designed scan-enable and
reset trees, clock trees, routing with a gate that stops the flow before
detailed routing on any global route overflow, decap, spare groups of a
designed mix for metal-only patches, antennas, density fill, scan chains,
the top's pins fixed, the metal-only ECOs of revisions 1.3 and 1.4 as
scripted stages on the rebuilt tops (1.4: 7 spare gates and 5 tie cells,
77 pin connections, no cell added, removed, resized or moved), the 1.4
top's antenna bridges as a scripted stage after the patch, metal fill of
at least 1 um, the GDS checks (antenna ratios on the whole GDS, the kit's
extra rules on windows), power and
IR from the full-rate fringe workload, both levels' whole sign-off in one
run, flat timing across the levels, the IR budget, the reset, target and
floorplan checks, and the hand-off views with a GDS written without dates.

Open: no target of the requirements is open on the run above.

Weaknesses found and listed in the records: the RAW patch of 1.3 costs
the CTRL read data into `u_reg_bridge.read_hold[1]` 0.12 ns of setup slack
(+0.126 ns left) and the table read path into `frame_bg[5]` 12 ps
(+0.099 ns in 1.4.1, the top's worst); both patches
were mapped by hand onto the netlist, and `equiv` and `rtl` are what show
them right; the BIST fail flags have no reset, so they are unknown after
power-up until the first run completes, and every reader takes them only
while done is set (*Top-level design*, BIST); the stack release check
fails on the 1.3 RTL by the bench's own order and data checks in its
paused-camera case, but its slow-camera case shows the fault only through
the sequencer's assertion, and the order check allows for neither the
write settle time nor the pipeline latency; the core-reset sweeps step the
reset at one phase of the core cycle (reads) and by two core cycles
(BIST_STATUS), with the core reset alone and two faulty macros; the bench
changes BG_EN only inside RAW frames and makes every RAW write with the
camera stopped; Metal2 density meets its 35% by 1.8 points in the
partition and 1.6 at the top, and Metal5 reaches 56.4% of its 60% in the
partition; the kit's extra rules, the filler widths among them, run on
windows of 120 um alone (12.8% of the partition, 2.5% of the top), and a
marker within 10 um of a window edge inside the die is not judged; the
inputs of the hardened blocks, the gates they drive, the SRAM inputs and
the top's input ports have no antenna diode, since the 1.4 base layers
are taken as ordered, and only the 1.4 top's nets were routed again to
the 15% antenna margin, not the partition's; a measurement on the 1.4
GDS reported 221 for `cam_data[41]`, which the project's own run of the
changed antenna deck did not reproduce (195 to 200); the top's
horizontal routing in the spine band has little to spare (119% at the
tightest place of the 1.2 global route); of the top's 1,951 hold buffers
1,420 feed only scan data inputs; the top's post-route repair needs
OpenROAD's extraction and a second functional pass; equivalence runs with
its control rule off at both levels; flat timing judges only paths
between registers; one spare flop of the top was upsized by the repair of
1.2; power leaves glitches out (activity from a run without cell
delays); the GDS repeat covers the fill step on this machine's KLayout,
not the flow's merge.

## Release 1.4.1

Release 1.4.1 is commit `783bae3`. Its layouts and figures come from that
commit (`make signoff`, runs part-141 and eco-141, `runs/release_1_4_1.rst`);
the commits after it add records and documents and change no layout
input. It has the function of revision 1.4 (*Nandina-CTP specification*,
section Revision 1.4) and changes the layout in metal and vias alone, for
two faults of the 1.4 GDS that its sign-off did not show:

- The metal fill of both levels drew squares of 0.6 um, under the kit's
  minimum filler width of 1 um (MxFil.a1), a rule of the kit's extra
  rules, which sign-off leaves out of a design of over 10,000 cells. The
  fill now draws squares of 5, 2 and 1 um and, on Metal1 to Metal4, bars
  of 5 x 2, 5 x 1 and 2 x 1 um along the routing direction.
- The camera input `cam_data[41]` of the 1.4 top stood at 195 in the
  router's antenna model against the limit of 200, where a measurement
  on the GDS with drivers counted only from the metal that joins them
  reported 221. Since the 1.4 base layers are taken as ordered, no diode
  is added: a stage after the 1.4 patch routes the 108 nets within 15% of
  the limits again with metal bridges, on Metal2 to Metal4 for the 56
  that were over on Metal5 alone.

The patch stages now check their bases by the routed DEF against
`runs/routed_bases.csv`, which `make routed-bases` wrote from a build
whose filled GDS matched the 1.2 and 1.3 manifests, since the fill of those
GDS files has changed. Two project checks stand in where sign-off cannot
see, and `make signoff` runs both (`make gds-checks`): the kit's antenna
deck on each level's whole GDS, changed at run time so that a diffusion
protects a gate only from the layer that joins it (`antenna-gds`), and the
kit's main deck and extra rules on 31 windows of 120 um (`drc-windows`).
They stand in `signoff/pending` as two rows that start with 'tool:'.
`make antenna-gds-faults` and `make drc-windows-faults` show each failing
on a planted fault.

What stays from 1.4: the base layers of both levels, the partition's
routed layout and its timing models, and the top's cells, places, pins,
outline, ports, clock tree and supply grid (sign-off `frozen` against the
rebuilt 1.3 top: 0 cells added, removed, resized or moved, 161 nets
routed again, 46 of them by the 1.4 patch).

| figure | 1.4 (part-14, eco-14) | 1.4.1 (part-141, eco-141) |
|---|---|---|
| partition GDS sha256 | 6aaacae8... | 7a3ff85d... |
| top GDS sha256 (merged, filled) | 0257b79b... | 063f6c59... |
| top setup, hold (sign-off) | +0.091, +0.130 ns | +0.099, +0.130 ns |
| flat setup, hold | +0.090, +0.092 ns | +0.098, +0.092 ns |
| power, partition and whole block | 59.00, 264.08 mW | 59.00, 264.08 mW |
| IR drop, top VDD / VSS | 0.507% / 0.401% | 0.507% / 0.401% |
| Metal2 density, partition / top | 35.93% / not measured | 36.84% / 36.61% |
| smallest metal fill box | 0.6 um | 1 um |
| nets within 15% of the antenna limits at the top (router's model) | 108 | 0 |
| top nets routed again against the 1.3 top | 46 | 161 |

The partition's 1.4 density was measured by a script on the 1.4 GDS (drawn
and fill shapes merged, over the die), not by the kit's deck.

`make release-signoff` on the layouts of part-141 and eco-141 passed at
both levels (`SIGNOFF PASS ctp_part`, 30 checks, and `SIGNOFF PASS
ctp_top_eco14`, 32 checks, both reports marked release), with the two
'tool:' rows in `signoff/pending`. `make views` from the clean checkout of
`783bae3` on the same build, with the 1.4 manifest to compare against,
wrote the 23 hand-off views and their manifest (`runs/manifest_1_4_1.csv`):
every file names that commit, a clean tree and its level's PASS verdict;
12 keep the 1.4 checksum, the top's netlist and the partition's netlist,
abstract, timing models and constraints among them, and 11 changed: both
GDS, the six parasitics files (the partition's differ from 1.4's at least
in the extraction date of their header) and the top's three constraint
files, which were not compared line by line with 1.4's (the views check
times each written file against the committed constraints). `make
gds-repeat` wrote all four GDS (partition, 1.2 top, 1.3 top, 1.4.1 top)
again byte for byte, `make model-compare` passed (boundary paths within
17 ps functional and 18 ps shift of flat timing, 30 allowed) and `make
handoff-report-eco14` lists no item not met at either level.
CI (`.ci/run` from a fresh clone with an empty HOME) passed at commit
`0c3fe52` in 14 minutes, all 13 steps.

## Release 1.4

Release 1.4 is commit `991dcd5`. Its layouts, hand-off views and figures
come from that commit (`make signoff`, runs part-14 and eco-14); the
commits after it up to `95ee475` add records and documents and change no
layout input, and release 1.4.1 changes its fill and the top's antenna
routes. It
changes the function of the top in metal and vias alone, on the spare
cells of the 1.3 top (*Nandina-CTP specification*, section Revision 1.4):

- A register read that a core reset meets after the core has answered
  may end OKAY with the value before the reset instead of ERROR, never
  OKAY with 0: the held read data have no reset.
- BIST_STATUS captured around a core reset shows the state before or
  after it: the fail flags have no reset, and `BIST_FAIL` reads them only
  while `BIST_DONE` is set (0 otherwise).
- A stack is released only once its segment is both read and completely
  written, so a segment read out before its last beats arrive no longer
  frees its stack for the next one.

Each fault has a testbench check under `+revision=1.4` that fails on the
1.3 RTL and passes on 1.4 (`make rev14-faults`, *Revision 1.4 bench
runs*). Power and IR of both levels now come from the `fringe_power` run
over its steady-state window (`[power]` of both sign-off configurations),
and the top's placement gate stops the flow on an untimed endpoint, of
which it finds none.

![The 1.4 patch along the spine, used spares in red](doc/images/ctp_top_eco_1_4.png)

What stays from 1.3: the partition's layout and views (its GDS, LEF,
netlist, constraints and timing models keep their checksums), and the
top's cells, places, fill, pins, outline, ports, clock tree and supply
grid (sign-off `frozen` against the rebuilt 1.3 top: `cells_added`,
`cells_removed`, `cells_resized` and `cells_moved` 0, 46 nets routed
again). `rtl/` stays as released in 1.2; the 1.4 RTL is the 1.3 copy with
`eco/rtl_1_4.patch` applied (`make eco14-rtl`).

| figure | 1.3 (part-13, eco-13) | 1.4 (part-14, eco-14) |
|---|---|---|
| top GDS sha256 (merged, filled) | 27a8cb5e... | 0257b79b... |
| top setup, hold (sign-off) | +0.091, +0.130 ns | +0.091, +0.130 ns |
| flat setup, hold | +0.090, +0.092 ns | +0.090, +0.092 ns |
| power, partition and whole block | 52.02, 233.76 mW (identity table, whole run) | 59.00, 264.08 mW (fringe_power, steady-state window) |
| IR drop, top VDD / VSS | 0.480% / 0.354% | 0.507% / 0.401% |
| IR drop of both levels at 1.25 times the power, VDD / VSS | 0.736% / 0.585% | 0.778% / 0.648% |
| registers in the equivalence check | 6,440 | 6,450 |
| unused spares at the top | 1,102 (3.62%), 16 used | 1,095 (3.60%), 23 used |
| mutants caught at the top, all and control | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 |

Spares used by the 1.4 patch: three BUF2 (groups 50, 56, 62), two AND2
(20, 45), one MUX2 and one OR2 (20), and the tie-high cells of groups 43,
45, 51, 62 and 64 for the 52 reset pins (targets check of run eco-14).

`make release-signoff` on the layouts of part-14 and eco-14 passed at both
levels (`SIGNOFF PASS ctp_part`, 30 checks, and `SIGNOFF PASS ctp_top_eco14`, 32 checks, both
reports marked release). `make views` from the clean checkout of
`991dcd5` on the same build wrote the 23 hand-off views and their manifest
(`runs/manifest_1_4.csv`): every file names that commit, a clean tree and
its level's PASS verdict; 15 keep the 1.3 checksum and 8 changed (the
top's GDS, netlist and three parasitics files, and the partition's three
parasitics files, which differ only in the extraction date of their
header). `make gds-repeat` wrote all four GDS (partition, 1.2 top, 1.3
top, 1.4 top) again byte for byte, `make model-compare` passed (boundary
paths within 17 ps functional and 18 ps shift of flat timing, 30 allowed)
and `make handoff-report-eco14` lists no item not met at either level.
CI (`.ci/run` from a fresh clone with an empty HOME) passed at commit
`b8e8365` in 14 minutes, all 13 steps, with the revision 1.4 runs failing
on the 1.3 RTL and the 1.4 copy's lock, design and bench.

## Release 1.3

Release 1.3 is commit `42e46bf`. Its layouts, hand-off views and figures
come from that commit (`make signoff`, runs part-13 and eco-13). The 1.3
patch stage stays in the flow, because the 1.4 patch starts from its
result. The targets that gave the 1.3 records and that the 1.4 layout does
not need (`make eco-spares eco-candidates eco-picture handoff-report-eco
signoff-top-eco-run`) stay in the tree, outside `make signoff` and CI, and
give the 1.3 figures from a checkout of `42e46bf`. Release 1.3 changes the
function of the top in metal and vias alone, on the spare cells that 1.2
placed for it:

- CTRL[1] RAW: a frame that starts with RAW set subtracts the fixed value
  2,048 in place of its background entry and leaves the entry unchanged;
  the frame's first beat decides both (*Nandina-CTP specification*,
  section Revision 1.3).
- IDCODE version 2 (0x2C7B0001).

![The patched stretch of the spine, used spares in red](doc/images/ctp_top_eco_1_3.png)

What stays from 1.2: the partition's layout, views and sign-off (its GDS,
LEF, netlist, constraints and timing models keep the 1.2 checksums; its
three parasitics files carry the date of their extraction in their header
and differ there alone), and the top's cells,
places, fill, pins, outline, ports, clock tree and supply grid (sign-off
`frozen` against the rebuilt 1.2 top: `cells_added`, `cells_removed`,
`cells_resized` and `cells_moved` 0, 45 nets routed again). `rtl/` stays
as released in 1.2; the 1.3 RTL is `rtl/` with `eco/rtl.patch` applied
(`make eco-rtl`).

| figure | 1.2 (part-11, top-11) | 1.3 (part-13, eco-13) |
|---|---|---|
| top GDS sha256 (merged, filled) | bc29e416... | 27a8cb5e... |
| top setup, hold (sign-off) | +0.103, +0.129 ns | +0.091, +0.130 ns |
| flat setup, hold | +0.102, +0.092 ns | +0.090, +0.092 ns |
| top IR drop VDD / VSS | 0.480% / 0.354% | 0.480% / 0.354% |
| top power at the workload | 233.76 mW | 233.76 mW |
| unused spares at the top | 1,118 (3.67%) | 1,102 (3.62%), 16 used |
| farthest flop from an unused spare flop (top) | 98.5 um | 116.9 um |
| placed cells at the top | 32,496 | 32,496 |
| IDCODE | 0x1C7B0001 | 0x2C7B0001 |

Spares used by the patch, by kind: one scan flop (RAW), four OR2, three
NOR2, four BUF2, two MUX2, one NAND2 and one A21OI; left unused at the
top: 84 scan flops (and the upsized one), 85 A21OI, 86 AND2, 168 BUF2,
86 delay cells, 172 INV2, 84 MUX2, 85 NAND2, 83 NOR2, 86 OAI21 and 82
OR2 (targets check of run eco-13).

`make release-signoff` on the layouts of part-13 and eco-13 passed at both
levels (`SIGNOFF PASS ctp_part`, 30 checks, and `SIGNOFF PASS
ctp_top_eco`, 32 checks, both reports marked release). `make views` from a
clean checkout of `42e46bf` on the same build wrote the 23 hand-off views
and their manifest (`runs/manifest_1_3.csv`): every file names that
commit, a clean tree and its level's PASS verdict; 12 keep the 1.2
checksum and 11 changed (the eight top files, and the partition's three
parasitics files, which differ only in the extraction date of their
header). `make gds-repeat` wrote all three GDS (partition, 1.2 top,
patched top) again byte for byte, `make model-compare` passed (boundary
paths within 17 ps functional and 18 ps shift of flat timing, 30 allowed)
and `make handoff-report-eco` lists no item not met at either level.
CI (`.ci/run` from a fresh clone with an empty HOME) passed at commit
`7e71be6` in 13 minutes, all 11 steps.
Before these runs, a `make signoff` of `2b9406d` on the same
machine failed the top's `record` check alone, because that checkout
predates the sign-off record rows of `ctp_top_eco`
(`runs/eco_1_3.rst`).

## Release 1.2

Release 1.2 is commit `8fa2444`. Its layouts, hand-off views and figures
come from that commit (`make signoff`, runs part-11 and top-11, with
every project check passing); the commits after it, up to the one that
adds this section, add records,
documents, pictures and a correction of the hand-off report's power sum,
and change no input of either layout. It corrects
the base layers and views of 1.1 ahead of a metal-only ECO, with no change
of function: spare groups of 13 cells with buffers, inverters and a delay
cell at both levels, a spare count of unused gates and flops alone, the
top's pins fixed at their 1.1 positions, the top's hold repaired to
0.1 ns after routing in both modes, the testbench's IDCODE check against
the specification's literal, the partition's shift-mode timing views, and
a GDS written without dates.

`make release-signoff` ran `signoff run --release` on the same layouts,
each level with its own output folder: `SIGNOFF PASS ctp_part` (30
checks) and `SIGNOFF PASS ctp_top` (31 checks), mutants at 26 of 30
(partition) and 27 of 30 (top) by the top-level runs alone (bar 85%), the
same draws and survivors as 1.1. `make views` built the 23 hand-off views
of that run with their manifest, `make gds-repeat` wrote each level's GDS
a second time with the same sha256 as the manifest, `make model-compare`
passed, and `make handoff-report` lists no item not met at either level.
All of it is recorded in `runs/sixth_pass.rst`.

| figure | 1.1 (part-10, top-10) | 1.2 (part-11, top-11) |
|---|---|---|
| unused spare gates and flops, partition and top | 648 (1.98%), 595 (2.06%) | 1,053 (3.24%), 1,118 (3.67%) |
| cells in a spare group | 8 (partition), 7 (top) | 13 at both levels |
| placed cells, partition and top | 33,476, 30,464 | 33,763, 32,496 |
| partition utilization | 59.9% | 60.0% |
| setup, partition and top | +0.820, +0.109 ns | +0.800, +0.103 ns |
| hold, partition and top | +0.101, +0.028 ns | +0.092, +0.129 ns |
| IR drop of both levels at 1.25 times the power, VDD / VSS | 0.746% / 0.608% | 0.736% / 0.585% |
| top pins moved | 221 (top-9 to top-10) | 0 (against 1.1) |
| GDS sha256 on a second write | differs (dated header) | the same |

Release 1.1 is commit `526342f` (runs part-10 and top-10), with its
records up to commit `a754d08`. Release 1.0 is commit `81a710e`, with its
records up to commit `9b661ec`;
it passed both levels' sign-off and release runs but not the top's scan
chain balance (268 to 300 flops, 10.7% apart where 10% is allowed).

## Using the repository

You need the installed sign-off command `signoff`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, and the synthesis, simulation, place-and-route and equivalence
tools named in `tools/README.rst`, which also says which tool runs each
step. Make `build/` a link to a folder outside the checkout if you want
results to survive a clean clone. CI (`.ci/run`) installs the Debian
packages that it uses (make, python3, python3-numpy, git and rsync) and runs the test command:

    make ci

It runs lint, the testbench's IDCODE check on a wrong constant, the
revision 1.3 runs failing on the 1.2 RTL, the revision 1.4 runs failing on
the 1.3 RTL, `signoff run --only lock,design,bench` on both levels with
mutants and coverage at the top and on the 1.3 and 1.4 copies of the top,
the partition's layout through global
placement, equivalence of that netlist with the RTL, `signoff run --early`
on each level, and the floorplan and scan check together with its
bad-input demonstration. Other targets:

| target | does |
|---|---|
| `make sim RUN=workload` | one testbench run in the simulator |
| `make synth-part synth-top` | synthesis of each level |
| `make equiv-part equiv-top` | equivalence of a netlist with the RTL |
| `make place-part place-top STAGE=dpl` | floorplan and placement of each level |
| `make signoff` | both levels of 1.2 from a clean checkout to GDS, their routed DEF checked against the 1.2 record, the 1.3 patch of the top checked against the 1.3 record, the 1.4 patch on it with its antenna bridges, the whole sign-off of the partition and the 1.4 top, and every project check, the GDS checks among them |
| `make gds-checks` | `antenna-gds` and `drc-windows` on both levels side by side: the kit's antenna deck with drivers counted only from the metal that joins them on each whole GDS, and the kit's main deck and extra rules on windows |
| `make antenna-gds-faults drc-windows-faults` | the GDS checks failing on an inverter with a long input and on a filler box of 0.6 um, both planted in a copy of the partition's GDS |
| `make routed-bases` | the record of the routed 1.2 and 1.3 layouts, written only from a build whose filled GDS equal the 1.2 and 1.3 manifests (the fill of commit `95ee475` and earlier) |
| `make release-signoff` | the whole sign-off with `--release` of the partition and the 1.4 top (release 1.4.1) on the layouts of `make signoff`, partition first |
| `make signoff-top`, `make signoff-top-eco-run` | the 1.2 top's and the 1.3 top's own sign-off (not part of `make signoff`) |
| `make final-top-eco14` | the 1.4 patch of the routed 1.3 top, after the routed DEF of both levels has matched its record in `runs/routed_bases.csv`, and its antenna bridges (`make eco14-antenna-top`) (`make final-top-eco` makes the 1.3 top from the 1.2 top the same way) |
| `make eco14-rtl synth-top-eco14` | the 1.4 RTL copy (`eco/rtl_1_4.patch` applied to the 1.3 copy) and its synthesis; `make eco-rtl synth-top-eco` for 1.3 |
| `make eco14-spares eco14-timing eco14-picture` | the spares within reach of the 1.4 patch, the slack at its endpoints before and after, and the picture of the patched area |
| `make sim-eco14 RUN=pause`, `make sim-eco14-all` | one testbench run, or the 1.4 runs, on the revision 1.4 RTL copy |
| `make rev14-faults` | the three revision 1.4 checks failing on the 1.3 RTL copy, each on its own error |
| `make handoff-report-eco14` | the IR and test report of the partition and the 1.4 top of `make signoff` |
| `make targets-eco-faults` | the spare reach check failing when the spare flops of three groups are taken |
| `make eco-faults` | the patch stage stopping on a driver taken from the base netlist and on a moved wire at a held cell |
| `make views` | the hand-off views and their manifest in `build/views`, after `make signoff` |
| `make model-compare` | the partition's timing models (functional and shift modes) against flat timing at its boundary |
| `make handoff-report` | the IR and test report of each level in `build/handoff` |
| `make cell-counts` | the placed cells of each level by kind |
| `make spares-faults` | the spare step's chain check stopping on a cut scan link |
| `make targets-part-faults targets-top-faults` | the target checks failing on missing spares, a used spare, a wide channel and a moved pin |
| `make idcode-faults` | the testbench's IDCODE check failing on a package copy with one IDCODE bit flipped |
| `make sim-eco RUN=raw` | one testbench run on the revision 1.3 RTL copy, checking 1.3 |
| `make rev13-faults` | the raw and tap runs of revision 1.3 failing on the 1.2 RTL |
| `make gds-repeat` | each level's filled GDS written a second time and compared by sha256 (`gds-repeat-faults` shows it failing on a dated copy) |
| `make congestion-maps images-route` | the global route's overflow maps and the routed pictures |
| `python3 model/ctp_model.py --check` | the reference model's self-test |

## Documents

- `doc/spec.rst`: the specification
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/partition.rst`, `doc/top.rst`: the design of each level
- `doc/constraints.rst`: clocks, modes, budgets and exceptions
- `doc/floorplan.rst`: floorplan, pins, power grid, trees, scan and placement
- `doc/integration.rst`: integration notes for the chip team
- `doc/verification.rst`, `doc/model.rst`, `doc/cases.rst`: testbench, model and cases
- `doc/design_review.rst`: review findings and what covers them
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: tool versions and which tool runs each step
