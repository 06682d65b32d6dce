Project checks on the routed layouts
====================================

The project's own checks (*Project checks*) were run on the routed
partition and top with ``make -f flow/checks.mk TARGET BUILD=...``. Runs
part-1 and top-2 were checked first, and part-2 and top-3 after the spare
flops were stitched into the chains. Top-4 has the same netlist as top-3
but for the delay cells ahead of the ``tck`` and ``fab_clk`` trees and the
buffers of the setup repair.

=================== =================== ======= ===============================================================
target              layout              result  figures
=================== =================== ======= ===============================================================
``targets-part``    part-1              PASS    decap 4.08%, 820 spares for 32,910 cells, 82 spare flops,
                                                farthest flop 108.4 um from a group, 193 pins south
``targets-top``     top-2               PASS    765 spares for 28,828 cells, 85 spare flops, farthest flop
                                                107.8 um, channels 30.24 um, 407 pins on their sides
``scan-part``       part-1              FAIL    82 scan flops on no chain (the spare flops)
``scan-top``        top-2               FAIL    413 scan flops on no chain (the spare flops of both levels)
``xprop-part``      part-1 netlist      FAIL    ``out_last`` unknown after reset (netlist older than its reset)
``xprop-top``       top-2 netlist       PASS    no control output unknown after reset
``targets-part``    part-2              PASS    all 5 targets met
``targets-top``     top-3               PASS    all 5 targets met
``scan-part``       part-2              PASS    22 chains of 285 to 297 flops, every pattern with its latency
``scan-top``        top-3               PASS    112 chains of 268 to 297 flops, every pattern with its latency
``xprop-part``      part-2 netlist      PASS    no control output of ``ctp_part`` unknown after reset
``xprop-top``       top-3 netlist       PASS    no control output of ``ctp_top`` unknown after reset
``flat-timing``     top-4 with part-2   FAIL    every mode's session stops at line 132 of the script
``ir-budget``       \-                  not run needs both levels' whole sign-off reports
=================== =================== ======= ===============================================================

The flat timing check stops in the parasitics report, because the router's
``with_output_to_variable`` takes the name of a variable and a script:

::

  Error: flat_timing.tcl, 146 wrong # args: should be "with_output_to_variable variable script"

A copy of the script with that call written as
``with_output_to_variable annotation_text {report_parasitic_annotation}``,
run outside the repository, then failed every mode on 3,123 drivers without
parasitics. None of them starts a timed path: they are the unconnected
outputs of spare gates (2,268 in the partitions, 510 at the top), the
unused port A read data of the reorder buffers (128), tie cells (200) and
the 17 unread AHB inputs. With that test also
left out, the same copy gave the following figures. They come from a
modified copy of the check and are no verdict of the project's check.

====== =============== =============== =============== ===============
mode   setup slow (ns) setup fast (ns) hold slow (ns)  hold fast (ns)
====== =============== =============== =============== ===============
func   -0.109          1.542           0.046           -0.058
bist   -0.109          1.542           0.046           -0.058
shift  1.986           2.483           0.046           -0.058
====== =============== =============== =============== ===============

The setup miss runs from ``u_part3/u_output.out_data[11]`` into the spine
register ``gen_spine[3].u_spine_out_a.q[19]``, across the partition's
edge. The hold misses at the fast corner are the scan outputs
``scan_out[95]``, ``[96]``, ``[105]`` and ``[107]`` from the merge FIFO and
the resampling table, in every mode. Sign-off of the top times the
partitions by their views and passed both on top-4.
