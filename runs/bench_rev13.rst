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

What was not run
----------------

- bist_fault needs sign-off's memory models, so ``make`` cannot run it, and
  it was run on neither RTL here.
- No sign-off configuration runs the 1.3 bench, so the runs above have no
  mutants or coverage of the RAW logic, and no gate-level run.
- The Verilator runs of the 1.3 RTL are raw, tap and tables only.
- The raw run stops the camera for each CTRL write, so writes against a
  running camera, a write in the cycle of a first beat and BG writes in a
  RAW frame are not set up (*Verification*, What is not checked).
