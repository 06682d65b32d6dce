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

The partition is **signed off**: its whole sign-off run on the routed,
filled layout part-3 says `SIGNOFF PASS ctp_part` (29 checks passed, made
from a clean checkout of commit `83aeb9d`). The top is **not signed off**.
Its whole run on top-6 (from a clean checkout of commit `659fd95`) passed
27 checks and failed drc, lvs and levels, as `runs/signoff_ctp_top.rst`
describes. The open item stands in `signoff/pending` with its figure.

Layout part-3 was built with the flow of commit `1e76ea6` and top-6 with
that of commit `252ce40`, which adds the top's hold repair stage and a
branch of the repair script that only that stage takes. A rebuild of the
partition from the later commit redoes its routing, because the repair
script changed; that rebuild was not run. Both netlists are those that the
RTL of commit `973b216` gives, byte for byte. `runs/second_pass.rst`
records how the layouts were reached.

| target (requirements) | measured | run |
|---|---|---|
| core 140 MHz at slow, 1.08 V, 125 C with OCV | partition setup slack +0.407 ns, top +0.134 ns (sign-off, every mode and corner); flat across the levels +0.168 ns | part-3, top-6 |
| hold, also at fast | partition +0.056 ns, top +0.074 ns (sign-off); flat +0.057 ns | part-3, top-6 |
| fabric 70 MHz, TCK 20 MHz, asynchronous | met; crossings bounded and listed (sign-off `crossings`) | top-6 |
| scan shift 25 MHz | met in the shift mode at every corner (sign-off slack) | part-3, top-6 |
| uncertainty 200 ps core, 3% elsewhere, hold 50 ps | sign-off `sdc` passes | part-3, top-6 |
| modes functional, scan shift, memory BIST | one SDC per mode and level, all timed by sign-off | part-3, top-6 |
| full scan, chains within 10%, none over 300 | chains of 268 to 297 flops, spare flops included; scan shift simulation passes on both final netlists | part-3, top-6 |
| port budgets camera 3.2, depth 2.9, AHB 7, TAP 20 ns | sign-off `sdc` and `clocks` pass | part-3, top-6 |
| top outline rectangle, ports on west, east and south | 5,797.92 x 1,481.76 um; target check passes | top-6 |
| channels at most 40 um | 30.24 um | top-6 |
| partition rectangle, aspect at most 2:1, 56% | 1,421.76 x 1,270.08 um, aspect 1.12, 55.9% at the floorplan (59.5% with tree, repair, decap and spares) | part-3 |
| partition ports on the edge facing the spine | all 193 on the south edge | part-3 |
| layers and grid | signals Metal2 to Metal5; partition grid Metal5 and TopMetal1, top TopMetal1 and TopMetal2 | part-3, top-6 |
| static IR drop 2% at 1.25 times the workload power | partition 0.20% at 52.7 mW, top 0.43% from its ten taps (sign-off); both levels together 0.79% on VDD and 0.45% on VSS at 1.25 times the power (`make ir-budget`) | part-3, top-6 |
| antenna-clean, density fill | antenna clean at both levels; Activ 38.7% (partition) and 38.3% (top), every metal met | part-3, top-6 |
| decap 4% of partition cell area, spares 2% within 150 um | decap 4.08% by the supply map, then decap in every row gap; spares 2.45% (partition) and 2.61% (top), farthest flop 129.9 um | part-3, top-6 |
| DRC and LVS clean on the merged, filled GDS | partition DRC and LVS clean; top DRC clean but for 12,288 off-grid pin markers that all lie inside the kit's one-port SRAMs (`make drc-macros`), top LVS and levels clean against the partition's whole run that names its GDS (`--only`) | part-3, top-6 |
| BIST and TAP passing in simulation on the final netlist | every bench run passes on the synthesized and final netlists of both levels (sign-off `gatesim`) | part-3, top-6 |
| four samples per cycle, one segment per 2,048 cycles | `FIGURE segment_cycles 2048` | bench, workload |
| about 18,000 cells per partition, 16,000 at the top | 27,035 logic cells in the partition and 20,636 synthesized cells at the top (limits 36,000 and 32,000) | part-3, top-6 |

Closed: the specification, the reference model, the RTL of both levels
(frozen at commit `25200c9`, with one simulation-only change since, listed
in the specification), the self-checking testbench (eleven runs, coverage
99% of lines and branches) and the partition's unit testbench, constraints
by mode, synthesis with equivalence, placement, clock trees, routing, decap,
spares, antennas, density fill, the partition's sign-off, flat timing across
the levels, and the project's scan, reset, target and floorplan checks.
Open:

- The top's drc fails on off-grid `metal1_pin` shapes inside the kit's
  one-port SRAMs, which the top's run reads through the partitions while
  the partition's run takes them as black boxes. This is listed as a tool
  item; `make drc-macros` stands in and shows that every marker lies inside
  a kit SRAM.
- The top's whole run also failed lvs (inside the partition) and levels,
  because the partition's passing run had been given its layout by a path
  outside the project and so named no GDS. A third whole partition run with
  the project's path says PASS, and the top's `--only lvs,levels` on it
  passes both. These rows are closed in `signoff/pending`; a whole top run
  with the project's paths, which would show it in one run, is still to be
  made. `make signoff` uses the project's paths.

Weaknesses found and listed in the records: the release bar of the
partition's mutants counts the top-level bench alone, which catches 25 of
30 (at least 26); Metal2 density meets its 35% by 0.5 to 0.6 points at
both levels; the scan-enable tree is deep (38 buffers along the top's
spine); each partition carries 6,722 tie cells on the reset pins of flops
without reset; global routing ends over the derated capacity (1,112 and
1,202 tracks) although detailed routing ends clean; equivalence runs with
its control rule off at both levels; flat timing reports port paths and
judges only paths between registers.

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
| `make flat-timing ir-budget drc-macros` | flat timing, the IR budget of both levels and the SRAM marker check, on sign-off's results |
| `make images-route` | the routed pictures of both levels |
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
