Fourth layout pass
==================

This pass took both levels from the third pass (runs part-5 and top-7 at
commit ``eaff72e``) to one ``make signoff`` run of one commit with every
scan chain within its limit, the top's global route within its adjusted
capacity before detailed routing, and the release runs of sign-off on the
same layouts.

Scan chains within the limit
----------------------------

One chain of each partition held 301 flops at part-5 once its spare flops
joined it (limit 300). The spare cells go in ahead of the clock tree
(``flow/common/spares.tcl``) and each spare flop joins the chain of the
nearest functional flop. That step now traces each chain from its
``scan_in`` port through buffers, inverter pairs and lockup latches, and
passes over a flop whose chain already holds ``SCAN_MAX_LENGTH`` flops. It
prints the longest chain, and stops the flow where a chain cannot be
traced or would exceed the limit.

Sign-off run at ``5a0ac40`` (part-6, top-8)
-------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``5a0ac40`` in an empty build folder. The partition's layout (run part-6)
has its longest chain at 300 flops and passed its whole sign-off:

::

  SIGNOFF PASS ctp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.764 ns, hold +0.042 ns and 52.63 mW. The top's layout (run
top-8) ended its global route 91 tracks over the adjusted capacity on 91
routing cell edges, 53 on Metal3 and 38 on Metal5, and the flow routed it
in detail anyway (0 violations). Its post-route repair of the functional
mode, after the shift mode's hold repair, read setup 0.681 ns short at
``u_sequencer.sample[5]`` and changed nothing. The top's sign-off was
stopped while it ran, because the top's layout was to change.

The top's global route
----------------------

Where the overflow sits
~~~~~~~~~~~~~~~~~~~~~~~

Every overflowed edge of top-8 lay on Metal3 or Metal5, in the spine band
below the partitions (y 0 to 201.6 um) between x 2,390 and 3,190 um: the
middle of the die, where the traffic of the west partitions and the
camera input to the east ones and the depth output passes. No edge in the
channels, at the pin edges or at the spine's ends was over capacity. The
router's tightest area was (3,168, 115.2) um at 117%, and 3.8% of the die
was above 100%. The map is drawn by ``scripts/congestion_map.py`` from the
route's own report (red: edges over the adjusted capacity):

.. image:: ../doc/images/ctp_top_congestion_top8.png
   :width: 700

The band is 189 um high between the core's south edge and the
partitions, a height that the die-area goal holds. ``scripts/guide_crossings.py``
counted the nets whose route guides on Metal3 and Metal5 cross a vertical
cut through the band, on a development layout of the same netlist: 367 at
x 1,000 um, 712 at 2,500, 739 at 3,180, 486 at 4,000 and 347 at 5,000 um,
against about 700 tracks that the reserve left. Of the 739 at x 3,180 um,
525 were nets of the top's own logic with a median span of 587 um, 40 were
pins of ``u_part2``, and the rest the spine's pipeline registers and the
128 entries of the background table, which placement spreads along x 1,400
to 3,400 um.

The reserve
~~~~~~~~~~~

The top's reserve had been set from top-6 by a measure that counted every
routed segment shorter than a routing cell (Metal3 11%, reserve 15%). A
short segment that crosses a cell edge is seen by the global route, so the
reserve now follows the wire whose two ends lie inside one cell
(``scripts/route_share.py`` on the routed DEF of top-8: Metal2 25.2%, Metal3
4.8%, Metal4 8.8%, Metal5 0.5%), rounded up to 5%. The kit's tracks on the
cells' grid give 17 horizontal tracks a layer in a 7.2 um cell, and the
router counts whole tracks, so any reserve up to 5.9% leaves 16 a layer.

The trials, each judged at the end of global routing on the same netlist
(development runs dev-5 to dev-8, top only, with the partition of part-6):

======================================================== ==================
layout                                                   global route
======================================================== ==================
top-8: top-6 reserve (Metal2 55, Metal3 15, Metal4 15,   91 tracks over
Metal5 5%)
dev-5: reserve from the present measure (30, 5, 10, 5%)  3 tracks over, at
                                                         x 1,723 and 3,175 um
