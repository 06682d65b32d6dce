Revision 1.3: metal-only ECO of the top
=======================================

Revision 1.3 adds CTRL.RAW and IDCODE version 2 (*Nandina-CTP
specification*, section Revision 1.3). The base layers of release 1.2 are
taken as ordered, so the change is made in metal and vias alone, on the
spare cells that release 1.2 placed for it. The partition does not change.

Start
-----

``make final-top-eco`` starts from the routed and filled top of release 1.2
as ``make`` rebuilds it from the committed files. ``make eco-base-check``
compares both levels' GDS with the 1.2 manifest (``runs/manifest_1_2.csv``)
before anything is patched, and stops on a difference::

  eco-base-check: build/ctp_part/results/ihp-sg13g2/ctp_part/base/6_final.gds is 6aaacae86cb07b301dc29b88b13963490ad968dcc8455481d4815f22a72a2e6e, equal to release 1.2's ctp_part/ctp_part.gds
  eco-base-check: build/ctp_top/results/ihp-sg13g2/ctp_top/base/6_final.gds is bc29e4165354279e7ca1c84fa5986963be528072051609a15223b913f274f337, equal to release 1.2's ctp_top/ctp_top.gds

The RTL of 1.3 is ``rtl/`` with ``eco/rtl.patch`` applied to a copy
(``make eco-rtl``). It keeps every register of 1.2 and adds only
``u_registers.bg_raw``. Synthesis of that copy with the script and
constraints of 1.2 (``make synth-top-eco``) is the reference of the
equivalence check.

Spares first
------------

``make eco-spares`` listed the unused spares within 150 um of the CTRL
register and read data, ``frame_bg``, the skip registers and the TAP's ID
bits before the patch was written (*Spares within reach of the revision
1.3 patch*). Every kind that the patch needs stood within 60 um of its
target, in groups 27, 35, 37, 39, 45, 47 and 63.

Where the fixed value enters
----------------------------

The fixed value could enter on the data input of ``frame_bg``, behind the
128-entry table read multiplexer, on the load select of ``frame_bg``, or
after ``frame_bg`` ahead of the subtraction, which needs a per-frame copy
of RAW. ``make eco-candidates`` timed the rebuilt 1.2 top with its own
sign-off parasitics at the slow corner (functional mode) and read the worst
path through each candidate:

====================================== ===================================== ===============
candidate                              pins (1.2 netlist)                    setup slack
====================================== ===================================== ===============
data input of ``frame_bg``             OAI21 A2 of bits 5 to 8               0.102 to 0.303
load select of ``frame_bg``            OAI21 A1, AOI22 A2, NAND2 B           2.539 to 3.650
after ``frame_bg``, subtraction        OR3 and inverters of the borrow       1.127 to 2.576
CTRL read data bit 1, table side       AOI22 A1 of ``read_hold[1]``          0.249
CTRL read data bit 1, side path        NAND2B A_N of ``read_hold[1]``        0.507
skip register at the first beat        AOI22 A2 of ``receive_overwritten``   2.999
ID bit 28 at Capture-DR                AOI221 C1 of ``dr_shift[28]``         46.214
ID bit 29                              input of ``dr_shift[29]``             46.142
====================================== ===================================== ===============

A gate on the data input would cost most of the 0.10 ns that the table
read path has. After ``frame_bg`` there is 1.1 ns, but the value would need
a second per-frame register and about 14 gates ahead of four lanes of
subtractors. On the load select there are 2.5 ns or more, and a gate there
makes ``frame_bg`` load 16,384 at the first beat of a RAW frame, which is
the rule of the specification: the first beat decides. The patch therefore
gates the select. Because an update of a RAW frame is skipped, the value
that ``update_base`` takes from ``frame_bg`` in such a frame is never
written, and no second register is needed. The read data of RAW joins
``read_hold[1]`` on its side path, which has twice the slack of the table
side.

The patch
---------

``flow/ctp_top/eco_1_3.tcl`` lists 65 pin connections, which
``flow/common/eco_func.tcl`` makes on the routed database. It stops if a
cell of the base netlist would drive a new net, if a cell is added,
removed, resized, moved or turned, or if a net is not found.

==================================== ================================== ======================================
function                             spare cells                        joined to the 1.2 netlist
==================================== ================================== ======================================
RAW register, reset by core reset    ``spare_39_0`` (scan flop),        write data bit 1 (``net13846``), the
                                     ``spare_39_10`` (MUX2)             CTRL write enable (``net12826``), the
                                                                        reset leaf of ``bg_enable``
