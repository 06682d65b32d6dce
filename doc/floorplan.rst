Floorplan and flow
==================

Nandina-CTP is laid out in two levels. The partition ``ctp_part`` is
hardened once and placed four times in the top level ``ctp_top``, in one
row along the north side of the die. Every partition port is on its south
edge and faces the spine, a band along the south side of the die that
holds the top's own logic. This document describes both floorplans, the
pins, the power grid, scan insertion and the placement flow, and says
how to run and check them.

The figures in this document come from the placement runs
``make place-part`` and ``make place-top`` on the first synthesized
netlists (partition 27,227 cells and 6,287 registers, top 20,157 cells and
6,449 registers, both with the macros and partitions counted as cells).
They are placement figures. The figures of the clock tree, routing and
finishing come from the run recorded in *Partition layout run*
(``make final-part``), which is described in the section on those stages.

.. image:: images/ctp_part_place.png
   :width: 45%

.. image:: images/ctp_top_place.png
   :width: 100%

Partition
---------

Outline
~~~~~~~

The partition is a rectangle whose width is set by the memory rows and
whose height follows from the cell area at 56% utilization. Utilization
counts the standard cells and the five macros over the core area. The cell
area is taken from the synthesized netlist with every flop counted at the
size of its scan twin, because the flops are swapped for scan flops right
after the floorplan (``sg13g2_dfrbpq_1`` grows from 49.0 to 63.5 um2).

========================================== ====================
quantity                                   value
========================================== ====================
standard cells after the scan swap         598,674 um2
(of which the scan swap, 6,287 flops)      (91,257 um2)
four 256x48 banks (596.48 x 118.78 um)     283,400 um2
one 256x32 reorder buffer                  96,267 um2
cells and macros                           978,340 um2
core area at 56%                           1,747,036 um2
core width                                 1,401.60 um
core height (330 rows of 3.78 um)          1,247.40 um
utilization reached                        56.0%
core to die margin (x, y)                  10.08 um, 11.34 um
die                                        1,421.76 x 1,270.08 um
aspect ratio                               1.12 (at most 2)
========================================== ====================

The core width holds two banks side by side with the routing gap between
them, 2 x 596.48 + 104.16 = 1,297.12 um, and leaves about 52 um on each
side for the routes that pass the ends of the macro rows. The margins are whole
sites (21 x 0.48 um) and whole rows (3 x 3.78 um), so the core, the rows
and the routing tracks share one grid from the die origin.

The outline was computed in the floorplan step from the netlist
(``flow/common/outline.tcl``) until the RTL was frozen. Since the freeze the
core heights are held in the flow settings (``OUTLINE_CORE_HEIGHT``: 1,247.40 um
for the partition, 1,459.08 um for the top), so the outline no longer moves
with the netlist. The step still prints the utilization that the netlist
gives inside the held outline.

Macro placement
~~~~~~~~~~~~~~~

Every signal pin of both SRAM macros lies on the bottom edge of its LEF
(Metal2, y = 0). No macro is turned by 90 degrees, because the Metal4
supply stripes ``VDD!``, ``VDDARRAY!`` and ``VSS!`` run north-south and
must be crossed by the east-west Metal5 straps. A macro is therefore R0
(pins south) or MX (pins north). ``flow/ctp_part/macros.tcl`` reads the pin
edge from each macro's view and picks the orientation from it. It finds
the banks by master and by the macro number m = 2 x stack + bank in their
instance path (``u_banks.g_bank[m]``), and the reorder buffer by master.

========================== ====== ============= ===================== ==================
macro                      m      orientation   lower-left (um)       pins face
========================== ====== ============= ===================== ==================
stack 0, bank 0            0      R0            (61.92, 1137.78)      south, the band
stack 0, bank 1            1      R0            (762.24, 1137.78)     south, the band
stack 1, bank 0            2      MX            (61.92, 941.22)       north, the band
stack 1, bank 1            3      MX            (762.24, 941.22)      north, the band
reorder buffer             4      MX            (655.68, 11.34)       north, separation
========================== ====== ============= ===================== ==================

Stack 0 stands along the north edge, its top 2.18 um below the core edge
where the row grid ends. Stack 1 stands below it, mirrored, so that the
pins of all four banks face the band between the two rows. The band is
77.78 um high and holds the write buffer, the four 48-bit capture
registers at the bank pins, the lane select and the swap. The lower banks
are 103.84 um apart, and each row leaves about 52 um at either end. The
gap and the two ends join the band to the south region, because the
macros block Metal1 to Metal4 and Metal5 runs only east-west.

Every signal between the band and the south region leaves the band at one
of its three mouths and runs past the lower row in the channel below it.
Each end channel serves one half of one row and the middle gap serves a
half of each, so the gap is twice as wide as each end channel. With the
gap at 150 um and the ends at 29 um, the end channels beside the lower row
and the mouths of the band were the only places over the global router's
capacity (1,112 tracks, run part-3); the band was also raised by four rows
to 75.60 um between the macro edges (``BAND_HEIGHT``) to give the mouths
more east-west tracks. The floorplan before and after is compared in the
second-pass record.

The south region, 945 um high below the lower row, holds the interpolator,
window, FFT, separation, magnitude and output FIFO. The reorder buffer
stands in its south-east corner, mirrored, with its east edge on the east
bank column and its pins facing north to the FFT and the separation logic
above it. The south edge below it takes no pins, so the ``out_*`` ports
lie beside it, west of it or in the 30 um east of it.

Every macro has a hard placement blockage 5.04 um wide around it
(``MACRO_HALO``), which keeps cells off its edges. The SRAM read path
leaves under 1.2 ns from DOUT to the capture flop, and the placer's wire
model does not see the detour round a macro. The cells fed from each
macro's data outputs, through at most two gates, are therefore kept in a
30.24 um strip along its pin edge (``CAPTURE_DEPTH``, an inclusive region).
In the band, the strips of the upper and the lower banks do not overlap.

Pins
~~~~

All 193 signal ports are placed on the south edge on Metal4, after a first
placement of the cells, so that each pin lands below the logic it feeds
(``flow/ctp_part/pins.tcl``). Metal4 is used for the pins so that the
top's vertical routes reach them on their own layer. The supply pins are
the TopMetal1 straps described below.

