Revision 1.3 bench runs
=======================

Revision 1.3 (CTRL.RAW, the first-beat rule and IDCODE version 2) is
checked by the raw run and by the tap and tables runs with
``+revision=1.3``. The runs below were made at commit ``e2561b1``, with the
bench of ``886d99b``, the model and raw case of ``1c6fa2c`` and the 1.3 RTL
that ``make eco-rtl`` builds from the patch of ``7145176``. Each run has
seed 1. Times are wall-clock seconds of the whole ``make`` command with 4
simulator threads, compilation included, on a shared machine. The Verilator
column is the run alone after a build of about two and a half minutes with
4 jobs (Verilator 5.046), run by hand with the command of *Verification*,
section Running the bench, on the file list of the RTL concerned.

Runs on the 1.3 RTL
-------------------

Command: ``make sim-eco RUN=NAME`` (``+revision=1.3`` is the default there).

============== ========= ========= =========================================== ======
run            simulator Verilator last line before the verdict                result
============== ========= ========= =========================================== ======
raw            2.6       1.1       3 segments, 6144 beats, 0 mismatches        pass
tap            3.2       1.1       4 segments, 8192 beats, 0 mismatches        pass
tables         3.3       2.3       4 segments, 6144 beats, 0 mismatches        pass
workload       3.0       not run   6 segments, 12288 beats, 0 mismatches       pass
backpressure   2.9       not run   3 segments, 6144 beats, 0 mismatches        pass
core_reset     3.7       not run   4 segments, 9256 beats, 0 mismatches        pass
fab_reset      3.0       not run   4 segments, 8192 beats, 0 mismatches        pass
idle           5.2       not run   6 segments, 12288 beats, 0 mismatches       pass
pause          3.3       not run   3 segments, 6144 beats, 0 mismatches        pass
bist           4.7       not run   5 segments, 10240 beats, 0 mismatches       pass
align          2.7       not run   2 segments, 4096 beats, 0 mismatches        pass
cases          7.6       not run   12 segments, 22528 beats, 0 mismatches      pass
============== ========= ========= =========================================== ======

The workload run printed ``FIGURE segment_cycles 2048`` on the 1.3 RTL as
on 1.2. The raw run ends at core cycle 13,149, against 14,704 for the
workload run, so it stays in the range of the other runs. Its log shows the
12 writes, each placed inside the frame before the change:

::

  cycle 437: CTRL 00000041 -> 00000043 (RAW 1, BG_EN 1) written 8 beats into frame 19 of segment 0
  cycle 526: CTRL 00000043 -> 00000041 (RAW 0, BG_EN 1) written 1 beats into frame 23 of segment 0
  cycle 1188: CTRL 00000043 -> 00000040 (RAW 0, BG_EN 0) written 8 beats into frame 60 of segment 0
  cycle 1944: CTRL 00000042 -> 00000041 (RAW 0, BG_EN 1) written 1 beats into frame 100 of segment 0
  cycle 6578: CTRL 00000043 -> 00000041 (RAW 0, BG_EN 1) written 8 beats into frame 127 of segment 1
  cycle 8673: background table after segment 1 read back
  raw: 3 segments complete, 6144 depth beats compared, 0 mismatches, 0 protocol errors, 0 other errors
  BENCH PASS

Runs on the 1.2 RTL
-------------------

Command: ``make sim RUN=NAME``, without the plusarg. All eleven runs that
``make sim`` can make passed (workload 6.1 s, tables 5.4 s, tap 4.2 s,
cases 6.0 s, the others 2.5 to 5.7 s). Their logs were compared with logs of
the same runs with the bench of ``7145176``, and only the first line, which
now names the revision, differs. The same eleven runs passed in Verilator
(0.7 to 3.6 s each). Sign-off's bench check on the 1.2 RTL
(``signoff run signoff/ctp_top.toml --only lock,design,bench``) passed with
``PASS  bench  17 of 17 items passed, 50 s``.

``make rev13-faults`` passed in 8.4 s, because both 1.3 runs failed on the
1.2 RTL for their own reason:

::

  [3125.0 ns] ERROR AHB read of CTRL, RAW 1 written in frame 19 of segment 0 (000): 00000041, expected 00000043
  BENCH FAIL: raw, 6409 errors
  [3886.0 ns] ERROR TAP after power-on reset: IDCODE 1c7b0001, expected 2c7b0001
  BENCH FAIL: tap, 5 errors

The raw run's 6,409 errors are the read-backs of the 5 writes that set RAW,
6,142 depth beats and, from the difference, 262 BG entries (the bench prints
only the first 30 errors). Given the 1.3 list in place of the 1.2 one, the target
failed with ``rev13-faults: the raw run passed on the 1.2 RTL``.

Wrong first-beat rules
----------------------

To show that the raw run tells the first-beat rule from the two plausible
wrong ones, the raw case's expected files were recomputed outside the
repository for each wrong rule, and the raw run was made on the 1.3 RTL
against them. The RTL was not changed.

