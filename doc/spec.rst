Nandina-CTP specification
=========================

Nandina-CTP is the corner-turn and depth-transform block of a swept-source OCT
camera processor. It takes camera row segments on a 48-bit valid/ready stream,
removes a running background spectrum, stores each segment frame by frame,
reads it back pixel by pixel, resamples it to linear wavenumber, windows it,
transforms it and sends 64 magnitude bins per pixel out on a 32-bit
valid/ready depth stream. It is built in IHP SG13G2 for a 140 MHz core clock.

This document is the specification. The ports and registers are given in the
interface document (*Nandina-CTP interface*), the partition's pipeline in
*Partition design*, the top's control in *Top-level design*, and the
implementation in *Floorplan and flow*.

Levels and clocks
-----------------

The top level ``ctp_top`` holds the camera input, the two tables, the read
sequencer, the output merge, the AHB-Lite slave, the TAP and the BIST
controller, and four identical hardened partitions ``ctp_part`` (instances
``u_part0`` to ``u_part3``, west to east). The partitions are instantiated
without parameter overrides. Their only difference is the ``part_id`` strap.

=========== ========== ============ ==================================
clock       frequency  period (ns)  logic
=========== ========== ============ ==================================
core_clk    140 MHz    7.142        datapath, tables, BIST, partitions
fab_clk     70 MHz     14.285       AHB-Lite slave
tck         20 MHz     50.0         TAP
=========== ========== ============ ==================================

The three clocks are asynchronous to each other. In scan shift every clock
port runs at 25 MHz (40 ns).

RTL freeze
----------

The RTL is frozen at commit ``25200c9``. From there on an RTL change needs
a reason from a report, a review finding or a failing test, given in its
commit. Changes after the freeze:

=========== ================================================ =====================================
commit      change                                           reason
=========== ================================================ =====================================
``973b216`` the partition's assertions wait for a clock edge sign-off's gate-level simulation of
            with the reset low (simulation only, outside     the top failed from a random start,
            ``SYNTHESIS``; both netlists unchanged)          at the first clock edge
``7145176`` revision 1.3 is a patch (``eco/rtl.patch``)      specification revision 1.3
            that ``make eco-rtl`` applies to a copy of the
            RTL; ``rtl/`` stays as released in 1.2
``e943bd8`` revision 1.4 is a second patch                   three faults found against this
            (``eco/rtl_1_4.patch``) that ``make eco14-rtl``  specification, each with a bench run
            applies to a copy of the 1.3 copy                that fails on 1.3 (revision 1.4)
=========== ================================================ =====================================

Revision 1.3
------------

Revision 1.3 adds a diagnostic mode to the background subtraction and a
new IDCODE version. These are the changes from 1.2:

- CTRL[1] RAW is a new read/write bit, reset to 0 by ``core_rst_n`` with
  the rest of CTRL. While RAW is set, a frame subtracts the fixed value
  2,048 in place of its background entry, and its background update is
  skipped whatever BG_EN says. The raw spectrum then goes through the
  whole transform to the depth stream, with its fringe and its DC part.
  The arithmetic is given under Background subtraction.
- The first beat of a frame decides both its subtraction and its update.
  A write of RAW in the middle of a frame takes effect at the next frame,
  whether it sets or clears RAW and whatever BG_EN is.
- The IDCODE version field is 2, so IDCODE reads 0x2C7B0001 (1.2 read
  0x1C7B0001).

With RAW clear, a 1.3 block gives the same depth stream and background
table as 1.2. The 1.3 RTL is built from the released RTL by the patch in
the RTL freeze table above, and the testbench checks 1.3 when it is given
``+revision=1.3``.

Revision 1.4
------------

Revision 1.4 repairs three faults of 1.3 and adds nothing. IDCODE and the
registers stay as in 1.3.

- A register read that a core reset meets after the core has answered
  may end OKAY with the value that the register held before the reset
  instead of ERROR. The held read data have no reset, so a core reset
  never changes data that the fabric side may already take.
- The BIST fail flags have no reset either, so BIST_STATUS captured around
  a core reset shows the state before or after it. ``BIST_FAIL`` and
  BIST_STATUS show the flags only while ``BIST_DONE`` is set and read 0
  otherwise (see BIST).
- A stack is released only once its segment is both read and completely
  written, so a segment that leaves before its last beats arrive no longer
  frees its stack early (see Writes).

The testbench checks 1.4 when it is given ``+revision=1.4``.

Sizing parameter
----------------