Power grid
~~~~~~~~~~

============ =========== ========== ========== ====================== ================================
layer        direction   width (um) pitch (um) pair                   joins
============ =========== ========== ========== ====================== ================================
Metal1       east-west   0.44       3.78       every row boundary     cells, up to TopMetal1
Metal5       east-west   2.20       30.24      VDD, 1.58 um gap, VSS  macro Metal4 stripes, TopMetal1
TopMetal1    north-south 10.00      75.60      VDD, 4.00 um gap, VSS  partition supply pins
============ =========== ========== ========== ====================== ================================

The Metal1 rails are joined to TopMetal1 by via stacks at every crossing,
each four cuts wide, which carry a rail's current and leave the signal
tracks beside them free. The TopMetal1 straps run to the partition's edges,
so that the top's edge straps of TopMetal2 land on them.
The Metal5 straps run over the whole core and over the macros, where a
macro grid joins them to the macros' Metal4 stripes with Via4 arrays. Over
a bank the Metal5 pitch gives three or four straps of each net, at least
two of them over ``VDDARRAY!``, which covers the 73 um of the bank away
from its pin edge. The TopMetal1 straps are the partition's
supply pins. The top joins them from TopMetal2.

pdngen builds the Metal5 straps as a grid of their own, because in one grid
with the rails it takes every rail between two parallel Metal5 straps for
an open channel and stops. After the grid, ``check_power_grid`` is run on
both nets, and again on the placed design.

The static IR limit is 2% at 1.25 times the power of the full-rate fringe
workload, which is 1.6% at that power itself. The drops of the partition and of the top
add, so the budget is split into 0.6% (7.2 mV at 1.2 V) inside the
partition, from its TopMetal1 pins to the cell rails, and 1.0% (12 mV) at
the top, from the supply taps to the partition pins. The partition share is
the smaller one because its path is short. A VDD rail between two
TopMetal1 straps of its net, 75.6 um apart, is fed from both ends. With the
densest flop rows of the placed partition drawing about 0.6 uA per um of
rail, its drop is i r L^2 / 8 = 0.6 uA/um x 0.31 ohm/um x (75.6 um)^2 / 8, about
0.13 mV, and each via stack adds less than 0.1 mV. The pitch is therefore
set by the via stacks' cost in routing tracks rather than by the drop.

Scan
~~~~

Every flop is swapped for its scan twin after the floorplan, before the
power grid, by ``flow/common/scan_swap.tcl``. Its scan enable goes to
``scan_en``. The chains are stitched by location after a first global
placement (``flow/common/scan_stitch.tcl``). The flops of each clock domain
are ordered along a serpentine of 40 um stripes, falling-edge flops first,
and the order is cut into as many chains as there are ``scan_in`` ports
(``ctp_pkg::PART_SCAN_CHAINS``). A chain that changes clock domain gets an
``sg13g2_dllrq_1`` lockup latch, and no chain ends on a synchronizer's
first stage (``*sync_meta*``). The placer's design repair builds the
``scan_en`` buffer tree.

==================================== ==========================
quantity                             partition
==================================== ==========================
scan flops                           6,287
chains                               22
flops per chain                      285 to 286 (limit 300)
lockup latches                       0 (one clock, core_clk)
scan enables (flops and clock gates) 6,309
scan_en tree                         19 levels, at most 8 loads
==================================== ==========================

Placement
~~~~~~~~~

Global placement is timing-driven at the real clock, 7.142 ns, with the
functional constraints of the partition (5% derate, 200 ps setup
uncertainty) at the slow and fast corners. The ports get buffers. Design
repair and detailed placement follow. After legalization the setup paths
are repaired once (``flow/common/place_repair.tcl``), because design repair
alone left the reset net as a chain of 14 buffers from ``core_rst_n``,
which missed recovery by 0.31 ns (TNS -4.23 ns over 21 endpoints). The
input ports' nets are ``dont_touch`` from that repair on, so that each port
keeps the one buffer that design repair left on it: the repair had joined
the top's reset synchronizer's first flop to ``core_rst_n`` beside its
buffer (layout top-8), which sign-off's port check fails. Timed
with ideal clocks and placement parasitics at the slow corner:

================================ =====================
figure                           partition
================================ =====================
setup WNS, core_clk              +0.33 ns
recovery WNS                     +0.32 ns
setup TNS                        0
hold WNS (ideal clocks)          -0.60 ns, into the macros' data pins
utilization after placement      57.4%
placed instances                 31,030
================================ =====================

The reorder buffer and the capture strips were set after the first
placement, which had the reorder buffer R0 with its pins 94.5 um above the
south edge and no capture strips. There the placer put the separation and
output logic north of the reorder buffer and the ``out_*`` ports below it,
and left most of the capture registers more than 30 um from their macro,
which its wire model does not charge. Keeping only the capture registers
at the pins, without their input gates, made the read path miss by
0.04 ns, because the gates stayed far away.

============================================== ============= =============
figure                                         first         final
============================================== ============= =============
capture registers over 30.24 um from the pins  57 of 67      0 of 201
setup WNS                                      +0.53 ns      +0.33 ns
wire length after detailed placement (HPWL)    1.212 m       1.266 m
============================================== ============= =============

The registers are those that the check traces through at most two gates
in the placed netlist. The setup figure of the first run is optimistic,
since its read paths run round the macros.

Clock tree, routing and finishing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stages after detailed placement are the same at both levels. Their
settings are in ``flow/common/backend.mk``, and each stage has a hook script
in ``flow/common``.

Spare cells are created at the start of the clock tree step, after global
and detailed placement (``spares.tcl``). Every group holds the same 13
cells at both levels, chosen for metal-only patches:

================================ ===== ==========================================
cell                             count use in a patch
================================ ===== ==========================================
``sg13g2_sdfrbpq_1``             1     a new register bit, on a scan chain
``sg13g2_buf_2``                 2     fanout trees under Liberty's limit of 8,
                                       and rebuffering a patched net
