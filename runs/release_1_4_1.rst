Release 1.4.1: metal fill and antenna bridges of the 1.4 layout
================================================================

Release 1.4.1 has the function, the base layers and the routed partition
of release 1.4 (*Nandina-CTP specification*, section Revision 1.4). It
changes the layout in metal alone, for two faults of the 1.4 GDS that its
sign-off did not show:

- the metal fill of both levels drew squares of 0.6 um, under the kit's
  minimum filler width of 1 um (rules M1Fil.a1 to M5Fil.a1 of the kit's
  extra rules), which sign-off leaves out of a design of over 10,000
  cells;
- the camera input ``cam_data[41]`` of the 1.4 top, a port net of 886 um
  on Metal5 to its input buffer ``input2450``, stood at 195 in the
  router's antenna model against the limit of 200, and a measurement on
  the GDS with drivers counted only from the metal that joins them gave
  221.

Nothing else changed. The figures below name the run that made them.

Fill
----

``flow/common/density_fill.py`` draws no metal box under 1 um. Metal1 to
Metal4 take squares of 5 um, bars of 5 x 2 um, squares of 2 um, bars of
5 x 1 and 2 x 1 um along the layer's routing direction and squares of
1 um; Metal5 takes the squares alone, because in a trial fill of the
partition the bars took its Metal5 to 59.4%, against the kit's maximum of
60%. Global density from the kit's density deck inside sign-off's drc
(runs part-141 and eco-141; the top's GDS holds the partitions):

========== ================ ================ ============= ==========
layer      partition, 1.4   partition, 1.4.1 top, 1.4.1    kit's range
========== ================ ================ ============= ==========
Metal1     41.79%           41.90%           42.40%        35 to 60%
Metal2     35.93%           36.84%           36.61%        35 to 60%
Metal3     39.55%           41.17%           40.21%        35 to 60%
Metal4     47.91%           49.36%           48.21%        35 to 60%
Metal5     57.38%           56.36%           53.20%        35 to 60%
========== ================ ================ ============= ==========

The partition's 1.4 column was measured with a script of the development
build on the 1.4 GDS (drawn and fill shapes merged, over the die), not by
the kit's deck. Without the bars, squares of 1 um and more alone gave
Metal2 34.46% of the partition in a trial fill, under the kit's 35%. The
1.4 top's densities were not measured.

Antenna bridges
---------------

The 1.4 top is a metal-only patch of the 1.3 top, whose base layers are
taken as ordered, so no diode can be added. ``make eco14-antenna-top``
(``flow/common/eco_antenna.tcl``) runs after the 1.4 patch on its routed
database: it tightens every metal's cumulative ratio by 15% for its
session, finds 108 nets over that, routes the 56 that are over on Metal5
alone (the highest signal layer, with no layer above for a bridge) on
Metal2 to Metal4, and routes all 108 again with bridges. It left 0 nets
over the tightened limits and 0 router violations; 112 nets were routed
again, 5 of them moved to make way, none at a TAP register, and no cell
was added, removed or moved (run eco-141, as on the development build).
In the router's model ``cam_data[41]`` now stands at 163 on Metal4, its
highest layer, against the tightened 170.

The 15% margin covers the difference between the router's model and the
measurement on the GDS for ``cam_data[41]`` (195 against 221, 13%).

Routed bases
------------

The patch stages compared the rebuilt filled GDS of both levels with the
1.2 and 1.3 manifests, which any change of the fill breaks. They now
compare the routed DEF, which the patches start from, with
``runs/routed_bases.csv``. ``make routed-bases`` wrote that record from a
clean build of the layout inputs of commit ``95ee475``, whose filled GDS
equal the 1.2 and 1.3 manifests (partition and 1.2 top
``6aaacae8...`` and ``bc29e416...``, 1.3 top ``27a8cb5e...``), and it
refused to write when pointed at the 1.4 manifest instead. The GDS of a
patched top is now made again when the partition's GDS or the fill script
changes, which an incremental build missed before.

Checks added
------------

``make gds-checks`` is part of ``make signoff``:

- ``antenna-gds`` (``scripts/antenna_gds.py``) runs the kit's antenna deck
  on each level's whole GDS, copied at run time with three changes, so
  that a diffusion (a driver or a diode) protects a gate only from the
  layer that joins it and every ratio is held to 200. The top's GDS holds
  the partitions and the SRAMs, so its run counts every gate of the block.
  ``make antenna-gds-faults`` plants an inverter at the partition's west
  edge whose input alone carries 300 um of Metal1: the check fails on its
  two gates at every metal and on nothing else (development build).
- ``drc-windows`` (``scripts/drc_windows.py``) runs the kit's main deck and
  extra rules on 16 windows of the partition and 15 of the top, each
  120 um square, which hold the places where the 1.4 GDS broke the filler
  width, a grid of nine over the partition, and the top's spine band,
  channels and corners. A marker within 10 um of a window edge inside the
  die is not judged, since the cut leaves shapes without their
  neighbours; these are latch-up, area and pin markers of cut cells and
  wires. The kit's SRAMs are left out of the windows (sign-off takes them
  as black boxes). The windows cover 12.8% of the partition and 2.5% of
  the top. ``make drc-windows-faults`` plants a Metal2 filler box of
  0.6 um in window g5 of the partition, and the check fails on M2Fil.a1
  there alone (development build).