S, the number of samples that each partition resamples and transforms per
cycle, is 1. The camera stream carries four samples per cycle, a segment
takes 2,048 cycles, and a partition receives one read command every second
cycle. S is fixed in the package ``ctp_pkg`` as ``CMD_INTERVAL = 2``
(cycles between read commands). The trial synthesis that chose it is
recorded in the run records.

Data format
-----------

A segment is 128 frames of 64 pixels. A frame is one spectral sample k
(0 to 127) of the sweep. On the camera stream a frame is 16 beats, so a
segment is 2,048 beats. Beat b of a segment (0 to 2,047) carries

- frame k = b / 16,
- beat within the frame f = b mod 16,
- pixels 4f to 4f+3 in lanes 0 to 3, lane l at ``cam_data[12l+11:12l]``,
  each an unsigned 12-bit camera value.

``cam_first`` is set on beat 0 of every segment.

Beats 4p to 4p+3 of each frame go to partition p, as its words j = 0 to 3,
so partition p holds pixels 16p to 16p+15 and word j holds pixels 16p+4j to
16p+4j+3.

Arithmetic
----------

Every operation below is exact two's-complement integer arithmetic. ``>>>``
is an arithmetic shift right, which rounds toward minus infinity. The
reference model (``model/ctp_model.py``) implements exactly these steps and
the RTL matches it bit for bit.

Background subtraction
~~~~~~~~~~~~~~~~~~~~~~

The background ``bg[k]`` is an unsigned 15-bit value with 3 fraction bits,
one entry for each frame k. A raw pixel p of frame k becomes

::

  t = (p << 3) - bg[k]                 (signed, 17 bits)
  s = t >>> 3
  x = min(max(s, -2048), 2047)         (signed 12 bits, stored)

When the 16th beat of frame k has been accepted, and background update is
enabled (``CTRL.BG_EN``), the entry moves toward the frame's mean:

::

  sum  = sum of the 64 raw pixels of the frame     (18 bits)
  mean = sum >> 3                                  (15 bits, 3 fraction bits)
  bg[k] = bg[k] + ((mean - bg[k]) >>> CTRL.BG_SHIFT)

All 64 pixels of frame k use the value of ``bg[k]`` from before this update.
``bg[k]`` stays within 0 to 32,767 because the step never passes the mean.

From revision 1.3 on, a frame that starts with ``CTRL.RAW`` set is a RAW
frame. It uses 16,384 (2,048 in 12.3) in place of ``bg[k]``:

::

  t = (p << 3) - 16384
  x = t >>> 3 = p - 2048               (always within -2048 to 2047)

so every stored sample is the raw pixel moved into the signed range, never
clipped. The entry ``bg[k]`` keeps its value, with BG_EN set or clear. RAW
is taken as it is at the frame's first beat for both the subtraction and
the update, so a write of RAW that lands later in the frame acts from the
next frame on, in either direction. The 1.2 rule for a BG[k] write that
lands between frame k's first beat and its update still holds, and that
frame's update is skipped.

Resampling
~~~~~~~~~~

Entry n of the resampling table (n = 0 to 127) holds an index i (7 bits) and
a weight w (8 bits). Every value is legal. For output sample n of a pixel
whose stored samples are x[0..127]:

::

  i1 = min(i + 1, 127)
  d  = x[i1] - x[i]                    (signed 13 bits)
  y  = x[i] + ((w * d) >>> 8)          (signed 12 bits, no overflow)

Window
~~~~~~

The fixed periodic Hann window is

::

  h[n] = floor(32767 * (0.5 - 0.5 * cos(2 * pi * n / 128)) + 0.5)
  v    = (y * h[n]) >>> 12             (signed 16 bits, |v| <= 16384)

The table holds the exact values of this formula. Note that h[32] and h[96]
are 16,384, although a double-precision evaluation of the cosine gives
16,383 there.

Packing
~~~~~~~

Read command pair q (0 to 7) of a partition takes word q >> 1. Pixel A is
lane 2(q & 1) and pixel B is lane 2(q & 1) + 1, so pixel A is 16p + 2q and
pixel B is 16p + 2q + 1 of the segment. The FFT input is
``z[n] = vA[n] + j vB[n]``.

FFT
~~~

The transform is a 128-point radix-2 decimation-in-frequency FFT with
16-bit real and imaginary parts. Twiddle factors are

::

  c[m] = floor(16384 * cos(2 * pi * m / 128) + 0.5)
  s[m] = floor(16384 * sin(2 * pi * m / 128) + 0.5)        m = 0 to 63