``sg13g2_dlygate4sd3_1``         1     hold padding of a patched short path
``sg13g2_inv_2``                 2     polarity, or a pair as a buffer
``sg13g2_nand2_1``, ``nor2_1``   1     two-input functions in both polarities,
``and2_1``, ``or2_1``            each  so that a patch needs no extra inverter
``sg13g2_mux2_1``                1     a mode select
``sg13g2_a21oi_1``, ``o21ai_1``  1     the next-state term of a register with
                                 each  enable
================================ ===== ==========================================

A signal that must reach 19 pins needs three drivers of at most 8 loads,
so two buffers of its own group and one of a neighbouring group build the
tree. The groups are seeded on the flops themselves, one on every flop that
no earlier group reaches within 130 um, so that every group stands where
cells can be placed. Spares must make 2% of the level's other cells at the
final layout, after the clock tree and every repair. Those added 5.4%
(partition) and 10.7% (top) to the cells after this step in release 1.1, so
the step plans for 15% more cells than it counts and seeds the groups
closer if the reach alone gives too few. With 13 cells to a group the reach
decides at both levels. The inputs of each group are tied by its own tie
cells, which the spare count leaves out. The gates and ties are set
``dont_touch``. The spare flops stay free and are clocked by ``core_clk``,
because a ``dont_touch`` flop would stop the tree builder. A group seeded on
a capture register joins that macro's capture strip, since legalization
would otherwise push it out of the band. After legalization the script
measures the distance from every flop to the middle of its nearest group,
adds a group wherever that is over 140 um and stops the flow if any flop
stays over 150 um. It lists the spares by kind in its log.

Each spare flop is then put on a scan chain, ahead of the nearest flop
that is clocked by the same ``core_clk`` net, so that it can be shifted and
tested like every other flop. Its scan enable joins that of the nearest
such flop whose scan enable net drives fewer than 8 pins, to keep Liberty's
fanout limit. A chain grows by the spares near it, 0 to 15 of them, so the
step then cuts the chains again: it joins the level's chains in the
stitcher's order, which runs on from each chain's last flop to the next
chain's first, and moves each cut to the flop nearest to an equal share.
A cut stays between two scan flops of one clock domain, beside no lockup
latch and after no synchronizer's first stage; the chain heads and tails
stay with their ports, and only the links at the old and new cuts are
rewired. The step traces every chain again and stops the flow on a fork,
an inverted link, a chain that misses its port or a lost flop (``make
spares-faults`` shows it stopping on a cut link). On runs part-10 and
top-10 the partition's chains hold 289 or 290 flops and the top's own 272
or 273.

The clock tree takes leaf clusters of at most 8 sinks, because Liberty's
fanout limit of 8 holds on clock nets too. Its skew is bounded
(``-max_skew 0.15``), because the tree builder otherwise spends skew on data
paths and leaves the port registers far from the mean arrival (1.13 ns of
skew on the first try). Buffers may stand up to 400 um apart. At 160 um the
tree had 25 levels and 0.5 ns more latency. Timing repair runs after the
tree in ``cts_post.tcl``, once the constraints have been read again with
the tree built, so that every port budget counts from the mean clock
arrival. Hold is repaired to 0.1 ns, because the extracted wires of sign-off
read a little faster into the SRAM pins than the flow's estimate.

Global routing sees only the wires that cross from one cell of its 7.2 um
grid to the next. Each layer therefore keeps back the share of its routed
length whose two ends lie inside one such cell on a routed layout of the
same level (pin access, local turns and jogs), rounded up to 5%, as
``scripts/route_share.py`` reads it from the routed DEF. The partition's
reserve was set on part-3 by an earlier measure, which also counted the
short segments that cross a cell edge, and the global route sees those.
It stands above the share that the present measure reads, and the
partition routes within it. The top's reserve follows the present
measure on top-8:

========= ============ ============ ========== ============ ==========
layer     part-6       part-3       partition  top-8        top
          measured     measured     reserve    measured     reserve
                       (earlier)
========= ============ ============ ========== ============ ==========
Metal2    29.2%        53%          55%        25.2%        30%
Metal3    13.9%        26%          30%        4.8%         5%
Metal4    2.2%         5%           5%         8.8%         10%
Metal5    0.9%         2%           5%         0.5%         5%
========= ============ ============ ========== ============ ==========