RAW fanout                           ``spare_39_1``, ``spare_39_2``,    at most 7 loads a net
                                     ``spare_35_1`` (buffers)
``frame_bg`` bits 1 to 3, 5, 7 to 9, ``spare_35_9`` (OR2),              the select inputs of the bits' OAI21
12, 13: hold or load 0               ``spare_35_2`` (buffer)
``frame_bg`` bit 0: load only        ``spare_35_7`` (NOR2)              AOI22 A2
without RAW
``frame_bg`` bits 6, 10, 11          ``spare_27_9`` (OR2)               OAI21 A1
``frame_bg`` bits 4 and 14: load     ``spare_27_7`` (NOR2)              NAND2 B of bit 4, OAI21 A1 of bit 14
only without RAW
``frame_bg`` bit 14: load 1 with RAW ``spare_27_11`` (AOI21)            OAI21 A2 of bit 14, in place of its
                                                                        inverted feedback
update skipped in a RAW frame        ``spare_37_10`` (MUX2)             AOI22 A2 of ``receive_overwritten``
CTRL read data bit 1                 ``spare_45_6`` (NAND2),            NAND2B A_N of ``read_hold[1]``
                                     ``spare_47_7`` (NOR2),
                                     ``spare_47_9`` (OR2)
IDCODE version 2                     ``spare_63_9`` (OR2),              AOI221 C1 of ``dr_shift[28]`` to the
                                     tie cell of group 63               tie; OR2 into the D of ``dr_shift[29]``
==================================== ================================== ======================================

16 spare cells are used: one scan flop, two MUX2, four OR2, three NOR2,
one NAND2, one AOI21 and four buffers. The RAW flop stays on its scan
chain: its output keeps its scan link into ``bg_enable``.

Routing
-------

The stage opens incremental global routing, makes the connections, takes
the wires off the 42 touched nets, closes global routing and routes in
detail. On the development build the router ended with 0 violations after
two passes, in 6 seconds; the final report and the GDS with its fill took
23 minutes, most of it the fill. 44 nets were routed again: the 41 that
the patch touched and have wires, and three that the router moved to clear
its own violations (``net5382``, ``net11731``, ``net13913``, in the
register decode and the resampling table, away from the TAP). The stage
stops if the router moves a wire at a TAP register that the patch did not
touch, since the TAP holds the top's thinnest hold paths; it did not.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``2b9406d`` in an empty build folder. It rebuilt both 1.2 layouts, matched
their GDS with the 1.2 manifest (the lines under Start), patched the top
and ran:

===================== =================================================
step                  result
===================== =================================================
partition, part-12    ``SIGNOFF PASS ctp_part``: 29 passed; setup
                      +0.800 ns, hold +0.092 ns, IR 0.108% / 0.114%,
                      52.02 mW, mutants 27 of 30 and 19 of 20
1.2 base check        both GDS equal to the 1.2 manifest (above)
patch                 65 connections, 42 nets touched, 44 routed
                      again, router violations 0
patched top, eco-12   ``SIGNOFF PASS ctp_top_eco``: 31 passed
                      (``rebuilt``, ``faults`` and ``record`` not
                      applicable); setup +0.091 ns, hold +0.130 ns in
                      every mode and corner, IR 0.480% / 0.354%
                      (limit 1%), 233.76 mW, ``frozen``, ``equiv`` and
                      ``rtl`` passed, every bench run on the
                      resynthesized and patched netlists (``gatesim``
                      24 of 24), mutants 27 of 30 and 17 of 20, DRC and
                      LVS clean
project checks        all eight passed: scan shift (22 chains of 289 to
                      290, 112 of 272 to 290), reset X check (the top
                      on the patched netlist), targets of both levels,
                      IR budget (VDD 0.736%, VSS 0.585% at 1.25 times
                      the power), flat timing (+0.090 ns setup, +0.092
                      ns hold between registers)
===================== =================================================

The whole run took 129 minutes.
The patched top's GDS has the sha256 27a8cb5e..., the same as the
development run's (eco-dev) and the views of both.

The first attempt, from commit ``d8d3220``, stopped after the base check
had passed: the synthesis stamp of the 1.3 copy named the copy's files,
for which no rule existed before the patch was applied. Commit
``2b9406d`` gives them one, and the whole run was started again from an
empty build folder.

A development run of the same patch on the 1.2 build of run top-11 (run
eco-dev) had found the same layout figures before. It ran the 1.3 bench
with thirteen runs, one more than sign-off allows, and the tables run
without ``+revision=1.3``, so its bench, coverage, mutant and gate-level
checks failed on the bench list alone. The cases run now carries the raw
case under ``+revision=1.3`` (*Revision 1.3 bench runs*).