Stage s (0 to 6) has span L = 64 >> s. In every block of 2L consecutive
inputs, for m = 0 to L-1, with a = x[m] and b = x[m+L]:

::

  top.re = (a.re + b.re) >>> 1
  top.im = (a.im + b.im) >>> 1
  d.re   = (a.re - b.re) >>> 1
  d.im   = (a.im - b.im) >>> 1
  t      = m << s
  bot.re = (d.re * c[t] + d.im * s[t]) >>> 14
  bot.im = (d.im * c[t] - d.re * s[t]) >>> 14
  x'[m] = top,  x'[m+L] = bot

The twiddles also hold exact values, so c[32] = 0 and s[32] = 16,384.

The fixed scaling schedule is therefore one bit at every stage, 1/128 in all.
Because the modulus of z is at most 16384 * sqrt(2) and no step increases the modulus, no
intermediate value leaves 16 bits and nothing saturates. Multiplying by the
twiddles 1 and -j through these formulas is exact, so a stage may implement
them as wiring. After stage 6, output position r holds bin
``Z[bitrev7(r)]``.

Separation and magnitude
~~~~~~~~~~~~~~~~~~~~~~~~

For k = 0 to 63, with Z[k] = zr + j zi and Z[(128 - k) mod 128] = wr + j wi:

::

  A.re = (zr + wr) >>> 1        A.im = (zi - wi) >>> 1
  B.re = (zi + wi) >>> 1        B.im = (wr - zr) >>> 1

The magnitude is the alpha-max-plus-beta-min estimate

::

  hi = max(|re|, |im|),  lo = min(|re|, |im|)
  mag = hi + (lo >> 2) + (lo >> 3)               (16 bits unsigned)

One output beat is ``dep_data = {mag(B[k]), mag(A[k])}`` (A in bits 15:0).

Depth stream order
~~~~~~~~~~~~~~~~~~

A segment gives 2,048 depth beats in this order: pair q = 0 to 7, then bin
k = 0 to 63, then partition p = 0 to 3. ``dep_last`` is set on the last beat
(q = 7, k = 63, p = 3).

Storage
-------

Each partition has two stacks, ping (stack 0) and pong (stack 1). Segment m
is written into stack m mod 2. A stack is two single-port 256x48 banks.
Word (k, j) goes to bank ``k[0]`` at address ``{k[6:1], j}``, so samples k and
k+1 of a pixel always lie in different banks.

A read command for output sample n with table entry (i, w) reads sample i
from bank ``i[0]`` at ``{i[6:1], j}`` and sample i1 from bank ``i1[0]`` at
``{i1[6:1], j}``. For i = 127 both samples are x[127], which is read once
from bank 1.

Banks are accessed on a two-cycle cadence. Read commands reach a partition
at most every second cycle, and the partition retires buffered writes only
in cycles in which the banks are not read. Every bank wrapper asserts that a
read and a write never meet in one cycle.

Flow control
------------

Writes
~~~~~~

The camera input accepts a beat when the target stack is free and no BIST
entry is pending. The dealer sends it as a write command to its partition.
A frame counts as written ``WRITE_SETTLE`` = 16 cycles after its last beat
was dealt. This bounds the partition's write buffer (4 words, one retired
in each free cycle) together with the difference between the write and read
command paths. It is derived in *Top-level design*.

A stack is free for segment m + 2 once the last read command of segment m
has passed the bank stage and all 128 frames of segment m are written.

Reads
~~~~~

The sequencer walks the read stack pair by pair (q = 0 to 7) and output
sample by output sample (n = 0 to 127), one command every second cycle.
Command (q, n) is issued only when frame i1 of its segment counts as
written. All four partitions receive each command in the same cycle and run
in lock-step. Samples of pair 0 wait for the camera in every segment, so
reads of segment m start about 1,810 cycles into its writes and end about
3,860 cycles in, before segment m + 2 needs the stack at 4,096. This holds
when no table entry reads more than 112 frames ahead of its own sample
(i <= n + 112). A table that reads further ahead holds the camera at some
segment starts, down to one segment every 2,176 cycles for i = 127 - n (the
camera waits 256 cycles before every second segment), and loses no data.

The FFT advances only on a command. A command with ``rd_flush`` set carries
zero data and reads no bank. The FFT input is counted in frames of 128
commands, and each FFT frame is one pair, one flush frame or one aborted
pair.

- At a frame boundary, when the next pair cannot start and one of the last
  two frames issued was a real pair, the sequencer issues a whole flush
  frame (128 flush commands). After the last real pair this gives two
  flush frames, which push every output of that pair through the FFT.
