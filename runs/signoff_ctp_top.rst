Top sign-off run
================

The top's checks that do not read the GDS were first run on top-3 (*Top
layout runs*), with the views of partition run part-2, while another whole
sign-off held the machine:

::

  signoff run signoff/ctp_top.toml --only structure,equiv,parasitics,electrical,slack,clocks,placement,grid,antenna \
    -j 2 -D synthesis=SYNTH -D layout=RESULTS -D part=PART_RESULTS -D part_signoff=build/signoff/ctp_part_part2 \
    --out build/signoff/ctp_top_top3

SYNTH, RESULTS and PART_RESULTS stand for the synthesis folder and the
flow's results folders of the top and the partition.

Results of top-3
----------------

::

  FAIL  structure    4 of 6 items passed, 23 s
          fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_111_0, scan_lockup_111_1
          fail unread_input: 17 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], ahb_hwdata[16], ahb_hwdata[17], ahb_hwdata[18], ahb_hwdata[19] and 12 more
  FAIL  slack        58 of 66 items passed, 362 s
          fail setup/func/slow_1p08V_125C: -0.30069 ns (at least 0), u_reg_bridge.state[1]$_DFFE_PP0P_/Q to u_reg_bridge.read_hold[15]$_DFFE_PP0P_/D; 1 of 13772 endpoints miss, by 0.3007 ns in all
          fail hold/shift/slow_1p08V_125C: -1.4077 ns (at least 0), u_tap.bist_request$_DFFE_PN0P_/Q to u_bist.u_sync_request.sync_meta$_DFF_PP1_/D; 697 of 13767 endpoints miss, by 278 ns in all
          fail output_hold/shift/slow_1p08V_125C: -1.2313 ns (at least 0), u_tap.dr_shift[28]$_DFFE_PN0P_/Q to scan_out[111]; 1 of 182 endpoints miss, by 1.231 ns in all

placement, antenna, equiv, grid, parasitics and electrical passed. The
same setup miss stands in the bist mode, and the shift mode misses hold at
every corner (fast: 1,040 endpoints, worst -0.65 ns).

Diagnosis
---------

``structure``: the two lockup latches are the layout's own, where chain
111 passes from ``core_clk`` to ``fab_clk`` and from ``fab_clk`` to
``tck``, and need an ``[[allow]]`` entry of kind ``latch`` in the top's
configuration. No logic reads ``ahb_htrans[0]`` or the upper 16 bits of
the write data. A table entry holds 15 bits, and ``htrans[1]`` alone tells
a transfer from IDLE and BUSY. Both are
matters of the configuration or the RTL, not of the layout.

Shift hold: the shift mode runs ``core_clk``, ``fab_clk`` and ``tck`` as
one 40 ns clock. The trees of ``tck`` and ``fab_clk`` reached their
registers at about 0.45 ns at the slow corner, and ``core_clk``'s at about
2.15 ns, so every path from a TAP or AHB register into a ``core_clk``
register missed hold by the difference, and the chain output
``scan_out[111]``, last on a ``tck`` register, missed its output hold
against the mean arrival.

Setup: the path from the register bridge's state to its read data runs
through the table read multiplexer along the spine, with two long nets
(294.6 fF on an ``sg13g2_inv_2``, 140 fF on an ``sg13g2_nor2_2``). The
flow's extraction gave it +0.15 ns. Sign-off's slow corner takes 1.12 times
the extracted capacitance and read -0.30 ns.

Fixes
-----

Top-4 was built with two changes to the top's flow:

- ``flow/ctp_top/cts_post.tcl`` puts ``sg13g2_dlygate4sd3_1`` cells behind
  the ``tck`` and ``fab_clk`` ports after the tree is built until their
  mean arrival meets ``core_clk``'s (three cells each: ``tck`` 2.19 ns,
  ``fab_clk`` 2.27 ns, ``core_clk`` 2.15 ns at the slow corner).
