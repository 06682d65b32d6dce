Test cases
==========

Every test case of the top-level testbench is a folder in ``tests/cases``.
The camera input, the resampling table and the control register of a case
are written by ``scripts/gen_cases.py`` from fixed seeds, and the expected
depth beats and background tables are computed from those inputs by the
reference model. Every file starts with a ``//`` line that names the script
that wrote it, which ``$readmemh`` skips.

Files
-----

============ ================================ ============================================
file         lines                            content
============ ================================ ============================================
beats.hex    2,048 per segment                one camera beat, ``cam_data[47:0]``, 12 hex digits
resamp.hex   128                              RESAMP[n] register value, 4 hex digits
ctrl.hex     1, or 128 per segment            CTRL register value, 8 hex digits
depth.hex    2,048 per segment                expected ``dep_data[31:0]``, 8 hex digits
bg.hex       128 per segment                  BG table after each segment, 4 hex digits
============ ================================ ============================================

``cam_first`` is set on beat b when b mod 2,048 is 0, and ``dep_last`` is
expected on line b of depth.hex when b mod 2,048 is 2,047. The model starts
from the state after a core reset (every BG entry 0) and holds CTRL and the
resampling table fixed for the whole case, so you must write ctrl.hex and
resamp.hex into the registers before the first beat. Where a case uses the
identity table and the reset value of CTRL, no write is needed.

A ctrl.hex with one line for each frame gives the CTRL value in force at
that frame's first beat (revision 1.3, where the first beat decides the
frame's RAW subtraction and update). The testbench must then write each new
value inside the frame before the one where it first appears. Only the raw
case has such a file. Its generator allows BG_EN and BG_SHIFT to change
only in the middle of a RAW frame, whose update is skipped whatever they
say, so the expected files do not depend on the cycle in which an update
samples them.

Cases
-----

================= ======== ============================================ ============ ===================================================
case              segments resampling table                             CTRL         exercises
================= ======== ============================================ ============ ===================================================
fringe_identity   6        identity (reset value)                       0x00000041   sustained workload, background learning the source
                                                                                     spectrum, clipped pixels, saturation at 2047
fringe_resampled  3        nonlinear sweep, monotonic, fractional       0x00000021   resampling with weights, i = 126 and i = 127 with
                           weights, entry 126 is (126, 255), entry 127               w = 255, falling background updates
                           is (127, 255)
extremes          2        i = n, w = 0, 255, 128, 1 by n mod 4,        0x00000001   all-0 and all-4095 frames, saturation at -2048 and
                           entry 127 is (127, 255)                                   2047, the largest interpolation step, BG_SHIFT = 0
random_table      2        random i and w, entries 3, 50 and 99 at      0x00000011   table order not monotonic, full-range random pixels
                           i = 127 with w = 1, 128, 255
bg_hold           2        identity                                     0x00000040   background update disabled (BG_EN = 0)
raw               3        identity                                     one for each RAW (revision 1.3) set and cleared in mid-frame in
                                                                        frame        both directions with BG_EN 1 and 0, BG_EN changed
                                                                                     inside a RAW frame, a whole RAW segment
fringe_power      8        sweep of fringe_resampled squeezed into      0x00000041   power workload at full rate, the interpolation
                           positions 0.5 to 126.5, every entry with                  multiplier working on every command
                           w > 0 and i <= 126
early_frames      8        i = floor(59 n / 127), w = 0, so frames 0    0x00000041   stack release (revision 1.4) after reads that end
                           to 60 are read                                            long before the last frame of their segment
middle_frames     3        smooth map from position 5.0 to 99.75, so    0x00000041   stack release (revision 1.4) with a slow camera
                           samples 5 to 100 are read
================= ======== ============================================ ============ ===================================================

The fringe cases model a swept source. The source spectrum is a Gaussian
envelope with a slow ripple over the 128 spectral samples, about 1,900
counts at its peak above a dark level of 180. Every pixel sees one reflector
at a depth of its own (bins 4 to 57), every third pixel a second, weaker one,
and each pixel has its own gain, phases and a phase drift from segment to
segment. Gaussian noise of 6 counts is added and the result is rounded and
clipped to 0 to 4095. A few pixels have a gain of 1.9 and two strong
reflectors, so they clip at both 0 and 4095.