Both stand in for sign-off in the two rows of ``signoff/pending`` that
start with 'tool:'.

Sign-off
--------

``make signoff`` from a clean checkout of commit ``783bae3`` in an empty
build folder (runs part-141 and eco-141) rebuilt both levels of 1.2, whose
routed DEF equal the record, the 1.3 patch, whose routed DEF equals the
record, the 1.4 patch and its antenna bridges, and signed off the
partition and the 1.4 top:

- ``SIGNOFF PASS ctp_part``, 30 checks: setup +0.800 ns, hold +0.092 ns,
  59.00 mW, IR 0.117%, the same figures as run part-14; its layout is the
  routed partition of 1.2 with the new fill.
- ``SIGNOFF PASS ctp_top_eco14``, 32 checks: setup +0.099 ns (1.4:
  +0.091 ns), hold +0.130 ns, 264.08 mW, IR 0.507%, 0 router violations;
  ``frozen`` against the 1.3 top: 0 cells added, removed, resized or
  moved, 161 nets routed again (1.4: 46), base layers, pins, outline,
  ports and clock tree kept; ``record`` within 2% of ``runs/signoff.csv``.

``make release-signoff`` on the same layouts passed at both levels
(``SIGNOFF PASS ctp_part``, 30 checks, and ``SIGNOFF PASS
ctp_top_eco14``, 32 checks, both reports marked release). ``make views``
from the same checkout, compared with the 1.4 manifest, wrote 23 views
(``runs/manifest_1_4_1.csv``), 12 with the 1.4 checksum; ``make
gds-repeat`` wrote the four GDS again byte for byte; ``make
model-compare`` passed (17 ps functional, 18 ps shift, 30 allowed); ``make
handoff-report-eco14`` listed no item not met.

Lines taken from the run's logs (``build/signoff-ctp_top_eco14.log`` and
``build/checks/gds-checks.log``; the count of 161 nets is the ``frozen``
figure ``nets_rerouted`` of its report)::

  PASS  antenna      1 of 1 items passed, 131 s
  PASS  frozen       7 of 7 items passed, 237 s
  PASS  drc          3 of 3 items passed, 1729 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ctp_top_eco14: 32 passed; not applicable: rebuilt, faults
  PASS antenna-gds: ctp_part, no gate over the kit's ratios with drivers counted from the metal that joins them
  PASS drc-windows: 16 windows of 120 um on ctp_part, no marker inside 10 um of their edges
  PASS drc-windows: 15 windows of 120 um on ctp_top, no marker inside 10 um of their edges
  PASS antenna-gds: ctp_top, no gate over the kit's ratios with drivers counted from the metal that joins them

The GDS of that run equal those of the development build, on which the
checks above were seen to pass and fail: partition ``7a3ff85d...``, top
``063f6c59...``.

What the checks saw on the 1.4 GDS
----------------------------------

On the GDS of release 1.4 (sha256 ``0257b79b...``, rebuilt from a clean
checkout of ``95ee475``):

- one window of 120 um at the top's north-west corner, which takes in a
  corner of partition 0, failed M1Fil.a1 to M5Fil.a1 (4, 328, 54, 78 and
  124 markers inside the window);
- the changed antenna deck on the whole top found no gate at 200 or more.
  A run on a cut of the GDS around ``cam_data[41]`` (the port, the wire and
  the buffer), with the deck's marker set at 150, 180, 190, 195, 200, 210
  and 220, put the buffer's input gates at 195 or more and under 200. This
  project's runs did not reproduce the figure of 221; the bridges are made
  all the same.

On the 1.4.1 GDS, ``antenna-gds`` and ``drc-windows`` passed at both
levels on the development build and in run eco-141.

Not done
--------

- No diode was added beside the inputs of the hardened blocks, beside the
  gates they drive or beside the SRAMs' inputs: the 1.4 base layers are
  taken as ordered. The 1.2 base flow places diodes at the partition pins
  of the top only (``flow/ctp_top/block_antennas.tcl``); the partition's
  SRAM inputs and the top's input ports have none. On the 1.4.1 GDS the
  changed antenna deck passes at both levels, SRAM inputs included.
- The kit's extra rules run on the windows above only, not on the whole
  die of either level.
- The bridges leave the 1.2 and 1.3 tops as they were; only the 1.4 top
  is taken to the antenna margin.
