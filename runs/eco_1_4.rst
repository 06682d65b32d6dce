Revision 1.4: metal-only ECO of the 1.3 top
===========================================

Revision 1.4 repairs three faults of the top that were found against the
specification (*Nandina-CTP specification*, section Revision 1.4). The
layouts of release 1.3 are taken as ordered, so the repair is made in
metal and vias alone on the spare cells of the 1.3 top. The partition's
layout does not change, but its sign-off runs again, because power and IR
now come from the fringe workload with non-zero weights. The top's
placement gate runs strict.

Faults and their repair
-----------------------

==================================== ===================================== ========================================
fault in 1.3                         cause                                 repair in 1.4
==================================== ===================================== ========================================
a CTRL or BG read that a core reset  the bridge clears ``read_hold`` in    ``read_hold`` has no reset and loads
meets after the core has answered    its reset while the slave can still   only as an access completes
ends OKAY with 0                     take it behind an acknowledge it has
                                     already seen
BIST_STATUS captured just after a    ``fail`` and ``done`` clear at once,  ``fail`` has no reset; ``BIST_FAIL``
core reset reads done and passed     while the TAP still sees the          reads the flags only while done is set
after a failed run                   synchronized done for two edges
a segment read out before its last   the sequencer releases a stack once   the release also needs the stack's
beats arrive frees its stack, and a  the last read has passed the bank     frame count at 128; the delay count
later segment in that stack is read  stage, written or not                 stops at zero while it waits
before it is written
==================================== ===================================== ========================================

The first two faults share one cause: core-domain data that another clock
domain takes behind a synchronized qualifier changed under the core reset
while the far side could still see the qualifier. The top has two such
crossings, the read data (qualified by the acknowledge) and the fail flags
(qualified by done). The third qualified crossing, the AHB command into the
core, is held in fabric-domain registers that have no reset already.
Without a reset, the read data and fail flags stand still from the edge
that loads them until the next load, whatever the core reset does, so
the crossing reasons of *Clocking and constraints* and of the sign-off
configuration hold without the proviso "between core resets".

The fail flags without a reset are unknown after power-up until a run
completes. Every reader takes them only while done is set, which a core
reset clears: the TAP already did, and ``BIST_FAIL`` does so from 1.4. Its
read value after a core reset is therefore 0, as in 1.3.

The RTL of 1.4 is the 1.3 copy with ``eco/rtl_1_4.patch`` applied
(``make eco14-rtl``). Each fault has a testbench check under
``+revision=1.4`` that fails on the 1.3 copy and passes on the 1.4 copy
(*Revision 1.4 bench runs*), and ``make rev14-faults`` in CI shows the
three failing on 1.3 for their own reasons.

Spares first
------------

``make eco14-spares`` listed the unused spares within 150 um of the read
data and fail flag registers, the ``BIST_FAIL`` decode and done, and the
sequencer's release logic on the rebuilt 1.3 top before the patch was
written (*Spares within reach of the revision 1.4 patch*). The 16 spares
that 1.3 used are left out. Every gate that the patch needs stood in the
group beside its target, except that done and the ``BIST_FAIL`` decode are
1,180 um apart along the spine.

Where the patch enters
----------------------

The 1.3 netlist gives the three points directly:

- Each ``read_hold`` and ``fail`` register is a scan flop with an
  asynchronous reset pin. Tying that pin high removes the reset, and the
  load enable is already the one that the 1.4 RTL has.
- The ``BIST_FAIL`` decode is a single net (``_03765_``, the NOR2 of the
  address compare) with three loads, all in the read data multiplexer.
  Gating it with done makes the read 0 while done is clear, because no
  other register decodes address 0x008.
- The release strobe is a single net (``_11741_``, a NOR4 of the delay
  count and the inverted pending flag). It feeds the two stack releases,
  and through one OR2 both the pending flag and the delay count. The
  stack releases and the pending flag take the strobe with the frame
  count's bit 7 of the released stack; the delay count keeps the old
  strobe, so it holds at zero while the release waits, which is what the
  1.4 RTL writes.