In fringe_resampled the wavenumber of sample k is
k - 0.3 k (127 - k) / 127, so the sweep speeds up by a factor of 1.86 from
start to end. The table reads output sample n at the position where the
wavenumber is n, with the weight rounded to 1/256. The source power falls to
0.35 in segment 2, so the background moves down in that segment.

In raw the scene is a fringe case of three segments with one clipped
pixel (33). CTRL changes at the first beat of these frames (segment 0
unless given):

============================ ============ ===============================================
frames                       CTRL         RAW, BG_EN
============================ ============ ===============================================
0 to 19                      0x00000041   0, 1
20 to 23                     0x00000043   1, 1
24 to 59                     0x00000041   0, 1
60                           0x00000043   1, 1 (cleared together with BG_EN inside it)
61 to 89                     0x00000040   0, 0
90 to 95                     0x00000042   1, 0
96 to 99                     0x00000040   0, 0
100                          0x00000042   1, 0 (cleared with BG_EN set inside it)
101 to 127                   0x00000041   0, 1
all of segment 1             0x00000043   1, 1
segment 2, 0 to 63           0x00000041   0, 1
segment 2, 64                0x00000043   1, 1
segment 2, 65 to 127         0x00000041   0, 1
============================ ============ ===============================================

The background therefore stays at 0 in RAW frames of segment 0 while its
other frames learn, holds its value through segment 1, and segment 1
carries the raw spectrum, fringe and DC together, to the depth stream.

In extremes the first segment alternates all-4095 frames (even k) with
all-0 frames (odd k), which takes the background entries to 32,760 and 0 at
once. The second segment swaps them, so even frames saturate at -2048 and odd
frames at 2047. From frame 64 on, neighbouring pixels alternate between 0
and 4095, so pixel A of every pair swings between -2048 and 2047 while pixel
B stays at 0.

Figures
-------

The figures below are printed by ``python3 scripts/gen_cases.py``. A
sample counts as saturated when the difference ``(p << 3) - bg[k]`` shifted
right by 3 lies outside -2048 to 2047 (in a RAW frame 16,384 stands for
``bg[k]``, and no sample saturates). The last column gives the pixels, in
the last segment, whose strongest bin above bin 2 lies within one bin of
their main reflector.

================= ============ ============ ============== ============= ================ ============
case              raw at 0     raw at 4095  saturated high saturated low falling updates  peak found
================= ============ ============ ============== ============= ================ ============
fringe_identity   165          585          6,761          0             0                63 of 64
fringe_resampled  32           102          2,091          0             64               60 of 64
extremes          8,192        8,192        7,168          3,072         64               not applicable
random_table      3            5            6,191          0             0                not applicable
bg_hold           13           52           2,844          0             0                64 of 64
raw               21           78           2,587          0             0                64 of 64
fringe_power      107          409          7,163          0             0                59 of 64
early_frames      53           205          6,817          0             0                not applicable
middle_frames     19           73           3,760          0             0                not applicable
================= ============ ============ ============== ============= ================ ============

A peak is missed where the second reflector of a pixel is drawn as strong as
its main one (pixel 45 of fringe_identity, pixel 3 of fringe_resampled), and
in fringe_resampled where a main reflector at bin 44 to 56 loses height to
the linear interpolation (pixels 15, 24 and 45). The testbench compares
every beat exactly, so these misses concern the scene, not the check. The
five misses of fringe_power were not examined.

Regenerating
------------

Run ``python3 scripts/gen_cases.py`` to rewrite every case, or name the cases
to rewrite. ``python3 model/ctp_model.py --case NAME`` rewrites only
depth.hex and bg.hex from the stored inputs, and the model's self-test checks
that every stored case still matches the model. The stimulus uses NumPy's
legacy ``RandomState`` generator, whose streams do not change between NumPy
versions. The camera values come from floating-point sine and cosine, so a
regenerated beats.hex on another machine can differ in the last bit of a
pixel that lies on a rounding boundary. The expected files are computed from
the stored beats.hex in integer arithmetic, so they always agree with it.
