Integration notes
=================

Nandina-CTP (``ctp_top``) is a hard block for IHP SG13G2 that turns camera
row segments into depth profiles at 140 MHz. It holds four hardened
partitions ``ctp_part`` in a row along its north edge and the top's own
logic in a spine along its south edge. You place it as one rectangle, feed
its supply at ten taps on TopMetal2, clock it with three asynchronous
clocks and reach its registers over AHB-Lite and its test logic over scan
ports and an IEEE 1149.1 TAP. These notes tell you what the block expects
from the chip around it.

Every figure below names the run that produced it. Release 1.4.1 is the
layout of release 1.4 with metal fill of at least 1 um at both levels and
metal bridges on the 1.4 top's nets within 15% of the antenna limits
(*Release 1.4.1: metal fill and antenna bridges of the 1.4 layout*).
Release 1.4 is the top of release 1.3 with a second metal-only patch,
which keeps the read data and the BIST fail flags over a core reset and
releases a stack only once its segment is written (*Revision 1.4:
metal-only ECO of the 1.3 top*). Release 1.3 added CTRL.RAW and IDCODE
version 2 to the top of release 1.2 the same way. The partition (run
part-141) and the 1.4.1 top (run eco-141) come from one ``make signoff``
run of commit ``783bae3``. The partition is the routed layout of release
1.2 (run part-11) with the new fill, and the top's cells, places, pins and
grid are those of run top-11 (*Sixth layout pass*), so figures of the
layout that the patches do not change still name runs part-11 and top-11.

Views
-----

``make views``, after ``make signoff``, writes the hand-off views into
``build/views`` from the signed-off databases and sign-off's extraction of
them, the top's from the 1.4.1 layout, with ``MANIFEST.csv`` giving each
file's size, checksum, commit, the sign-off run that judged its source and
whether it keeps the checksum of release 1.4. In release 1.4.1 the
netlists, the partition's abstract, timing models and constraints keep
it; both GDS files, the six parasitics files and the top's three
constraint files changed. The views:

=========================== ============ ====================================
view                        level        file
=========================== ============ ====================================
merged, filled GDS          ``ctp_top``  ``ctp_top/ctp_top.gds``
netlist                     ``ctp_top``  ``ctp_top/ctp_top.v``
parasitics, three corners   ``ctp_top``  ``ctp_top/ctp_top_CORNER.spef``
constraints, three modes    ``ctp_top``  ``ctp_top/ctp_top.MODE.sdc``
filled GDS                  ``ctp_part`` ``ctp_part/ctp_part.gds``
abstract                    ``ctp_part`` ``ctp_part/ctp_part.lef``
timing models               ``ctp_part`` ``ctp_part/ctp_part_CORNER.lib``
timing models, shift mode   ``ctp_part`` ``ctp_part/ctp_part_shift_CORNER.lib``
netlist, parasitics,        ``ctp_part`` ``ctp_part/ctp_part.v``,
constraints                              ``ctp_part_CORNER.spef``,
                                         ``ctp_part.MODE.sdc``
=========================== ============ ====================================

``runs/manifest_1_4_1.csv`` is the ``MANIFEST.csv`` of release 1.4.1, as
``make views`` wrote it from a clean checkout of commit ``783bae3`` on the
build of runs part-141 and eco-141: 23 files, each with a clean tree and
the verdict of the sign-off run that judged it (``PASS, 30 of 30`` for the
partition's 15 files, ``PASS, 32 of 32`` for the top's 8). Twelve keep the
checksum of release 1.4 and eleven changed. ``runs/manifest_1_4.csv`` is
that of release 1.4 (commit ``991dcd5``) and ``runs/manifest_1_3.csv``
that of release 1.3 (commit ``42e46bf``).

The written constraints have every value resolved and read in a plain
timing session. The partition's GDS is merged into the top's, so the top's
GDS is complete.

Both GDS files are written without the dates that GDSII allows in its
library and cell records, so two writes of the same databases give the same
bytes and a rebuild can be checked against the checksums of
``MANIFEST.csv``. ``make gds-repeat`` fills each level's merged GDS a
second time, prints the sha256 of both writes and fails unless they are
equal.

The constraints are in ``constraints/``, one file for each mode
(``ctp_top.func.sdc``, ``ctp_top.bist.sdc``, ``ctp_top.shift.sdc``), and
each reads ``ctp_top.common.sdc``. That file takes the mean clock arrival
at the registers from the sign-off tool's SDC procedure
``at_mean_arrival`` (*Clocking and constraints*), so a timer without it
needs the arrivals of the Clocks section below.

