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

Every figure below comes from one `make signoff` run from a clean checkout
of commit `526342f` in an empty build folder (runs part-10 and top-10,
recorded in `runs/fifth_pass.rst`), unless its row names another run. The
commits after `526342f` add records, documents and a fault target for
the spare step (`make spares-faults`), not inputs of either layout.

Both levels pass their whole sign-off in that run: `SIGNOFF PASS ctp_part`
(29 checks) and `SIGNOFF PASS ctp_top` (30 checks), and all eight of the
project's own checks passed on the same build (scan shift through every
chain of both final netlists, the reset X check of both levels, the target
checks of both levels, the IR budget and flat timing), so `make signoff`
ended without an error. The release runs of sign-off on the same layouts
are recorded in the release section below.

| target (requirements) | measured | run |
|---|---|---|
| core 140 MHz at slow, 1.08 V, 125 C with OCV | partition setup slack +0.820 ns, top +0.109 ns (sign-off, every mode and corner); flat across the levels +0.108 ns | part-10, top-10 |
| hold, also at fast | partition +0.101 ns, top +0.028 ns (sign-off; the removal check of `trst_n` into the TAP; +0.056 ns between registers); flat +0.055 ns between registers | part-10, top-10 |
| fabric 70 MHz, TCK 20 MHz, asynchronous | met; every crossing bounded from its own registers and listed (sign-off `crossings`, `exceptions`) | top-10 |
| scan shift 25 MHz | met in the shift mode at every corner, with `scan_en` timed (sign-off slack) | part-10, top-10 |
| uncertainty 200 ps core, 3% elsewhere, hold 50 ps | sign-off `sdc` passes | part-10, top-10 |
| modes functional, scan shift, memory BIST | one SDC per mode and level, all timed by sign-off | part-10, top-10 |
| full scan, chains within 10%, none over 300 | partition: 22 chains of 289 to 290 flops; top: 112 chains of 272 to 290 (6.2% apart); spare flops included; the scan shift simulation passes through every chain of both final netlists | part-10, top-10 |
| port budgets camera 3.2, depth 2.9, AHB 7, TAP 20 ns | sign-off `sdc` and `clocks` pass | part-10, top-10 |
| top outline rectangle, ports on west, east and south | 5,797.92 x 1,481.76 um (8,591,126 um2, goal at most 8,592,000); target check passes | top-10 |
| channels at most 40 um | 30.24 um | top-10 |
| partition rectangle, aspect at most 2:1, 56% | 1,421.76 x 1,270.08 um (1,805,749 um2, goal at most 1,806,000), aspect 1.12; 59.9% of the core with every placed cell (ties included, filler and decap not) and the macros | part-10 |
| partition ports on the edge facing the spine | all 193 on the south edge | part-10 |
| layers and grid | signals Metal2 to Metal5; partition grid Metal5 and TopMetal1 (10 um), top TopMetal1 (6 um, band rails joined at every second strap) and TopMetal2 (15 um) | part-10, top-10 |
| static IR drop 2% at 1.25 times the workload power | partition 0.170% (VDD) and 0.129% (VSS) at 52.78 mW; top 0.427% (VDD) and 0.357% (VSS) with each partition counted at its 52.78 mW; both levels together 0.746% on VDD and 0.608% on VSS at 1.25 times the power (`make ir-budget`) | part-10, top-10 |
| antenna-clean, density fill | antenna clean at both levels; partition Activ 38.62%, Metal1 to Metal5 41.8, 36.0, 39.5, 47.7, 57.7%; top Activ 38.23%, Metal2 35.9%, Metal5 54.9%, TopMetal2 59.5% | part-10, top-10 |
| decap 4% of partition cell area, spares 2% within 150 um | decap in every row gap (84.3% of the other cells' area in the partition); spares 2.5% (partition) and 2.6% (top), farthest flop 116.1 um (partition) and 108.8 um (top) | part-10, top-10 |
| global route within capacity before detailed routing | 0 at both levels after the first route, after each repair's reroute and at the gate before detailed routing; router violations 0 at both levels | part-10, top-10 |
| DRC and LVS clean on the merged, filled GDS | DRC and LVS clean at both levels (the kit's deck without its extra rules, as at a release over 10,000 cells; the top takes the partition as a black box that passed its own run) | part-10, top-10 |
| BIST and TAP passing in simulation on the final netlist | every testbench run passes on the synthesized and final netlists of both levels (sign-off `gatesim`), the memory-fault BIST run among them | part-10, top-10 |
| four samples per cycle, one segment per 2,048 cycles | `FIGURE segment_cycles 2048` | part-10 |
| about 88,000 placed cells and 20 macros | partition: 33,476 placed standard cells without filler and decap (1,656 tie cells, 0 antenna diodes, 31,820 logic cells with buffers and clock tree); top: 30,464 (493, 773, 29,198); the block: 164,368 placed cells and 20 SRAM macros, 1.9 times the plan. Sign-off's utilization counts the tie cells | part-10, top-10 (`make cell-counts`) |

Closed: the specification, the reference model, the RTL of both levels
(frozen at commit `25200c9`, with one simulation-only change since, listed
in the specification), the self-checking testbench (twelve runs, with a
memory-fault BIST run through the TAP) and the partition's unit testbench,
constraints by mode with every crossing bounded from its own registers,
synthesis with equivalence, placement, designed scan-enable and reset
trees, clock trees, routing with a gate that stops the flow before
detailed routing on any global route overflow, decap, spares, antennas,
density fill, scan chains cut evenly once the spare flops have joined them,
both levels' whole sign-off in one run, flat timing across
the levels, the IR budget with the partitions' current carried through the
top's grid, the reset, target and floorplan checks, the hand-off views and
the partition's timing model against flat timing (every boundary path
within 17 ps, against 30 ps allowed, `runs/model_compare.rst`).

Open: no target of the requirements is open on the run above.

Weaknesses found and listed in the records: Metal2 density meets its 35%
by about one point at both levels and Metal5 reaches 57.7% of its 60% in
the partition; the top's horizontal routing in the spine band has little
to spare (the router's tightest area reads 119%, 5.0% of the die above
100%); the top's worst hold figure is +0.028 ns, on the removal check of
`trst_n`, and between registers +0.056 ns against the 0.05 ns that its
shift-mode repair keeps; the top's post-route repair needs OpenROAD's
extraction and a second functional pass after the shift-mode hold repair
to agree with sign-off; the partition's timing model has no arc for
`scan_en`, which flat timing covers; equivalence runs with its control
rule off at both levels; flat timing reports port paths and judges only
paths between registers; the top's pin positions along their edges are
chosen by the pin placer in each build (221 of its 407 signal pins moved
between top-9 and top-10), while the partition's stay fixed.

## Release 1.1

Version 1.1 is the tag `v1.1`. Its layouts, hand-off views and figures
come from commit `526342f` (`make signoff`, runs part-10 and top-10, with
every project check passing); the commits after it up to the tag add
records, documents and the `spares-faults` target, and change no input of
either layout. `make release-signoff` ran `signoff run --release` on the
same layouts, each level with its own output folder: `SIGNOFF PASS
ctp_part` (30 checks) and `SIGNOFF PASS ctp_top` (31 checks), mutants at 26
of 30 (partition) and 27 of 30 (top) by the top-level runs alone (bar
85%), recorded in `runs/fifth_pass.rst`. `make views` built the hand-off
views of that run into `build/views` with their manifest, `make
model-compare` found every boundary path of the partition's timing model
within 17 ps of flat timing, and `make handoff-report` lists no item not
met at either level.

Version 1.0 (tag `v1.0`, layouts of commit `81a710e`) passed both levels'
sign-off and release runs but not the top's scan chain balance (268 to 300
flops, 10.7% apart where 10% is allowed); 1.1 replaces it.

