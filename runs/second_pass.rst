Second layout pass
==================

Runs part-3, top-5 and top-6 took both levels from the same synthesized
netlists as part-2 and top-4 (the RTL change of commit ``973b216`` leaves
both netlists unchanged, byte for byte) through the flow again, in a new
build folder, with four threads. They closed Activ density, corrected the
partition's timing views and repaired one hold miss of the top's shift mode.
Figures are sign-off's unless said otherwise.

================ ================================================ ===============================
run              what changed                                     reached
================ ================================================ ===============================
part-3           decap in the row gaps, views with extracted       merged, filled GDS and views;
                 wires                                            whole sign-off run
top-5            views of part-3                                  merged, filled GDS
top-6            top-5 with the shift-mode hold repair on the      merged, filled GDS
                 routed database
================ ================================================ ===============================

Activ density
-------------

The kit's density deck read 32.36% Activ on part-2 and 32.32% on top-4,
against at least 35%. Measured on part-2's GDS, the row gaps held 172,471
``sg13g2_fill_2`` and 8,413 ``sg13g2_fill_1`` cells, whose Activ covers
about 29% of their area, against about 50% for ``sg13g2_decap_8``:

===================== ============ =============
cells                 Activ (um2)  share of die
===================== ============ =============
logic                 334,131      18.5%
filler                187,944      10.4%
SRAM macros           143,960      8.0%
decap (4%)            13,473       0.7%
===================== ============ =============

The decap step (``flow/common/decap.tcl``), which runs before detailed
routing, now fills every row gap with ``sg13g2_decap_8`` and
``sg13g2_decap_4`` after the 4% of decap that it places by the supply map,
and keeps two sites at the end of each gap for the router's antenna
diodes. Hard placement blockages are kept free. The repair after routing
(``flow/common/route_eco.tcl``) takes the fill cells within 10 um of each
new or resized cell out before it legalizes; without that, the partition's
first run stopped with four ``load_slew`` buffers that found no place
(DPL-0036).

====================================== =============== ===============
figure                                 part-3          top-6
====================================== =============== ===============
decap fill cells                       46,035          25,238
fill cells taken out by the repair     95              1,553 and 1,020
router violations after routing        0               0
Activ, measured on the filled GDS      38.7%           38.3%
kit density deck (drc)                 pass            whole run
====================================== =============== ===============

Partition timing views
----------------------

Sign-off of top-4 met the path from ``u_part3/out_data[11]`` into
``gen_spine[3].u_spine_out_a.q[19]`` by 0.80 ns, where the flat analysis of
the same layouts missed it by 0.109 ns. The partition's view gave its
clock-to-output arc as 1.63 ns at zero load, but the same path inside the
partition reads 2.74 ns at sign-off (1.76 ns of clock latency, 0.64 ns from
the register into a 69 fF net and 0.33 ns in the output buffer). The view
script ran the extraction without handing it to the timer, which takes it
only from a parasitics file, so the view was written with pin loads alone:
that net read 7 fF and the latency 1.27 ns.

``flow/common/abstract.tcl`` now writes the extraction to
``ctp_part_CORNER.spef``, scales its capacitance as sign-off does for the
corner (1.12 slow, 1.0 typical, 0.88 fast) and reads it back before it
writes each view. The arc rose to 2.43 ns at zero load, and the top's flow
then met the path on its own repair. Flat timing of part-3 with top-5 met
every register path (below).

Hold of the shift mode at the top
---------------------------------

Sign-off of top-5 (``--only slack,electrical,clocks``) passed 65 of 66
slack items:

::

  fail hold/shift/typ_1p20V_25C: -0.001969 ns (at least 0), u_tap.bist_request$_DFFE_PN0P_/Q
       to u_bist.u_sync_request.sync_meta$_DFF_PP1_/D

The flow times the functional mode, in which this crossing from ``tck``
into ``core_clk`` is asynchronous, and loads no typical corner. The shift
mode clocks every port from one tester clock and times it. A scripted
stage (``make eco-top``, ``flow/common/eco_hold.tcl``) now loads the routed
top with the shift mode's constraints at the slow, fast and typical
corners, repairs hold with 50 ps in hand, makes room in the decap fill and
routes the touched nets again, before the filler cells go in. It found two
endpoints under the margin (``scan_out[111]`` at -0.007 ns against the
margin, and the synchronizer) and inserted 128 hold buffers. The router
ended with no violation. Sign-off of top-6 then passed 66 of 66 slack
items: setup +0.134 ns and hold +0.074 ns.