Partition timing models
~~~~~~~~~~~~~~~~~~~~~~~

A timing model holds the case analysis of one mode, so the partition comes
with two sets, each with a slow, a typical and a fast file:

=============================== ============ ===========================================
file                            mode         held inside the partition
=============================== ============ ===========================================
``ctp_part_CORNER.lib``         functional   ``scan_en`` and ``test_mode`` at 0
``ctp_part_shift_CORNER.lib``   scan shift   ``test_mode`` and ``core_rst_n`` at 1,
                                             ``scan_en`` free
=============================== ============ ===========================================

Both define the cell ``ctp_part``, so read one set in a timing session: the
shift set when you time ``ctp_top.shift.sdc``, and the functional set for
``ctp_top.func.sdc``. Only the shift set has setup and hold arcs on
``scan_en``. The BIST mode differs inside the partition only on the
macros' BIST enables, which carry no arcs, and the project's own sessions
read the functional set for it, but that use has not been compared with
flat timing. Each file was written in a session that loaded only its own
corner, from the routed partition with sign-off's extraction of that
corner, without a port driving cell and with no source latency, so your
clock tree to the ``core_clk`` pin adds its own latency. ``make views``
checks that the fast files' clock-to-output delays are 0.40 to 0.43 of the
slow ones (part-11), which a view written with the slow cells loaded would
not be (``bist_fail[0]`` from 2.918 ns slow to 1.256 ns fast).

``make model-compare`` times the top's boundary paths once with the models
and once flat, with both partition netlists and sign-off's extractions. In
the shift mode it times ``scan_en`` and every ``scan_in`` and ``scan_out``
pin of each copy on its own. Every difference stayed within the 30 ps
tolerance (*Boundary timing of the partition copies*, made at commit
``8fa2444`` on the layouts of runs part-11 and top-11): the functional
boundary paths within 17 ps, the shift-mode checks within 18 ps. The range
over the four copies, in ps, as the model's slack less the flat slack
(positive is optimistic):

================= ====== ========== ========== ====================
pins              corner setup      hold       worst flat hold (ns)
================= ====== ========== ========== ====================
``scan_in`` (88)  slow   -18 to +1  -1 to +17  0.649
``scan_in`` (88)  fast   -13 to +1  -1 to +13  0.208
``scan_out`` (88) slow   -2 to +1   -2 to +2   1.002
``scan_out`` (88) fast   -2 to 0    -2 to +1   0.358
``scan_en`` (4)   slow   0 to +1    -1 to -1   2.534
``scan_en`` (4)   fast   0 to +1    -1 to 0    1.045
================= ====== ========== ========== ====================

The largest differences are on ``scan_in`` pins that the top drives with
an ``sg13g2_buf_1`` over a long wire. The model loads that driver with the
partition's input as a lumped capacitance, so the driver's delay comes out
longer than flat (0.544 ns against 0.521 ns for ``u_part0/scan_in[11]`` at
the slow corner of part-10, with 0.63 ns of slew). The model's setup is
then pessimistic and its hold optimistic by up to 17 ps (part-11), on pins
with at least 0.2 ns of flat hold slack at the fast corner. The typical corner was not compared.

Outline and pins
----------------

The block is a rectangle with its origin at the lower left corner. The
camera stream enters on the west edge and the depth stream leaves on the
east edge, both beside the spine. Every other signal pin is on the south
edge. The north edge carries no signal pin. Signal pins on the west and
east edges are on Metal3, those on the south edge on Metal4. The block
routes signals up to Metal5 and uses TopMetal1 and TopMetal2 for its
supply, so no chip-level wire may cross it.

Every signal pin is fixed on its layer and position. The positions are
those of release 1.1 (run top-10), which ``flow/ctp_top/pin_positions.tcl``
holds for every later build and for a metal-only ECO, and the target check
of the top fails on any pin that moved. The tables below are generated from
the top's final DEF by ``scripts/pin_table.py``. Run it again on a new
layout:

::

  python3 scripts/pin_table.py --def build/ctp_top/results/ihp-sg13g2/ctp_top/base/6_final.def \
    --run RUN --out doc/integration_pins.rst

.. include:: integration_pins.rst

Supply and IR drop
------------------

The block has one supply, VDD at 1.2 V, and ground VSS. Its supply pins
are the east-west TopMetal2 straps of the table above. The supply was
analysed as entering at ten taps on the northmost and southmost straps of
each net, and your grid must land on each of these points. Each point lies
on the centre line of its 10 um strap.