Repeat and release runs
-----------------------

The build folder of run eco-12 did not outlive its machine, so the release
runs were made on a second machine of the same kind, from clean checkouts
in empty build folders, with the same tool versions (*Tools*).

===================== =================================================
run                   result
===================== =================================================
repeat of eco-12      ``make signoff`` from a clean checkout of
(``2b9406d``)         ``2b9406d``: 1.2 base check passed at both levels,
                      ``SIGNOFF PASS ctp_part`` (30 passed), and
                      ``SIGNOFF FAIL ctp_top_eco`` on ``record`` alone
                      (31 passed): that checkout has no
                      ``runs/signoff.csv`` row for ``ctp_top_eco``,
                      which run eco-12 wrote with ``--record`` and
                      commit ``42e46bf`` holds. Every other figure
                      equalled eco-12's. Stopped there.
part-13, eco-13       ``make signoff`` from a clean checkout of
(``42e46bf``)         ``42e46bf``, 60 minutes: 1.2 base check passed at
                      both levels (the lines under Start),
                      ``SIGNOFF PASS ctp_part`` (30 passed, ``record``
                      among them), ``SIGNOFF PASS ctp_top_eco`` (32
                      passed: ``frozen``, ``equiv``, ``rtl`` and
                      ``record`` among them; ``rebuilt`` and ``faults``
                      not applicable), all eight project checks passed.
                      Setup +0.800 / +0.091 ns, hold +0.092 / +0.130
                      ns, IR 0.108% / 0.114% and 0.480% / 0.354%,
                      mutants 27 of 30 and 19 of 20 / 27 of 30 and 17
                      of 20, frozen figures as below, flat timing
                      passed at slow and fast in three modes. Patched
                      top GDS 27a8cb5e..., the same as eco-12's.
part-13, eco-13       ``make release-signoff`` on the layouts of
release               part-13 and eco-13, 43 minutes: ``SIGNOFF PASS
                      ctp_part`` (30 passed) and ``SIGNOFF PASS
                      ctp_top_eco`` (32 passed, ``rebuilt`` and
                      ``faults`` not applicable), both reports marked
                      release; the same slack, power and frozen figures
                      as eco-13
views                 ``make views`` from a clean checkout of
                      ``42e46bf`` on the same build: 23 files, manifest
                      ``runs/manifest_1_3.csv``; 12 keep the 1.2
                      checksum, 11 changed (the eight top files and the
                      partition's three parasitics files, whose header
                      carries the date of the extraction; the
                      partition's parasitics of the repeat of eco-12
                      and of part-13 differ in that line alone)
===================== =================================================

Hand-off checks on the release layouts
--------------------------------------

On the build of part-13 and eco-13, from a clean checkout (``42e46bf``,
and ``d4ca375`` for the hand-off report):

- ``make gds-repeat`` wrote the partition's, the 1.2 top's and the patched
  top's filled GDS a second time; each pair is byte for byte the same
  (6aaacae8..., bc29e416..., 27a8cb5e...).
- ``make model-compare`` timed the patched top's boundary paths with the
  partition's timing models and flat: every path within 30 ps, at most
  17 ps in the functional mode and 18 ps in the shift mode, as in 1.2.
- ``make handoff-report-eco`` wrote the hand-off report of both levels
  with 0 items not met. Its first run at ``42e46bf`` stopped: the report
  script took the top's folder only as the report of ``ctp_top`` and
  looked for a bench run named ``tap`` alone, where the 1.3 run is
  ``tap,revision=1.3``. Commit ``d4ca375`` names the configuration
  (``--config ctp_top=ctp_top_eco``) and finds a run by its test; the
  name check still stops ``make handoff-report`` pointed at the patched
  top's folder without it::

    FAIL hand-off report: ctp_top: build/signoff/ctp_top_eco/report.json is the report of ctp_top_eco

  Excerpt of the top's report (``build/handoff/ctp_top.rst``)::

    tap  RTL           run.test=tap,revision=1.3.log       BENCH PASS IDCODE 2c7b0001
    tap  final netlist run.test=tap,revision=1.3.ones.log  BENCH PASS IDCODE 2c7b0001
    tap  final netlist run.test=tap,revision=1.3.seed1.log BENCH PASS IDCODE 2c7b0001

Frozen figures
--------------

==================== ======= =======
figure               eco-12  eco-13
==================== ======= =======
``cells_added``      0       0
``cells_removed``    0       0
``cells_resized``    0       0
``cells_moved``      0       0
``nets_rerouted``    45      45
==================== ======= =======