Gate-level simulation of the top
--------------------------------

The same top-5 run failed gatesim in every run of the final netlist from
the third random start, at the first clock edge:

::

  %Error: ctp_part_interp.sv:128: Assertion failed in ctp_tb.dut.u_u_part1.u_interp.a_command_spacing

At the top the partitions run as their RTL. With the top's reset
synchronizer starting at 0, the partition's reset input never falls, so the
partition's retimed reset keeps its random 1 until the first edge clears it,
and the assertion judged registers that no reset had touched. Commit
``973b216`` arms every assertion of the partition at the first clock edge
with the reset low. The arming flop and the assertions are simulation-only,
and both synthesized netlists are unchanged. ``--only gatesim`` on top-6
then passed 22 of 22.

Flat timing
-----------

``make flat-timing`` on part-3 and top-6 (sign-off's netlists and
parasitics of the whole runs), one session for each mode and corner:

====== ======= ============================ ============================
mode   corner  registers (judged), setup /  with port paths (reported),
               hold WNS (ns)                setup / hold WNS (ns)
====== ======= ============================ ============================
func   slow    +0.168 / +0.266              +0.165 / +0.074
func   fast    +1.489 / +0.057              +1.489 / +0.027
bist   slow    +0.168 / +0.266              +0.165 / +0.074
bist   fast    +1.489 / +0.057              +1.489 / +0.027
shift  slow    +16.063 / +0.266             +1.991 / +0.074
shift  fast    +17.752 / +0.057             +2.495 / +0.027
====== ======= ============================ ============================

0 of 3,129 drivers without parasitics drive a timed path. On top-5, before
the hold repair, the worst shift-mode hold between registers was +0.008 ns
at the fast corner and +0.010 ns at the slow one, the rest as above within
3 ps. The same script on part-2 and top-4 gave setup -0.109 ns at the slow
corner in the functional and BIST modes, the path described above.

Project checks on the final netlists
------------------------------------

=========================== ======= ================================================================
run (part-3, top-6)         result  figures
=========================== ======= ================================================================
``make scan-part``          PASS    22 chains of 285 to 297 flops, every pattern arrived with its
                                    latency
``make scan-top``           PASS    112 chains of 268 to 297 flops
``make xprop-part``         PASS    no control output unknown after reset
``make xprop-top``          PASS    no control output unknown after reset
``make targets-part``       PASS    decap 88.6% of the other cells' area, spares 2.45% with 81 spare
                                    flops, farthest flop 129.9 um from a spare flop, 193 pins on
                                    their side
``make targets-top``        PASS    spares 2.61% with 86 spare flops, farthest flop 112.1 um,
                                    channels 30.24 um, 407 pins on their side
=========================== ======= ================================================================

The decap share now counts the decap fill of the row gaps too. The 4% that
the supply map places is reported by the flow's decap step (4.08% of the
partition's cell area).

Whole sign-off run of part-3
----------------------------

26 checks passed, among them drc (Activ density met), lvs, slack (+0.407 ns
setup, +0.056 ns hold at the fast corner), ir (0.20%, 2.39 mV at 52.7 mW)
and gatesim. It failed drc and record only on their pending rows, which
nothing failed under any more, and left mutants open at 25 of 30 (at least
26). It wrote the partition's figures to ``runs/signoff.csv``.

The second whole run, on the same layout, with the unit testbench as an
extra bench and the stale rows dropped, says ``SIGNOFF PASS ctp_part``
(*Partition sign-off run*).

Whole sign-off run of top-6
---------------------------

27 checks passed, among them slack (66 of 66), gatesim, ir (0.43%), power,
bench, coverage and mutants (27 of 30 and 15 of 20). It failed drc on
off-grid pin shapes inside the kit's one-port SRAMs, and lvs and levels
because the partition's passing run named no GDS (*Top sign-off run*).
