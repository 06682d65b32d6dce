First synthesis
===============

This run took the first complete RTL of both levels through synthesis at
the real clock, proved each netlist equal to its RTL and ran the early
sign-off on each. It fixes the partition's size at S = 1 and gives the
first view of the critical paths.

Both levels were synthesized at the slow corner (1.08 V, 125 C) against
their functional-mode constraints, 7.142 ns on ``core_clk``, with every
register kept under its RTL name. The top was synthesized
with ``ctp_part`` as a black box without a timing view, so its paths into
and out of the partitions rest on the synthesis tool's default guess
(outputs of a box valid at 40% of the period, inputs due at 60%). The RTL,
constraints and scripts were those whose content stamps are ``2f81203b``
(partition) and ``cfda9af8`` (top) in ``build/synth/stamps``.

Commands, from the repository root::

  make synth-part synth-top BUILD=build/synth
  make equiv-part equiv-top BUILD=build/synth
  signoff run signoff/ctp_part.toml --only size -D synthesis=build/synth/synth/ctp_part \
      --out build/synth/signoff/ctp_part.size
  signoff run signoff/ctp_top.toml --only size -D synthesis=build/synth/synth/ctp_top \
      --out build/synth/signoff/ctp_top.size
  signoff run signoff/ctp_part.toml -j 4 --early build/synth/synth/ctp_part/netlist.v \
      -D synthesis=build/synth/synth/ctp_part --out build/synth/signoff/ctp_part.early
  signoff run signoff/ctp_top.toml -j 4 --early build/synth/synth/ctp_top/netlist.v \
      -D synthesis=build/synth/synth/ctp_top --out build/synth/signoff/ctp_top.early
  BUILD=build/synth bash scripts/ci.sh

Cell counts
-----------

============================== ============== ============== =============== ================
figure                         ``ctp_part``   ``ctp_top``    planned         specification
============================== ============== ============== =============== ================
cells, synthesis's own count   27,227         20,157         \               \
logic cells (sign-off's size)  26,541         18,720         18,000 / 16,000 36,000 / 32,000
registers                      6,287          6,449          6,000 / 4,500   \
cell area, macros aside        507,282 um2    444,733 um2    \               \
============================== ============== ============== =============== ================

Synthesis's own count holds the macros (five SRAMs in the partition, the
four partition boxes at the top), which the logic-cell count leaves out
together with buffers and ties. Sign-off's size check passed at both
levels. At the top it loaded the partition's timing views from the layout
flow's first placement, and it counts no cell inside the partitions.
The partition's logic cells are 1.47 times the planned 18,000 at S = 1,
and the top's are 1.17 times the planned 16,000. Both lie under the 1.5
times the specification's cells that the size check allows (54,000 and
48,000). The *Design review* expected 23,000 to 25,000 cells per partition at
S = 1 (finding R8), because the FFT delay lines stay in flops at every S.
The partition came out about 6% above that range. The register count is
6,287 against the planned 6,000.

A trial synthesis of S = 1/2 against S = 1 was not run, because the RTL
has no S = 1/2 variant. S = 1/2 would also halve the segment rate to one
segment every 4,096 cycles, which the specification's goal of at most 2,048
cycles per segment excludes. An estimate, not a synthesis, of what S = 1/2
would save: the FFT's ten 16x16 twiddle multipliers (two in each of stages
0 to 4, each used twice per command) could be used four times per command,
so five would go, at roughly 300 to 450 cells each with their operand
muxes. The 6,287 registers, 4,064 of them in the FFT delay lines, stay at
every S. That gives about 24,500 to 25,000 logic cells, still 1.4 times the
plan's 18,000. No S comes near 18,000, so S = 1 stands (*Nandina-CTP
specification*, *Sizing parameter*) and the planned size is corrected to
the measured count rather than padded or cut (design review, finding R8).

Worst synthesized paths
-----------------------

Two figures are given for each level. The timing report uses ideal clocks
and wire loads by fan-out, with no buffering or sizing, so it is
pessimistic. The synthesis tool's layout estimate adds buffers, sizing and
a clock tree, and is the nearer guide to placement.

============== ========================= ================================================
level          report (no repair)        layout estimate of synthesis
============== ========================= ================================================
``ctp_part``   WNS -1.184 ns,            met with 0.06 ns to spare
               TNS -176.2 ns
``ctp_top``    WNS -0.602 ns,            met with 0.008 ns to spare
               TNS -2.37 ns
============== ========================= ================================================