Sign-off's ``frozen`` check compares the patched top with the rebuilt 1.2
top (its DEF) and keeps ``base_layers``, ``pins``, ``outline``, ``ports``,
``clock_tree`` and the grid layers TopMetal1 and TopMetal2: every item
reads 0 changes. Sign-off counts 45 nets routed again, one more than the
patch stage's own list of 44. ``equiv`` proves the patched netlist equal
to the resynthesized 1.3 netlist (6,440 registers, 70 outputs, 520 macro
inputs) and ``rtl`` to the 1.3 RTL (6,450 registers). Synthesis of the 1.3
copy drops ten registers that 1.2's synthesis kept, the last flag of
partition 1 in the spine's return stage and the merge FIFO, which no
output reads because ``dep_last`` takes the flag of partition 3 alone; the
layout keeps them.

Timing at the patched endpoints
-------------------------------

``scripts/eco_timing.py`` reads the timing tables of sign-off run top-11
(release 1.2) and of run eco-12 and gives the worst setup and hold slack
of each group of endpoints that the patch reaches:

::

  group      mode   corner           check      before      after    change
  frame_bg   func   slow_1p08V_125C  setup       0.103      0.091    -0.012
  frame_bg   func   slow_1p08V_125C  hold        0.651      0.651    -0.000
  skip       func   slow_1p08V_125C  setup       2.815      2.752    -0.063
  skip       func   slow_1p08V_125C  hold        0.726      0.725    -0.001
  read_hold1 func   slow_1p08V_125C  setup       0.249      0.126    -0.123
  read_hold1 func   slow_1p08V_125C  hold        0.758      0.766    +0.008
  id_bit28   func   slow_1p08V_125C  setup      46.107     46.107    -0.000
  id_bit28   func   slow_1p08V_125C  hold        0.733      0.719    -0.014
  id_bit29   func   slow_1p08V_125C  setup      46.142     45.966    -0.176
  id_bit29   func   slow_1p08V_125C  hold        0.719      0.873    +0.154
  raw        func   slow_1p08V_125C  setup           -      0.931       new
  raw        func   slow_1p08V_125C  hold            -      0.867       new
  all        func   slow_1p08V_125C  setup       0.103      0.091    -0.012
  all        func   slow_1p08V_125C  hold        0.380      0.381    +0.001
  frame_bg   func   fast_1p32V_m40C  setup       4.215      4.215    +0.000
  frame_bg   func   fast_1p32V_m40C  hold        0.235      0.235    -0.000
  skip       func   fast_1p32V_m40C  setup       5.387      5.346    -0.041
  skip       func   fast_1p32V_m40C  hold        0.262      0.262    -0.000
  read_hold1 func   fast_1p32V_m40C  setup       4.213      4.118    -0.095
  read_hold1 func   fast_1p32V_m40C  hold        0.276      0.277    +0.002
  id_bit28   func   fast_1p32V_m40C  setup      47.551     47.551    -0.000
  id_bit28   func   fast_1p32V_m40C  hold        0.267      0.264    -0.002
  id_bit29   func   fast_1p32V_m40C  setup      47.567     47.501    -0.065
  id_bit29   func   fast_1p32V_m40C  hold        0.260      0.318    +0.057
  raw        func   fast_1p32V_m40C  setup           -      4.654       new
  raw        func   fast_1p32V_m40C  hold            -      0.311       new
  all        func   fast_1p32V_m40C  setup       1.367      1.365    -0.002
  all        func   fast_1p32V_m40C  hold        0.129      0.130    +0.001
  frame_bg   shift  slow_1p08V_125C  setup      31.961     31.949    -0.012
  frame_bg   shift  slow_1p08V_125C  hold        0.651      0.651    -0.000
  skip       shift  slow_1p08V_125C  setup      34.574     34.511    -0.063
  skip       shift  slow_1p08V_125C  hold        0.436      0.611    +0.175
  read_hold1 shift  slow_1p08V_125C  setup      32.107     31.984    -0.123
  read_hold1 shift  slow_1p08V_125C  hold        0.758      0.766    +0.008
  id_bit28   shift  slow_1p08V_125C  setup      36.407     36.407    -0.000
  id_bit28   shift  slow_1p08V_125C  hold        0.733      0.719    -0.014
  id_bit29   shift  slow_1p08V_125C  setup      36.442     36.266    -0.176
  id_bit29   shift  slow_1p08V_125C  hold        0.719      0.873    +0.154
  raw        shift  slow_1p08V_125C  setup           -     32.559       new
  raw        shift  slow_1p08V_125C  hold            -      0.867       new
  all        shift  slow_1p08V_125C  setup      12.375     12.373    -0.003
  all        shift  slow_1p08V_125C  hold        0.380      0.381    +0.001
  frame_bg   shift  fast_1p32V_m40C  setup      36.073     36.073    +0.000
  frame_bg   shift  fast_1p32V_m40C  hold        0.235      0.235    -0.000
  skip       shift  fast_1p32V_m40C  setup      37.196     37.153    -0.043
  skip       shift  fast_1p32V_m40C  hold        0.148      0.214    +0.066
  read_hold1 shift  fast_1p32V_m40C  setup      36.071     35.976    -0.095
  read_hold1 shift  fast_1p32V_m40C  hold        0.276      0.277    +0.002
  id_bit28   shift  fast_1p32V_m40C  setup      37.851     37.851    -0.000
  id_bit28   shift  fast_1p32V_m40C  hold        0.267      0.264    -0.002
  id_bit29   shift  fast_1p32V_m40C  setup      37.867     37.801    -0.065
  id_bit29   shift  fast_1p32V_m40C  hold        0.260      0.318    +0.057
  raw        shift  fast_1p32V_m40C  setup           -     36.263       new
  raw        shift  fast_1p32V_m40C  hold            -      0.311       new
  all        shift  fast_1p32V_m40C  setup      13.771     13.770    -0.001
  all        shift  fast_1p32V_m40C  hold        0.129      0.130    +0.001
  eco-timing: 7 endpoint groups in 2 modes and 2 corners