===================================== ============================ ==================================
expected files computed with          difference from the stored   raw run on the 1.3 RTL
===================================== ============================ ==================================
update reading CTRL as it is at the   2,043 depth beats, 17 BG     fails, 2,060 errors, first
update, from a fixed 16,384 in a      entries                      ``BG[19] after segment 0 (24c):
frame that began in RAW (review                                    0000017a, expected 00000000``
finding E3)
a RAW write acting on the frame in    4,422 depth beats, 17 BG     fails, 4,439 errors, first on
which it lands                        entries                      beat 0 of segment 0
===================================== ============================ ==================================

In the first row the RTL kept BG[23] and BG[100] (RAW cleared inside the
frame with BG_EN set), where the wrong rule expects 16,384 moved toward the
mean, so the 1.3 RTL does not have the fault of finding E3.

Twelve runs for sign-off
------------------------

Sign-off allows at most twelve bench runs, and the 1.3 list had thirteen,
the twelve of 1.2 and the raw run, so the bench check stopped at
``13 runs (at most 12)``. From commit ``dfc9dec`` the cases run, given
``+revision=1.3``, runs the raw case after its other cases, from a further
core reset with RESAMP written over AHB, through the same task as the
standalone raw run. Commit ``5e54eb8`` drops the raw entry from
``designs/ctp_top_eco.json`` and gives the cases entry the plusarg. The first
sign-off run of that list then failed in the tables run, which had no
plusarg and so expected CTRL to read 0xF1 where the 1.3 RTL, with RAW
writable, gives 0xF3:

::

  FAIL  bench        16 of 17 items passed, 63 s
          fail run/test=tables: BENCH FAIL: tables, 2 errors, after: [29939.0 ns] reset values ...
  [30168.0 ns] ERROR AHB read of CTRL with all bits written (000): 000000f3, expected 000000f1

The tables entry got ``+revision=1.3`` as well, and the run of
``signoff run signoff/ctp_top_eco.toml -j 4 --only lock,design,bench`` at
``5e54eb8``, after ``make eco-rtl``, passed:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        17 of 17 items passed, 55 s
  figures: bench_segment_cycles=2048

Verilator wall-clock seconds of each run in that sign-off run, from the end
of each log (the build is not included):

====================================================== ======= ==============
run                                                    seconds simulated time
====================================================== ======= ==============
workload                                               0.87    105 us
backpressure                                           1.61    161 us
tables +revision=1.3                                   1.66    205 us
core_reset                                             1.35    169 us
fab_reset                                              1.14    125 us
tap +revision=1.3                                      0.81    89 us
idle                                                   1.99    240 us
pause                                                  0.89    84 us
bist                                                   1.63    185 us
bist_fault +sram_stuck0=12,9 +bist_expect=12,9         0.17    22 us
align                                                  0.49    61 us
cases +revision=1.3                                    3.26    447 us
total                                                  15.9
====================================================== ======= ==============

The total is under the 40 s that sign-off allows for all runs together.
The report's ``rtl_simulation_s`` figure for the same run is 14.9. The cases
run grew from 338 us to 447 us of simulated time and now ends at core cycle
62,530, within its watchdog.

With ``+revision=1.3`` on the 1.3 RTL (``make sim-eco RUN=cases``, 10.1 s)
the cases run ends:

::

  [446593.0 ns] cycle 62530: segment 14 complete (case segment 2), 28672 beats compared, 0 mismatches so far
  [446600.0 ns] case raw: 3 segments and the background table after each checked
  [446600.0 ns] cases: 15 segments complete, 28672 depth beats compared, 0 mismatches, 0 protocol errors, 0 other errors
  BENCH PASS

Its first 30 lines are those of the cases run with the bench of ``cf890e1``
on the same RTL. Without the plusarg the cases run on the 1.2 RTL
(``make sim RUN=cases``, 9.4 s, 12 segments, 22,528 beats, pass) printed a
log identical to that of the bench of ``cf890e1``, and so did the
standalone raw run on the 1.3 RTL (``make sim-eco RUN=raw``, 4.1 s, ends at
cycle 13,149, pass). ``make rev13-faults`` passed in 7.7 s with the same
errors as above. The cases run with ``+revision=1.3`` on the 1.2 RTL failed
with ``BENCH FAIL: cases, 6409 errors``, the first at the read-back of
CTRL with RAW set in frame 19, as the raw run does, so the raw checks
inside the cases run are seen to fail.

What was not run
----------------

- bist_fault needs sign-off's memory models, so ``make`` cannot run it. It
  ran on the 1.3 RTL only in the sign-off run of the twelve runs above, and
  not on the 1.2 RTL.
- Sign-off of the 1.3 copy was run for lock, design and bench only,
  so there are no mutants or coverage of the RAW logic and no gate-level
  run of the twelve runs.
- The standalone raw run is no longer in a sign-off list, so it runs in
  Verilator only by hand, and its checks reach sign-off through the cases
  run.
- The raw run stops the camera for each CTRL write, so writes against a
  running camera, a write in the cycle of a first beat and BG writes in a
  RAW frame are not set up (*Verification*, What is not checked).
