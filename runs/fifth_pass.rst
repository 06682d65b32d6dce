Fifth layout pass
=================

This pass took both levels from the fourth pass (runs part-9 and top-9 at
commit ``81a710e``, where the top's scan chains were 10.7% apart) to one
``make signoff`` run of one commit with every project check passing, and
the release runs of sign-off on the same layouts.

Chain balance
-------------

The stitcher (``flow/common/scan_stitch.tcl``, after global placement) cuts
one serpentine order of each level's flops into chains of equal length:
the partition's 6,283 flops into 22 chains of 285 or 286, the top's 6,449
into 24 of 268 or 269. The spare cells come later, ahead of the clock tree
(``flow/common/spares.tcl``), and each spare flop joins the chain of its
nearest flop. In part-9 and top-9 the partition's 81 spare flops went 0 to
15 to a chain, up to the limit of 300, and the top's 82 went 0 to 14, so
the top's scan check read 268 to 300 flops over the 112 chains, 10.7% of
the longest apart (at most 10%). Giving each spare flop to the shortest
chain within its reach (dev-12, *Fourth layout pass*) did not help, because
one top chain had no spare flop within reach and the partition kept its
chains of 300.

The spare step now cuts the chains again once the spare flops have joined
them (commit ``526342f``). The level's chains are one order cut in pieces,
and the order runs on from each chain's last flop to the next chain's
first, so the step traces every chain from its ``scan_in`` port, joins
them in the stitcher's order and moves each cut to the flop nearest to an
equal share of the flops. A cut stays between two scan flops: never beside
a lockup latch, never after a synchronizer's first stage (``*sync_meta*``),
and never between two clock domains, where the chain would need a latch.
The chain heads (the nets from the ``scan_in`` ports) and tails (the path
into each ``scan_out`` port that carries nothing else, with an even number
of inverters) stay with their ports, and only the links at the old and new
cuts are rewired. The step then traces every chain again and stops the
flow on a fork, an inverted link, a chain that does not reach its port or
a flop lost on the way (FLW 944 to 949).

``make spares-faults`` cuts one scan link in the placed partition and runs
the spare step on it. It stopped as it should:

::

  fault: cutting the link into u_fft.g_stage\[0\].u_stage.line\[1\]\[25\]$_DFF_P_ from u_fft.g_stage\[0\].u_stage.line\[55\]\[23\]
  [ERROR FLW-0945] scan chain scan_in[11] does not end at scan_out[11]
  spares-faults: cut_link caught

Development run dev-13 rebuilt both levels from the clock tree of part-9
(the top from its floorplan, since the partition's abstract changed) with
the new step: 63 links moved at each level and no repeater taken out, the
partition's chains 289 or 290 flops, the top's 272 or 273. ``make
scan-part`` and ``make scan-top`` passed on its final netlists: 22 chains
of 289 to 290 flops, and 112 chains of 272 to 290 (6.2% of the longest
apart), 0 mismatches in 656 and 836 shift cycles. Both levels' global
routes ended within their adjusted capacity at the gate.

Sign-off run at ``526342f`` (part-10, top-10)
---------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``526342f`` in an empty build folder, in 106 minutes (the top of dev-13
and its scan check ran beside it at the start). Both levels reached detailed routing with
their global route within the adjusted capacity (the gate's reroute passed
at both), and the router left no violation. The top's routed repair made
one round of 336 new or resized cells (323 hold buffers in the shift mode)
and routed 582 nets again; the second round found nothing to repair. Both
levels passed their whole sign-off:

::

  SIGNOFF PASS ctp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ctp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

  PASS  drc          3 of 3 items passed, 4190 s
          note: black boxes, not checked inside: ctp_part (passed in build/signoff/ctp_part/report.json)
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

================================== ======================== ========================
figure                             ``ctp_part`` (part-10)   ``ctp_top`` (top-10)
================================== ======================== ========================
verdict                            SIGNOFF PASS, 29 checks  SIGNOFF PASS, 30 checks
worst setup slack                  +0.820 ns                +0.109 ns
worst hold slack                   +0.101 ns                +0.028 ns (removal at
                                                            ``trst_n``; register hold
                                                            +0.056 ns)
IR drop VDD / VSS                  0.170% / 0.129%          0.427% / 0.357%
power at the workload              52.78 mW                 236.20 mW
die area                           1,805,749 um2            8,591,126 um2
utilization (cells and macros)     59.9%                    \-
placed standard cells (no filler,  33,476                   30,464
decap)
mutants (all / control)            27 of 30, 19 of 20       27 of 30, 17 of 20
coverage lines / branches          100% / 100%              99.5% / 99.6%
global route overflow at the gate  0                        0
router violations                  0                        0
Activ / Metal2 / Metal5 density    38.62% / 35.95% / 57.74% 38.23% / 35.94% / 54.93%
TopMetal2 density                  30.18%                   59.52%
================================== ======================== ========================

The project checks ran on the same build, and all eight passed:

================================== ===================================================
check                              result
================================== ===================================================
scan shift, partition              PASS: 22 chains of 289 to 290 flops, every pattern
                                   arrived with its latency, 0 mismatches in 656
                                   cycles
scan shift, top                    PASS: 112 chains of 272 to 290 flops (6.2% of the
                                   longest apart), 0 mismatches in 836 cycles
reset X check                      PASS at both levels
targets                            PASS at both levels (decap, spares, farthest flop
                                   116.1 um and 108.8 um from a spare flop, channels
                                   30.24 um, pin sides)
IR budget                          PASS: VDD 0.170% + 0.427% = 0.746%, VSS 0.129% +
                                   0.357% = 0.608% at 1.25 times the power (at most 2%)
flat timing                        PASS: setup +0.108 ns, hold +0.055 ns between
                                   registers, three modes, slow and fast; port paths
                                   reported down to +0.028 ns of hold
================================== ===================================================

::

  signoff-checks: ctp_part: SIGNOFF PASS ctp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  signoff-checks: ctp_top: SIGNOFF PASS ctp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  signoff-checks: all 8 project checks passed

The top's worst hold figure is now the removal check of ``trst_n`` into
the TAP's instruction register at the fast corner (+0.028 ns), a port path
whose budget the functional constraints set; it was not the binding figure
in top-9. The worst hold between registers is +0.056 ns in sign-off's shift
mode (``u_bist.fail[1]`` to ``u_tap.dr_shift[4]``) and +0.055 ns in flat
timing. The global route's maps of this run show no edge over the adjusted
capacity at the end of the first route of either level; the router's
tightest area reads 119% at the top, at (3,902, 187) um in the spine band,
with 5.0% of the die above 100%, and 101% in the partition:

.. image:: ../doc/images/ctp_part_congestion_part10.png
   :width: 400

.. image:: ../doc/images/ctp_top_congestion_top10.png
   :width: 700

Flat timing of the run, every partition copy as its final netlist with its
parasitics (``make flat-timing``; port paths reported, paths between
registers judged):

====== ====== ======================= =======================
mode   corner register setup / hold   with port paths
====== ====== ======================= =======================
func   slow   +0.108 / +0.256 ns      +0.108 / +0.148 ns
func   fast   +1.347 / +0.102 ns      +1.347 / +0.028 ns
bist   slow   +0.108 / +0.256 ns      +0.108 / +0.148 ns
bist   fast   +1.347 / +0.102 ns      +1.347 / +0.028 ns
shift  slow   +16.015 / +0.222 ns     +2.037 / +0.194 ns
shift  fast   +17.722 / +0.055 ns     +2.523 / +0.039 ns
====== ====== ======================= =======================

Views, timing model and hand-off report (part-10, top-10)
---------------------------------------------------------

``make views`` built every hand-off view from this run's databases and
sign-off's extraction of them, in a clean checkout of ``526342f`` on the
same build folder (``build/views/MANIFEST.csv``: 20 files, each with its
checksum, the commit, a clean tree and the level's sign-off verdict).
Each written SDC timed its level within 0.5 ps of the constraints that it
came from. ``make model-compare`` timed the boundary paths of the four
partition copies with the partition's Liberty views and flat: every
comparison is within 17 ps (the slow corner's ``bist_*`` inputs, where the
model is the pessimistic one), against the tolerance of 30 ps
(``runs/model_compare.rst``). ``make handoff-report`` wrote the IR and
test report of each level with 0 items not met.

Release runs (part-10, top-10)
------------------------------

``make release-signoff`` ran ``signoff run --release`` on the layouts of
the run above, the partition first with its own output folder, then the
top reading the partition's release run, in 90 minutes:

::

  SIGNOFF PASS ctp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ctp_top: 31 passed; not applicable: frozen, rebuilt, faults

  PASS  drc          3 of 3 items passed, 3727 s
          note: black boxes, not checked inside: ctp_part (passed in build/signoff/ctp_part.release/report.json)
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       16 of 16 items passed, 0 s

At a release only the top-level runs count for the mutants. The
partition's draw, made from the new netlist, caught 26 of 30 (86.7%, bar
85%) and 18 of 20 in control logic; the top's 27 of 30 and 17 of 20. The
record check compared each run's figures with ``runs/signoff.csv`` (15
and 16 items) and passed. The survivors, with the reasons read from the RTL
(*Verification*, section Mutants and coverage):

============================================ =============================================
survivor                                     why no top-level run catches it
============================================ =============================================
partition: ``tag[3]`` bit of ``lane_weight`` ``tag[2]`` holds the same command whenever
and of the lane half of ``lane_bank0``       one leaves ``tag[3]``, since commands are at
(``ctp_part_banks.sv`` lines 194 and 197)    least two cycles apart
partition: bit 7 of the flush coefficient    a flush command's word never reaches a
(``ctp_part_interp.sv`` line 89)             depth beat
partition: ``lane_real`` stuck at 0 in       the interpolator's busy flag reaches only the
``stage_real`` (``ctp_part_interp.sv`` line  quiet condition of BIST, which the
65); control: ``!interp_busy`` stuck at 1 in sequencer's flush frames hold off; the
``out_idle`` (``ctp_part.sv`` line 311)      partition's unit testbench catches both
partition control: ``lane_valid`` inverted   a command two cycles later still meets the
as the load condition of ``base_b``          register in time
(``ctp_part_interp.sv`` line 74)
top: ``aligned`` inverted in                 as listed in *Verification*
``segment_open``, ``do_pop`` in the fill
count of ``u_part1``, the hazard limit of
``u_part3``
top control: ``~guard`` in a bank's BIST     as listed in *Verification*
memory enable, ``request_seen`` in the
bridge's ``busy``, ``settle_busy`` in the
BIST's quiet condition
============================================ =============================================