The patch
---------

``flow/ctp_top/eco_1_4.tcl`` lists 77 pin connections, which
``flow/common/eco_func.tcl`` makes on the routed 1.3 database (``make
final-top-eco14``). ``make eco14-base-check`` first compares both levels'
GDS with the 1.3 manifest::

  eco14-base-check: build/ctp_part/results/ihp-sg13g2/ctp_part/base/6_final.gds is 6aaacae86cb07b301dc29b88b13963490ad968dcc8455481d4815f22a72a2e6e, equal to release 1.3's ctp_part/ctp_part.gds
  eco14-base-check: build/ctp_top/results/ihp-sg13g2/ctp_top/eco13/6_final.gds is 27a8cb5ef9789510faf15ea4df65f380a5eac7aea8245e23b2cf06bedc1552f6, equal to release 1.3's ctp_top/ctp_top.gds

==================================== ================================== ======================================
function                             spare cells                        joined to the 1.3 netlist
==================================== ================================== ======================================
read data without reset              tie-high cells of groups 43, 45    ``RESET_B`` of the 32 ``read_hold``
                                     and 51                             registers (11, 14 and 7)
fail flags without reset             tie-high cells of groups 62 and 64 ``RESET_B`` of the 20 ``fail``
                                                                        registers (10 each)
done carried west                    ``spare_62_1``, ``spare_56_1``,    ``u_bist.done``
                                     ``spare_50_1`` (buffers)
``BIST_FAIL`` read only while done   ``spare_45_8`` (AND2)              ``_03765_``; the inverter ``_17602_``
                                                                        and the AND2 ``_18639_``, ``_18821_``
frame count of the released stack    ``spare_20_10`` (MUX2)             ``frames_written[0][7]``,
                                                                        ``frames_written[1][7]``,
                                                                        ``release_stack``
release strobe with the count        ``spare_20_8`` (AND2)              ``_11741_``; A1 of the releases'
                                                                        AOI21 ``_25029_`` and ``_27074_``
pending flag with the new strobe     ``spare_20_9`` (OR2)               ``_02562_``; A2 of the pending flag's
                                                                        AOI21 ``_27510_``
==================================== ================================== ======================================

Seven spare gates are used (three buffers, two AND2, one MUX2, one OR2)
and five tie-high cells take 52 reset pins. No cell is added, removed,
resized, moved or turned. Every reset tree leaf that lost a load keeps at
least one other.

Routing
-------

The stage took the wires off the 46 touched nets and routed them again::

  eco: 77 pin connections changed, 46 nets touched
  [INFO DRT-0199]   Number of violations = 0.
  eco: 46 nets rerouted, 0 of them not touched by the patch
  eco: no wire moved at u_tap.* beyond the patched nets

The picture shows the patch (``make eco14-picture``): group 20 at the
sequencer, groups 45 and 50 with the read data and the ``BIST_FAIL``
decode, and groups 56 and 62 with done and the fail flags.

.. image:: ../doc/images/ctp_top_eco_1_4.png

Timing at the patched endpoints
-------------------------------

``make eco14-timing`` reads the timing tables of a sign-off run of the 1.3
top (``--only slack`` on the rebuilt eco13 layout) and of the 1.4 top
(``--only slack,electrical``), both on the development build, and gives
the worst slack of each group of endpoints (slow corner, functional mode;
the BIST mode gives the same figures and the shift mode has more than
12 ns of setup):

::

  group      mode   corner           check      before      after    change
  read_hold  func   slow_1p08V_125C  setup       0.126      0.126    +0.000
  read_hold  func   slow_1p08V_125C  hold        0.504      0.504    +0.000
  fail       func   slow_1p08V_125C  setup       2.932      2.932    +0.000
  fail       func   slow_1p08V_125C  hold        0.482      0.483    +0.000
  release    func   slow_1p08V_125C  setup       1.241      1.239    -0.002
  release    func   slow_1p08V_125C  hold        0.538      0.537    -0.000
  stack      func   slow_1p08V_125C  setup       2.056      2.048    -0.008
  stack      func   slow_1p08V_125C  hold        0.721      0.721    +0.000
  written    func   slow_1p08V_125C  setup       1.887      1.880    -0.007
  written    func   slow_1p08V_125C  hold        0.546      0.547    +0.001
  all        func   slow_1p08V_125C  setup       0.091      0.091    +0.000
  all        func   slow_1p08V_125C  hold        0.381      0.381    +0.000
  all        func   fast_1p32V_m40C  hold        0.130      0.130    +0.000