dev-6: as dev-5, route rounds limited to 100, not 30     3 tracks over; the
                                                         route had ended its
                                                         rounds on its own
                                                         (dropped)
dev-7: reserve to the next percent (26, 5, 9, 1%)        1 track over, at
                                                         x 3,175 um (dropped)
database trial: Metal3 and Metal5 tracks half a pitch    140 tracks over, with
off the rails                                            1.5% fewer tracks
                                                         (dropped)
dev-8: as dev-5, each band rail's stack at every         0 after the first
second TopMetal1 strap                                   route, 1 (vertical)
                                                         after design repair,
                                                         0 after the timing
                                                         repair
======================================================== ==================

The edges left over in dev-5 and dev-7 lay at the TopMetal1 strap columns
(the VDD straps at x 1,723 and 3,175 um), where the router counted 29 or
30 horizontal tracks against 32 elsewhere: the grid's via stacks from the
Metal1 rails to TopMetal1 land pads on Metal3 and Metal5 at every rail
under every strap. The band's cells draw about a tenth of the top's
current, so ``flow/ctp_top/stacks.tcl`` now keeps each band rail's stack at
every second strap of its net, the even rails at the even straps and the
odd ones at the odd (9,870 of 19,750 vias taken out). No rail runs more
than 145.2 um between stacks. The partition keeps its reserve (Metal2 55,
Metal3 30, Metal4 5, Metal5 5%), which is above what the present measure
reads on part-6 (29.2, 13.9, 2.2, 0.9%), and routes within it.

The gate before detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow now stops before detailed routing where the global route ends
over the adjusted capacity (``flow/common/antenna.tcl``, after the antenna
repair). Its first form read the congestion report of an empty
incremental route, and on dev-8 it stopped the flow on a report that the
router had written from the markers of an earlier route, with no overflow
left. It now clears the earlier routes' markers, reroutes in an empty
incremental session and stops on any marker that remains. Run on the
clock-tree database of top-8 with the top-6 reserve, it stopped the flow
with 79 places over capacity; it passed on the partition and on dev-9 to
dev-11.

Routed repairs and the port buffers
-----------------------------------

The first routed top with the new grid (dev-9) failed sign-off's slack
check (``--only slack``): setup -0.439 ns from ``u_registers.bg_enable`` to
the clock gate enable of ``u_background.gen_entry[115]``, 42 endpoints,
through cells driving 125 to 335 fF at 1.05 to 1.99 ns of slew. The
flow's post-route setup repair had read the same -0.441 ns and changed
nothing: ``route_eco.tcl`` locked every placed cell during the repairs, so
that only new cells would move in the legalization, and a locked cell is
not resized. Run again on that database with the cells free, the same
repair resized 21 cells and met setup with its 0.1 ns in hand. The cells
are now locked only around the legalization (dev-10), and sign-off's slack
check then passed with setup +0.098 ns and hold +0.051 ns.

The electrical check of dev-10 failed on one port: ``core_rst_n`` met the
reset synchronizer's first flop beside its buffer. The setup repair after
detailed placement had moved that flop's reset pin onto the port's net
(``3_place``; the same holds in top-8). The input ports' nets but the
clocks' are now ``dont_touch`` from that repair on. On that layout (dev-11)
sign-off's electrical and slack checks passed (setup +0.127 ns, hold
+0.050 ns), the partition's global route ended within its capacity and its
detailed route was clean.

Sign-off attempt at ``3643cdd`` (part-7)
----------------------------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
``3643cdd`` built the partition (run part-7, longest chain 300 flops, global
route within its capacity, no router violation) and the top, whose global
route also ended within its capacity. The partition's sign-off failed its
slack check on one endpoint at the fast corner in all three modes:

::

  FAIL  slack        54 of 57 items passed, 456 s
        fail hold/func/fast_1p32V_m40C: -0.005738 ns (at least 0), u_banks.bank_write_data[36]$_DFFE_PP_/Q
             to u_banks.g_bank[3].u_sram.u_macro/A_DIN[36]; 1 of 13226 endpoints miss