The kit's tracks on Metal2 to Metal5 lie on the cells' grid, 0.48 um apart
in x on the vertical layers and 0.42 um in y on the horizontal ones, so a
routing cell holds 15 vertical and 17 horizontal tracks a layer. The via
stacks of the power grid and the partitions' edges take 5.2% of Metal2,
2.7% of Metal3, 4.4% of Metal4 and 1.3% of Metal5 at the top beyond the
reserve (the router's resource table of top-8), and the router counts
those as blockages. In the top's spine band, 189 um high, each vertical cut then
offers Metal3 and Metal5 about 800 tracks. With the reserve of top-6 on
Metal3 (15%) the global route of top-8 ended 91 tracks over on 91 cell
edges, all on Metal3 and Metal5 across the band between x 2,390 and
3,190 um, where the partitions' traffic and the spine's logic pass the
middle of the die. The present reserve gives that band about 45 more
tracks on Metal3.

Detailed routing starts only from a global route within the adjusted
capacity: after the antenna repair, ``antenna.tcl`` clears the overflow
markers of the earlier routes, reroutes in an empty incremental session
what the repairs and diodes left over capacity, and stops the flow if the
route leaves any marker. Run on the clock-tree database of top-8 with the
top-6 reserve, it stopped with 79 places over capacity.

The power grid's own wires on these layers are blockages that global
routing counts already, so they take no reserve. Signals are routed on
Metal2 to Metal5 only (``route_setup.tcl``). Antenna diodes are inserted on the global routes with
a margin of 30% (``antenna.tcl``), and the router cures what its own wires
add with jumpers and diodes. At the top, an ``sg13g2_antennanp`` diode is
placed beside every partition input and beside every gate that a partition
output drives (``flow/ctp_top/block_antennas.tcl``), because the partition
views carry no antenna values.

The detailed router's detours can take a net over a slew or load limit
that was met at global routing. In the first routed partition, six nets
into the banks of the right column missed the SRAM pins' slew limit of
0.595 ns, the worst by 0.87 ns at sign-off. After detailed routing,
``route_eco.tcl`` therefore extracts the routed wires, repairs slew and
capacitance with 15% of each limit in hand (sign-off's extraction at the
slow corner reads about a tenth more capacitance), legalizes only the new
and resized cells, and routes again every net whose pins changed or moved.
The cells keep their places by being locked around the legalization alone:
locked during the repairs, they could not be resized, and on top-8 the
setup repair after the hold repair left a path 0.68 ns short with no change
made.

Decap goes in before detailed routing (``decap.tcl``), where the router
still sees it. The cells are ``sg13g2_decap_8`` and ``sg13g2_decap_4``,
placed where the flow's own static IR analysis finds the largest drop, up
to 4% of the standard cell area. The step stops the flow if less is placed.
The same step then fills every row gap with decap cells, because filler
cells carry about 29% Activ and decap cells about 50%, and the kit asks for
35% of Activ over the die. It keeps two sites free at the end of each gap
for the router's antenna diodes, and keeps off the hard placement
blockages. The repair after routing takes the fill cells within
``ECO_FILL_REACH`` (10 um) of every new or resized cell out before it
legalizes. After routing, the remaining gaps take plain filler cells,
because decap cells inserted after routing break the Metal1 spacing rule
M1.b next to the wires.

Density fill is drawn on the merged GDS (``density_fill.py``), since the
kit's fill script is slow on a die of this size and the router's database
needs no fill. The kit asks for 35% of Activ and of each metal from
Metal1 to Metal5 over the die. Activ fill goes only where no cell or macro
stands, in squares of 3.4 um and then 1.4 um, and GatPoly fill in what is
left, 1.1 um from the Activ fill. No metal fill box is narrower than the
kit's minimum filler width of 1 um (MFil.a1) or longer than its 5 um
(MFil.a2). Metal1 to Metal4 get squares of 5 um, bars of 5 x 2 um, squares
of 2 um, bars of 5 x 1 and 2 x 1 um and squares of 1 um in turn, the bars
along the layer's routing direction, each pass in the gaps that the
larger boxes left, 0.42 um apart and from other metal (MFil.b, MFil.c),
because most of the free metal lies in narrow gaps between the routes,
which run along that direction. Metal5 gets the squares alone, since the
bars took the partition's Metal5 to 59.4% in a trial fill, against the
kit's maximum of 60%. TopMetal1 and TopMetal2 get 6 um squares 3.2 um
apart. Below Metal5 no fill is drawn over a macro. ``make drc-windows``
runs the kit's filler rules, which sign-off leaves out on a die of this
size, on windows of both levels.

Activ fill outside the rows adds about 0.5% of the die. With decap in the
row gaps the partition's Activ reads 38.7% of its die and the top's 38.3%,
measured on the merged, filled GDS of runs part-3 and top-6, and the kit's
density deck passes. At the top, the partitions carry their own fill, and
only TopMetal2 may be filled over them. The top's
TopMetal2 straps leave gaps of 10 um, in which no fill square keeps its
3.2 um space, so the top draws no TopMetal2 fill. Its straps cover 60% of
the die, under the kit's maximum of 70%.

The top lays TopMetal2 straps across the partitions, and partition fill
beside a strap would break the filler space rule TM2Fil.c (3 um). The
partition's TopMetal2 fill is therefore drawn only where the top's straps
will cover it: boxes of 10 x 10 um (the largest filler width, rule
TM2Fil.a1), 3 um apart, in rows 10 um high every 25 um from 11 um above the
partition's origin (``PART_TOPMETAL2_FILL_ROWS`` in ``flow/flow.mk``),
under the middle of the top's 15 um straps. This follows from the
partition row at y = 200.34 um and the top's straps (50 um pitch, VSS
25 um above VDD), and must move with either. Rows 15 um high broke rule
TM2Fil.a1 on every box in a development run.

In the partition grid, the rail via stacks from Metal1 to TopMetal1 and the
Metal5 straps' own vias land on the same crossings where a rail runs under
a strap of its net. The two TopVia1 arrays then broke the cut spacing rule
(2,516 router markers). ``flow/ctp_part/pdn_vias.tcl`` removes the smaller
array after the grid is built, since the strap's array joins Metal5 to
TopMetal1 there and the rail stack still lands on the strap.

The figures of the partition's second run (part-2 in *Partition layout
run*), with the flow's own parasitics at the slow and fast corners:

.. image:: images/ctp_part_route.png
   :width: 45%

============================================ ==================================
figure                                       partition
============================================ ==================================
standard cells, spares included              31,291 before the tree
spares                                       648 in 81 groups (2.07%),
                                             81 scan flops, all on the
                                             chains, farthest flop 136.5 um
                                             from a group
clock tree latency, skew (slow, estimate)    1.67 to 1.88 ns, 0.20 ns
decap                                        2,260 cells, 26,962 um2, 4.08%
global route overflow                        1,112 tracks over the adjusted
                                             capacity on 673 gcell edges,
                                             none over the physical tracks
detailed route markers                       0
antenna violations                           0 (38 diodes on the global
                                             routes, 105 jumpers by the
                                             router)
repair after detailed routing                7 buffers, 3 resized cells,
                                             12 nets routed again
setup WNS, TNS (slow, extracted)             +0.52 ns, 0
hold WNS (fast, extracted)                   +0.09 ns
area with macros, utilization                1,040,737 um2, 60%
static IR drop, flow's estimate              VDD 5.76 mV (0.48%), VSS
                                             5.82 mV (0.49%)
============================================ ==================================

The flow's IR figure uses its default activity at the slow corner and its
own bump pattern, not the workload and the TopMetal1 pins. Sign-off read
0.17% on the first routed partition, where the flow read 0.65%
(*Partition sign-off run*).

Top level
---------

Outline and partition row
~~~~~~~~~~~~~~~~~~~~~~~~~

The four partitions stand in one row along the north edge, ``u_part0`` in
the west to ``u_part3`` in the east, all R0 so that their pins face the
spine. The channels between them are 30.24 um wide (at most 40 um), and
hold only the TopMetal1 straps of the top, so cells are kept out of them.
The spine below the row takes the top's cells at 50% utilization.