The worst read data path stays the RAW side path of ``read_hold[1]`` from
1.3 (+0.126 ns). The reset pins of the patched registers are no longer
timed for recovery and removal.

Sign-off
--------

``make signoff`` ran from a clean checkout of commit ``991dcd5`` in an
empty build folder (runs part-14 and eco-14, 67 minutes on this machine).
It rebuilt the 1.2 layouts and the 1.3 patch, matched their GDS with the
1.2 and 1.3 manifests (the lines under The patch), made the 1.4 patch and
ran:

===================== =================================================
step                  result
===================== =================================================
partition sign-off    ``SIGNOFF PASS ctp_part: 30 passed``, with
                      ``record`` against the figures of run part-14a;
                      59.00 mW, IR 0.116% and 0.117%; mutants 27 of 30
                      and 19 of 20
1.4 top sign-off      ``SIGNOFF PASS ctp_top_eco14: 32 passed``:
                      ``frozen`` (every kept item 0 changes),
                      ``equiv`` and ``rtl`` (6,450 registers each),
                      ``record`` against run eco-14a, ``gatesim`` (the
                      twelve runs of the 1.4 list on the synthesized and
                      final netlists from four starts); setup +0.091 ns,
                      hold +0.130 ns; 264.08 mW, IR 0.507% and 0.401%;
                      mutants 27 of 30 and 17 of 20; ``rebuilt`` and
                      ``faults`` not applicable
project checks        all eight passed: scan shift (22 and 112 chains),
                      reset X check of both netlists, targets of both
                      levels, IR budget 0.778% and 0.648%, flat timing
                      +0.090 ns setup and +0.092 ns hold between
                      registers
1.4 top GDS           sha256 ``0257b79b7cc6b59b...``, the same as the
                      development build's
===================== =================================================

The records of ``runs/signoff.csv`` come from runs part-14a and eco-14a,
full sign-off runs with ``--record`` on the development build, which gave
the same figures.

Power and IR from the fringe workload
-------------------------------------