The hold repair after the clock tree had met every endpoint with 0.1 ns
in hand on estimated wires (+0.101 ns at the worst, a bank's ``A_REN``).
The run was stopped, and the partition's routed repair now repairs hold
again on the extracted wires with 0.05 ns in hand (``ECO_HOLD_MARGIN``), as
the top's shift-mode repair does. The 13 checks that had passed before the
run was stopped are lock, design, size, structure, placement, equiv, bench,
antenna, grid, parasitics, electrical, corners and crossings.

Sign-off attempt at ``af65a1e`` (part-8)
----------------------------------------

With the routed hold repair (37 cells resized, 108 buffers, 245 nets
routed again), the partition of the next ``make signoff`` run (part-8)
passed sign-off's slack check, 57 of 57 items, and failed its electrical
check on the slew of six SRAM pins:

::

  FAIL  electrical   19 of 28 items passed, 287 s
        fail slew/func/slow_1p08V_125C: 6 pins over; worst u_banks.g_bank[3].u_sram.u_macro/A_WEN 1.307 ns
             (at most 0.5952), u_banks.g_bank[1].u_sram.u_macro/A_MEN 1.071 ns (at most 0.5952)

``A_WEN`` of bank 3 was driven by a new hold buffer (``sg13g2_buf_1``) that
the legalization had put at (1,047, 930) um, below the bank, while the pin
lies on the bank's north edge at y 1,060 um: the wire ran round the macro.
The routed repair is now a round of repair, legalization and routing of
the touched nets, and a second round repairs slew and load on the wires
that the first one routed. The run was stopped during the partition's
sign-off, after lock, design, size, structure, placement, equiv, bench,
antenna, crossings, coverage, grid, parasitics, corners, slack,
constrained, exceptions, clocks, sdc and power had passed.

Sign-off run at ``81a710e`` (part-9, top-9)
-------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``81a710e`` in an empty build folder, in 85 minutes. The partition's
routed repair made two rounds: the first resized 37 cells and added 108
hold buffers, the second resized 8 cells and buffered 8 nets against
their slew. The top's first global route ended within its adjusted
capacity; the reroute after design repair was 3 tracks over on 3 cell
edges, and the ones after the timing repair and at the gate were within
it. Both levels passed their whole sign-off:

::

  SIGNOFF PASS ctp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ctp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

  PASS  drc          3 of 3 items passed, 3010 s
          note: black boxes, not checked inside: ctp_part (passed in build/signoff/ctp_part/report.json)
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

================================== ======================== ========================
figure                             ``ctp_part`` (part-9)    ``ctp_top`` (top-9)
================================== ======================== ========================
verdict                            SIGNOFF PASS, 29 checks  SIGNOFF PASS, 30 checks
worst setup slack                  +0.676 ns                +0.131 ns
worst hold slack                   +0.098 ns                +0.053 ns
IR drop VDD / VSS                  0.170% / 0.130%          0.400% / 0.358%
power at the workload              52.69 mW                 235.43 mW (210.77 mW of
                                                            it in the partitions)
die area                           1,805,749 um2            8,591,126 um2
utilization (cells and macros)     59.8%                    \-
placed standard cells (no filler,  33,454                   30,382
decap)
mutants (all / control)            27 of 30, 19 of 20       27 of 30, 17 of 20
coverage lines / branches          100% / 100%              99.5% / 99.6%
global route overflow at the gate  0                        0
router violations                  0                        0
Activ / Metal2 / Metal5 density    38.55% / 36.03% / 57.23% 38.17% / 35.96% / 54.02%
TopMetal2 density                  30.18%                   59.52%
================================== ======================== ========================

The project checks ran on the same build:

================================== ===================================================
check                              result
================================== ===================================================
scan shift, partition              PASS: 22 chains of 285 to 300 flops, every pattern
                                   arrived with its latency
scan shift, top                    FAIL: 112 chains of 268 to 300 flops, 10.7% of the
                                   longest apart (at most 10%); 0 mismatches in 856
                                   shift cycles
reset X check                      PASS at both levels
targets                            PASS at both levels (decap, spares within 150 um,
                                   channels 30.24 um, pin sides)
IR budget                          PASS: VDD 0.170% + 0.400% = 0.713%, VSS 0.130% +
                                   0.358% = 0.610% at 1.25 times the power (at most 2%)
flat timing                        PASS: setup +0.130 ns, hold +0.053 ns between
                                   registers, three modes, slow and fast
================================== ===================================================

``make signoff`` therefore ended with an error, on the top's chain balance
alone. The top's 24 chains were cut to 268 or 269 flops each, and the 82
spare flops joined the chains of their nearest flops, 0 to 14 to a chain;
the partitions' chains took 0 to 15 of their 81. The 6,531 flops of the
top's chains would make chains of 272 or 273, within 10% of 300.

The global route's maps of this run, drawn from the route's own reports,
show no edge over the adjusted capacity at the end of the first route of
either level:

.. image:: ../doc/images/ctp_part_congestion_part9.png
   :width: 400

.. image:: ../doc/images/ctp_top_congestion_top9.png
   :width: 700

``make views`` built every hand-off view from this run's databases and
sign-off's extraction of them, and ``make model-compare`` timed the
boundary paths of the four partition copies with the partition's Liberty
and flat: every comparison is within 14 ps, against the tolerance of 30 ps
(``runs/model_compare.rst``).

Chain balance after the run (dev-12)
------------------------------------

A development run (dev-12) rebuilt the top of top-9 from its clock tree,
with the partition of part-9, where each spare flop goes to the shortest
chain among the flops within its reach of 150 um, and to the nearest flop
beyond that. The top's own chains then held 268 to 279 flops (0 to 14 spares
each before, now 0 to 11), its global route ended within capacity at the
gate, and the scan check still failed at 268 to 300: one chain of 268 has
no spare within reach, and the partition of part-9 keeps its chains of up
to 300. The change was not committed for the release. It would have to go
with an even cut of the partitions' chains, where the 81 spare flops make
chains of 289 or 290, and a new ``make signoff`` run.