====== ======= ======================================== ==========
net    edge    x of the tap centres (um)                y (um)
====== ======= ======================================== ==========
VDD    north   966.32, 2,898.96, 4,831.60                1,466.34
VSS    north   1,932.64, 3,865.28                        1,441.34
VDD    south   1,932.64, 3,865.28                        16.34
VSS    south   966.32, 2,898.96, 4,831.60                41.34
====== ======= ======================================== ==========

The sign-off IR analysis of the top feeds each net at exactly these points
with an ideal supply. If your grid reaches more of the straps, the drop
inside the block can only be smaller. Inside the top, the TopMetal2 straps
carry the current east-west and the partitions' TopMetal1 straps carry it
north-south to the partitions' cells (*Floorplan and flow*, section Power
grid).

Power at the full-rate fringe workload, at the typical corner, with the
activity of the testbench's ``fringe_power`` run (every resampling weight
non-zero, so every multiplier switches) between the first camera beat of
segment 2 and the last depth beat of segment 5 (44,463 to 119,853 ns,
runs part-141 and eco-141, the same figures as runs part-14 and eco-14):

=============================== ============ =================== ======================
level                           workload     1.25 times workload run
=============================== ============ =================== ======================
``ctp_part``, each              59.00 mW     73.75 mW            part-141
whole block                     264.08 mW    330.10 mW           eco-141, each partition
                                                                 at its part-141 power
=============================== ============ =================== ======================

At 1.2 V the whole block draws about 220 mA, or 275 mA at 1.25 times the
power. The partitions' power comes from their own run, so the whole
block's figure is an estimate for their share. Until release 1.3 the
figures came from a run with the identity table, whose multipliers do not
switch, over the whole run (52.02 mW and 233.76 mW).

The IR limit is 2% per rail at 1.25 times the workload power. The drops
of the two levels add, and each level is judged at the workload power
against its own share (0.6% for the partition and 1.0% for the top). The
top's analysis carries each partition's 59.00 mW through the top's grid to
the partition's TopMetal1 pins.

====== ======================= ======================= ========================
rail   partition (part-141)    top (eco-141)           both at 1.25 times
====== ======================= ======================= ========================
VDD    0.116% (1.39 mV)        0.507% (6.08 mV)        0.778%
VSS    0.117% (1.41 mV)        0.401% (4.81 mV)        0.648%
====== ======================= ======================= ========================

Clocks
------

The three clocks are asynchronous to each other. The block needs no phase
or frequency relation between them, and every crossing is a synchronizer
or a handshake (*Clocking and constraints*, section Crossings).

=========== ========== ============ ==================== ===================
clock       frequency  period (ns)  setup uncertainty    logic
=========== ========== ============ ==================== ===================
core_clk    140 MHz    7.142        0.2 ns               datapath, tables,
                                                         BIST, partitions
fab_clk     70 MHz     14.285       0.429 ns (3%)        AHB-Lite slave
tck         20 MHz     50.0         1.5 ns (3%)          TAP
=========== ========== ============ ==================== ===================

The hold uncertainty is 50 ps on every clock, and every delay is derated
by 5% both ways. The uncertainties must cover your clock's jitter and any
skew that your clock network adds between the block's clock pins and the
registers outside that talk to it.

In the scan shift mode you drive all three clock pins from one 25 MHz
tester clock (40 ns, uncertainty 1.2 ns). The block's trees were balanced
for this, with delay cells ahead of the ``fab_clk`` and ``tck`` trees, so
the three clock pins must be driven with aligned edges.

Mean clock arrival at the block's registers, after its clock pin (top-6,
sign-off):

=========== ============= ============= =============
clock       slow (ns)     typical (ns)  fast (ns)
=========== ============= ============= =============
core_clk    3.01          1.90          1.26
fab_clk     2.97          1.88          1.29
tck         2.69          1.70          1.16
=========== ============= ============= =============

The port budgets below count from these arrivals, so your registers that
drive or sample the block's ports must be clocked at the same time as the
block's own registers. The spread of the port registers' clock arrival
inside the block is 0.150 ns (top-6).

Resets
------

All three resets are active low and asserted asynchronously.

============== ========= =======================================================
reset          domain    release
============== ========= =======================================================
``core_rst_n`` core_clk  at any time, synchronized inside the block
``fab_rst_n``  fab_clk   synchronous to ``fab_clk``, as an AHB bus reset, within
                         the AHB-Lite budget
``trst_n``     tck       synchronous to ``tck``, within the TAP budget
============== ========= =======================================================