The requirements set the static IR limit at 1.25 times the power of the
full-rate fringe workload, the one that toggles every multiplier at once.
Until 1.3, both levels took their power from the testbench's workload run
with the identity resampling table (i = n, w = 0), in which every
interpolation product is 0 and the resampling multipliers do not switch,
averaged over the whole run with its start-up and drain. The workload run
now takes a case with ``+case``, and both sign-off configurations take
``+test=workload +case=fringe_power``: eight fringe segments with the
resampled sweep's table, whose weights are non-zero, at full rate (camera
every cycle, ``dep_ready`` high). The run prints the window
``power_from_ns`` (the camera's first beat of segment 2) to
``power_to_ns`` (``dep_last`` of segment 5), 44,463 to 119,853 ns, and
sign-off counts the activity over that window alone.

======================= =============================== ==============================
figure                  1.3 (identity table, whole run) 1.4 (fringe_power, window)
======================= =============================== ==============================
partition power         52.02 mW (part-11)              59.00 mW (part-14a)
partition IR VDD, VSS   0.108%, 0.114% (limit 0.6%)     0.116%, 0.117%
top power, whole block  233.76 mW (eco-13)              264.08 mW (eco-14a)
top IR VDD, VSS         0.480%, 0.354% (limit 1.0%)     0.507%, 0.401%
both at 1.25 times      0.736%, 0.585% (limit 2%)       0.778%, 0.648% (``make ir-budget``)
======================= =============================== ==============================

Every limit still holds, so nothing goes to ``signoff/pending``. The
top's figure carries each partition at the 59.00 mW of its own run
(236.01 mW of the 264.08 mW).

The top's placement gate
------------------------

The top's flow ran the constraint part of its placement gate in report
mode, for a reason that no longer held: its functional and BIST
constraints time ``scan_in`` and ``scan_out`` with input and output delays
of half the core cycle. ``check_setup`` after the top's global placement
reports no untimed endpoint and no unclocked register, so the gate is now
strict at both levels. The gate writes nothing into the database, and the
rebuilt top keeps the 1.2 checksum with it.

In run eco-14 the gate ran strict on the rebuilt top: the global
placement log says ``gate: constraints and supplies checked``, and
``reports/ihp-sg13g2/ctp_top/base/check_setup.txt`` is empty (0 bytes).

Spares after the patch
----------------------

The targets check on the 1.4 top (``make signoff-checks``)::

  note spare used: group 20: and2_1 1, or2_1 1, mux2_1 1
  note spare used: group 45: nand2_1 1, and2_1 1
  note spare used: group 50: buf_2 1
  note spare used: group 56: buf_2 1
  note spare used: group 62: buf_2 1
  PASS spares: 1095 unused spare gates and flops (23 used, 172 tie cells not counted) for 30433 other cells, 3.60% (at least 609, 2%)
  PASS spare flops: 86 spare scan flops, 1 of them used
  PASS spare reach: 85 groups with an unused spare flop, 0 of 6450 flops (1 used spare flops among them) farther than 150 um, farthest u_ahb_slave.phase_addr[3]$_DFFE_PN0P_ at 116.9 um

(groups 27, 35, 37, 39, 47 and 63 and the NAND2 of group 45 are the 16
spares of 1.3). The tie cells that took the reset pins are not counted as
used spares; each also still holds the reset pin of its group's spare
flop high.

Release runs and hand-off checks
--------------------------------

On the build of runs part-14 and eco-14, from the same clean checkout of
``991dcd5``:

===================== ========================================================
step                  result
===================== ========================================================
make release-signoff  ``SIGNOFF PASS ctp_part`` (30 checks) and
                      ``SIGNOFF PASS ctp_top_eco14`` (32 checks), both
                      reports marked release
make views            23 files and ``runs/manifest_1_4.csv``: every file names
                      ``991dcd5``, a clean tree and its level's PASS verdict;
                      15 keep the checksum of release 1.3 (the partition's
                      GDS, LEF, netlist, constraints and timing models and the
                      top's three constraint files), 8 changed (the top's
                      GDS, netlist and three parasitics files, and the
                      partition's three parasitics files, which are equal to
                      another extraction of the same layout but for their
                      ``*DATE`` line)
make gds-repeat       all four GDS (partition, 1.2, 1.3 and 1.4 top) written
                      again byte for byte
make model-compare    PASS, the partition's models within 17 ps (functional)
                      and 18 ps (shift) of flat timing at its boundary, 30
                      allowed
hand-off report       ``make handoff-report-eco14``: 0 items not met at
                      either level
===================== ========================================================

What was not done
-----------------

- The 1.2 and 1.3 tops under the patch were not signed off again in runs
  eco-14a and eco-14; their GDS checksums equal those of runs top-11 and
  eco-13, which passed.
- The patch was written by hand from the 1.3 netlist with the spare
  listing above; no tool mapped the 1.4 netlist onto the spares. ``equiv``
  and ``rtl`` are what show it right.
- No candidate timing was read before the patch, as 1.3 did with ``make
  eco-candidates``; the timing table above was read after it.
- The fail flags are unknown after power-up until the first BIST run
  completes. Every reader masks them with done, and sign-off's gate-level
  runs from random and all-ones starts pass, but no test reads the raw
  flags.
- The testbench limits of the three checks are listed in *Revision 1.4
  bench runs* and *Verification*: the slow-camera stack release case fails
  on 1.3 by the sequencer's assertion alone, the order check allows for
  neither the write settle time nor the pipeline latency, and the core
  reset meets the reads at one phase of the core cycle and the BIST_STATUS
  captures in steps of two core cycles, with two faulty macros.
