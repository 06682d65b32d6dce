Sixth layout pass
=================

This pass corrects the base layers and the hand-off views of release 1.1
(runs part-10 and top-10, layouts of commit ``526342f``) ahead of a
metal-only ECO of the top, with no change of function: the RTL stays
frozen. It takes up findings E1, E4 and E5 of the review of the ECO plan
(*Design review*), fixes the top's pins, widens the top's hold margin and
adds the partition's shift-mode timing views.

Spare count of release 1.1
--------------------------

The targets check counted every cell named ``spare_*``, the groups' tie
cells among them, against the level's other cells. It now counts spare
gates and flops alone, takes a spare whose output drives anything but its
own scan link as used, judges the unused ones against 2% of the level's
other placed cells (fill, decap, antenna diodes and spares left out) and
lists the spares by kind. On the final partition of release 1.1 it fails,
as the review found:

::

  note spare inventory: sg13g2_a21oi_1 81 unused, 0 used
  note spare inventory: sg13g2_buf_2 81 unused, 0 used
  ...
  note spare inventory: sg13g2_sdfrbpq_1 81 unused, 0 used
  FAIL spares: 648 unused spare gates and flops (0 used, 162 tie cells not counted) for 32666 other cells, 1.98% (at least 654, 2%)
  FAIL targets: 1 of 5 missed (spares)

The top of 1.1 passed it with 595 for 28,926 other cells (2.06%), each of
its 85 groups holding seven cells (scan flop, NAND2, NOR2, INV, MUX2,
AOI21, OAI21). The spare step had taken the cells of its list in order up
to a group size computed from 2% of the cells at the step, so neither
level's groups held the buffer, AND or OR that the floorplan document
described, and the clock tree and the repairs then added 5.4% (partition)
and 10.7% (top) to the cells.

``make targets-part-faults`` plants two more faults in a copy of the final
partition: every other spare group taken out (the spare target must fail)
and a spare NAND2's output joined to the tie net of another group (the
inventory must list it as used). On dev-14 both were caught:

::

  FAIL spares: 520 unused spare gates and flops (0 used, 80 tie cells not counted) for 32548 other cells, 1.60% (at least 651, 2%)
  targets-part-faults: missing spares caught
  note spare inventory: sg13g2_nand2_1 80 unused, 1 used
  targets-part-faults: used spare caught

Spare groups by design
----------------------

Every group now holds the same 13 cells at both levels: a scan flop, two
``sg13g2_buf_2``, a ``sg13g2_dlygate4sd3_1``, two ``sg13g2_inv_2``, NAND2,
NOR2, AND2, OR2, MUX2, AOI21 and OAI21 (the reasons for the counts are in
*Floorplan and flow*, section Clock tree, routing and finishing). The step
plans for 15% more cells than it counts and would seed the groups closer
than 130 um if the reach alone gave too few; with 13 cells a group the
reach decides at both levels. Tried on the placed databases of 1.1:

::

  spares: 30998 cells, 4649 more planned after the tree and repair, need 713 spares: 81 groups of 13 seeded 130 um apart
  spares: 1053 spare cells in 81 groups (3.40% of 30998), 81 of them scan flops, farthest flop 120.9 um from a group
  spares: 26136 cells, 3920 more planned after the tree and repair, need 602 spares: 85 groups of 13 seeded 130 um apart
  spares: 1105 spare cells in 85 groups (4.23% of 26136), 85 of them scan flops, farthest flop 94.7 um from a group

Fixed top pins
--------------

The pin placer chose the top's pin positions along their edges in every
build (221 of 407 pins moved between top-9 and top-10). The positions of
top-10 are now a file of ``place_pin`` commands
(``flow/ctp_top/pin_positions.tcl``, written by ``scripts/pin_positions.py``
from the routed DEF of top-10), which the top's pin step sources, so the
pin placer has no pin left to place. The targets check of the top compares
every pin with the file. On the top of 1.1 it reads 0 moved, on top-9 221
moved, and ``make targets-top-faults`` shows it failing on ``tms`` moved
4.8 um along the south edge:

::

  FAIL pin positions: 407 signal pins against flow/ctp_top/pin_positions.tcl, 221 moved (first ahb_haddr[0] at Metal4 (4048.800 0.360), fixed at Metal4 (2659.680 0.360))
  FAIL pin positions: 407 signal pins against flow/ctp_top/pin_positions.tcl, 1 moved (first tms at Metal4 (4357.920 0.360), fixed at Metal4 (4353.120 0.360))