======================================= ======================
quantity                                value
======================================= ======================
partition die                           1,421.76 x 1,270.08 um
core width (4 partitions, 3 channels)   5,777.76 um
top cells after the scan swap           538,505 um2
spine height at 50% (50 rows)           189.00 um
core height                             1,459.08 um
die                                     5,797.92 x 1,481.76 um
spine utilization after placement       53.8%
======================================= ======================

Pins
~~~~

The camera stream (``cam_*``) is placed on the west edge and the depth
stream (``dep_*``) on the east edge, both beside the spine. AHB-Lite, TAP,
clocks, resets and scan are on the south edge (``flow/ctp_top/pins.tcl``).

Power grid
~~~~~~~~~~

============ =========== ========== ========== ================================
layer        direction   width (um) pitch (um) where
============ =========== ========== ========== ================================
Metal1       east-west   0.44       3.78       spine rows
TopMetal1    north-south 6.00       72.60      spine and channels
TopMetal2    east-west   15.00      50.00      the whole die, VSS 25 um above VDD
============ =========== ========== ========== ================================

The TopMetal1 pitch is one twentieth of the partition pitch (1,452 um), so
the same pair of straps falls in the middle of every channel. Over the
partitions the top's TopMetal1 is cut, and a macro grid joins the
TopMetal2 straps to the partitions' own TopMetal1 pins with TopVia2 only.

Supply enters at five VDD and five VSS taps on the edge straps of
TopMetal2. These are the power sources for the sign-off IR analysis. The
floorplan step writes them to
``build/ctp_top/reports/ihp-sg13g2/ctp_top/base/power_taps.txt``:

====== ======= ========================== ==========
net    edge    x (um)                     y (um)
====== ======= ========================== ==========
VDD    north   966.32, 2898.96, 4831.60   1466.34
VSS    north   1932.64, 3865.28           1441.34
VDD    south   1932.64, 3865.28           16.34
VSS    south   966.32, 2898.96, 4831.60   41.34
====== ======= ========================== ==========