The read data of RAW joins ``read_hold[1]`` on the side path, whose 0.51 ns
became 0.13 ns: the OR2 of group 47 takes 0.34 ns to drive its 28 fF of
wire and pin to the NAND2B, whose inverting input adds 0.07 ns more than
its other input did, about twice the 0.15 ns estimated before the patch.
``frame_bg[5]`` lost 12 ps on its table read path, the top's worst (from
+0.103 to +0.091 ns): the patch's new wires run beside that path, and
sign-off's extraction gives its NAND4 output 1 fF more and its data input
a slew of 0.081 ns in place of 0.070 ns. The TAP's bit 29 gains hold from
its OR2. The worst hold of the top moved from +0.129 to +0.130 ns.

Spares after the patch
----------------------

The targets check on the patched top (run eco-12)::

  note spare used: group 27: nor2_1 1, or2_1 1, a21oi_1 1
  note spare used: group 35: buf_2 2, nor2_1 1, or2_1 1
  note spare used: group 37: mux2_1 1
  note spare used: group 39: sdfrbpq_1 1, buf_2 2, mux2_1 1
  note spare used: group 45: nand2_1 1
  note spare used: group 47: nor2_1 1, or2_1 1
  note spare used: group 63: or2_1 1
  PASS spares: 1102 unused spare gates and flops (16 used, 172 tie cells not counted) for 30433 other cells, 3.62% (at least 609, 2%)
  PASS spare flops: 86 spare scan flops, 1 of them used
  PASS spare reach: 85 groups with an unused spare flop, 0 of 6450 flops (1 used spare flops among them) farther than 150 um, farthest u_ahb_slave.phase_addr[3]$_DFFE_PN0P_ at 116.9 um

==================== ====== ==== ======
kind                 unused used before
==================== ====== ==== ======
sdfrbpq_1 and _2     85     1    86
buf_2                168    4    172
inv_2                172    0    172
dlygate4sd3_1        86     0    86
nand2_1              85     1    86
nor2_1               83     3    86
and2_1               86     0    86
or2_1                82     4    86
mux2_1               84     2    86
a21oi_1              85     1    86
o21ai_1              86     0    86
total                1,102  16   1,118
==================== ====== ==== ======

The farthest flop from an unused spare flop moved from 98.5 um to
116.9 um, because group 39's flop now holds RAW. The RAW flop stays on its
chain, and the scan shift check gives the chains of 1.2: 112 chains of 272
to 290 flops.

What was not done
-----------------

- The 1.2 top under the patch was not signed off again in runs eco-12 and
  eco-13; its GDS checksum equals that of run top-11, which passed.
- The patch was written by hand from the 1.2 netlist, with the candidate
  timing and the spare listing above; no tool mapped the 1.3 netlist onto
  the spares. ``equiv`` and ``rtl`` are what show it right.
- The testbench makes every RAW write with the camera stopped and changes
  BG_EN only inside RAW frames (*Revision 1.3 bench runs*).
- The stage's own count of moved wires compares each net's wire length,
  so a wire rerouted to the same length would not show there; sign-off's
  ``nets_rerouted`` counts 45 against the stage's 44.
