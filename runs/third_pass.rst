Third layout pass
=================

This pass took both levels from the second pass (runs part-3 and top-6)
to one sign-off run of one commit. It fixed the global router's overflow
at its cause, found that the top's IR analysis had counted the partitions
at 0 W and rebuilt the power grid for their current, designed the
scan-enable and reset trees, timed ``scan_en`` in the shift mode, narrowed
the top's crossing exceptions and wrote the partition's timing views from
sign-off's own extraction.

Global routing overflow
-----------------------

Both levels ended global routing over the adjusted capacity and were
routed in detail anyway: 1,112 tracks on 673 cell edges in the partition
and 1,202 on 1,136 in the top (runs part-3 and top-6). The router reported
free tracks on every such edge, so the overflow was against the reserve
that each layer keeps back, not against the tracks.

The maps below are drawn by ``scripts/congestion_map.py`` from the global
route's own report of each run.

.. image:: ../doc/images/ctp_part_congestion_part3.png
   :width: 400

.. image:: ../doc/images/ctp_top_congestion_top6.png
   :width: 700

In the partition every overflowed edge lay at one of the three mouths of
the band between the bank rows, or in the end channels beside the lower
row (x 0 to 100 um and 1,300 to 1,420 um, y 900 to 1,200 um; 126 and 84
tracks in the worst 100 um squares). Every signal between the band and
the south region leaves the band at a mouth and runs past the lower row in
the channel below it. Each 29 um end channel served one half of one row,
and the 150 um middle gap the halves of both. The gap is now 104.16 um and
the end channels about 52 um, and the band is four rows higher. In the
top the overflow lay along the spine band, most of it at x 2,000 to
2,750 um, where the partitions' traffic passes the middle of the die.

The reserve itself had been set by hand (Metal2 50%, Metal3 35%, Metal4
and Metal5 10%). Global routing sees only the wires between the cells of
its 7.2 um grid, so each layer now keeps back the share of its routed
length that lay inside one such cell on the routed part-3 and top-6
(pin access, local turns and jogs), rounded up to 5%:

========= ============ ========== ============ ==========
layer     part-3       partition  top-6        top
========= ============ ========== ============ ==========
Metal2    53%          55%        52%          55%
Metal3    26%          30%        11%          15%
Metal4    5%           5%         15%          15%
Metal5    2%           5%         1%           5%
========= ============ ========== ============ ==========

The power grid's own wires are blockages that global routing counts
already, and take no reserve.

On the netlists of part-3 and top-6 (development run gr-1, to global
routing):

=================================== ============ ============
figure                              before       after
=================================== ============ ============
partition overflow (tracks)         1,112        0
partition tightest area (a)         116%         98%
top overflow (tracks)               1,202        2
top tightest area (a)               109%         117%
=================================== ============ ============

(a) the router's own figure: the demand in the most crowded 28.8 um square
as a share of what detailed routing fills with ease.

The top's reserve on Metal3 is lower than before, and its tightest area
rose, which the router still takes as routable. The widened power grid
below first cost the top 93 tracks, because each rail's via stack up to
the 6 um TopMetal1 straps blocked the signal layers under the whole strap.
Each stack now keeps to four cuts, which brought the top back to 2 to 4
tracks over at global routing.

IR drop with the partitions' current
------------------------------------

The top's IR figure of 0.43% on top-6 had counted the four partitions at
0 W: that run's partition report named no layout, so sign-off took the
partition's power from its Liberty view, which has none. With the
partition's run found (``--only power,ir`` on top-6 with the
project-relative partition run), sign-off counts each partition at its
run's 52.72 mW:

============ ========== ==========
net          top-6      limit
============ ========== ==========
VDD          4.31%      1.0%
VSS          1.97%      1.0%
============ ========== ==========

Three of the five VDD taps lie on the north edge strap of TopMetal2
(y = 1,466.34 um), which ran above the partitions' TopMetal1 pins: those
ended at the partition's core edge, 11 um short of its north edge. That
strap therefore reached the grid only through the top's own TopMetal1 in
the channels, and one 2.2 um channel strap carried 35 mA. The VSS straps
of the north edge lay over the pins, and VSS dropped half as much.