The top's 1.0% must carry the current of all four partitions from ten point
taps, east-west along TopMetal2 and north-south through the TopMetal1 of
the partitions, which are also the partitions' supply pins. Sign-off counts
each partition at the power of its own run. The first layouts, with
TopMetal2 at 10 um, the partitions' TopMetal1 at 2.2 um and ending 11 um
short of the partition's north edge, dropped 4.31% on VDD and 1.97% on VSS
(layout top-6 with the partition's run part-3 counted at 52.72 mW each).
The north VDD strap, which holds three of the five VDD taps, lay above the
partitions' TopMetal1 and reached the grid only through the channel
straps, one of which carried 35 mA. An earlier figure of 0.43% had counted
the partitions at 0 W.

The grid was rebuilt with the partitions' TopMetal1 at 10 um and reaching
their edges, the top's TopMetal2 at 15 um and TopMetal1 at 6 um. As a
sheet, TopMetal2 now gives 0.048 ohm per square east-west and the
partitions' TopMetal1 0.16 ohm per square north-south. Each rail's stack up
to TopMetal1 keeps to four cuts, because the wider straps' full stacks cost
the top's global routing 90 tracks of overflow. The flow's own analysis on
the placed top, with every partition at 52.72 mW, read 0.75% on VDD and
0.71% on VSS. The signed-off figures are in the second-pass record.

Each stack's landing pads on Metal3 and Metal5 also take the horizontal
signal tracks at its rail in the routing cell under the strap. The spine
band's horizontal tracks are what its global route runs short of, and on
top-8 and the layouts after it the last overflowed routing cell edges lay
at the TopMetal1 strap columns (x 1,723 and 3,175 um), where the router
counted 29 or 30 tracks against 32 elsewhere. The band's cells draw about a
tenth of the top's current, so ``flow/ctp_top/stacks.tcl`` keeps each band
rail's stack at every second strap of its net, the even rails at the even
straps and the odd rails at the odd ones, after the grid is built and
before it is checked. No rail then runs more than 145.2 um between stacks;
by the rail estimate of the partition's grid above, at the band's current,
that adds well under 0.1 mV. The short rails in the channels meet one strap
of their net and keep it.

Scan and placement
~~~~~~~~~~~~~~~~~~

Each top ``scan_in[i]`` that feeds a partition is joined to the matching
``scan_out[i]`` through that partition's chain. The top's own flops are
stitched as in the partition, on the ports that remain.

================================ ==========================================
figure                           top
================================ ==========================================
scan flops                       6,449 (core_clk 6,317, fab_clk 82, tck 50)
chains                           16 own, 88 through the partitions
flops per chain                  403 to 404 (limit 300, missed)
lockup latches                   2
scan_en tree                     6,737 enables, 38 levels, at most 8 loads
setup WNS (core_clk)             +0.50 ns, at ``u_part3/core_rst_n``
recovery WNS                     +1.12 ns
setup TNS                        0
hold WNS (ideal clocks)          +0.30 ns
placed instances                 26,239
================================ ==========================================

The top's own flops need at least 22 chains of 300
(``ctp_pkg::TOP_SCAN_CHAINS`` is 16), and 24 chains of 269 leave room for
spare flops. Until the port count is raised, the chain length check fails
at the top.

Clock trees and routing
~~~~~~~~~~~~~~~~~~~~~~~

The top's stages after placement are those of the partition, with the
partition's views from its routed database. The ``core_clk`` tree reaches
the partitions' clock pins at about 1.1 ns and the top's registers at up to
2.75 ns at the slow corner, because each partition clocks its own registers
about 1.7 ns after its pin.

The shift mode runs ``core_clk``, ``fab_clk`` and ``tck`` from one tester
clock, so their trees must end together. After the trees are built,
``flow/ctp_top/cts_post.tcl`` puts ``sg13g2_dlygate4sd3_1`` cells behind
the ``tck`` and ``fab_clk`` ports until the mean arrival at their
registers meets that of ``core_clk``. The repair after detailed routing
also repairs setup at the top with 0.45 ns in hand, because the table read
path runs long wires along the spine, on which sign-off's slow corner
reads more capacitance than the flow's extraction.

.. image:: images/ctp_top_route.png
   :width: 100%

================================ ==========================================
figure                           top (run top-4 in *Top layout runs*)
================================ ==========================================
mean clock arrival (slow)        ``core_clk`` 2.15 ns, ``tck`` 2.19 ns,
                                 ``fab_clk`` 2.27 ns (three delay cells each)
spares                           595 in 85 groups (2.23%), farthest flop
                                 132.3 um from a group
antenna diodes at partition pins 772
decap                            2,256 cells, 4.08% (judged in partitions)
global route overflow            990 tracks over the adjusted capacity,
                                 none over the physical tracks
detailed route markers           0
setup WNS, TNS (slow, extracted) +0.47 ns, 0
hold WNS (fast, extracted)       +0.06 ns
================================ ==========================================

Scan enable and reset distribution
----------------------------------

``scan_en`` and the asynchronous resets reach thousands of pins at both
levels. Their buffer trees are built by ``flow/common/signal_tree.tcl``
after global placement and ahead of design repair (``PRE_RESIZE_TCL``), so
that the repair finds them within Liberty's limits and leaves them alone.
The script finds its nets by query:

- ``scan_en`` from its port, with every pin behind it (the ``SCE`` pins of
  the scan flops and clock gates, and at the top the ``scan_en`` pins of
  the four partitions),
- every net that drives ``RESET_B`` pins, traced back through buffers and
  inverters to its first other driver or input port, with every pin behind
  it. A net with no more loads than a leaf takes keeps its wiring.

At the top, the synchronized core reset also feeds 256 gate inputs, 111 of
them through inverters. The inverted loads get leaves of their own, driven
by inverters (``sg13g2_inv_2``) from the level above.

The script removes the buffers and inverters that synthesis and global
placement left on these nets and builds each tree from the loads up. A
level is cut into clusters of at most its fanout by halving the loads
along the wider side of their bounding box until each cluster is small
enough, and the cluster's buffer is placed on the load nearest to its
middle. Levels are added until one root buffer can drive the last one, and
the root is placed beside the driver, so that a port also gets its input
buffer. A branch longer than 300 um gets buffers of its level's size along
it, one every 300 um. Every load of a tree is thus reached through the same number of levels,
plus the repeaters of its branches.

============= ======= ==================== ===================
level         fanout  partition cell       top cell
============= ======= ==================== ===================
leaves        7       ``sg13g2_buf_2``     ``sg13g2_buf_2``
second        8       ``sg13g2_buf_8``     ``sg13g2_buf_4``
third         8       ``sg13g2_buf_16``    ``sg13g2_buf_8``
fourth, up    8       ``sg13g2_buf_16``    ``sg13g2_buf_16``
root          8       ``sg13g2_buf_16``    ``sg13g2_buf_16``
============= ======= ==================== ===================

The leaves take 7 loads, one under Liberty's fanout limit of 8, because
the clock tree step later joins the scan enable of each spare flop to the
nearest ``scan_en`` leaf with room. Every cell and net of a tree is
``dont_touch``, except these leaf nets. The script times each tree with the
placement's wire estimate and stops the flow if any of its nets breaks
Liberty's slew, capacitance or fanout limit at the slow corner, since no
later repair may mend them. Its log gives, for each tree, the loads, the
cells of each level and the latest arrival and largest slew at a load.
The partition's upper levels take larger cells than the top's, because
the repair's crosstalk estimate flagged fewer of its reset nets with them
in trial placements.

============================== ======== ======================== ============ ============
tree                           loads    cells by level, from     arrival      slew
                                        the root (with           (ns)         (ns)
                                        repeaters)
============================== ======== ======================== ============ ============
partition ``scan_en``          6,305    1, 2, 15, 113, 901       1.27         0.12
                                        (1,048)
partition core reset           188      1, 4, 27 (51)            1.88         0.59
top ``scan_en``                6,741    1, 2, 16, 121, 963       1.69         0.24
                                        (1,143)
top core reset                 5,262    1, 2, 12, 94, 752        2.95         0.33
                                        (903)
top ``fab_rst_n``              55       1, 8 (9)                 0.44         0.17
top ``trst_n``                 50       1, 8 (18)                1.29         0.30
============================== ======== ======================== ============ ============

The arrival counts from the driver of the tree (the port, or the mux of
the reset retiming register or synchronizer), at the slow corner, as the
script reported it before design repair. The figures come from a run of
the flow through the clock tree step on the netlists of part-3 and top-6,
with the top on the partition views of part-3.

The table below compares the trees that the placer's repair built in the
routed layouts part-3 and top-6, timed with their extracted wires, with
the designed trees after the clock tree step of the same netlists, timed
with the placement estimate. The farthest load is the one that the signal
reaches last. The figures after the tree step include the spare flops.
The two kinds of row use different wire models, so compare the depths and
take the times as estimates.

=================== ========== ================ ============ ============ ============
tree                layout     buffers and      deepest      farthest     largest
                               inverters        path         load (ns)    slew (ns)
=================== ========== ================ ============ ============ ============
partition scan_en   part-3     1,085            14           4.67         1.37
partition scan_en   designed   1,048            10           2.35         0.61
partition reset     part-3     70               18           3.36         0.39
partition reset     designed   51               7            1.88         0.62
top scan_en         top-6      1,310            28           9.84         1.45
top scan_en         designed   1,143            13           2.58         1.30
top core reset      top-6      1,122            35           4.70         0.63
top core reset      designed   903              17           2.86         0.32
=================== ========== ================ ============ ============ ============

The top's largest ``scan_en`` slew after the tree step is at a clock gate
of the resampling table that the clock tree step moved away from its
leaf, which then spans 1.5 mm. It stays within Liberty's 2.5 ns.

After the clock tree step, recovery from the partition's reset tree has
3.90 ns to spare and from the top's core reset tree 2.95 ns (slow corner,
placement estimate). With the placer's trees the placement stage had
left 0.32 ns and 1.12 ns, with ideal clocks.

