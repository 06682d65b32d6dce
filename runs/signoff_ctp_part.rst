Partition sign-off run
======================

The whole sign-off of the partition was run on the first routed layout
(run part-1 in *Partition layout run*):

::

  signoff run signoff/ctp_part.toml -j 4 -D synthesis=SYNTH -D layout=RESULTS --out build/signoff/ctp_part

SYNTH and RESULTS stand for the run's synthesis folder and the flow's
results folder. The run was stopped from outside after 2,408 s, while the kit's extra DRC
rules were still running, so it wrote no verdict and no ``report.json``.
Its lines up to then were read from its log. The checks that it had not
reached (drc, macros, gatesim, mutants, clocks, sdc, constrained,
exceptions, levels, goals and record) are unjudged on that layout.

Results of part-1
-----------------

::

  FAIL  structure    5 of 6 items passed, 23 s
          fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": part_id[0], part_id[1]
  PASS  lvs          11 of 11 items passed, 1705 s
  PASS  routing      6 of 6 items passed, 1846 s
  FAIL  electrical   16 of 28 items passed, 1918 s
          fail slew/func/slow_1p08V_125C: 6 pins over; worst u_banks.g_bank[1].u_sram.u_macro/A_MEN 1.465 ns (at most 0.5952), u_banks.g_bank[3].u_sram.u_macro/A_WEN 1.21 ns (at most 0.5952)
          fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_banks.g_bank[0].u_sram.read_data[22]$_DFF_P_/Q 312.5 fF (at most 300), u_banks.g_bank[0].u_sram.read_data[16]$_DFF_P_/Q 305.8 fF (at most 300)
  PASS  slack        57 of 57 items passed, 1922 s
  FAIL  rtl          4 of 6 items passed, 2050 s
          fail registers: 1 of 6283 registers' next states differ from the RTL: u_output.out_last
          fail resets: 1 of 6283 registers' resets and sets differ from the RTL: u_output.out_last

========================== ======== ===================================================================
check                      verdict  figures
========================== ======== ===================================================================
lock, design, size         PASS
structure                  FAIL     ``part_id[1:0]`` unread
equiv, crossings           PASS
placement, antenna, grid   PASS
power, ir                  PASS     VDD 2.08 mV (0.17%) at the workload's 53.2 mW, limit 0.6%
lvs, routing, parasitics   PASS
electrical                 FAIL     6 SRAM input pins over the slew limit (worst 1.465 ns against
                                    0.595 ns), 2 capture register outputs over 300 fF (312.5 fF)
corners, slack             PASS     setup +1.39 ns (slow), hold +0.19 ns (fast), shift hold +0.04 ns
rtl                        FAIL     ``u_output.out_last`` without the reset of the RTL
bench, coverage            PASS
drc                        not run  the kit's density deck had finished (below)
========================== ======== ===================================================================

The kit's density deck had finished inside the drc check before the run
was stopped. It reported every metal and Activ under the kit's minimum:

::

  Activ      Density % = 32.09%  [Min = 35.00%,  Max = 55.00%]
  Metal1     Density % = 29.05%  [Min = 35.00%,  Max = 60.00%]
  Metal2     Density % = 19.67%  [Min = 35.00%,  Max = 60.00%]
  Metal3     Density % = 22.71%  [Min = 35.00%,  Max = 60.00%]
  Metal4     Density % = 26.98%  [Min = 35.00%,  Max = 60.00%]
  Metal5     Density % = 32.18%  [Min = 35.00%,  Max = 60.00%]

together with the window rule M2Fil.h, M3Fil.h and M4Fil.h (at least 25%
in every 800 um window) in 23 windows.

Diagnosis
---------

``structure`` read the configuration as it stood when the run started,
before ``part_id`` was listed under ``[[allow]]``. The position strap is
unread on purpose, and the check passes on the same configuration since.

``rtl`` compared a netlist that had been synthesized before the RTL gave
``out_last`` its reset. The layout had to be built again from a new
netlist for this alone.