Each step was judged with the flow's own analysis on the placed top, with
every partition set to 52.72 mW (development runs ir-1 to ir-6):

======================================================== ======== ========
grid                                                     VDD      VSS
======================================================== ======== ========
top-6 grid                                               4.28%    \-
partition TopMetal1 10 um                                4.10%    \-
and partition TopMetal1 to the partition's edges         1.04%    1.05%
and top TopMetal2 15 um                                  0.80%    0.81%
and top TopMetal1 6 um                                   0.67%    0.72%
partition TopMetal1 2.2 um, four cuts a rail stack       1.05%    1.15%
partition TopMetal1 10 um, four cuts a rail stack        0.75%    0.71%
======================================================== ======== ========

The last row is the grid now built. The sign-off figures are in the table
at the end.

Scan-enable and reset trees
---------------------------

Design repair had built ``scan_en`` 14 levels deep in the partition and 28
in the top, and the resets 18 and 35 deep. A hook ahead of design repair
(``flow/common/signal_tree.tcl``) now builds each tree from the loads up,
as ``doc/floorplan.rst`` gives. The first routed partition with the trees
failed sign-off's parasitics check on all 1,097 tree nets: each net had
the name of the buffer that drives it, and the parasitics file names nets
and instances in one map. The nets now take the buffer's name with
``_net`` added.

Timing views and model comparison
---------------------------------

``make model-compare`` timed the top's boundary paths with the
partition's Liberty and flat. On part-3 and top-6, 111 of 144 comparisons
differed by more than 30 ps, the model reading up to 94 ps better on input
hold and output setup. The views had been written from the flow's own
extraction, which has about a fifth of the wire resistance of sign-off's
(1,294 against 5,919 kOhm summed). Views written from sign-off's
extraction of the same layout came within 21 ps, so ``final-part`` now
runs sign-off's extraction of the routed partition and writes each
corner's view from it.

Post-route timing against sign-off
----------------------------------

The first development run of the new layout (dev-1, both levels to GDS)
passed the partition's timing at sign-off but missed the top's setup by
0.095 ns, from ``u_sequencer.sample[6]`` to ``u_reg_bridge.read_hold[10]``.
The flow's post-route repair had read that path with 2.16 ns to spare. The
layout tool's own extraction reads under half of sign-off's wire and via
resistance (2,688 against 5,673 kOhm summed over the partition, with the
technology LEF's resistance; 1,156 with its rules alone), and the repair
took one unscaled extraction for both corners. The routed design now
passes to OpenROAD as DEF for extraction with the kit's rules, and each
corner reads it with sign-off's capacitance scale (1.12 at slow, 0.88 at
fast). Runs of the post-route stages on the same placement:

=========================================== ============= ===============
post-route repair                           flow (ns)     sign-off (ns)
=========================================== ============= ===============
layout tool's extraction, margin 0.45       +2.16         -0.095
OpenROAD extraction, margin 0.5             +0.32         -0.012
and per-corner scale, margin 0.1            +0.147        -0.005
and functional setup repair after the       +0.150        +0.150
shift-mode hold repair
=========================================== ============= ===============

With the per-corner scale the flow's own timing of the final database
read the missing path at -0.01 ns, as sign-off did: the shift mode's hold
repair, which follows the functional repair, had taken it under its slack.
A second repair pass with the functional constraints now follows the hold
repair. On that last development layout sign-off's slack check passes 66
of 66 items, with setup +0.150 ns and hold +0.053 ns. A setting of the
layout tool that lets the repair spend more area (area per period 20) was
tried on the second row and ended worse (+0.290 in the flow), and was
dropped.

Sign-off run
------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``eaff72e`` in an empty build folder (runs part-5 and top-7). A first
attempt at commit ``a8cb4ca`` built the partition and signed it off
(run part-4, SIGNOFF PASS, the same figures), and then stopped in the
top's layout: the layout flow's own make, run beside the partition's
sign-off with two jobs, asked for the floorplan's constraints before the
floorplan ran. The flow's make now runs one job at a time.

