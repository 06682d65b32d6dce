Reference model
===============

The reference model ``model/ctp_model.py`` computes the depth beats of
Nandina-CTP from its camera beats, bit for bit, as the sections Arithmetic,
Data format and Depth stream order of *Nandina-CTP specification* define
them. It works on whole segments and knows nothing of cycles. It needs
Python 3 and NumPy only. The testbench compares the RTL with the expected
files that the model writes for every case in ``tests/cases``.

What the model computes
-----------------------

Each step is one function, with integer arithmetic in 64-bit NumPy arrays,
where ``>>`` on a negative value rounds toward minus infinity exactly as
``>>>`` does in the specification.

========================== ==========================================================
function                   step
========================== ==========================================================
``unpack_segment``         2,048 camera beats to raw pixels [frame k, pixel]
``subtract_background``    ``(p << 3) - bg[k]``, or 16,384 in place of ``bg[k]`` in a
                           RAW frame, shifted and saturated to 12 bits
``update_background``      frame sum, mean and the step by ``CTRL.BG_SHIFT``, skipped
                           in a RAW frame
``interpolate``            resampling with i + 1 clamped to 127
``hann_table``, ``window`` fixed periodic Hann window and the shift by 12
``twiddle_table``          c[m] and s[m], m = 0 to 63
``fft_stage``              one decimation-in-frequency stage with its floor shifts
``fft_positions``          seven stages, output in position order r
``fft_bins``               the same output in bin order, Z[k] at position bitrev7(k)
``separate``               pixels A and B from Z[k] and Z[(128 - k) mod 128]
``magnitude``              the alpha-max-plus-beta-min estimate
``process_segment``        one segment, from raw pixels and BG to 2,048 depth beats
``run_stream``             a list of segments, from a given BG table or from reset
========================== ==========================================================

``run_stream(ctrl, table, segments, bg=None)`` takes the CTRL register
value, the 128 RESAMP register values and a list of segments of 2,048
camera beats each. CTRL can also be a list with one value for each frame of
the stream, the value in force at that frame's first beat, which decides
the frame's RAW subtraction, its BG_EN and its BG_SHIFT. A single value is
the same as that value repeated for every frame. It returns the depth beats of every segment in stream
order (pair, then bin, then partition) and the BG table after every
segment. Without ``bg`` it starts from the reset state, with every entry 0.
You can pass a BG table to model a testbench that loads BG through the
register port before the first segment.

The model raises an error where the specification claims a range that the
data break: a background entry outside 0 to 32,767, a windowed sample beyond
16,384, an FFT stage output outside 16 bits, or a magnitude beyond 16 bits.
None of the stored cases and none of the self-test inputs raises one.

The Hann and twiddle tables take the quarter turns (n = 0, 32, 64, 96)
exactly. Note that the Hann formula evaluated in double precision gives
16383 for h[32], because cos(pi/2) is then not exactly zero, whereas the
exact value is 16384. Every other table value lies at least 0.0105 from a
rounding tie, so double precision is exact there.

Running the model
-----------------

================================================ ====================================================
command                                          effect
================================================ ====================================================
``python3 model/ctp_model.py --case NAME``       rewrites depth.hex and bg.hex of ``tests/cases/NAME``
                                                 from its beats.hex, resamp.hex and ctrl.hex
``python3 model/ctp_model.py --check``           runs the self-test, exit status 1 on any failure
``python3 scripts/gen_cases.py [NAME ...]``      rewrites the inputs and expected files of the cases
================================================ ====================================================

``--case`` may be given more than once. The case files and their formats
are described in *Test cases*.

Self-test
---------

The self-test prints one line per check and ends with ``SELF-TEST PASS`` or
``SELF-TEST FAIL`` and the names of the failed checks. A step that crashes
counts as a failed check. The checks are:

- the Hann and twiddle tables against a 50-digit evaluation of their
  formulas, the quarter-turn values and the symmetry of the window;
- the FFT on 512 random frames with parts within ±16,384 against NumPy's FFT
  divided by 128, within 6 LSB worst case and 2 LSB rms, an impulse that
  must give exactly 128 in every bin, a complex tone in bin 5, and the
  bit-reversed position order;
- separation of a tone in pixel A (bin 10) from a tone in pixel B (bin 37),
  with crosstalk below 1%, and the magnitude estimate within -3% and +7% of
  the true modulus;
- interpolation at i = 127 and i = 126 with w = 255, w = 0, the result
  between x[i] and x[i1], and the largest step rounded toward minus infinity;
- saturation of the subtraction at both ends, convergence of the background
  to the frame mean, a falling update never passing the mean, and BG_EN = 0;
- RAW frames storing p - 2048 for all 4,096 pixel values, unclipped, and
  keeping their entry with BG_EN = 1 while the other frames of the segment
  subtract and update as before, CTRL given for each frame without RAW
  giving the same stream as one CTRL value, and a RAW segment of pixels at
  2,048 giving zero depth;
- a pure fringe of 8 known depths through the whole segment stream, each
  pixel found at its own bin in the depth stream order;
- every stored case in ``tests/cases`` recomputed and compared with its
  depth.hex and bg.hex.

``python3 model/ctp_model.py --check`` on this checkout ends with
``SELF-TEST PASS: 40 checks`` in about one second. It reports a worst FFT
error of 3.89 LSB and an rms error of 1.10 LSB, crosstalk of 0.0003 between pixels
A and B, and a magnitude ratio of 0.9721 to 1.0680.

Failure demonstration
~~~~~~~~~~~~~~~~~~~~~

``--perturb-twiddle M`` adds 1 to the cosine twiddle c[M] before the
self-test runs. ``python3 model/ctp_model.py --check --perturb-twiddle 13``
ends with exit status 1 and these lines::

  FAIL  twiddle table against 50-digit evaluation  (mismatch at m = [13])
  FAIL  case bg_hold matches its depth.hex and bg.hex  (36 depth beats differ)
  FAIL  case fringe_identity matches its depth.hex and bg.hex  (117 depth beats differ)
  FAIL  case fringe_resampled matches its depth.hex and bg.hex  (32 depth beats differ)
  FAIL  case random_table matches its depth.hex and bg.hex  (43 depth beats differ)
  FAIL  case raw matches its depth.hex and bg.hex  (62 depth beats differ)
  SELF-TEST FAIL: 6 of 40 checks failed: ...

Note what the same run shows about the checks that pass. The comparison
with NumPy's FFT does not see an error of 1 LSB in one twiddle, because it
lies within the quantization error that the check allows. The extremes case
still matches, so its data do not expose that twiddle. Only the table check
and the bit-exact cases catch a change of this size.

The RAW checks were seen to fail by loading the model as a module and
changing it for one call of the RAW step of the self-test. With the fixed
background set to 16,376 (2,047 in place of 2,048), the check of p - 2048 and
the zero-depth segment failed. With the update ignoring RAW, the check of
the kept entry and the zero-depth segment failed.

What the model leaves out
-------------------------

The model covers the data only. It does not model cycle timing, throughput,
flow control on either stream, the stacks and their bank schedule, the read
sequencer, flush frames or aborted pairs, resets, the discarding of beats
before ``cam_first``, STATUS, the register port and its crossing, register
writes in the middle of a segment, the TAP or BIST. A testbench that changes
BG or RESAMP during a case must split the case at that point and pass
the new values to ``run_stream``. A CTRL write is modelled only through the
frame whose first beat it precedes, so a testbench must place it where that
frame is known (the raw run stops the camera for each write).