## Using the repository

You need the installed sign-off command `signoff`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, and the synthesis, simulation, place-and-route and equivalence
tools named in `tools/README.rst`, which also says which tool runs each
step. Make `build/` a link to a folder outside the checkout if you want
results to survive a clean clone. CI (`.ci/run`) installs the Debian
packages that it uses (make, python3, python3-numpy, git and rsync) and runs the test command:

    make ci

It runs lint, `signoff run --only lock,design,bench` on both levels with
mutants and coverage at the top, the partition's layout through global
placement, equivalence of that netlist with the RTL, `signoff run --early`
on each level, and the floorplan and scan check together with its
bad-input demonstration. Other targets:

| target | does |
|---|---|
| `make sim RUN=workload` | one testbench run in the simulator |
| `make synth-part synth-top` | synthesis of each level |
| `make equiv-part equiv-top` | equivalence of a netlist with the RTL |
| `make place-part place-top STAGE=dpl` | floorplan and placement of each level |
| `make signoff` | both levels from a clean checkout to GDS, their whole sign-off, and every project check |
| `make release-signoff` | each level's whole sign-off with `--release` on the layouts of `make signoff`, partition first |
| `make views` | the hand-off views and their manifest in `build/views`, after `make signoff` |
| `make model-compare` | the partition's timing model against flat timing at its boundary |
| `make handoff-report` | the IR and test report of each level in `build/handoff` |
| `make cell-counts` | the placed cells of each level by kind |
| `make spares-faults` | the spare step's chain check stopping on a cut scan link |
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