::

  SIGNOFF PASS ctp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ctp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

  PASS  drc          3 of 3 items passed, 2752 s
          note: black boxes, not checked inside: ctp_part (passed in build/signoff/ctp_part/report.json)
          note: nothing fails under the pending row ctp_top:drc:rule/metal1_pin_Offgrid in signoff 1.6d
  PASS  ir           2 of 2 items passed
          drop/VDD: 0.36358 % (at most 1), 4.36 mV at clkbuf_21_1__f_core_clk (107.02, 82.668)
          drop/VSS: 0.3565 % (at most 1), 4.28 mV at u_part0 (728.16, 835.38)
          note: each ctp_part counts with the 52.72 mW of its own run

================================== ======================== ========================
figure                             ``ctp_part`` (part-5)    ``ctp_top`` (top-7)
================================== ======================== ========================
verdict                            SIGNOFF PASS, 29 checks  SIGNOFF PASS, 30 checks
worst setup slack                  +0.796 ns                +0.150 ns
worst hold slack                   +0.027 ns                +0.053 ns
IR drop VDD / VSS                  0.169% / 0.129%          0.364% / 0.357%
power at the workload              52.72 mW                 235.28 mW (210.88 mW of
                                                            it in the partitions)
die area                           1,805,749 um2            8,591,126 um2
utilization (cells and macros)     59.8%                    \-
placed standard cells (no filler,  33,400                   31,209
decap)
mutants (all / control)            27 of 30, 19 of 20       27 of 30, 17 of 20
                                   (26 of 30 by the top
                                   bench alone)
coverage lines / branches          100% / 100%              99.5% / 99.6%
global route overflow              0                        2 tracks on 2 cell edges
                                                            (1 in the final table)
router violations                  0                        0
Activ / Metal2 / Metal5 density    38.86% / 36.01% / 57.69% 38.34% / 35.96% / 54.77%
TopMetal2 density                  30.18%                   59.52%
================================== ======================== ========================

The project checks ran on the same build:

================================== ===================================================
check                              result
================================== ===================================================
scan shift                         PASS at commit eaff72e: 22 chains of the partition,
                                   285 to 301 flops; 112 of the top, 268 to 301. The
                                   check as it stands since (``--max-flops 300``)
                                   fails both levels: chain ``scan_in[21]`` of the
                                   partition holds 301 flops once its spare flops
                                   join it
reset X check                      PASS at both levels
targets                            PASS at both levels (decap, spares within 150 um,
                                   channels 30.24 um, pin sides)
IR budget                          PASS: VDD 0.169% + 0.364% = 0.666%, VSS 0.129% +
                                   0.356% = 0.607% at 1.25 times the power (at most 2%)
flat timing                        PASS: setup +0.149 ns, hold +0.027 ns between
                                   registers, three modes, slow and fast
SRAM marker check                  FAIL: no ``metal1_pin_Offgrid`` marker left to
                                   judge, since the top's DRC now takes the partition
                                   as a black box. The row that it stood in for is
                                   closed and the check leaves ``make signoff``.
================================== ===================================================

``make signoff`` itself therefore ended with an error at commit ``eaff72e``,
on the SRAM marker check alone. Its failure and the chain of 301 flops
are the two things that changed in the repository after the run; no input
of either layout changed.

The after-maps of global routing, drawn from the reports of this run, show
nothing over capacity in the partition and one routing cell edge in the
top:

.. image:: ../doc/images/ctp_part_congestion_part5.png
   :width: 400

.. image:: ../doc/images/ctp_top_congestion_top7.png
   :width: 700

``make views`` then built every hand-off view from this run's databases
and sign-off's extraction of them (4 minutes), and ``make model-compare``
timed the boundary paths of the four partition copies with the
partition's Liberty and flat (``runs/model_compare.rst``). One of 144
comparisons differs by more than 30 ps: the model reads the setup of
``u_part1``'s ``bist_*`` outputs at the fast corner 33 ps better than flat
timing, on a path with 4.67 ns to spare. Views written from the flow's own
extraction had differed on 111 of 144 (part-3, top-6).

Open after this run: the chain of 301 flops (the stitcher's limit must
leave room for the spare flops), the top's global route (2 tracks over its
reserve on 2 edges after the repairs, with detailed routing clean), and the
release runs of both levels, which were not run.
