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

![ctp_top placed](doc/images/ctp_top_place.png)

## Status

The design is **not signed off**. Both levels are synthesized, proved equal
to their RTL and placed on their designed floorplans at the real clock.
Clock trees, routing, GDS and a whole sign-off run have not been done yet.
The figures below come from the runs named beside them, made on commit
`2f6616c` (see `runs/README.rst`).

| target (requirements) | measured | run |
|---|---|---|
| core 140 MHz at slow, 1.08 V, 125 C with OCV | placed setup slack +0.82 ns (partition), +0.52 ns (top), ideal clocks | place-2 |
| hold, also at fast | not measured after a clock tree; -0.61 ns into the partition's SRAMs with ideal clocks | place-2 |
| fabric 70 MHz, TCK 20 MHz, asynchronous | constrained with bounded crossings; met at placement | place-2 |
| scan shift 25 MHz | constrained (shift mode); not timed on a layout | - |
| uncertainty 200 ps core, 3% elsewhere, hold 50 ps | in every mode's constraints; early sign-off `sdc` passes | CI |
| modes functional, scan shift, memory BIST | one SDC per mode and level; early sign-off passes all three | CI |
| full scan, chains within 10%, none over 300 | partition 22 chains of 285 to 286; top 24 of 268 to 269 | place-2 |
| port budgets camera 3.2, depth 2.9, AHB 7, TAP 20 ns | in the constraints through the mean clock arrival | CI |
| top outline rectangle, ports on west, east and south | 5,797.92 x 1,485.54 um; floorplan check passes | place-2 |
| channels at most 40 um | 30.24 um | place-2 |
| partition rectangle, aspect at most 2:1, 56% | 1,421.76 x 1,273.86 um, aspect 1.12, 55.9% at the floorplan | place-2 |
| partition ports on the edge facing the spine | all 193 on the south edge | place-2 |
| layers and grid | grid built as planned; signals not routed yet | place-2 |
| static IR drop 2% at 1.25 times the workload power | not run | - |
| antenna, fill, decap 4%, spares 2% | not done | - |
| DRC and LVS clean on the merged, filled GDS | not run (no GDS yet) | - |
| BIST and TAP passing in simulation on the final netlist | pass on RTL (`bist`, `tap` runs); netlist simulation not run | bench |
| four samples per cycle, one segment per 2,048 cycles | `FIGURE segment_cycles 2048` | bench, workload |
| about 18,000 cells per partition, 16,000 at the top | 26,541 and 18,720 logic cells (limits 36,000 and 32,000) | synth-1 |

Closed: the specification, the reference model, the RTL of both levels, the
self-checking testbench (eleven runs, all passing, mutants caught 26 of 30
and 14 of 20, coverage 99.1% of lines and 99.2% of branches), constraints
by mode, the first synthesis with equivalence, and placement of both levels
with scan. Open: clock trees, routing, decap, spares, antennas, fill, GDS,
IR drop, DRC, LVS, hand-off views from a routed database, flat timing, the
whole sign-off of each level. The RTL is frozen at commit `25200c9`, and
coverage runs in CI from there on. The
specification's review table is in `doc/design_review.rst`.

## Using the repository

You need the installed sign-off command `signoff`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, and the
synthesis, simulation, place-and-route and equivalence tools named in
`tools/README.rst`. Make `build/` a link to a folder outside the checkout if
you want results to survive a clean clone.

The test command, which CI runs through `.ci/run`:

    make ci

It runs lint, `signoff run --only lock,design,bench` on both levels with
mutants and coverage at the top, the
partition's layout through global placement, equivalence of that netlist
with the RTL, `signoff run --early` on each level, and the floorplan and
scan check together with its bad-input demonstration. Other targets:

| target | does |
|---|---|
| `make sim RUN=workload` | one testbench run in the simulator |
| `make synth-part synth-top` | synthesis of each level |
| `make equiv-part equiv-top` | equivalence of a netlist with the RTL |
| `make place-part place-top STAGE=dpl` | floorplan and placement of each level |
| `make signoff` | every level from a clean checkout and the whole sign-off |
| `python3 model/ctp_model.py --check` | the reference model's self-test |

## Documents

- `doc/spec.rst`: the specification
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/partition.rst`, `doc/top.rst`: the design of each level
- `doc/constraints.rst`: clocks, modes, budgets and exceptions
- `doc/floorplan.rst`: floorplan, pins, power grid, scan and placement
- `doc/verification.rst`, `doc/model.rst`, `doc/cases.rst`: testbench, model and cases
- `doc/design_review.rst`: review findings and what covers them
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: tool versions and which tool runs each step
