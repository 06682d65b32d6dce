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

Release 1.3 is the revision 1.3 change (CTRL.RAW and IDCODE version 2)
made as a metal-only ECO of the top of release 1.2. Every figure below
comes from one `make signoff` run from a clean checkout of commit
`42e46bf` in an empty build folder (runs part-13 and eco-13, recorded in
`runs/eco_1_3.rst`), unless its row names another run. That run rebuilt
the 1.2 layouts, whose GDS matched the 1.2 manifest at both levels,
patched the top and signed off the partition and the patched top. The
1.2 top itself was not signed off again there, because its checksum shows
that it is the layout that run top-11 signed off. The first signed run of
the patch (part-12 and eco-12, commit `2b9406d`, which wrote the sign-off
records) gave the same figures and the same GDS at both levels; the
commits between the two add records and documents, not layout inputs.

Both levels pass their whole sign-off in that run: `SIGNOFF PASS ctp_part`
(30 checks) and `SIGNOFF PASS ctp_top_eco` (32 checks, with `frozen`,
`equiv`, `rtl` and `record`), and all eight of the project's own checks
passed on the partition and the patched top, so `make signoff` ended
without an error. The release runs and the hand-off views of the same
layouts are recorded in the Release 1.3 section below.

| target (requirements) | measured | run |
|---|---|---|
| core 140 MHz at slow, 1.08 V, 125 C with OCV | partition setup slack +0.800 ns, top +0.091 ns (sign-off, every mode and corner); flat across the levels +0.090 ns | part-13, eco-13 |
| hold, also at fast | partition +0.092 ns, top +0.130 ns (sign-off, every mode and corner); flat +0.092 ns between registers | part-13, eco-13 |
| fabric 70 MHz, TCK 20 MHz, asynchronous | met; every crossing bounded from its own registers and listed, CTRL.RAW among the control registers (sign-off `crossings`, `exceptions`) | eco-13 |
| scan shift 25 MHz | met in the shift mode at every corner, with `scan_en` timed (sign-off slack) | part-13, eco-13 |
| uncertainty 200 ps core, 3% elsewhere, hold 50 ps | sign-off `sdc` passes | part-13, eco-13 |
| modes functional, scan shift, memory BIST | one SDC per mode and level, all timed by sign-off | part-13, eco-13 |
| full scan, chains within 10%, none over 300 | partition: 22 chains of 289 to 290 flops; top: 112 chains of 272 to 290 (6.2% apart), the same as 1.2 with the RAW flop on its chain; the scan shift simulation passes through every chain of both final netlists | part-13, eco-13 |
| port budgets camera 3.2, depth 2.9, AHB 7, TAP 20 ns | sign-off `sdc` and `clocks` pass | part-13, eco-13 |
| top outline rectangle, ports on west, east and south | 5,797.92 x 1,481.76 um (8,591,126 um2, goal at most 8,592,000); every signal pin at its fixed position (0 of 407 moved); outline, pins and ports unchanged from 1.2 (sign-off `frozen`) | eco-13 |
| channels at most 40 um | 30.24 um | eco-13 |
| partition rectangle, aspect at most 2:1, 56% | 1,421.76 x 1,270.08 um (1,805,749 um2, goal at most 1,806,000), aspect 1.12; 60.0% of the core with every placed cell (ties included, filler and decap not) and the macros | part-13 |
| partition ports on the edge facing the spine | all 193 on the south edge | part-13 |
| layers and grid | signals Metal2 to Metal5; partition grid Metal5 and TopMetal1 (10 um), top TopMetal1 (6 um) and TopMetal2 (15 um), both unchanged by the patch (sign-off `frozen`) | part-13, eco-13 |
| static IR drop 2% at 1.25 times the workload power | partition 0.108% (VDD) and 0.114% (VSS) at 52.02 mW; top 0.480% (VDD) and 0.354% (VSS) with each partition at its 52.02 mW; both levels together within 2% at 1.25 times the power (`make ir-budget`) | part-13, eco-13 |
| antenna-clean, density fill | antenna clean at both levels; density passes on the merged, filled GDS of both levels | part-13, eco-13 |
| decap 4% of partition cell area, spares 2% within 150 um | decap in every row gap (84.0% of the other cells' area in the partition); unused spare gates and flops 3.24% of the other placed cells in the partition (1,053 in 81 groups) and 3.62% at the top after the patch (1,102, 16 used in groups 27, 35, 37, 39, 45, 47 and 63); every flop within 150 um of an unused spare flop (partition 109.0 um, top 116.9 um) | part-13, eco-13 |
| global route within capacity before detailed routing | 0 at both levels in the 1.2 base; the patch routed its nets with 0 router violations | part-13, eco-13 |
| DRC and LVS clean on the merged, filled GDS | DRC and LVS clean at both levels (the kit's deck without its extra rules, as at a release over 10,000 cells; the top takes the partition as a black box that passed its own run) | part-13, eco-13 |
| BIST and TAP passing in simulation on the final netlist | every testbench run passes on the synthesized and final netlists of both levels (sign-off `gatesim`), the memory-fault BIST run, the tap run with IDCODE 0x2C7B0001 and the cases run with the RAW case among them | part-13, eco-13 |
| four samples per cycle, one segment per 2,048 cycles | `FIGURE segment_cycles 2048`, for resampling tables with i <= n + 112 in every entry (a table that reads further ahead holds the camera at some segment starts, *Nandina-CTP interface*, Depth stream) | part-13, eco-13 |
| about 88,000 placed cells and 20 macros | partition: 33,763 placed standard cells without filler and decap; top: 32,496, the same cells as 1.2; the block: 167,548 placed cells and 20 SRAM macros | part-13, eco-13 (`make cell-counts`) |

Closed: the specification with its revision 1.3, the reference model, the
RTL of both levels (frozen at commit `25200c9`; revision 1.3 is a patch
applied to a copy, listed in the specification), the self-checking
testbench (twelve runs, with a memory-fault BIST run through the TAP,
IDCODE compared with the specification's literal value of each revision,
and RAW set and cleared across frames) and the partition's unit testbench,
constraints by mode with every crossing bounded from its own registers,
synthesis with equivalence, placement, designed scan-enable and reset
trees, clock trees, routing with a gate that stops the flow before
detailed routing on any global route overflow, decap, spare groups of a
designed mix for metal-only patches, antennas, density fill, scan chains,
the top's pins fixed, the metal-only ECO of revision 1.3 as a scripted
stage on the rebuilt 1.2 top (16 spare cells, 65 pin connections, no cell
added, removed, resized or moved), both levels' whole sign-off in one run,
flat timing across the levels, the IR budget, the reset, target and
floorplan checks, and the hand-off views with a GDS written without dates.

Open: no target of the requirements is open on the run above. Review
findings E2 and E3 are closed by runs eco-12 and eco-13 (*Design review*).

Weaknesses found and listed in the records: the patch costs the CTRL read
data into `u_reg_bridge.read_hold[1]` 0.12 ns of setup slack (+0.126 ns
left) and the table read path into `frame_bg[5]` 12 ps (+0.091 ns, the
top's worst), through the load that the patched select nets lost and the
wires around them; synthesis of the 1.3 RTL drops ten registers of
partition 1's last flag that no output reads (dep_last takes partition 3's
alone), which 1.2's synthesis kept, so the equivalence check pairs 6,440
registers and the RTL check 6,450; the bench changes BG_EN only inside
RAW frames and makes every RAW write with the
camera stopped; Metal2 density meets its 35% by about one point at both
levels and Metal5 reaches 57.4% of its 60% in the partition; the top's
horizontal routing in the spine band has little to spare (119% at the
tightest place of the 1.2 global route); of the top's 1,951 hold buffers
1,420 feed only scan data inputs; the top's post-route repair needs
OpenROAD's extraction and a second functional pass; equivalence runs with
its control rule off at both levels; flat timing judges only paths
between registers; one spare flop of the top was upsized by the repair of
1.2; the GDS repeat covers the fill step on this machine's KLayout, not
the flow's merge.

## Release 1.3

Release 1.3 is commit `42e46bf`. Its layouts, hand-off views and figures
come from that commit (`make signoff`, runs part-13 and eco-13). It
changes the function of the top in metal and vias alone, on the spare
cells that 1.2 placed for it:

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
revision 1.3 runs failing on the 1.2 RTL, `signoff run --only
lock,design,bench` on both levels with mutants and coverage at the top and
on the 1.3 copy of the top, the partition's layout through global
placement, equivalence of that netlist with the RTL, `signoff run --early`
on each level, and the floorplan and scan check together with its
bad-input demonstration. Other targets:

| target | does |
|---|---|
| `make sim RUN=workload` | one testbench run in the simulator |
| `make synth-part synth-top` | synthesis of each level |
| `make equiv-part equiv-top` | equivalence of a netlist with the RTL |
| `make place-part place-top STAGE=dpl` | floorplan and placement of each level |
| `make signoff` | both levels of 1.2 from a clean checkout to GDS, checked against the 1.2 manifest, the 1.3 patch of the top, the whole sign-off of the partition and the patched top, and every project check |
| `make release-signoff` | the whole sign-off with `--release` of the partition and the patched top on the layouts of `make signoff`, partition first |
| `make signoff-top` | the 1.2 top's own sign-off (not part of `make signoff`) |
| `make final-top-eco` | the 1.3 patch of the routed 1.2 top, after the GDS checksums of both levels have matched the 1.2 manifest |
| `make eco-rtl synth-top-eco` | the 1.3 RTL copy (`eco/rtl.patch` applied to `rtl/`) and its synthesis |
| `make eco-spares eco-candidates eco-picture` | the spares within reach of the patch, the setup slack through each candidate point, and the picture of the patched area |
| `make targets-eco-faults` | the spare reach check failing when the spare flops of three groups are taken |
| `make eco-faults` | the patch stage stopping on a driver taken from the base netlist and on a moved wire at a held cell |
| `make views` | the hand-off views and their manifest in `build/views`, after `make signoff` |
| `make model-compare` | the partition's timing models (functional and shift modes) against flat timing at its boundary |
| `make handoff-report` | the IR and test report of each level in `build/handoff` |
| `make handoff-report-eco` | the same report for the partition and the patched top of `make signoff` |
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