- ``route_eco.tcl`` repairs setup on the extracted wires with 0.45 ns in
  hand at the top (``ECO_SETUP_MARGIN``). It found 3 endpoints under the
  margin, worst +0.28 ns, and left +0.48 ns with 169 buffers, after which
  283 nets were routed again with no marker left.

The same checks but structure were run again on top-4, with its own output
folder (``build/signoff/ctp_top_top4``):

::

  PASS  electrical   28 of 28 items passed, 419 s
  PASS  parasitics   3 of 3 items passed, 420 s
  PASS  slack        66 of 66 items passed, 421 s
  PASS  clocks       33 of 33 items passed, 931 s

The setup miss and every hold miss of the shift mode are gone.

======================================= ======================
figure (top-4, sign-off)                value
======================================= ======================
setup slack, slow corner                +0.20 ns
hold slack, fast corner                 +0.068 ns
mean clock arrival (slow)               ``core_clk`` 2.36 ns,
                                        ``fab_clk`` 2.36 ns,
                                        ``tck`` 2.22 ns
clock skew, port register skew          0.39 ns, 0.17 ns
clock slew at the registers             69 ps
======================================= ======================

The structure items stand as on top-3, because the netlist's latches and
unread inputs did not change.

Whole run on top-4
------------------

The whole sign-off of the top was started after the partition's whole run
on part-2 had ended with SIGNOFF FAIL, on top-4 with part-2's views and GDS
(log ``signoff_top_whole.log`` of the build folder, output
``build/signoff/ctp_top``). Its ``levels`` check needs the partition's run
to say PASS, so ``levels`` will fail. These lines had come when this
record was written, and the drc, power, ir, clocks, sdc, constrained,
exceptions, rtl, gatesim and mutants checks were still running:

::

  OPEN  structure    4 of 6 items passed, 24 s
  FAIL  crossings    10 of 13 items passed, 187 s
          fail unlisted/func: 1 crossings with no [[crossing]] entry: u_tap.dr_shift[28] (tck) to scan_out[111] (core_clk)
          fail unlisted/bist: 1 crossings with no [[crossing]] entry: u_tap.dr_shift[28] (tck) to scan_out[111] (core_clk)
          fail other/core_rst_n: core_rst_n, fab_rst_n, trst_n: matches no crossing that an earlier entry has not taken
  PASS  antenna      1 of 1 items passed, 352 s
  PASS  placement    3 of 3 items passed, 364 s
  PASS  equiv        6 of 6 items passed, 371 s
  PASS  grid         7 of 7 items passed, 787 s
  PASS  bench        16 of 16 items passed, 859 s
  PASS  parasitics   3 of 3 items passed, 914 s
  PASS  electrical   28 of 28 items passed, 915 s
  PASS  slack        66 of 66 items passed, 917 s
  PASS  corners      15 of 15 items passed, 918 s
  PASS  routing      6 of 6 items passed, 1015 s
  PASS  macros       7 of 7 items passed, 1015 s
  ERROR lvs          10 of 11 items passed, 1193 s
          error inside/ctp_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The unlisted crossing is made by the scan stitching. The chains are cut
from one order in which ``core_clk`` comes first and ``tck`` last, so
chain 111 ends on a TAP register, and ``scan_out[111]`` is timed against
``core_clk`` outside the shift mode. Ordering the small domains into the
middle of a chain, so that every chain starts and ends on ``core_clk``, or
an entry for this path in the configuration, would close it. The entry of
scheme ``other`` for the resets names the shift mode, which the check does
not search.

The top's LVS accepts the partition as a block only on a run in which drc
and lvs passed on the same GDS. The partition's lvs passed, and its drc is
open on Activ alone, so the top's LVS stops at the partition until Activ
is met.

The kit's own density deck (``run_drc.py --density_only``) was run on the
filled GDS of top-4 beside the whole run. Every metal meets the kit's
minimum, and Activ misses as in the partition:

::

  Activ      Density % = 32.32%  [Min = 35.00%,  Max = 55.00%]
  Metal1     Density % = 44.51%  [Min = 35.00%,  Max = 60.00%]
  Metal2     Density % = 35.48%  [Min = 35.00%,  Max = 60.00%]
  Metal3     Density % = 37.42%  [Min = 35.00%,  Max = 60.00%]
  Metal4     Density % = 47.19%  [Min = 35.00%,  Max = 60.00%]
  Metal5     Density % = 52.28%  [Min = 35.00%,  Max = 60.00%]
  TopMetal1  Density % = 35.52%  [Min = 25.00%,  Max = 70.00%]
  TopMetal2  Density % = 39.68%  [Min = 25.00%,  Max = 70.00%]

After the whole run, ``structure`` and ``crossings`` were run again on the
same layout with the configuration that lists the lockup latches, the
unread AHB inputs and the chain's crossing at ``scan_out``, and without the
shift-mode reset entry. Both found nothing but the pending rows that had
covered them, which were then removed.

Whole run on top-4, as far as it reached
-----------------------------------------

The whole run started at 20:08 and had not ended when these records were
written, about 73 minutes in, with the kit's DRC deck still running in
tiles. Its lines up to then:

::

  PASS  lock, design, size
  FAIL  structure    lockup latches and unread AHB inputs (mended since)
  FAIL  crossings    10 of 13 items passed (mended since)
  PASS  antenna, placement, equiv, grid, bench, parasitics, electrical
  PASS  slack        66 of 66 items passed
  PASS  corners, routing, macros
  ERROR lvs          10 of 11 items passed (the partition's drc is open)
  PASS  power        5 of 5 items passed
  PASS  coverage, exceptions
  PASS  clocks       33 of 33 items passed
  PASS  constrained, sdc

drc, ir, gatesim, rtl, mutants, levels and record had given no line by
then, so the top's IR drop from its ten taps and its gate-level runs are
not judged.

What is still open is listed in ``signoff/pending`` with its figure.

Results of top-6
----------------

Top-6 is the top built with the views of part-3 and repaired for hold in
the shift mode (*Second layout pass*). Its whole run was started from a
clean checkout of commit ``659fd95``, with ``--record``, after the
partition's whole run on part-3 had said ``SIGNOFF PASS``:

::

  signoff run signoff/ctp_top.toml -j 4 --record -D synthesis=SYNTH -D layout=RESULTS \
    -D part=PART_RESULTS -D part_signoff=build/signoff/ctp_part --out build/signoff/ctp_top

SYNTH, RESULTS and PART_RESULTS were absolute paths into the build folder.
The lines that it printed up to the end of the session:

::

  PASS  structure    7 of 7 items passed, 40 s
  PASS  crossings    13 of 13 items passed, 220 s
  PASS  equiv        6 of 6 items passed, 278 s
  PASS  bench        16 of 16 items passed, 718 s
  PASS  routing      6 of 6 items passed, 1323 s
  PASS  electrical   28 of 28 items passed, 1386 s
  PASS  slack        66 of 66 items passed, 1388 s
  PASS  coverage     3 of 3 items passed, 1399 s
  ERROR lvs          10 of 11 items passed, 1701 s
          error inside/ctp_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
  PASS  grid         7 of 7 items passed, 1922 s
  PASS  power        5 of 5 items passed, 5674 s
  PASS  clocks       33 of 33 items passed, 5862 s
  PASS  sdc          31 of 31 items passed, 5863 s
  PASS  ir           2 of 2 items passed, 5945 s
  PASS  gatesim      22 of 22 items passed, 5992 s
  PASS  mutants      2 of 2 items passed, 7147 s
  FAIL  drc          3 of 4 items passed, 7315 s
          fail rule/metal1_pin_Offgrid: 12288 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (5734.53, 1371.72) in ctp_top, ...
  FAIL  levels       0 of 1 items passed, 0 s
          fail ctp_part: no run of its own has judged this GDS; see 'signoff help levels'
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL ctp_top (not signed off): 27 passed; failed: drc, lvs, levels; not applicable: frozen, rebuilt, faults, record

lock, design, size, placement, parasitics, corners, antenna, constrained,
exceptions, macros, rtl and goals passed too. The run took 7,323 s, most of
it in the kit's DRC deck (4,354 s for its main table). The kit's density
deck inside drc met every layer:

::

  Activ      Density % = 38.31%  [Min = 35.00%,  Max = 55.00%]
  Metal1     Density % = 42.00%  [Min = 35.00%,  Max = 60.00%]
  Metal2     Density % = 35.53%  [Min = 35.00%,  Max = 60.00%]
  Metal3     Density % = 37.46%  [Min = 35.00%,  Max = 60.00%]
  Metal4     Density % = 47.21%  [Min = 35.00%,  Max = 60.00%]
  Metal5     Density % = 52.40%  [Min = 35.00%,  Max = 60.00%]
  TopMetal1  Density % = 35.52%  [Min = 25.00%,  Max = 70.00%]
  TopMetal2  Density % = 39.68%  [Min = 25.00%,  Max = 70.00%]

Diagnosis of the DRC failure
----------------------------

Every marker lies at y = 1,000 to 1,500 um, where the partitions hold their
four one-port SRAMs. The kit's GDS of ``RM_IHPSG13_1P_256x48_c2_bm_bist``
itself holds 513 ``metal1_pin`` shapes off the 5 nm grid (for example one
of zero area at x = 314.306 um, y = 49.29 um in the macro). The partition's own run takes the
kit's SRAMs as black boxes, but the top's run reads them through the
hardened partition's GDS. The kit's macro cannot be changed, so the item
stands in ``signoff/pending`` as a tool row. ``make drc-macros`` places
every kit SRAM of every partition copy in the top's frame and passes only
if each marker lies inside one:

::

  drc-macros: 20 kit macro outlines in 4 copies of ctp_part
  drc-macros: 12288 markers of metal1_pin_Offgrid, 12288 inside 16 macro outlines
  PASS drc-macros: every marker of metal1_pin_Offgrid lies inside a kit macro

``make drc-macros-faults`` moves one marker to y = 500.72 um and sees the
check fail. No other rule of the deck marked anything.

Diagnosis of the LVS error
--------------------------

The top's LVS takes a partition as clean when an earlier run passed drc and
lvs on the same GDS file. The partition's passing run had been given its
layout by an absolute path outside the project, and its report records the
hashes of the project's own files only, so it named no GDS. An ``--only``
run on the partition with the project-relative path (part_rel below)
recorded the GDS and the DEF among its inputs. ``make signoff`` passes the
build folder relative to the project, so it does not meet this.

Runs beside the whole run
-------------------------

Each with its own ``--out``, on the same layouts, from the same checkout,
with the layouts given by project-relative paths:

================================ ================================================================
run                              result
================================ ================================================================
part_rel (partition,             drc, lvs, power and ir pass (VDD 0.199%, 2.39 mV)
``--only drc,lvs,power,ir``)
top_lvs (top, ``--only           lvs passes 10 of 10, the partition taken as clean from part_rel;
lvs,levels``, on part_rel)       levels fails because part_rel says PARTIAL
top_lvs2 (top, ``--only          lvs passes 10 of 10 and levels 1 of 1, on the partition's third
lvs,levels``)                    whole run, which names its GDS and says PASS
top_rest (top, ``--only``        antenna, macros, power, rtl, ir, gatesim, clocks, constrained,
antenna to sdc and mutants)      exceptions, sdc and mutants pass; IR VDD 0.434% (5.2 mV at the
                                 west input buffers), VSS 0.206%, at 24.8 mW; mutants 27 of 30
                                 and 15 of 20
================================ ================================================================

``make ir-budget`` on the reports of part_rel and top_rest:

::

  ir: VDD 0.199% (ctp_part) + 0.434% (ctp_top) = 0.791% at 1.25 times the power (at most 2.0%)
  ir: VSS 0.155% (ctp_part) + 0.206% (ctp_top) = 0.452% at 1.25 times the power (at most 2.0%)
  PASS IR budget: every rail within 2.0% at 1.25 times the workload power