In the partition nineteen of the twenty worst reported paths lie in the FFT
stages, most of them in the twiddle multipliers. The worst runs from
``u_fft.g_stage[1].u_stage.g_twiddle.twiddle_re[3]`` to
``u_fft.g_stage[1].u_stage.g_twiddle.held_cos[29]``, a 16-bit product in
one cycle through 33 cells (arrival 7.89 ns, required 6.70 ns). The layout
estimate names the same multipliers (``u_fft.g_stage[3]``, from
``twiddle_im[1]`` to ``held_sin[24]``). The margin of 0.06 ns leaves no
room for the extra delay of the scan flops that replace the plain ones.
Because the FFT advances only every second cycle at S = 1, the multiplier
can be given a second register stage or a proved two-cycle path.

At the top all twenty worst reported paths lie in the background
subtraction. The worst runs from ``u_background.s1_data[12]`` to
``u_background.frame_sum[16]``, the accumulation of the frame's pixel sum,
through 32 cells (arrival 7.33 ns, required 6.73 ns). The other sixteen end
on the background entries ``u_background.gen_entry[n].value``. The layout
estimate buffers the 22 nets that reach up to 128 entries each, and then
finds the background update (``u_registers.bg_shift[3]`` to
``u_background.gen_entry[41].value[12]``) the latest path, met by only
0.008 ns. That path holds the shift of the difference to the mean, the add
and the fan-out to the 128 entries in one cycle. An earlier state of the
top RTL, synthesized in the same session, reported -6.45 ns on an
unbuffered fan-out of 128 from the AHB write data.

Equivalence
-----------

Each netlist was proved equal to its RTL with scan held off
(``scan_en`` = 0) and the scan outputs taken off both designs. The top was
proved with the partitions as boxes compared at their pins.

============== ========== ==============================================
level          result     note
============== ========== ==============================================
``ctp_part``   equivalent five SRAM boxes compared at their pins
``ctp_top``    equivalent four partition boxes, glitches on clocks and
                          resets not checked (three clocks)
============== ========== ==============================================

The scan-swapped and stitched netlist of the layout flow's global placement
of the partition (``3_3_place_gp``, from this synthesis netlist) was also
proved equal to the RTL in the CI script's run, and so was the legalized
placement (``3_place``) of the layout engineer's own run.

Early sign-off
--------------

Each early run gave SIGNOFF PARTIAL, the best verdict of an early run, with
lock, exceptions, constrained and sdc passed in all three modes.

=============================================== ===============================================
design given                                    note
=============================================== ===============================================
``ctp_part`` synthesized netlist                no chains yet
``ctp_part`` placed DEF (``3_3_place_gp``)      chains stitched, so every exception is judged
``ctp_top`` synthesized netlist, partition      paths into the partitions judged
views present
``ctp_top`` synthesized netlist, no partition   paths into the partitions not judged, as in a
views                                           fresh CI build
=============================================== ===============================================

Two constraint faults were found and mended on the way. In the first run
of the partition, the false paths on its scan ports matched no path,
because the synthesized netlist has no chains. The partition's scan ports
now have a port budget in every mode. At the top, the bound on the scan
outputs outside the shift mode matched no path once the partition's views
existed, because the top's RTL ties ``scan_out`` low. The scan outputs now
keep a budget of half the core cycle in those modes, and only the scan
inputs are bounded.

Sign-off lock, design and bench
-------------------------------

Lock, design and bench passed at both levels, with all ten testbench runs
passing and the workload printing ``segment_cycles`` 2048. Earlier in the
session, while the RTL and the testbench were still being changed,
``tables`` (an AHB write to ``BG[n]`` a few cycles before that frame's
update was lost to the update) and ``fab_reset`` (``RESAMP[7]`` read as
zero in the first access after a fabric reset) failed. The CI script, run
with this build folder, passed all eight steps in 5 minutes 21 seconds.

Open and unchecked
------------------

- The crossing entries of the top were written from the RTL and the
  synthesized netlist. The crossing check needs the final netlist and has
  not run.
- Synthesis stores 464 register bits of the top (448 of them in the
  resampling table, whose entries reset to i = n) and 4 of the partition as the
  complement of a reset flop, because the kit has no flop with a set that
  is not a scan flop. Equivalence proved them. Sign-off's RTL comparison
  has not run on them yet.
- Synthesis warns that the test-mode bypass in front of a reset
  synchronizer is built of gates and may glitch when its select and an arm
  change together.
- Lint warns that ``bist_en_history`` in both SRAM wrappers
  clocks a block that reads registers of the same edge.
- Hold, the scan chains, and timing with real wires and a clock tree were
  not judged. They follow the partition's placement.