Timing scan_en in the shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift mode holds ``test_mode`` and the resets but leaves ``scan_en``
free, with the input budget of the other shift inputs (16 ns at the top,
25.2 ns or 63% of the 40 ns period in the partition, against the mean
clock arrival). The shift and capture paths of every flop, and the
settling of ``scan_en`` before the capture edge, are then timed at the
tester clock. The functional paths into the flops' data inputs, which the
scan multiplexer hid before, are timed too, and those between
``core_clk``, ``fab_clk`` and ``tck`` count as paths of one 40 ns clock.
At the top's slow corner on top-6 the worst setup path of each clock
had +9.91 ns (``core_clk``, from ``scan_en`` to a clock gate), +16.34 ns
(``fab_clk``) and -3.76 ns (``tck``, below).

Sign-off's slack, electrical, constrained and crossings checks were run
with these constraints on the routed layouts part-3 and top-6, with the
placer's trees. The partition passed all four (shift mode setup +7.66 ns
at the slow corner, from ``scan_en`` to a clock gate of the FFT, hold
+0.056 ns at the fast corner). The top failed two:

- Setup from ``scan_en`` to ``u_tap.tdo``, a flop on the falling edge of
  ``tck``, missed by 3.76 ns at the slow corner and by 1.38 ns at the
  typical one. That flop captures half a tester cycle after the launch,
  so ``scan_en`` must settle within 20 ns, of which the 16 ns budget, the
  uncertainty and the clock latencies leave about 2 ns for the tree. The
  designed tree reaches it with +0.05 ns at the clock tree step (placement
  estimate, slow corner).
- The crossings check found a crossing in the shift mode that no entry
  lists, from ``u_tap.dr_shift[28]`` (``tck``) to ``scan_out[111]``, whose
  budget counts against ``core_clk``. With ``scan_en`` free the check
  takes it as 0 and sees the chain's last flop as functional logic.

Hold in the shift mode passed on top-6 (+0.062 ns at the fast corner,
from ``scan_en`` into the resampling table). At the clock tree step of the
designed top, the shift mode's hold passes at the slow corner (+0.169 ns,
into the AHB request's synchronizer), and the fast corner was not timed.
The functional paths that the shift mode now times for hold, crossings
among them, are repaired on the routed top by ``make eco-top``, which
repairs hold in the shift mode. The partition's shift mode at its clock
tree step has +10.31 ns of setup, from ``scan_en`` to a clock gate of the
FFT, and +0.139 ns of hold at the slow corner.

Open points of the distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The repair's crosstalk estimate still flags three nets of the
  partition's reset tree (the worst a 300 um repeater branch, which it
  reckons could move by 0.71 of the supply) and one of the top's
  ``trst_n`` tree (0.64). They stay as built because the trees are
  ``dont_touch``. With the reset nets left open, the repair strung the
  partition's reset tree into 134 cells, 23 deep, and its farthest load
  moved from 1.88 to 4.02 ns. Sign-off has no noise check, so these nets
  are unchecked.
- The ``scan_en`` path into ``u_tap.tdo`` has 0.05 ns to spare in the
  shift mode at the clock tree step, and missed by 3.76 ns on top-6. Either
  the tester gives ``scan_en`` a smaller budget than the other shift
  inputs, or the shift constraints state that ``scan_en`` settles a whole
  cycle ahead of capture, with its reason.
- The crossing from ``u_tap.dr_shift[28]`` to ``scan_out[111]`` in the
  shift mode needs an entry in the top's sign-off configuration, or a
  ``scan_out`` budget against the clock of the chain's last flop.
- The designed trees have been run through the clock tree step only.
  Routing, the routed sign-off and the partition views from the new
  partition are not yet run with them.

Running the flow
----------------

``flow/flow.mk`` runs the layout flow with the synthesized netlists and
the functional constraints. Each level builds under ``build/LEVEL/`` and
saves a database and a DEF after each stage (``2_1_floorplan`` after the
scan swap, ``2_floorplan`` after the grid, ``3_3_place_gp`` and
``3_place``). Every job runs on 4 threads.

======================================= ===============================================
target                                  does
======================================= ===============================================
``make place-part``                     partition from the netlist to detailed placement
``make place-part STAGE=gpl``           partition through global placement (CI)
``make abstract-part``                  LEF and slow, fast and typical Liberty of the placed partition
                                        (of the routed one with ``PART_ABSTRACT_STAGE=6_final``)
``make place-top``                      top from its netlist to detailed placement
``make restart-part-floorplan``         redo the partition from the floorplan on
``make restart-part-place``             redo the partition from the first placement on
``make cts-part``, ``grt-part``         partition through the clock tree, or through global routing
``make route-part``                     partition through detailed routing and filler cells
``make final-part``                     partition to the filled GDS, then its views from the routed database
``make final-top``                      the same for the top (``cts-top``, ``grt-top``, ``route-top`` alike)
``make final-top-eco``                  revision 1.3: checks the rebuilt routed 1.2 DEF of both levels
                                        against their record, patches the routed top with spare cells and
                                        writes its final results and filled GDS (flow variant ``eco13``)
``make eco-spares``, ``eco-candidates`` spares within reach of the logic to patch, and setup slack
                                        through each candidate point, on the 1.2 top
``make eco-picture``                    picture of the patched area with the used spares marked
``make gds-repeat``                     each level's filled GDS, the patched top's too, written again
                                        and compared by sha256
``make gds-repeat-faults``              shows that the comparison fails on a dated GDS
``make check-part``, ``check-top``      floorplan and scan check of the placed level
``make check-part-faults``              shows that the check fails on two faults
``make check-floorplan``                check of the partition after global placement (CI)
======================================= ===============================================

A stage is redone when the content of one of its inputs changes, not when
a file is only touched. Each stage keeps a hash of its inputs (the netlist
and constraints for the import, the configuration and the floorplan and
grid scripts for the floorplan, the pin, scan and repair scripts for the
placement). A changed hash removes the first database of that stage, and
every later stage follows. A setting given on the make command line is not
part of any hash, so restart the stage that it changes yourself. Each
timing view of the abstract is written in a session of its own, from the
placed constraints without the port driving cell, because several loaded
corners give every view the slow clock-to-output. From the routed database
the view script extracts the wires, writes them to ``ctp_part_CORNER.spef``
with their capacitance scaled as sign-off scales its own extraction (1.12
slow, 1.0 typical, 0.88 fast) and reads that file back, because the
extraction reaches the timer only through a parasitics file. Views written
without it carried pin loads alone, and their clock-to-output arcs were
about 0.9 ns early.