Hold each reset for at least eight cycles of its own clock and at least
four ``fab_clk`` cycles. ``fab_rst_n`` and ``trst_n`` act directly on
their logic, because the bus master or the JTAG controller may act on the
first clock edge after the release, so their release must meet the block's
recovery and removal checks as a timed input. In test mode (``test_mode``
high) the core reset synchronizer is bypassed, and all three resets must
then be held high while the chains shift, or they clear the flops.

Each domain can be reset alone. What the block does is given in
*Nandina-CTP specification*, section Resets:

============== ===========================================================================
reset alone    effect
============== ===========================================================================
core           Clears both tables (background to 0, resampling to i = n, w = 0), CTRL and
               STATUS, empties every pipeline, buffer and stack, aborts BIST and drops a
               BIST request that had reached the core. ``cam_ready`` and ``dep_valid``
               are low during the reset. After the release the block discards camera
               beats until one arrives with ``cam_first``. An AHB access during the
               reset ends with ERROR and no effect, or OKAY with the value before the
               reset if the core had already answered it. The BIST fail flags keep
               their value, and BIST_FAIL reads 0 until the next run completes.
fabric         Returns the AHB slave to idle. The core keeps running. An access whose
               request had reached the core completes exactly as issued or not at all,
               never as a partial write.
TAP            Returns the TAP to Test-Logic-Reset with IDCODE selected and clears the
               BIST request, which aborts a running March test. The datapath is then
               cleared as after a completed test.
============== ===========================================================================

The outcome of an access in the first cycles after each reset ends is in
*Nandina-CTP interface*, section Meeting requests.

Port budgets
------------

Each budget is the part of the clock period that the chip outside the
block takes, given as the maximum input or output delay against the mean
clock arrival above. The minimum delay is 0 on every port, so your logic
must hold each input until the block's clock edge and may sample each
output from that edge on.

=================== ============================================ ========== ============ ============
interface           ports                                        clock      func, bist   shift
=================== ============================================ ========== ============ ============
camera stream       ``cam_valid``, ``cam_first``, ``cam_data``,  core_clk   3.2 ns       16 ns
                    ``cam_ready``
depth stream        ``dep_ready``, ``dep_valid``, ``dep_last``,  core_clk   2.9 ns       16 ns
                    ``dep_data``
AHB-Lite            ``ahb_*``, ``fab_rst_n``                     fab_clk    7 ns         16 ns
TAP                 ``tms``, ``tdi``, ``trst_n``, ``tdo``        tck        20 ns        16 ns
scan                ``scan_in``, ``scan_out``                    core_clk   3.571 ns     16 ns
=================== ============================================ ========== ============ ============

The budgets assume that every input is driven as by an ``sg13g2_buf_2``
and that every output drives at most 20 fF. ``tdo`` changes on the falling
edge of ``tck`` and is sampled outside on the next rising edge. In the
shift mode the tester takes 40% of the 40 ns period on each side, and the
resets and ``test_mode`` are held high. The scan ports carry no data
outside the shift mode. ``core_rst_n`` has no budget. It is bounded inside
the block to one core cycle up to its synchronizer.

Sign-off of the top (top-6) timed every port with these budgets and met
setup and hold in every mode at the slow, typical and fast corners, with
a worst setup slack of +0.134 ns and a worst hold slack of +0.074 ns.

Registers
---------

The register map, the AHB-Lite transfer rules and the outcome of
requests that meet on one register are given in *Nandina-CTP interface*,
sections AHB-Lite slave, Registers and Meeting requests. Only 32-bit
accesses at word addresses are accepted, and each transfer inserts wait
states while it crosses to ``core_clk`` (typically six ``fab_clk``
cycles). ``ahb_htrans[0]`` and ``ahb_hwdata[31:16]`` are not read.

Test access
-----------

Scan
~~~~

Every flop of the block is a scan flop on one of 112 chains, from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 87 run through the
partitions, 22 through each (``u_part0`` takes chains 0 to 21, ``u_part1``
22 to 43, ``u_part2`` 44 to 65 and ``u_part3`` 66 to 87). Chains 88 to 111
hold the top's own flops. To shift, hold ``test_mode`` and ``scan_en`` high
and all three resets high, and drive the three clock pins from the tester
clock. ``scan_en`` is also the test enable of every clock gate, so the
gated clocks run while you shift. In functional use and in BIST hold
``scan_en`` and ``test_mode`` low.

======================== ======================== ============================= =======
chains                   flops per chain          lockup latches                run
======================== ======================== ============================= =======
0 to 87 (partitions)     289 to 290               none (one clock)              part-11
88 to 110 (top)          272 to 273               none                          top-11
111 (top)                272, one on the falling  2, from ``core_clk`` to       top-11
                         edge                     ``fab_clk`` and to ``tck``
