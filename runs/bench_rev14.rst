Revision 1.4 bench runs
=======================

Revision 1.4 keeps the read data of an AHB read and the BIST fail flags
over a core reset, and releases a stack for segment m + 2 only once the
last read of segment m has passed the bank stage and all 128 frames of
segment m are written. The bench checks it with ``+revision=1.4`` in the
core_reset, bist_fault and pause runs (*Verification*, Revision 1.4). The
power workload (``+test=workload +case=fringe_power``) is recorded here
too, because the 1.4 list takes it in place of the plain workload run.

The runs below used the bench of commit ``0a72e05`` on three RTL copies:
``rtl/`` (1.2), the 1.3 copy of ``make eco-rtl`` and the 1.4 copy of
``make eco14-rtl``, which was built from ``eco/rtl_1_4.patch`` as it stood
in the working tree, not yet committed (sha256 ``4bf2ee05287009ee...``).
Each run has seed 1. Simulator times are wall-clock seconds of the whole
run with 4 threads, compilation included. Verilator times are the run
alone (Verilator 5.046, built with 4 jobs in about 75 s, with the
project's memory models as sign-off uses them), on a shared machine.

Runs on the 1.4 RTL
-------------------

Command: ``make sim-eco14-all`` (``tb/rev14.mk``), 9.0 s for the four runs.

============================== ========= ========= ============================================== ======
run                            simulator Verilator last line before the verdict                   result
============================== ========= ========= ============================================== ======
workload +case=fringe_power    1.4       1.04      8 segments, 16384 beats, 0 mismatches          pass
core_reset +revision=1.4       1.8       1.18      4 segments, 9256 beats, 0 mismatches           pass
bist_fault (12, 9) +rev. 1.4   1.0       1.89      0 segments, 0 errors                           pass
pause +revision=1.4            2.5       3.61      10 segments, 20480 beats, 0 mismatches         pass
============================== ========= ========= ============================================== ======

::

  [190071.0 ns] 34 reads met by a core reset: 11 ERROR, 23 OKAY with the value before the reset
  [218986.0 ns] BIST_STATUS captured 2 tck edges after a core reset, 103.6 ns before the capture: 000000 (after the reset)
  [316402.0 ns] BIST_STATUS captured 0, 1 and 2 tck edges after a core reset in 4, 3 and 4 runs
  [137880.0 ns] cycle 19305: segment 1 left 2140 cycles after the camera stopped at its beat 1,200
  [562800.0 ns] cycle 78801: segment 2 left with the camera at beat 1911 of segment 2
  [584226.0 ns] case middle_frames: 3 segments at one camera beat in 8 cycles, each left once

The reads of CTRL ended ERROR for k = 0 to 4 and OKAY with 0x31 from
k = 5, those of BG[77] ERROR for k = 0 to 5 and OKAY with 0x5A3C from
k = 6. The BIST_STATUS captures with 0 or 1 ``tck`` edge between the
reset and Capture-DR read 0x009002 (done, flags 12 and 9), those with 2
edges 0x000000. In middle_frames every segment left while the camera was
still sending its last frames (beat 1,911 of 2,048).

The power workload printed ``FIGURE segment_cycles 2048``,
``FIGURE power_from_ns 44463`` and ``FIGURE power_to_ns 119853`` on all
three RTL copies, in both simulators.

Runs on the 1.3 RTL
-------------------

``make -f Makefile -f tb/rev14.mk rev14-faults`` passed in 8.7 s, because
each of the three runs failed on the 1.3 copy for its own reason:

::

  [172472.0 ns] ERROR AHB read of CTRL met by a core reset 5 core cycles into its data phase: OKAY with 00000000, expected 00000031 or ERROR
  BENCH FAIL: core_reset, 8 errors
  [44736.0 ns] ERROR BIST_STATUS captured 0 tck edges after a core reset (3.6 ns before the capture): 000006, expected 009002 before the reset or 000000 after it, busy either way
  BENCH FAIL: bist_fault, 8 errors
  (the simulator reports the failed assertion at build/eco/rtl/ctp_sequencer.sv:203)

============================== ================================================ ==============================
check                          1.3 RTL                                          1.4 RTL
============================== ================================================ ==============================
CTRL read met by a core reset  OKAY with 0 for k = 5 to 8 (4 of 17)             ERROR or OKAY with 0x31
BG[77] read met by a core      OKAY with 0 for k = 6 to 9 (4 of 17)             ERROR or OKAY with 0x5A3C
reset
BIST_STATUS, 0 or 1 edge       0x000006 (done and pass, no flag) in all 7       0x009002 in all 7
BIST_STATUS, 2 edges           0x000000 in all 4                                0x000000 in all 4
BIST_FAIL during a new run     0x1200 (the flags of the run before)             0
early_frames                   sequencer assertion at 168,091 ns, while the     every segment once, bit-exact
                               camera sends segment 3
middle_frames                  sequencer assertion at 559,729 ns in segment 2;  every segment once, bit-exact,
                               segment 2 left 2,299 cycles later than on 1.4    no assertion
============================== ================================================ ==============================

The bench defines k by the core edges of the data phase (the reset falls
0.4 core period after edge k + 1), so its failing window of k = 5 to 9
corresponds to 43 to 70 ns into the data phase.

In Verilator the assertion stops the pause run at 168,091 ns
(``ctp_sequencer.sv:203``, then ``$stop``), as it would in sign-off. The
simulator reports it, finishes the run and exits with an error after
``BENCH PASS``. In both stack release cases the depth data on the 1.3 RTL
stayed bit-exact, so the failure there was the design's assertion alone and
not a check of the bench. The next section makes the bench's own checks
fail there.

Stack release by the bench's own checks
---------------------------------------

On the 1.3 RTL a stack is freed once the last read of its segment has
passed the bank stage, even while frames of that segment are still to
come. Those frames then count toward the next segment in the stack, whose
reads can run ahead of the camera and take the stack's older contents.
The first early_frames case did not show it in the depth data. Its camera
stopped at beat 1,200 of segment 1, which left 53 frames to count toward
segment 3, fewer than the 61 frames (0 to 60) that its table reads, and
segment 3 arrived at full rate, so its reads never overtook the camera.
A copy of the 1.3 RTL with the sequencer's assertion removed, outside the
repository, passed the pause run of the bench of ``0a72e05`` with 0
mismatches.

The bench of ``af5a3d6`` changes three things, all under
``+revision=1.4`` alone:

- early_frames has eight segments (the first four as before). The camera
  now stops at beat 1,000 of segment 1, so 66 frames arrive after the
  reads of segment 1 have ended, and it is held before beat 0 of segment 3
  until segment 2 has left and 3,000 more cycles have passed. No depth
  beat may leave during that hold.
- In both stack release cases no depth beat of a case segment may leave
  before the camera has given the beat that ends the last frame that the
  table reads (beat 975 in early_frames, 1,615 in middle_frames). Each
  segment that breaks this is reported once, and the line is printed even
  after the first 30 errors.
- ``rev14-faults`` requires both new error lines in the pause log, and
  ``BENCH FAIL`` or the sequencer's assertion after them.

On the 1.3 copy (``make -f Makefile -f tb/rev14.mk rev14-faults``, which
passed in 7.8 s for its three runs), the pause run now fails on the
bench's own checks first, and the assertion follows at 670,273 ns in
middle_frames:

::

  [169947.0 ns] ERROR depth beat 0 of case segment 3 left with 0 camera beats of that segment accepted, before beat 975 (end of frame 60)
  [169947.0 ns] ERROR segment 3 beat 0 (pair 0 bin 0 partition 0): dep_data 117f108f, expected 0f1c0e32
  [191373.0 ns] ERROR early_frames: 2048 depth beats left while the camera was held before segment 3
  [229869.0 ns] ERROR depth beat 0 of case segment 5 left with 1 camera beats of that segment accepted, before beat 975 (end of frame 60)
  [279070.0 ns] ERROR depth beat 0 of case segment 7 left with 1 camera beats of that segment accepted, before beat 975 (end of frame 60)
  (the simulator reports the failed assertion at build/eco/rtl/ctp_sequencer.sv:203)
  BENCH FAIL: pause, 6137 errors

The beats that left for segment 3 during the hold are the depth data of
segment 1 (``117f108f`` is beat 0 of case segment 1). After that, each
segment of that stack left one segment late: segment 5 carried segment
3's data and segment 7 that of segment 5, so 6,133 of the 8,192 beats of
segments 3, 5 and 7 mismatched. The copy without the assertion gave the
same error lines and ``BENCH FAIL: pause, 6137 errors``. In Verilator the
1.3 copy printed the same four error lines and then stopped on the
assertion at 670,273 ns.

====================================== ============================ =================================
pause run, ``+revision=1.4``           bench of ``0a72e05``         bench of ``af5a3d6``
====================================== ============================ =================================
1.3 copy                               assertion at 168,091 ns,     4 bench error lines from
                                       bench checks pass            169,947 ns, then the assertion
1.3 copy without the assertion         ``BENCH PASS``, 0 mismatches ``BENCH FAIL``, 6,133 mismatches
1.4 copy                               ``BENCH PASS``               ``BENCH PASS``
Verilator seconds on the 1.4 copy      3.61                         4.20
simulated time                         584 us                       675 us
====================================== ============================ =================================

On the 1.4 copy early_frames printed ``segment 1 left 2340 cycles after
the camera stopped at its beat 1,000`` and ``camera held before segment 3
for 3000 cycles after segment 2 left, 0 depth beats meanwhile``.
``make sim-eco14 RUN=pause`` passed in 3.5 s and ``make sim-eco14-all``
in 9.0 s. The twelve runs of the 1.4 list took 18.8 s in Verilator (pause
4.20 s, the others within 0.4 s of the table below). The twelve runs of the
1.2 list on the 1.2 RTL and of the 1.3 list on the 1.3 copy gave logs
identical to those of the bench before the change, apart from Verilator's
own time lines, and so did the eleven other runs of the 1.4 list.

Runs on the 1.2 RTL and the sign-off lists
------------------------------------------

The twelve runs of the 1.2 list ran in Verilator with the bench before the
change and after it. Every log was the same except the workload run's,
which now also prints the power window (three lines). The 1.3 list ran in
Verilator on the 1.3 copy and passed (12 of 12).

``signoff run signoff/ctp_top_eco.toml -j 4 --only lock,design,bench
--out build/signoff-tb14/eco13`` passed:

::

  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        17 of 17 items passed, 33 s
  figures: bench_segment_cycles=2048 bench_power_from_ns=29615 bench_power_to_ns=75765

The same check of the 1.4 configuration (``signoff/ctp_top_eco14.toml``,
list with ``+test=workload +case=fringe_power`` and ``+revision=1.4`` on
tables, core_reset, tap, pause, bist_fault and cases, as it stood in the
working tree) passed with ``PASS  bench  17 of 17 items passed, 29 s``,
``rtl_simulation_s`` 8.9, and the figures ``bench_power_from_ns=44463`` and
``bench_power_to_ns=119853``.

Verilator seconds of the twelve runs of the 1.4 list on the 1.4 copy:

====================================================================== =======
run                                                                    seconds
====================================================================== =======
workload +case=fringe_power                                            1.04
backpressure                                                           1.17
tables +revision=1.4                                                   1.29
core_reset +revision=1.4                                               1.18
fab_reset                                                              1.15
tap +revision=1.4                                                      0.60
idle                                                                   1.46
pause +revision=1.4                                                    3.61
bist                                                                   1.24
bist_fault +sram_stuck0=12,9 +bist_expect=12,9 +revision=1.4           1.89
align                                                                  0.43
cases +revision=1.4                                                    2.92
total                                                                  18.0
====================================================================== =======

The pause run grew from 84 us to 584 us of simulated time, most of it
middle_frames at one camera beat in eight cycles (about 380 us), and
bist_fault from 22 us to 316 us for its twelve more March tests. The total
stays under the 40 s that sign-off allows for all runs.

What was not run
----------------

- No gate-level run, mutants or coverage of the 1.4 checks, and no
  sign-off of the 1.4 copy beyond lock, design and bench.
- middle_frames still passes the bench's own checks on the 1.3 RTL and
  fails there only on the design's assertion. The pair that runs ahead of
  the camera in that case waits inside the pair and is aborted, and it is
  issued again only once the frame count reads 128, so its data stay
  right (seen with a probe of the sequencer in a copy outside the
  repository).
- The order check bounds a segment by the end of the last frame that its
  table reads. It leaves out ``WRITE_SETTLE`` and the pipeline latency, so
  a segment that leaves only a little too early passes it.
- The new checks were not run under sign-off's bench check, on a netlist,
  or with other seeds.
- One seed per run, nominal clock periods only.