- Once a pair has started, a wait never inserts flushes. The FFT freezes.
- If a started pair has waited ``ABORT_WAIT`` = 256 cycles for one command
  and one of the two frames before it was a real pair, the sequencer aborts
  it. A pair that follows a real pair and one flush frame can hold the last
  outputs of that real pair too. It fills
  the rest of the frame with flush commands, continues with the rule at the
  frame boundary, and issues the pair again from n = 0 once all 128 frames
  of its segment count as written.
- A frame that holds any flush command is discarded at the FFT output and
  never reaches the reorder buffer.

Output
~~~~~~

The reorder buffer holds two frames. A frame is charged to a pair when that
pair's FFT output starts, and freed when its 64th beat has been read.
Port A writes FFT output r at address ``{frame, bitrev7(r)}``, and port B reads
bins k and (128 - k) mod 128 for each beat. The partition asserts
``out_hold`` when continuing the FFT could write a word whose beat has not
been read, and the sequencer issues no command while any partition asserts
it. Because port A writes in bit-reversed order, a frame can be refilled
while the previous pair's beats are still being read. The partition asserts
that port A never writes an unread word.

The back end (reorder read, separation, magnitude, output buffer) runs on
output credits, so it keeps draining while the sequencer waits. The merge
takes one beat from each partition in turn, in a fixed order, and registers
``dep_*`` at the east edge. Four partitions at one beat every four cycles
fill the depth stream exactly.

Resets
------

All three resets are asynchronous in assertion and active low.
``core_rst_n`` is released synchronously through a reset synchronizer in the
core domain. ``fab_rst_n`` is the AHB bus reset, which an AHB system releases
synchronously to ``fab_clk``. The slave uses it as it comes, because a master
may start a transfer on the first edge after the release and no transfer may
be taken while the slave is still in reset. Its release is therefore timed as
a ``fab_clk`` input. ``trst_n`` resets the TAP directly for the same reason
on ``tck``. Each reset must be held for at
least eight cycles of its own clock and four ``fab_clk`` cycles.

Core reset (``core_rst_n`` alone)
  Clears both tables (background to 0, resampling to i = n, w = 0), empties
  every pipeline, buffer and stack, aborts BIST and drops a BIST request that
  had reached the core. ``cam_ready`` and ``dep_valid`` are low during reset.
  After the release the block accepts and discards camera beats until one
  arrives with ``cam_first`` set, which it takes as beat 0 of a segment.
  An AHB access during a core reset ends with an ERROR response and has no
  effect. A read that the core had already answered when the reset came
  may end OKAY with the value before the reset instead of ERROR. The BIST
  fail flags keep their value, and ``BIST_FAIL`` reads 0 until a run
  completes.

Fabric reset (``fab_rst_n`` alone)
  Returns the AHB slave to idle. The core keeps running. An access whose
  request had already crossed to the core is completed by the core exactly
  as issued or not at all. The crossing registers that hold its address,
  data and direction have no reset and stay unchanged until the core has
  finished with them, so a reset never produces a partial write.

TAP reset (``trst_n`` alone, or Test-Logic-Reset through TMS)
  Returns the TAP to Test-Logic-Reset, clears the BIST request and so aborts
  a running March test. The datapath is cleared after an aborted test as
  after a completed one.

In test mode (``test_mode`` high) the core reset synchronizer is bypassed.

BIST
----

A March C- test runs over all 20 macros at once at 140 MHz:
up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0). The
single-port banks are written and read through port A, the reorder buffers
are written through port A and read through port B. Each partition compares
its own five macros and keeps a sticky fail flag for each. The top latches
the 20 flags as a run completes and keeps them over a core reset.
``BIST_FAIL`` and the TAP's BIST_STATUS show them only while ``BIST_DONE``
is set, and read 0 otherwise.

A BIST request from the TAP is acted on at the next segment boundary. The
camera input keeps accepting beats until the segment in progress is
complete, then holds ``cam_ready`` low. BIST starts once the sequencer has
issued every read of the stored segments and its flush frames and the
output buffers are empty. After the test, or after an abort, the stacks,
pipelines and reorder frames are marked empty before ``cam_ready`` rises
again, and the block expects beat 0 of a segment (``cam_first``) next. A
fall of the request during the drain, by BIST_CTRL 0 or a TAP reset,
cancels it. Nothing is cleared then, and the camera input stays aligned. No
March pattern leaves as depth data.

The macro wrappers hold both the functional and the BIST memory enables low
for two cycles around every change of ``A_BIST_EN``, as the macro datasheet
requires, and assert that rule.