``electrical``: global routing had met every slew and capacitance limit
(repair_design left 0 nets), and the detailed router's detours in the band
between the bank rows took the enables of the right-hand banks far over
the SRAM pins' slew limit. The flow's own extraction showed the same six
pins (worst 1.28 ns), so the flow had simply not looked after detailed
routing.

Density: the fill drew 2 um squares on a 3.2 um pitch 0.6 um from other
metal, which fit only in the larger empty areas. Most free metal lies in
gaps between the routes, and the macros, which take 21% of the die, are
not filled below Metal5. Activ can only be filled outside the rows, since
every gap in a row holds a filler cell, and the logic, filler cells and
macros together give 32%.

Fixes and the second layout
---------------------------

Run part-2 was built from a fresh synthesis of the current RTL, with three
changes to the flow:

- ``route_eco.tcl`` repairs slew and capacitance on the extracted wires
  after detailed routing, with 15% of each limit in hand, and routes the
  changed nets again (7 buffers and 3 resized cells, 12 nets rerouted).
- the spare flops are stitched into the scan chains,
- the density fill draws metal squares of 5, 2, 1 and 0.6 um, 0.42 um
  apart and from other metal, and Activ squares of 3.4 and 1.4 um, and the
  TopMetal2 fill lies only under the top's straps.

The checks that these changes touch were run again on part-2, each with its
own output folder:

::

  signoff run signoff/ctp_part.toml --only structure,equiv,rtl,parasitics,electrical,slack,clocks -j 2 \
    -D synthesis=SYNTH -D layout=RESULTS --out build/signoff/ctp_part_part2

All seven passed:

::

  PASS  structure    7 of 7 items passed, 21 s
  PASS  equiv        6 of 6 items passed, 31 s
  PASS  rtl          7 of 7 items passed, 341 s
  PASS  parasitics   3 of 3 items passed, 402 s
  PASS  electrical   28 of 28 items passed, 402 s
  PASS  slack        57 of 57 items passed, 403 s
  PASS  clocks       15 of 15 items passed, 655 s
  figures: period_ns=7.142 setup_slack_ns=0.39967 hold_slack_ns=0.057577

======================================= ======================
figure (part-2, sign-off)               value
======================================= ======================
setup slack, slow corner                +0.40 ns
hold slack, fast corner                 +0.058 ns
clock latency (slow), skew              1.72 ns, 0.196 ns
port register skew                      0.103 ns
clock slew at the registers             121 ps
======================================= ======================

The new fill was checked with the kit's own density deck
(``run_drc.py --density_only``) on the filled GDS of part-2. Every metal
now meets the kit's minimum, and Activ still misses:

::

  Activ      Density % = 32.36%  [Min = 35.00%,  Max = 55.00%]
  Metal1     Density % = 44.28%  [Min = 35.00%,  Max = 60.00%]
  Metal2     Density % = 35.61%  [Min = 35.00%,  Max = 60.00%]
  Metal3     Density % = 38.27%  [Min = 35.00%,  Max = 60.00%]
  Metal4     Density % = 48.83%  [Min = 35.00%,  Max = 60.00%]
  Metal5     Density % = 55.73%  [Min = 35.00%,  Max = 60.00%]
  TopMetal1  Density % = 36.09%  [Min = 25.00%,  Max = 70.00%]
  TopMetal2  Density % = 30.18%  [Min = 25.00%,  Max = 70.00%]

The deck reported AFil.g alone, with no window rule. Metal2 has 0.6 points
in hand and Metal5 is 4.3 points under the kit's maximum of 60%. The other
rules of the main deck have not yet been run on the new fill.

Whole run on part-2
-------------------

The whole sign-off was then run on part-2, with the kit's extra DRC rules
left out as the configuration now says, and took 1,953 s:

::

  OPEN  drc          3 of 4 items passed, 1713 s
          fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (710.88, 635.04) in ctp_part [open: ...]
  FAIL  mutants      1 of 2 items passed, 1953 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for ctp_part: run once with --record, and commit it
  figures: bench_segment_cycles=2048 synth_cells=27691 die_area_um2=1.8057e+06 core_area_um2=1.7484e+06 cell_area_um2=6.6107e+05 wire_length_um=1.7969e+06 power_mw=52.681 period_ns=7.142 setup_slack_ns=0.39967 hold_slack_ns=0.057577 timed_endpoints=40245 exceptions=7 excepted_endpoints=0
  SIGNOFF FAIL ctp_part (not signed off): 26 passed; failed: mutants, record; open: drc; not applicable: frozen, rebuilt, levels, goals, faults

Every layout, timing and logic check passed: structure, equiv, rtl,
crossings, placement, antenna, grid, power, ir, routing, lvs, parasitics,
electrical, corners, slack, clocks, sdc, constrained, exceptions, bench,
coverage and gatesim. The static drop at the workload's 52.7 mW was
2.41 mV (0.20%) on VDD and 1.95 mV (0.16%) on VSS, against the partition's
0.6%. The main DRC deck found nothing in the new fill, and of the density
rules only AFil.g remains.

The three misses are not the layout's. The bench leaves 6 of 30 mutants
alive (survivors in the bank lane select, the reset retiming, the reorder
buffer's BIST compare and the interpolator), ``runs/signoff.csv`` has no
row until a run is made with ``--record``, and Activ is open as above.

What is still open is listed in ``signoff/pending`` with its figure.

Results of part-3
-----------------

Part-3 is the partition with decap in its row gaps and views written with
extracted wires (*Second layout pass*). Its first whole run, with
``--record``, passed 26 checks, among them drc with the kit's density deck
clean, and failed drc and record only on their pending rows, which nothing
failed under any more. Mutants stayed open at 25 of 30. The record written
by that run stands in ``runs/signoff.csv``.

The second whole run, on the same layout after the unit testbench joined
as an extra bench and the two pending rows were dropped, was made from a
clean checkout of commit ``83aeb9d``:

::

  PASS  drc          3 of 3 items passed, 1842 s
  PASS  lvs          11 of 11 items passed, 2332 s
  PASS  slack        57 of 57 items passed, 2293 s
  PASS  ir           2 of 2 items passed, 2451 s
  PASS  gatesim      20 of 20 items passed, 2328 s
  PASS  mutants      2 of 2 items passed, 2658 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS ctp_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

================================ =========================================================
figure                           part-3
================================ =========================================================
die                              1,421.76 x 1,270.08 um (core 1,401.60 x 1,247.40 um)
logic cells, registers           27,035, 6,283
utilization with macros          59.5%
setup, hold slack                +0.407 ns (slow), +0.056 ns (fast, shift mode)
clock latency, skew              1.72 ns, 0.21 ns (slow)
power, IR drop                   52.7 mW at the workload, 0.20% (2.39 mV)
mutants                          27 of 30 and 19 of 20 (with the extra bench)
coverage                         100% of lines and of branches (with the extra bench)
================================ =========================================================

The kit's density deck in that run:

::

  Activ      Density % = 38.73%  [Min = 35.00%,  Max = 55.00%]
  Metal1     Density % = 41.66%  [Min = 35.00%,  Max = 60.00%]
  Metal2     Density % = 35.61%  [Min = 35.00%,  Max = 60.00%]
  Metal3     Density % = 38.27%  [Min = 35.00%,  Max = 60.00%]
  Metal4     Density % = 48.83%  [Min = 35.00%,  Max = 60.00%]
  Metal5     Density % = 55.72%  [Min = 35.00%,  Max = 60.00%]

Metal2 meets its minimum by 0.6 points only. The mutant figure counts the
extra bench, which a release run leaves out; the top-level bench alone
catches 25 of 30, under the 26 that a release needs.

A third whole run on part-3, from a checkout of commit ``659fd95`` with the
layout given by its path inside the project (``build/...``), so that its
report names the GDS and DEF that it judged, again says ``SIGNOFF PASS
ctp_part`` (29 checks, 1,644 s, ``--out`` ``build/signoff/ctp_part_whole_rel``).
