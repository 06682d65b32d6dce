Runs
====

Each row is one run of the flow that decided something. WNS and TNS are
setup figures of ``core_clk`` at the slow corner (1.08 V, 125 C) with 5%
derates and 200 ps uncertainty, with ideal clocks and estimated wire
parasitics where the stage is placement. From the clock tree on they are
the flow's own, with propagated clocks and, once routed, the flow's
extracted parasitics. Hold is the worst hold slack at the same stage, at
the fast corner once routed. Overflow is the global placement's final
overflow, or for a routed run the global route's tracks over the adjusted
capacity. DRC is the router's violation count. Area is the standard-cell
area without macros and filler cells.
From part-3 on, the slack figures are sign-off's, marked so, at the mode
and corner that binds. A dash means the stage does not give the figure. The record named in the
last column has the paths, the diagnosis and the fix.

Generated files: ``manifest_1_2.csv``, ``manifest_1_3.csv`` and
``manifest_1_4.csv`` are copies of the ``build/views/MANIFEST.csv`` that
``make views`` (``flow/common/views_manifest.py``) wrote at commits
``8fa2444``, ``42e46bf`` and ``991dcd5``, and ``manifest_1_4_1.csv`` the
one it wrote at commit ``783bae3`` against the 1.4 manifest;
``routed_bases.csv`` holds the
sha256 of the routed DEF of each layout that a metal-only patch starts
from, which ``make routed-bases`` wrote from a clean build of the layout inputs of commit ``95ee475``
whose filled GDS equal the 1.2 and 1.3 manifests (it refuses to write from
any other build); ``signoff.csv`` holds the figures that sign-off's
``--record`` wrote, at commit ``8fa2444`` for ``ctp_top``, in run eco-12
for ``ctp_top_eco`` and in runs part-14a and eco-14a for ``ctp_part`` and
``ctp_top_eco14``.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - ctp_part
     - synthesis
     - -1.18 (report), met (estimate)
     - -176.2
     - \-
     - \-
     - \-
     - 507,282
     - synthesis.rst
   * - synth-1
     - ctp_top
     - synthesis
     - -0.60 (report), met (estimate)
     - -2.37
     - \-
     - \-
     - \-
     - 401,081
     - synthesis.rst
   * - place-1
     - ctp_part
     - detailed placement
     - +0.33
     - 0
     - -0.60
     - 0.09
     - \-
     - 629,375
     - placement.rst
   * - place-1
     - ctp_top
     - detailed placement
     - +0.50
     - 0
     - +0.30
     - \-
     - \-
     - \-
     - placement.rst
   * - place-2
     - ctp_part
     - detailed placement
     - +0.82
     - 0
     - -0.61
     - 0.093
     - \-
     - 627,704
     - placement.rst
   * - place-2
     - ctp_top
     - detailed placement
     - +0.52
     - 0
     - +0.10
     - \-
     - \-
     - 593,227
     - placement.rst
   * - part-1
     - ctp_part
     - merged GDS
     - +0.80
     - 0
     - +0.07
     - 1,595 tracks
     - 0
     - 662,958
     - ctp_part_layout.rst
   * - top-1
     - ctp_top
     - global routing
     - +0.46 (estimate)
     - 0
     - +0.10
     - 684 tracks
     - \-
     - \-
     - ctp_top_layout.rst
   * - top-2
     - ctp_top
     - merged GDS
     - +0.21
     - 0
     - +0.10
     - 1,539 tracks
     - 0
     - 642,726
     - ctp_top_layout.rst
   * - part-2
     - ctp_part
     - merged GDS
     - +0.52
     - 0
     - +0.09
     - 1,112 tracks
     - 0
     - 661,071
     - ctp_part_layout.rst
   * - top-3
     - ctp_top
     - merged GDS
     - +0.15
     - 0
     - +0.08
     - 1,007 tracks
     - 0
     - 639,788
     - ctp_top_layout.rst
   * - top-4
     - ctp_top
     - merged GDS
     - +0.47
     - 0
     - +0.06
     - 990 tracks
     - 0
     - 646,090
     - ctp_top_layout.rst
   * - part-3
     - ctp_part
     - merged, filled GDS; sign-off PASS
     - +0.41 (sign-off)
     - 0
     - +0.06 (sign-off)
     - 1,112 tracks
     - 0
     - 661,100
     - second_pass.rst
   * - top-5
     - ctp_top
     - merged, filled GDS
     - +0.13 (sign-off)
     - 0
     - -0.002 (sign-off, shift, typical)
     - 1,202 tracks
     - 0
     - \-
     - second_pass.rst
   * - top-6
     - ctp_top
     - merged, filled GDS
     - +0.13 (sign-off)
     - 0
     - +0.07 (sign-off)
     - 1,202 tracks
     - 0
     - 648,630
     - second_pass.rst
   * - gr-1
     - ctp_part, ctp_top
     - global routing (development)
     - \-
     - \-
     - \-
     - 0 and 2 tracks
     - \-
     - \-
     - third_pass.rst
   * - dev-1
     - ctp_part, ctp_top
     - merged, filled GDS (development)
     - -0.095 (sign-off, top)
     - \-
     - \-
     - 0 and 2 tracks
     - 0
     - \-
     - third_pass.rst
   * - dev-4
     - ctp_top
     - routed (development)
     - +0.150 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 2 tracks
     - 0
     - \-
     - third_pass.rst
   * - part-4
     - ctp_part
     - merged, filled GDS; sign-off PASS (make signoff at a8cb4ca, top not built)
     - +0.80 (sign-off)
     - 0
     - +0.03 (sign-off)
     - 0
     - 0
     - 665,598
     - third_pass.rst
   * - part-5
     - ctp_part
     - merged, filled GDS; sign-off PASS (make signoff at eaff72e)
     - +0.80 (sign-off)
     - 0
     - +0.03 (sign-off)
     - 0
     - 0
     - 665,598
     - third_pass.rst
   * - top-7
     - ctp_top
     - merged, filled GDS; sign-off PASS (make signoff at eaff72e)
     - +0.150 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 2 tracks
     - 0
     - 655,274
     - third_pass.rst
   * - part-6
     - ctp_part
     - merged, filled GDS; sign-off PASS (make signoff at 5a0ac40)
     - +0.764 (sign-off)
     - 0
     - +0.042 (sign-off)
     - 0
     - 0
     - 664,566
     - fourth_pass.rst
   * - top-8
     - ctp_top
     - merged, filled GDS (make signoff at 5a0ac40; sign-off stopped)
     - -0.681 (flow, after the hold repair)
     - -25.8
     - \-
     - 91 tracks
     - 0
     - \-
     - fourth_pass.rst
   * - dev-5 to dev-8
     - ctp_top
     - global routing (development)
     - \-
     - \-
     - \-
     - 3, 3, 1 and 0 tracks
     - \-
     - \-
     - fourth_pass.rst
   * - dev-9 to dev-11
     - ctp_top
     - routed (development)
     - -0.439, +0.098, +0.127 (sign-off)
     - \-
     - +0.051, +0.050 (dev-10, dev-11, sign-off)
     - 0
     - 0
     - \-
     - fourth_pass.rst
   * - part-7
     - ctp_part
     - merged, filled GDS; sign-off FAIL on hold (make signoff at 3643cdd, stopped)
     - \-
     - \-
     - -0.006 (sign-off, fast)
     - 0
     - 0
     - \-
     - fourth_pass.rst
   * - part-8
     - ctp_part
     - merged, filled GDS; sign-off FAIL on slew (make signoff at af65a1e, stopped)
     - passed (sign-off)
     - 0
     - passed (sign-off)
     - 0
     - 0
     - \-
     - fourth_pass.rst
   * - part-9
     - ctp_part
     - merged, filled GDS; sign-off PASS (make signoff at 81a710e)
     - +0.676 (sign-off)
     - 0
     - +0.098 (sign-off)
     - 0
     - 0
     - 665,143
     - fourth_pass.rst
   * - top-9
     - ctp_top
     - merged, filled GDS; sign-off PASS (make signoff at 81a710e; the top's scan balance check failed)
     - +0.131 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 0
     - 0
     - 646,560
     - fourth_pass.rst
   * - dev-12
     - ctp_top
     - merged, filled GDS (development, spare flops to the shortest chain within reach)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - fourth_pass.rst
   * - part-9, top-9 release
     - ctp_part, ctp_top
     - sign-off --release on the layouts of part-9 and top-9: PASS and PASS
     - +0.676, +0.131 (sign-off)
     - 0
     - +0.098, +0.053 (sign-off)
     - 0
     - 0
     - \-
     - fourth_pass.rst
   * - dev-13
     - ctp_part, ctp_top
     - merged, filled GDS (development, chains cut again after the spare flops join them)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - fifth_pass.rst
   * - part-10
     - ctp_part
     - merged, filled GDS; sign-off PASS (make signoff at 526342f, all project checks passed)
     - +0.820 (sign-off)
     - 0
     - +0.101 (sign-off)
     - 0
     - 0
     - 666,914
     - fifth_pass.rst
   * - top-10
     - ctp_top
     - merged, filled GDS; sign-off PASS (make signoff at 526342f, all project checks passed)
     - +0.109 (sign-off)
     - 0
     - +0.028 (sign-off)
     - 0
     - 0
     - 650,497
     - fifth_pass.rst
   * - part-10, top-10 release
     - ctp_part, ctp_top
     - sign-off --release on the layouts of part-10 and top-10: PASS and PASS
     - +0.820, +0.109 (sign-off)
     - 0
     - +0.101, +0.028 (sign-off)
     - 0
     - 0
     - \-
     - fifth_pass.rst
   * - dev-14
     - ctp_part, ctp_top
     - merged, filled GDS (development: spare groups of 13 cells, top pins fixed, top hold repaired to 0.1 ns after routing)
     - +0.800, +0.103 (sign-off, slack only)
     - 0
     - +0.092, +0.129 (sign-off, slack only)
     - 0
     - 0
     - 668,565, 673,899
     - sixth_pass.rst
   * - part-11
     - ctp_part
     - merged, filled GDS; sign-off PASS (make signoff at 8fa2444, all project checks passed)
     - +0.800 (sign-off)
     - 0
     - +0.092 (sign-off)
     - 0
     - 0
     - 668,565
     - sixth_pass.rst
   * - top-11
     - ctp_top
     - merged, filled GDS; sign-off PASS (make signoff at 8fa2444, all project checks passed)
     - +0.103 (sign-off)
     - 0
     - +0.129 (sign-off)
     - 0
     - 0
     - 673,899
     - sixth_pass.rst
   * - part-11, top-11 release
     - ctp_part, ctp_top
     - sign-off --release on the layouts of part-11 and top-11: PASS and PASS
     - +0.800, +0.103 (sign-off)
     - 0
     - +0.092, +0.129 (sign-off)
     - 0
     - 0
     - \-
     - sixth_pass.rst
   * - eco-dev
     - ctp_top
     - revision 1.3 metal-only patch of the top of top-11 (development build): router 0 violations; sign-off of the patch with the 1.3 bench list of thirteen runs failed on that list alone
     - +0.091 (sign-off, slack only)
     - 0
     - +0.130 (sign-off, slack only)
     - 0
     - 0
     - 673,899
     - eco_1_3.rst
   * - part-12
     - ctp_part
     - merged, filled GDS equal to part-11's; sign-off PASS (make signoff at 2b9406d, all project checks passed)
     - +0.800 (sign-off)
     - 0
     - +0.092 (sign-off)
     - 0
     - 0
     - 668,565
     - eco_1_3.rst
   * - eco-12
     - ctp_top
     - revision 1.3 metal-only patch of the rebuilt top-11 (GDS equal to 1.2's); sign-off PASS of ctp_top_eco (make signoff at 2b9406d, all project checks passed)
     - +0.091 (sign-off)
     - 0
     - +0.130 (sign-off)
     - 0
     - 0
     - 673,899
     - eco_1_3.rst
   * - eco-12 repeat
     - ctp_part, ctp_top
     - make signoff at 2b9406d on a second machine: 1.2 base check passed, ctp_part PASS, ctp_top_eco FAIL on record alone (no ctp_top_eco row in that checkout's signoff.csv); stopped
     - +0.800, +0.091 (sign-off)
     - 0
     - +0.092, +0.130 (sign-off)
     - 0
     - 0
     - 673,899
     - eco_1_3.rst
   * - part-13
     - ctp_part
     - merged, filled GDS equal to part-11's; sign-off PASS, 30 checks (make signoff at 42e46bf, all project checks passed)
     - +0.800 (sign-off)
     - 0
     - +0.092 (sign-off)
     - 0
     - 0
     - 668,565
     - eco_1_3.rst
   * - eco-13
     - ctp_top
     - revision 1.3 patch of the rebuilt top-11, GDS equal to eco-12's; sign-off PASS of ctp_top_eco, 32 checks (make signoff at 42e46bf, all project checks passed)
     - +0.091 (sign-off)
     - 0
     - +0.130 (sign-off)
     - 0
     - 0
     - 673,899
     - eco_1_3.rst
   * - part-13, eco-13 release
     - ctp_part, ctp_top
     - sign-off --release on the layouts of part-13 and eco-13: PASS and PASS
     - +0.800, +0.091 (sign-off)
     - 0
     - +0.092, +0.130 (sign-off)
     - 0
     - 0
     - \-
     - eco_1_3.rst
   * - part-14a
     - ctp_part
     - sign-off of the rebuilt part-11 layout with power from the fringe_power workload's steady-state window, --record on the development build with the configuration of 0002d34 (59.00 mW, IR 0.116% and 0.117%): PASS, 29 checks
     - +0.800 (sign-off)
     - 0
     - +0.092 (sign-off)
     - 0
     - 0
     - 668,565
     - eco_1_4.rst
   * - eco-14a
     - ctp_top
     - revision 1.4 patch of the rebuilt eco-13 top, --record on the development build at 18948d1: PASS of ctp_top_eco14, 31 checks (264.08 mW, IR 0.507% and 0.401%)
     - +0.091 (sign-off)
     - 0
     - +0.130 (sign-off)
     - 0
     - 0
     - 673,899
     - eco_1_4.rst
   * - part-14
     - ctp_part
     - merged, filled GDS equal to part-11's; sign-off PASS, 30 checks with the fringe_power workload (make signoff at 991dcd5, all project checks passed)
     - +0.800 (sign-off)
     - 0
     - +0.092 (sign-off)
     - 0
     - 0
     - 668,565
     - eco_1_4.rst
   * - eco-14
     - ctp_top
     - revision 1.4 patch of the rebuilt eco-13 top, GDS equal to eco-14a's; sign-off PASS of ctp_top_eco14, 32 checks (make signoff at 991dcd5, all project checks passed)
     - +0.091 (sign-off)
     - 0
     - +0.130 (sign-off)
     - 0
     - 0
     - 673,899
     - eco_1_4.rst
   * - part-14, eco-14 release
     - ctp_part, ctp_top
     - sign-off --release on the layouts of part-14 and eco-14: PASS and PASS (ctp_top_eco14, 32 checks)
     - +0.800, +0.091 (sign-off)
     - 0
     - +0.092, +0.130 (sign-off)
     - 0
     - 0
     - \-
     - eco_1_4.rst
   * - part-141
     - ctp_part
     - routed layout of part-14 with metal fill of at least 1 um, GDS equal to the development build's; sign-off PASS, 30 checks (make signoff at 783bae3, all project checks passed, the GDS checks among them)
     - +0.800 (sign-off)
     - 0
     - +0.092 (sign-off)
     - 0
     - 0
     - 668,565
     - release_1_4_1.rst
   * - eco-141
     - ctp_top
     - revision 1.4 patch of the rebuilt eco-13 top, then 108 nets routed again with antenna bridges, metal fill of at least 1 um; sign-off PASS of ctp_top_eco14, 32 checks (make signoff at 783bae3, all project checks passed)
     - +0.099 (sign-off)
     - 0
     - +0.130 (sign-off)
     - 0
     - 0
     - 673,899
     - release_1_4_1.rst
   * - part-141, eco-141 release
     - ctp_part, ctp_top
     - sign-off --release on the layouts of part-141 and eco-141: PASS and PASS (ctp_top_eco14, 32 checks)
     - +0.800, +0.099 (sign-off)
     - 0
     - +0.092, +0.130 (sign-off)
     - 0
     - 0
     - \-
     - release_1_4_1.rst