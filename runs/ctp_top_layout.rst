Top layout runs
===============

The top was taken from its synthesized netlist through clock tree, routing
and finishing with ``make gds-top`` on 4 to 6 threads, three times. The
floorplan, grid and placement are those described in *Floorplan and flow*.
Timing figures are the flow's own, from its extracted parasitics at the
slow and fast corners and from the partition's timing views, not
sign-off's.

================ ============================================ =============================
run              partition views                              stage reached
================ ============================================ =============================
top-1            placed partition (``3_place``)               global routing
top-2            first routed partition                       merged and filled GDS
top-3            second routed partition (run part-2 in       merged and filled GDS
                 *Partition layout run*)
top-4            as top-3                                     merged and filled GDS
================ ============================================ =============================

Top-4 differs from top-3 by two changes that the top's first sign-off
checks called for (*Top sign-off run*): the ``tck`` and ``fab_clk`` trees
are delayed to the mean arrival of ``core_clk``, and the repair after
detailed routing also repairs setup with 0.45 ns in hand.

Clock tree against placed and routed views
------------------------------------------

The views of the placed partition have no clock tree, so the partition's
``core_clk`` pin carried the load of every partition register. The top's
tree builder then reported a slew of 1.59 ns at a register. With the views
of the routed partition the pin drives one buffer, and the slew at the
registers fell to 85 ps:

::

  top-1  [INFO CTS-0901]  Latency 2301.8 - 2413.0 ps, skew 111.2 ps, largest slew at a register 1591.5 ps
  top-2  [INFO CTS-0901]  Latency 1067.6 - 2556.0 ps, skew 1488.4 ps, largest slew at a register 85.2 ps

The skew of 1.49 ns in top-2 is that of the pins, not of the registers. At
the slow corner the partitions' ``core_clk`` pins are reached at 1.06 to
1.18 ns and the top's registers at up to 2.75 ns, because each partition
clocks its own registers about 1.7 ns after its pin (1.67 to 1.88 ns in
the partition's tree). A path from the spine into a partition then counts
the partition's latency through the view, as the flat timing check does
through the partition's netlist.

Electrical repair after routing
-------------------------------

Run top-3 is the first with ``route_eco.tcl``, which extracts the routed
wires, repairs slew and capacitance with 15% in hand and routes the changed
nets again. It rerouted 14 nets of the top, and the router ended with no
marker. The spare flops are on the scan chains from top-3 on.

Top-3 was built twice. Sign-off's netlist reader refused the first build,
because the tie cell of the two scan lockup latches and its output net
were both named ``scan_tie_high``, and Verilog gives instances and nets
one name space:

::

  ERROR: Cannot add cell `\scan_tie_high' because a signal with the same name was already created

The net is now ``scan_lockup_release``. The second build, from placement
on, gave the same figures.

Results
-------

============================================ ================== ================== ================== ==================
figure                                       top-1              top-2              top-3              top-4
============================================ ================== ================== ================== ==================
spares, farthest flop                        609, 105.0 um      595, 117.2 um      595 in 85 groups   595 in 85 groups
                                                                                   (2.23%), 132.3 um  (2.23%), 132.3 um
setup WNS after the tree's repair (estimate)  +0.46 ns           +0.48 ns           +0.33 ns          +0.31 ns
global route overflow (adjusted capacity)    684 tracks         1,539 tracks       1,007 tracks on    990 tracks on
                                                                                   971 gcell edges    949 gcell edges
detailed route markers                       not routed         0                  0                  0
antenna violations after routing             \-                 0                  0                  0
decap (judged in the partitions)             \-                 4.08%              4.08%              4.08%
setup WNS, TNS (slow, extracted)             \-                 +0.21 ns, 0        +0.15 ns, 0        +0.47 ns, 0
hold WNS (fast, extracted)                   \-                 +0.10 ns           +0.08 ns           +0.06 ns
standard cell area (no fill)                 \-                 642,726 um2        639,788 um2        646,090 um2
static IR drop, flow's estimate              \-                 VDD 0.41%,         VDD 0.39%,         VDD 0.42%,
                                                                VSS 0.40%          VSS 0.40%          VSS 0.40%
============================================ ================== ================== ================== ==================

No global route edge ran short of physical tracks in any run. The antenna
step put 772 ``sg13g2_antennanp`` diodes beside the partition pins in
top-2 and top-3. The flow's IR figure is taken at its default activity
with the supply at its own bump pattern, not at the ten taps. The taps
that the floorplan step wrote were the same in every run, and they are
the power sources of the top's sign-off configuration.

Not judged by these runs: DRC, LVS, density and timing with sign-off's
extraction, which the top's sign-off covers (*Top sign-off run*).
