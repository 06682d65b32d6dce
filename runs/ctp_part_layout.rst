Partition layout run
====================

The partition was taken from its synthesized netlist (25,262 cells before
the scan swap) through clock tree, routing and finishing with
``make final-part`` on 6 threads. This first run is part-1. Run part-2,
at the end of this record, followed the first sign-off run. The floorplan, grid and placement are
those described in *Floorplan and flow*. Four findings decided the settings
of the stages after placement. Timing figures are the flow's own, from its
extracted parasitics at the slow and fast corners, not sign-off's.

Clock tree skew
---------------

The first tree was built with leaf clusters of 8 and buffers at most 160 um
apart, and no other bound. The tree builder spent skew on data paths:

::

  [INFO CTS-0017]     Max level of the clock tree: 24.
  [INFO CTS-0901]  Latency 1289.3 - 2415.0 ps, skew 1125.7 ps, largest slew at a register 231.5 ps

With 1.1 ns of skew the port registers cannot stay within 0.3 ns of the
mean arrival. Bounding the skew to 0.15 ns alone gave 519 ps and still 25
levels. Trial trees built on the same database showed that the buffer
distance set the depth:

============================= ========== ============== ==========
buffer distance, skew bound   levels     latency (ns)   skew (ps)
============================= ========== ============== ==========
160 um, none                  24         1.29 to 2.42   1,126
160 um, 0.15 ns               25         1.95 to 2.47   519
400 um, 0.15 ns               13         1.29 to 1.51   219
none, 0.15 ns                 8          1.33 to 1.64   316
============================= ========== ============== ==========

The flow keeps 400 um and 0.15 ns. The tree is built anew in each run, and
the final run's tree had 1.62 to 1.89 ns of latency and 270 ps of skew.

Spare groups pushed out of the band
-----------------------------------

The first spare placement seeded 80 groups within 130 um of every flop and
then legalized them. Groups seeded on capture registers in the band between
the bank rows were pushed out of it, because the capture strips are fence
regions, and the check stopped the flow:

::

  spares: 640 spare cells (2.04% of 31341), 80 of them scan flops, farthest flop 190.6 um from a group
  [ERROR FLW-0940] a flop is more than 150 um from a spare group

A group seeded inside a strip now joins that strip's group, and a group is
added on any flop left over 140 um after legalization. The next run placed
640 spares with the farthest flop 129.2 um from a group.

Global routing overflow
-----------------------

With 65% of Metal2, 50% of Metal3 and 15% above kept free, global routing
ended 4,080 tracks over the adjusted capacity, 1,800 of them on Metal2,
with the tightest gcell at 129% in the band between the bank rows. With
50%, 35% and 10% kept free it ended 1,354 tracks over, at most 121%, again
in the band, and every edge still had free tracks. Detailed routing was
started on that result, which is a departure from routing only without
overflow, and it closed with no marker in 16 iterations.

TopVia1 cut spacing in the grid
-------------------------------

The first detailed route closed every signal marker and left 2,516 cut
spacing markers on TopVia1, all on the supply nets:

::

  violation type: Cut Spacing
  	srcs: net:VDD
  	bbox = (23.0500, 14.6500) - (23.4700, 14.9100) on Layer TopVia1
  [WARNING DRT-9910] 2516 violations are left after 6 rounds; this layout does not close.

The Metal5 straps each lie over a rail of their own net, and the rail's
via stack to TopMetal1 and the strap's own via array both put TopVia1 cuts
on the same crossing. ``flow/ctp_part/pdn_vias.tcl`` removes the rail
stack's array there after the grid is built (1,258 arrays). The next
detailed route ended with no marker.

Result
------

============================================ ================== ==================
figure                                       first route        final run
============================================ ================== ==================
spares, farthest flop                        640, 129.2 um      656, 117.9 um
clock tree skew (slow, estimate)             170 ps             270 ps
global route overflow (adjusted capacity)    1,354 tracks       1,595 tracks
detailed route markers                       2,516 (TopVia1)    0
antenna violations after routing             0                  0
decap                                        4.08%              4.08%
setup WNS, TNS (slow)                        not extracted      +0.80 ns, 0
hold WNS (fast)                              not extracted      +0.07 ns
static IR drop, flow's default activity      VDD 0.63%          VDD 0.65%, VSS 0.76%
============================================ ================== ==================

The flow's IR analysis runs at its default activity and the slow corner.
It is over the partition's 0.6% on both nets. The worst hold path ends at
the reorder buffer's BIST address pins, with 0.07 ns against the 0.1 ns
that the repair aimed at after the tree. Not checked in this run: DRC and
LVS of the GDS, density, and timing with sign-off's extraction, which the
sign-off run covers (*Partition sign-off run*).

Second run (part-2)
-------------------

The sign-off run on part-1 (*Partition sign-off run*) found the netlist
older than the RTL's reset of ``out_last``, six SRAM input pins over their
slew limit after detailed routing, and every metal under the kit's density
minimum. Part-2 was built from a fresh synthesis of the current RTL with
``make final-part`` on 4 threads, and with three changes to the flow: an
electrical repair after detailed routing (``route_eco.tcl``), the spare
flops stitched into the scan chains, and a denser metal fill.

The repair after detailed routing found one pin over the limit in the
flow's extraction and four inside its 15% margin:

::

  u_banks.g_bank[3].u_sram.u_macro/A_DIN[14]    0.60    0.93   -0.33 (VIOLATED)
  [INFO RSZ-0034] Found 4 slew violations.
  [INFO RSZ-0038] Inserted 7 buffers in 7 nets.
  eco: 12 nets routed again after the electrical repair
  [INFO DRT-0199]   Number of violations = 0.

After the second detailed route the flow's extraction showed no slew,
capacitance or fanout violation.

============================================ ================== ==================
figure                                       part-1             part-2
============================================ ================== ==================
spares, farthest flop                        656, 117.9 um      648 in 81 groups
                                                                (2.07%), 136.5 um
spare flops on the scan chains               0 of 82            81 of 81
scan chains                                  285 to 286 flops   285 to 297 flops
clock tree latency, skew (slow, estimate)    1.62 to 1.89 ns,   1.67 to 1.88 ns,
                                             270 ps             204 ps
global route overflow (adjusted capacity)    1,595 tracks       1,112 tracks on
                                                                673 gcell edges
detailed route markers                       0                  0
antenna violations after routing             0                  0
decap                                        4.08%              2,260 cells, 4.08%
setup WNS, TNS (slow, extracted)             +0.80 ns, 0        +0.52 ns, 0
hold WNS (fast, extracted)                   +0.07 ns           +0.09 ns
slew and capacitance misses (flow)           6                  0
standard cell area (no fill)                 662,958 um2        661,071 um2
static IR drop, flow's estimate              VDD 0.65%,         VDD 0.48%,
                                             VSS 0.76%          VSS 0.49%
============================================ ================== ==================

The flow's IR estimate feeds the grid at its own bump pattern with its
default activity at the slow corner. Sign-off feeds it over the TopMetal1
pins with the workload's activity, and read 0.17% on part-1 where the flow
read 0.65%, so the grid was left as it is.

