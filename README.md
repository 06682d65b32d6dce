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
of commit `eaff72e` (runs part-5 and top-7, recorded in
`runs/third_pass.rst`), unless its row names another run.

Both levels pass their whole sign-off in that run: `SIGNOFF PASS ctp_part`
(29 checks) and `SIGNOFF PASS ctp_top` (30 checks). The project's own
checks passed on the same build, but for two items that stand open in
`signoff/pending`: the scan shift check, which since that run also judges
the chain lengths, fails one partition chain of 301 flops (at most 300),
and so the block is **not yet signed off** as a whole. The SRAM marker check
that stood in for a tool item also failed in that run, because sign-off
1.6d no longer reads the kit SRAMs inside the partitions; the item is
closed and the check has left `make signoff`. The commits after `eaff72e`
change the scan check, the pending list, the check list of `make signoff`
and the documents, not the inputs of either layout.

| target (requirements) | measured | run |
|---|---|---|
| core 140 MHz at slow, 1.08 V, 125 C with OCV | partition setup slack +0.796 ns, top +0.150 ns (sign-off, every mode and corner); flat across the levels +0.149 ns | part-5, top-7 |
| hold, also at fast | partition +0.027 ns, top +0.053 ns (sign-off); flat +0.027 ns | part-5, top-7 |
| fabric 70 MHz, TCK 20 MHz, asynchronous | met; every crossing bounded from its own registers and listed (sign-off `crossings`, `exceptions`) | top-7 |
| scan shift 25 MHz | met in the shift mode at every corner, with `scan_en` timed (sign-off slack) | part-5, top-7 |
| uncertainty 200 ps core, 3% elsewhere, hold 50 ps | sign-off `sdc` passes | part-5, top-7 |
| modes functional, scan shift, memory BIST | one SDC per mode and level, all timed by sign-off | part-5, top-7 |
| full scan, chains within 10%, none over 300 | chains of 285 to 301 flops in the partition and 268 to 301 at the top, spare flops included; the scan shift simulation passes through every chain of both final netlists; one chain of each partition is one flop over (open) | part-5, top-7 |
| port budgets camera 3.2, depth 2.9, AHB 7, TAP 20 ns | sign-off `sdc` and `clocks` pass | part-5, top-7 |
| top outline rectangle, ports on west, east and south | 5,797.92 x 1,481.76 um (8,591,126 um2, goal at most 8,592,000); target check passes | top-7 |
| channels at most 40 um | 30.24 um | top-7 |
| partition rectangle, aspect at most 2:1, 56% | 1,421.76 x 1,270.08 um (1,805,749 um2, goal at most 1,806,000), aspect 1.12; 59.8% of the core with every placed cell (ties included, filler and decap not) and the macros | part-5 |
| partition ports on the edge facing the spine | all 193 on the south edge | part-5 |
| layers and grid | signals Metal2 to Metal5; partition grid Metal5 and TopMetal1 (10 um), top TopMetal1 (6 um) and TopMetal2 (15 um) | part-5, top-7 |
| static IR drop 2% at 1.25 times the workload power | partition 0.169% (VDD) and 0.129% (VSS) at 52.72 mW; top 0.364% (VDD) and 0.357% (VSS) with each partition counted at its 52.72 mW; both levels together 0.666% on VDD and 0.607% on VSS at 1.25 times the power (`make ir-budget`) | part-5, top-7 |
| antenna-clean, density fill | antenna clean at both levels; partition Activ 38.86%, Metal1 to Metal5 41.7, 36.0, 39.6, 47.8, 57.7%; top Activ 38.34%, Metal1 to Metal5 42.1, 36.0, 39.0, 46.8, 54.8%, TopMetal2 59.5% | part-5, top-7 |
| decap 4% of partition cell area, spares 2% within 150 um | decap in every row gap (87.9% of the other cells' area in the partition); spares 2.5% (partition) and 2.6% (top), farthest flop 116.3 um | part-5, top-7 |
| DRC and LVS clean on the merged, filled GDS | DRC and LVS clean at both levels (the kit's deck without its extra rules, as at a release over 10,000 cells; the top takes the partition as a black box that passed its own run) | part-5, top-7 |
| BIST and TAP passing in simulation on the final netlist | every testbench run passes on the synthesized and final netlists of both levels (sign-off `gatesim`), the memory-fault BIST run among them | part-5, top-7 |
| four samples per cycle, one segment per 2,048 cycles | `FIGURE segment_cycles 2048` | part-5 |
| about 88,000 placed cells and 20 macros | partition: 33,400 placed standard cells without filler and decap (1,656 tie cells, 60 antenna diodes, 31,684 logic cells with buffers and clock tree); top: 31,209 (505, 790, 29,914); the block: 164,809 placed cells and 20 SRAM macros, 1.9 times the plan. Sign-off's utilization counts the tie cells (12,019 um2 in the partition) | part-5, top-7 (`make cell-counts`) |

Closed: the specification, the reference model, the RTL of both levels
(frozen at commit `25200c9`, with one simulation-only change since, listed
in the specification), the self-checking testbench (twelve runs, with a
memory-fault BIST run through the TAP) and the partition's unit testbench,
constraints by mode with every crossing bounded from its own registers,
synthesis with equivalence, placement, designed scan-enable and reset
trees, clock trees, routing, decap, spares, antennas, density fill, both
levels' whole sign-off in one run, flat timing across the levels, the IR
budget with the partitions' current carried through the top's grid, and
the project's reset, target and floorplan checks.

Open:

- One scan chain of each partition holds 301 flops with its spare flops
  (at most 300). The stitcher's limit must leave room for the spare flops;
  the layouts must then be built and signed off again.
- The top's global route ends 2 tracks over its reserve on 2 routing cell
  edges after its repairs (the partition's ends at 0); detailed routing is
  clean.
- `signoff run --release` has not been run on either level, and no release
  is named. Sign-off's mutants check reads 26 of 30 (86.7%) for the
  partition by the top-level testbench alone, which is what binds at a
  release.
- The hand-off views were built from this run (`make views`), and the
  partition's timing model agrees with flat timing at its boundary within
  30 ps in 143 of 144 comparisons (`runs/model_compare.rst`; one is 33 ps
  optimistic on a path with 4.67 ns to spare). Release 1.0 is not named.

Weaknesses found and listed in the records: Metal2 density meets its 35%
by about one point at both levels and Metal5 reaches 57.7% of its 60% in
the partition; the partition's hold slack is +0.027 ns at the fast corner;
the top's post-route repair needs OpenROAD's extraction and a second
functional pass after the shift-mode hold repair to agree with sign-off;
the partition's timing model has no arc for `scan_en`, which flat timing
covers; equivalence runs with its control rule off at both levels; flat
timing reports port paths and judges only paths between registers.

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