The flow times the functional mode. ``make eco-top`` runs between the
top's detailed routing and its filler cells: it loads the routed top with
the shift mode's constraints at the slow, fast and typical corners,
repairs hold with ``TOP_ECO_HOLD_MARGIN`` (50 ps) in hand, and routes the
touched nets again. ``make final-top`` runs it whenever the routed
database changes.

Metal-only patches
------------------

A change of function after the base layers are ordered is made on the
routed and filled top by ``make final-top-eco``, in a flow variant of its
own (``eco13`` for revision 1.3). The stage first compares the routed DEF
of both rebuilt levels with ``runs/routed_bases.csv``, which ``make
routed-bases`` wrote from a build whose filled GDS carried the checksums
of the 1.2 and 1.3 manifests, so that the patch can only start from the
released routed layout; the fill is left out of that comparison, because
it is drawn on the GDS alone and a later release may draw it anew. The patch itself is a
list of ``eco_connect`` lines (``flow/ctp_top/eco_1_3.tcl``), each joining
one pin to a net. ``flow/common/eco_func.tcl`` makes them on the database
with incremental global routing open, takes the wires off every net that
changed, routes those nets again in detail and writes ``6_1_fill.odb``.
The flow's own final report and GDS merge then run in the variant, and
the GDS is filled as for the full flow, so the patched top ends with the
same results (``6_final.odb``, ``.def``, ``.v``, ``.sdc`` and ``.gds``).

The script allows only a spare cell to drive a new net, and stops if any
cell is added, removed, resized, moved or turned. The spares and the reset
and scan enable trees are ``dont_touch``; each is freed for its own
connection alone. After routing the script lists every net whose wiring
changed (``6_eco_nets.txt`` in the variant's reports) and stops if the
router moved a wire at a TAP register that the patch did not touch. The
stage is redone when the base database, the patch or its scripts change.
``make eco-faults`` shows it stopping on a patch line that joins the
output of a base cell to a new net (FLW-0962), and on the wire of
``net5382``, which the router moves at ``_17050_``, once that cell is
held (FLW-0970).

The 1.4 top takes one more stage on the patched database before its final
report, ``make eco14-antenna-top`` (``flow/common/eco_antenna.tcl``). The
router's antenna model reads lower ratios than the GDS gives where a
driver is joined only by a higher metal, so the stage holds the
cumulative ratio of every metal ``ECO14_ANTENNA_MARGIN`` (15%) below the
technology LEF's for its session, and routes the nets over that again
with bridges, in metal and vias alone. A net over the limit on Metal5
alone, the highest signal layer, has no layer above it for a bridge; it is
routed on Metal2 to Metal4 and bridged on the layer above its long wire.
The stage stops on a clock net over the tightened limits, on any cell
added, removed or moved, on any net over the LEF's own limits after it,
and on a wire moved at a TAP register; it lists every net it routed again
in ``6_antenna_nets.txt``. The stage is redone when the patched database,
its script or the margin changes.

Checks
------

``scripts/check_floorplan.py`` holds the placed design and the flow's
settings to the floorplan and scan targets, and exits with 1 and a
``FAIL`` line on every miss:

- utilization at the floorplan within 1.5 points of the target (without
  the tie cells that the floorplan step splits per load), aspect at most
  2:1 for the partition,
- every macro R0 or MX, inside the die, not overlapping, with its
  keep-out, and after legalization no cell inside a keep-out and every
  capture register within ``CAPTURE_DEPTH`` of its macro's pin edge,
- in the partition, the banks' pins facing the band, the reorder buffer
  mirrored, stack 0 north of stack 1, and the routing gap,
- at the top, the partitions west to east in one row with their pins
  south and channels of at most 40 um,
- every signal pin on its edge, none below a macro that stands on the
  south edge, and at or below Metal5,
- signal routing from Metal2 to Metal5 and supply wires at or below the
  level's supply layer,
- chains traced from each ``scan_in[i]`` to its ``scan_out[i]``, through
  port buffers and partitions, with every scan flop on exactly one chain,
  none over 300 flops, lengths within 10%, no chain ending on a
  synchronizer's first stage and a lockup latch at every change of clock
  domain,
- after legalization, a ``scan_en`` tree that reaches every scan enable
  with at most 8 loads a net.

``make check-part-faults`` writes two faulty copies of the placed DEF, one
with bank 0 turned to R270 and one with ``out_valid`` moved to the north
edge, and passes only if the check fails on both. On the run above, the
turned bank failed the orientation, die and pin side checks, and the moved
pin failed the pin edge check.

The global placement step also stops the flow on an untimed endpoint or an
unclocked register (``check_setup``), on a constraint that named nothing
when the constraints were read, and on an unconnected supply
(``flow/common/place_gate.tcl``). Both levels run it strict
(``PLACE_GATE = strict``). At the top, the functional and BIST constraints
time ``scan_in`` and ``scan_out`` with input and output delays of half the
core cycle, so the chain heads and the partitions' ``scan_in`` pins are
timed, and ``check_setup`` reports no untimed endpoint and no unclocked
register there.

Open items
----------

- The clock tree is rebuilt from scratch in every run and its latency and
  skew vary between runs (0.17 to 0.27 ns of skew). The top is balanced to
  the partition views of the same run.
- ``make place-top`` still takes the placed views when it runs before the
  partition is routed.
- The floorplan check's chain rule is run on the placed design, before
  the spare flops are stitched in. The scan shift check sees them.
- The partition's TopMetal2 fill rows follow the partition row at
  y = 200.34 um in the top and the top's strap pitch.
- The reset nets, ``core_rst_n`` in the partition and the synchronized reset
  at the top, reach thousands of reset pins through the placer's buffers.
  They meet recovery after the setup repair, with 0.32 ns and 1.12 ns to
  spare at placement. Watch them after the clock tree.
- The top's ``scan_en`` tree is 38 buffers deep along the spine. It is
  timed only in the shift mode, at 40 ns, where sign-off's slack passed on
  run top-6.
- Metal2 density meets the kit's 35% by 0.6 points in the partition and
  0.5 points at the top (runs part-3 and top-6).