Hold margin at the top
----------------------

Sign-off read the top of 1.1 at +0.028 ns of hold on the removal check of
``trst_n`` into ``u_tap.ir_shift[3]`` (fast corner, functional and BIST
modes) and +0.056 ns between registers in the shift mode
(``u_bist.fail[1]`` to ``u_tap.dr_shift[4]``). The routed top's repair ran
hold only in the shift mode, to 0.05 ns, and its second, functional pass
repaired setup alone. Both passes now repair hold to 0.1 ns. In dev-14 the
functional pass then stopped at 0.042 ns on the ``trst_n`` path:

::

  [INFO RSZ-0046] Found 111 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |   0.042 |   0.000 | u_tap.ir_shift\[2\]$_DFFE_PN0P_/RESET_B
      final |      31 |     279 |            0 |    +0.0% |   0.042 |   0.000 | u_tap.ir_shift\[2\]$_DFFE_PN0P_/RESET_B
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The path runs from the port through the reset tree's root and one leaf
buffer, and the reset and scan enable trees are ``dont_touch`` as built,
so the repair had no net to pad. The repair now frees the port's own net
into each kept tree root (``trst_n``, ``core_rst_n``, ``fab_rst_n``) for
its run and sets it back afterwards. Rebuilt on the partition of dev-14,
the top's shift pass put in 1,030 hold buffers and the functional pass 232,
and sign-off's timing of that top (``signoff run --only
slack,clocks,electrical``, all passing) read:

================ ============== ============== ==============
mode             slow setup     fast hold      typical hold
================ ============== ============== ==============
func, bist       +0.103 ns      +0.129 ns      +0.215 ns
shift            +2.076 ns      +0.129 ns      +0.215 ns
================ ============== ============== ==============

The partition of dev-14 (``--only slack,clocks,electrical``) read setup
+0.800 ns and hold +0.092 ns, against +0.820 and +0.101 ns in part-10.

Shift-mode timing views
-----------------------

The partition's timing views held the functional mode alone, with no arc
for ``scan_en``. ``make views`` now also writes
``ctp_part_shift_{slow,typ,fast}.lib``, one corner a session, from the
routed partition with sign-off's parasitics of that corner and the
resolved shift constraints, and ``make model-compare`` compares every
``scan_in``, ``scan_out`` and ``scan_en`` check in the top's context with
flat timing (*Model comparison*). On the layouts of 1.1 every shift check
was within 15 ps of flat timing, against 30 ps allowed, and the comparison
failed, as it should, on a view whose ``scan_out`` delays were raised by
0.1 ns.

Sign-off run at ``8fa2444`` (part-11, top-11)
---------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``8fa2444`` in an empty build folder, in 110 minutes (the CI run of the
same commit ran beside it at the start). Development runs dev-14 (the
partition from its floorplan, the top from its synthesis on the partition
of dev-14) had shown the same figures before. Both levels reached detailed
routing with their global route within the adjusted capacity at the gate,
and the router left no violation. The top's routed repair put in 1,030
hold buffers in the shift mode (1,885 nets routed again) and 232 in the
functional mode (463 nets), against 323 and 207 in top-10; the second
round of each found nothing to repair. The final top holds 1,951 hold
buffers, 1,420 of which feed only scan data inputs (read from the routed
DEF). Both levels passed their whole
sign-off:

::

  SIGNOFF PASS ctp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ctp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

  PASS  drc          3 of 3 items passed, 3853 s
          note: black boxes, not checked inside: ctp_part (passed in build/signoff/ctp_part/report.json)

================================== ======================== ========================
figure                             ``ctp_part`` (part-11)   ``ctp_top`` (top-11)
================================== ======================== ========================
verdict                            SIGNOFF PASS, 29 checks  SIGNOFF PASS, 30 checks
worst setup slack                  +0.800 ns                +0.103 ns
worst hold slack                   +0.092 ns                +0.129 ns (removal at
                                                            ``trst_n`` +0.152 ns)
IR drop VDD / VSS                  0.108% / 0.114%          0.480% / 0.354%
power at the workload              52.02 mW                 233.76 mW
die area                           1,805,749 um2            8,591,126 um2
utilization (cells and macros)     60.0%                    \-
placed standard cells (no filler,  33,763                   32,496
decap)
mutants (all / control)            27 of 30, 19 of 20       27 of 30, 17 of 20
coverage lines / branches          100% / 100%              99.5% / 99.6%
global route overflow at the gate  0                        0
router violations                  0                        0
Activ / Metal2 / Metal5 density    38.61% / 35.93% / 57.38% 38.12% / 35.71% / 54.07%
TopMetal2 density                  30.18%                   59.52%
================================== ======================== ========================

