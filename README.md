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

The design is **not signed off**. Both levels are routed to merged, filled
GDS with no router violation. The partition's whole sign-off run passes 26
checks, fails the mutant draw and the figure record, and leaves DRC open on
Activ density. The top's whole sign-off run is listed in
`runs/signoff_ctp_top.rst` with what it reached. Every open item stands in
`signoff/pending` with its figure. The figures below come from the runs
named beside them, made on commit `7022492` (see `runs/README.rst`): part-2
is the partition's routed layout and its whole sign-off run, top-4 the
top's.

| target (requirements) | measured | run |
|---|---|---|
| core 140 MHz at slow, 1.08 V, 125 C with OCV | partition setup slack +0.40 ns (sign-off, every mode and corner); top +0.20 ns (sign-off, `--only` slack) | part-2, top-4 |
| hold, also at fast | partition +0.058 ns, top +0.068 ns (sign-off) | part-2, top-4 |
| fabric 70 MHz, TCK 20 MHz, asynchronous | met; crossings bounded and listed | top-4 |
| scan shift 25 MHz | met in the shift mode at every corner (sign-off slack) | part-2, top-4 |
| uncertainty 200 ps core, 3% elsewhere, hold 50 ps | sign-off `sdc` passes | part-2 |
| modes functional, scan shift, memory BIST | one SDC per mode and level, all timed by sign-off | part-2, top-4 |
| full scan, chains within 10%, none over 300 | chains of 268 to 297 flops, spare flops included; scan shift simulation passes on both levels | part-2, top-4 |
| port budgets camera 3.2, depth 2.9, AHB 7, TAP 20 ns | sign-off `sdc` and `clocks` pass | part-2, top-4 |
| top outline rectangle, ports on west, east and south | 5,797.92 x 1,485.54 um; floorplan and target checks pass | top-4 |
| channels at most 40 um | 30.24 um | top-4 |
| partition rectangle, aspect at most 2:1, 56% | 1,421.76 x 1,270.08 um, aspect 1.12, 55.9% at the floorplan (59.5% with tree, repair, decap and spares) | part-2 |
| partition ports on the edge facing the spine | all 193 on the south edge | part-2 |
| layers and grid | signals Metal2 to Metal5; partition grid Metal5 and TopMetal1, top TopMetal1 and TopMetal2 | part-2, top-4 |
| static IR drop 2% at 1.25 times the workload power | partition 0.20% at 52.7 mW (limit 0.6%); the top's drop from its ten taps is not measured yet | part-2 |
| antenna-clean, density fill | antenna clean at both levels; every metal density met; **Activ 32.4% against 35% (open)** | part-2, top-4 |
| decap 4% of partition cell area, spares 2% within 150 um | decap 4.08%; spares 2.07% (partition) and 2.23% (top), farthest flop 136.5 um | part-2, top-4 |
| DRC and LVS clean on the merged, filled GDS | partition LVS clean, DRC clean but for Activ density; top LVS takes the partition as unproven while its DRC is open | part-2, top-4 |
| BIST and TAP passing in simulation on the final netlist | gate-level runs of every bench run pass on the partition's synthesized and final netlists | part-2 |
| four samples per cycle, one segment per 2,048 cycles | `FIGURE segment_cycles 2048` | bench, workload |
| about 18,000 cells per partition, 16,000 at the top | 27,035 and 18,720 logic cells (limits 36,000 and 32,000) | part-2, synth-1 |

Closed: the specification, the reference model, the RTL of both levels
(frozen at commit `25200c9`), the self-checking testbench (eleven runs, all
passing, coverage 99% of lines and branches), constraints by mode,
synthesis with equivalence, placement, clock trees, routing, decap, spares,
antennas and metal fill of both levels. Open, each in `signoff/pending`:
Activ density at both levels, the partition's own mutant draw (25 of 30
caught against 26, the survivors change nothing that the top's ports show),
the figure record, the top's LVS and levels checks that wait on the
partition's DRC, the top's IR drop, and flat timing across the levels.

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