======================== ======================== ============================= =======

A full load takes 290 shift cycles, about 11.6 us at 25 MHz. The project's
scan shift simulation passed through all 112 chains of the top's final
netlist (top-11) with the partition's final netlist (part-11) linked in,
without a mismatch; the chains differ by 6.2% of the longest, within the
10% that the requirements allow (*Project checks*, section Scan shift). Capture and scan coverage have not been
simulated.

Memory BIST through the TAP
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A March C- test over all 20 SRAM macros is started and read back through
private TAP instructions. The instruction register has 4 bits, captures
``0001`` and resets to IDCODE.

=========== ============ ====== ============================================================
code        name         length data register
=========== ============ ====== ============================================================
0001        IDCODE       32     ``0x2C7B0001`` (release 1.2: ``0x1C7B0001``)
1000        BIST_CTRL    1      Update-DR sets the request (1 runs, 0 aborts)
1001        BIST_STATUS  23     [0] busy, [1] done, [2] pass, [22:3] fail flag of macro m of
                                partition p at bit 3 + 5p + m
1111        BYPASS       1      every other code also selects BYPASS
=========== ============ ====== ============================================================

The manufacturer field of IDCODE is zero, and you assign it at chip
integration. To run the test, load BIST_CTRL with 1. The block finishes
the segment in progress, holds ``cam_ready`` low, runs the test and
clears its datapath, and then expects the next segment to start with
``cam_first``. Poll BIST_STATUS until done is set, then read pass and the
fail flags. BIST_STATUS and the AHB register BIST_FAIL show the fail flags
only while done is set and read 0 otherwise, also around a core reset. A new test needs the request to fall and rise again, and a TAP
reset or a core reset aborts a running test. The steps of a test are
given in *Top-level design*, section BIST. In the bist run of the
testbench, requested in mid-segment, ``BIST_BUSY`` stayed high for about
4,993 ``core_clk`` cycles (top-6, on the RTL and on the final netlist).

``tdo`` is driven only in Shift-IR and Shift-DR and is 0 otherwise,
because the block has no three-state output.

IR and test report
------------------

``scripts/handoff_report.py`` writes a short report for each level into
``build/handoff/`` from the whole sign-off runs and the project's own
checks: static IR drop per rail at the workload power and at 1.25 times
it, power, the testbench runs on RTL and on the final netlists, BIST and
TAP, the scan shift through every chain, the four-state reset check, the
DRC and LVS verdicts and the density of the merged, filled GDS. A figure
that rests on the partition's abstract is marked as an estimate, and the
script stops without a report when a section is missing from its inputs.
``make handoff-report`` runs the script on the logs that ``make signoff``
keeps in ``build/checks/``.

What is not signed off
----------------------

The partition and the 1.4.1 top say ``SIGNOFF PASS`` in one ``make
signoff`` run from commit ``783bae3`` (runs part-141 and eco-141), every
project check of that run passed, and the release runs of sign-off
(``signoff run --release``) on the same layouts are recorded in *Release
1.4.1: metal fill and antenna bridges of the 1.4 layout*. No target of the requirements is
open. What sign-off and the project's checks do not cover:

- The 1.2 and 1.3 tops under the patches were not signed off again in
  that run. Their routed DEF equal the record of releases 1.2 and 1.3
  (``runs/routed_bases.csv``), whose tops passed in runs top-11 and
  eco-13; their fill is the new one.
- Sign-off's DRC leaves the kit's extra rules out of a design this large,
  and its antenna check reads the router's model. ``make gds-checks``
  stands in: the kit's main deck and extra rules on 31 windows of 120 um
  (12.8% of the partition, 2.5% of the top), and the kit's antenna deck,
  with drivers counted only from the metal that joins them, on each
  level's whole GDS. No diode guards the inputs of the hardened blocks,
  the SRAM inputs or the top's input ports.
- The BIST fail flags have no reset. They are unknown after power-up until
  the first run completes, and every reader takes them only while done is
  set.
- RAW is checked by the testbench with every CTRL write made while the
  camera is stopped, and BG_EN changes only inside RAW frames.
- A register read or a BIST_STATUS capture met by a core reset is checked
  at one phase of the reset within the core cycle and with two faulty
  macros, and the core reset alone (not ``trst_n``).

- No gate-level run simulates both final netlists together. The top's runs
  take the partitions as RTL and the partition's runs take the top as RTL.
- Memory faults are simulated in two of the twenty macros, one bank and
  one reorder buffer, as a stuck-at-0 read data bit.