The project checks ran on the same build, and all eight passed:

================================== ===================================================
check                              result
================================== ===================================================
scan shift, partition              PASS: 22 chains of 289 to 290 flops, 0 mismatches
                                   in 656 cycles
scan shift, top                    PASS: 112 chains of 272 to 290 flops (6.2% of the
                                   longest apart), 0 mismatches in 836 cycles
reset X check                      PASS at both levels
targets, partition                 PASS: decap 84.04%; 1,053 unused spare gates and
                                   flops for 32,548 other cells (3.24%), 0 used;
                                   farthest flop 109.0 um from a spare flop
targets, top                       PASS: 1,118 unused spare gates and flops for
                                   30,433 other cells (3.67%), 0 used; farthest flop
                                   98.5 um; channels 30.24 um; 0 of 407 pins moved
IR budget                          PASS: VDD 0.108% + 0.480% = 0.736%, VSS 0.114% +
                                   0.354% = 0.585% at 1.25 times the power (at most 2%)
flat timing                        PASS: setup +0.102 ns, hold +0.092 ns between
                                   registers, three modes, slow and fast; port paths
                                   no worse
================================== ===================================================

::

  signoff-checks: ctp_part: SIGNOFF PASS ctp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  signoff-checks: ctp_top: SIGNOFF PASS ctp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  signoff-checks: all 8 project checks passed

Spares by kind at the final layouts, from the targets check:

=========================== ============= =============
cell                        ``ctp_part``  ``ctp_top``
=========================== ============= =============
``sg13g2_sdfrbpq_1``        81            85
``sg13g2_sdfrbpq_2``        0             1
``sg13g2_buf_2``            162           172
``sg13g2_dlygate4sd3_1``    81            86
``sg13g2_inv_2``            162           172
``sg13g2_nand2_1``          81            86
``sg13g2_nor2_1``           81            86
``sg13g2_and2_1``           81            86
``sg13g2_or2_1``            81            86
``sg13g2_mux2_1``           81            86
``sg13g2_a21oi_1``          81            86
``sg13g2_o21ai_1``          81            86
groups                      81            86
total, all unused           1,053         1,118
=========================== ============= =============

The top gained one group after legalization for a flop left out of reach.
The repair upsized that level's one spare flop to ``sg13g2_sdfrbpq_2``,
since the spare flops stay free for the tree builder; it is still a scan
flop on its chain.

Against release 1.1:

===================================== ============================ ============================
figure                                1.1 (part-10, top-10)        1.2 (part-11, top-11)
===================================== ============================ ============================
unused spare gates and flops,         648 (1.98%), 595 (2.06%)     1,053 (3.24%), 1,118 (3.67%)
partition and top
cells in a spare group                8 (partition), 7 (top)       13 at both levels
placed cells, partition and top       33,476, 30,464               33,763, 32,496
partition utilization                 59.9%                        60.0%
setup, partition and top              +0.820, +0.109 ns            +0.800, +0.103 ns
hold, partition and top               +0.101, +0.028 ns            +0.092, +0.129 ns
``trst_n`` removal into the TAP       +0.028 ns                    +0.152 ns
top's hold buffers after routing      530                          1,262
IR drop, both levels at 1.25 times    0.746% / 0.608%              0.736% / 0.585%
the power (VDD / VSS)
power, partition and top              52.78, 236.20 mW             52.02, 233.76 mW
top pins moved                        221 (top-9 to top-10)        0 (against 1.1)
GDS sha256 on a second write          differs (dated header)       the same
===================================== ============================ ============================

The GDS of each level was written a second time from the same merged GDS
and DEF (``make gds-repeat``) and came out byte for byte the same:

::

  gds-repeat: 6aaacae86cb07b301dc29b88b13963490ad968dcc8455481d4815f22a72a2e6e  build/ctp_part/results/ihp-sg13g2/ctp_part/base/6_final.gds
  gds-repeat: 6aaacae86cb07b301dc29b88b13963490ad968dcc8455481d4815f22a72a2e6e  build/ctp_part/results/ihp-sg13g2/ctp_part/base/6_final.repeat.gds
  PASS gds-repeat: the two writes are byte for byte the same
  gds-repeat: bc29e4165354279e7ca1c84fa5986963be528072051609a15223b913f274f337  build/ctp_top/results/ihp-sg13g2/ctp_top/base/6_final.gds
  gds-repeat: bc29e4165354279e7ca1c84fa5986963be528072051609a15223b913f274f337  build/ctp_top/results/ihp-sg13g2/ctp_top/base/6_final.repeat.gds
  PASS gds-repeat: the two writes are byte for byte the same

Both checksums are those of the hand-off manifest that ``make views`` wrote
on this run (23 files, each naming commit ``8fa2444``, a clean tree and
its level's verdict PASS). The repeat covers the fill step, which writes
the final GDS, on this machine's KLayout; the flow's merge before it was
compared by hand once a level on the layouts of 1.1 and differed only in
its dates, which the flow now zeroes. It took 28 minutes for both levels.

The global route's maps of this run show no edge over the adjusted
capacity at the end of the first route of either level. The router's
tightest area reads 119% at the top, at (1,915, 115) um in the spine band,
with 4.0% of the die above 100% (top-10: 119%, 5.0%), and 103% in the
partition (101% in part-10):

.. image:: ../doc/images/ctp_part_congestion_part11.png
   :width: 400

.. image:: ../doc/images/ctp_top_congestion_top11.png
   :width: 600

The routed levels of part-11 and top-11 (signal wiring and TopMetal1):

.. image:: ../doc/images/ctp_part_route.png
   :width: 45%

.. image:: ../doc/images/ctp_top_route.png
   :width: 90%

Hand-off views of the run
-------------------------

``make views``, ``make model-compare`` and ``make handoff-report`` ran on
this build from a clean checkout of ``8fa2444``. The views are 23 files,
the three shift-mode timing views of the partition among them, each
checked as ``make views`` checks them (fast clock-to-output 0.40 to 0.43
of the slow one). The comparison of the partition's timing models with
flat timing passed: every functional boundary path within 17 ps and every
shift-mode check of ``scan_in``, ``scan_out`` and ``scan_en`` within 18 ps,
against 30 ps allowed (*Boundary timing of the partition copies*).

::

  model-compare: shift slow scan_in[*] in setup worst flat 20.499 ns, model less flat -18 to +1 ps
  model-compare: shift slow scan_in[*] in hold  worst flat 0.649 ns, model less flat -1 to +17 ps
  model-compare: shift fast scan_out[*] out hold  worst flat 0.358 ns, model less flat -2 to +1 ps
  PASS model compare: every boundary path within 30 ps of flat timing

The hand-off report lists no item not met at either level. Its table of
the block's power with its partitions counted the partitions twice (441.84
mW), since sign-off's top run already holds each partition at the power of
its own run; the report now takes them out of the top's total (commit
``5e4f380``, run again on the same build: 25.68 mW for the top alone,
233.76 mW for the block).

Release runs (part-11, top-11)
------------------------------

``make release-signoff`` ran ``signoff run --release`` on the layouts of
the run above, the partition first with its own output folder, then the
top reading the partition's release run, in 92 minutes:

::

  SIGNOFF PASS ctp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ctp_top: 31 passed; not applicable: frozen, rebuilt, faults

  PASS  drc          3 of 3 items passed, 3986 s
          note: black boxes, not checked inside: ctp_part (passed in build/signoff/ctp_part.release/report.json)
  PASS  record       16 of 16 items passed, 0 s

At a release only the top-level runs count for the mutants. Both draws
are the same as those of release 1.1 (the mutants' lists compare equal),
and so are the counts and the survivors: the partition's draw caught 26 of
30 (86.7%, bar 85%) and 18 of 20 in control logic, the top's 27 of 30 and
17 of 20. The survivors and the reasons that no top-level run catches them
are those of the *Fifth layout pass* (release runs) and *Verification*,
section Mutants and coverage. The record check compared each run's figures
with ``runs/signoff.csv`` and passed.

What was not run
----------------

No gate-level run simulates both final netlists together, as before. The
repeat of the GDS covers the fill step, not the flow's merge. The typical
corner of the timing models and the BIST mode were not compared with flat
timing. The spare groups were not used in any patch, so no check has seen
a used spare in a real layout; ``make targets-part-faults`` shows the count
on a planted one. Findings E2 and E3 of the review of the ECO plan stay
open until the ECO is made.