Release runs (part-9, top-9)
----------------------------

``make release-signoff`` ran ``signoff run --release`` on the layouts of
the run above, the partition first with its own output folder, then the
top reading the partition's release run:

::

  SIGNOFF PASS ctp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ctp_top: 31 passed; not applicable: frozen, rebuilt, faults

  PASS  drc          3 of 3 items passed, 3808 s
          note: black boxes, not checked inside: ctp_part (passed in build/signoff/ctp_part.release/report.json)
          note: the kit's extra rules were not run: this is a release of over 10,000 cells

At a release only the top-level runs count for the mutants. The draw over
all modules caught 27 of 30 at both levels (bar 85%); the partition's
control draw 19 of 20 and the top's 17 of 20. The record check compared
the run's figures with ``runs/signoff.csv`` (15 and 16 items) and passed.
The survivors that still stand, with the reasons read from the RTL
(*Verification*, section Mutants and coverage):

============================================ =============================================
survivor                                     why no top-level run catches it
============================================ =============================================
partition: ``tag[3]`` bit of ``lane_weight`` ``tag[2]`` holds the same command whenever
and of the lane half of ``lane_bank0``       one leaves ``tag[3]``, since commands are at
(``ctp_part_banks.sv`` lines 194 and 197)    least two cycles apart
partition: bit 7 of the flush coefficient    a flush command's word never reaches a
(``ctp_part_interp.sv`` line 89)             depth beat
top: ``aligned`` inverted in                 as listed in *Verification*
``segment_open``, ``do_pop`` in the fill
count of ``u_part1``, the hazard limit of
``u_part3``
top control: ``~guard`` in a bank's BIST     as listed in *Verification*
memory enable, ``request_seen`` in the
bridge's ``busy``
============================================ =============================================
