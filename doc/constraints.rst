Clocking and constraints
========================

Nandina-CTP has three asynchronous clocks, which meet only through
synchronizers and handshakes.
``core_clk`` runs the datapath, both tables, the BIST engine and all four
partitions, ``fab_clk`` runs the AHB-Lite slave and ``tck`` runs the TAP.
Each level has one constraint file for each mode in ``constraints/``, and
the three mode files of a level only set the mode and read the level's
common file. You give sign-off, the layout flow and synthesis the mode file,
never the common file.

=================== ============================== ==============================
level               mode files                     common file
=================== ============================== ==============================
``ctp_top``         ``ctp_top.func.sdc``,          ``ctp_top.common.sdc``
                    ``ctp_top.bist.sdc``,
                    ``ctp_top.shift.sdc``
``ctp_part``        ``ctp_part.func.sdc``,         ``ctp_part.common.sdc``
                    ``ctp_part.bist.sdc``,
                    ``ctp_part.shift.sdc``
=================== ============================== ==============================

The common files read ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so
every port delay counts from the mean clock arrival at the registers once
the clock tree is built, and from the clock edge before it.

Clocks
------

=========== ========== ================ ============== ============= ===========
clock       port       period, func     period, shift  setup         hold
                       and bist (ns)    (ns)           uncertainty   uncertainty
=========== ========== ================ ============== ============= ===========
core_clk    core_clk   7.142            40.0           0.2 ns        0.05 ns
fab_clk     fab_clk    14.285           40.0           0.429 ns      0.05 ns
tck         tck        50.0             40.0           1.5 ns        0.05 ns
=========== ========== ================ ============== ============= ===========

In the shift mode every clock has a setup uncertainty of 1.2 ns (3% of
40 ns). The partition has ``core_clk`` alone.

Every cell and net delay is derated by 5% both ways (``set_timing_derate``
0.95 early and 1.05 late). Every input is driven by ``sg13g2_buf_2`` and
every output carries 20 fF. At the partition these stand for the top's
repeaters and spine registers.

Modes
-----

The three modes share clocks, derates, drivers and loads. They differ in
case analysis and in the scan and reset ports.

=================== ======================= ======================= =======================
setting             func                    bist                    shift
=================== ======================= ======================= =======================
``scan_en``         0                       0                       1
``test_mode``       0                       0                       1
resets              timed                   timed                   held at 1
macro BIST enable   0 (partition)           1 (partition), and      free
                                            ``bist_en`` 1 at the
                                            partition pins (top)
scan ports          see the port budgets    see the port budgets    budget
crossings           bounded                 bounded                 timed as one clock
=================== ======================= ======================= =======================

The functional and BIST modes run at the same frequencies and time the same
logic. In the BIST mode the macros' ``A_BIST_EN`` and ``B_BIST_EN`` pins
are held at 1 and in the functional mode at 0. The macro views give these
pins no timing arcs, so the setting changes no path, and both modes time
the functional and the BIST ports of every macro. At the top, the BIST mode
holds the partitions' ``bist_en`` pins at 1. The partition registers
``bist_en`` before use, so only the spine's path into that pin is left out
of the BIST mode, and the functional mode times it.

In the shift mode a tester drives all three clock ports from one 25 MHz
clock. The chains cross clock domains through lockup latches, so the three
clocks are timed against each other as one clock, without the bounds of the
functional mode. The resets are held released because ``test_mode``
bypasses the reset synchronizers, and an asserted reset would clear the
chains.

Top-level port budgets
----------------------

The budgets of the top's ports are the specification's. Each is the time
that the outside world takes of the cycle, given as the maximum input or
output delay. The minimum delay is 0 everywhere, so every port keeps its
hold check.

=================== =========================================== ========== ============= ============
interface           ports                                       clock      func and bist shift
=================== =========================================== ========== ============= ============
camera stream       ``cam_valid``, ``cam_first``, ``cam_data``, core_clk   3.2 ns        16 ns
                    ``cam_ready``
depth stream        ``dep_ready``, ``dep_valid``, ``dep_last``, core_clk   2.9 ns        16 ns
                    ``dep_data``
AHB-Lite            ``ahb_*``, ``fab_rst_n``                    fab_clk    7 ns          16 ns (1)
TAP                 ``tms``, ``tdi``, ``trst_n``, ``tdo``       tck        20 ns         16 ns (1)
scan                ``scan_in``, ``scan_out``                   core_clk   3.571 ns      16 ns
=================== =========================================== ========== ============= ============

(1) ``fab_rst_n`` and ``trst_n`` are held at 1 in the shift mode, like
``core_rst_n``.

In the shift mode the tester takes 40% of the 40 ns period on each side.
In the functional and BIST modes the scan ports carry no data, but they
keep a budget of half the core cycle there. A bound alone left the chain
heads without a clocked start, and a bound on a port that the RTL ties low
would match no path until the layout stitches the chains, while a budget
holds in both states.
``tdo`` is launched on the falling edge of ``tck`` and captured outside on
the next rising edge, so it has 25 ns less the 20 ns budget and the
uncertainty. The release of ``trst_n`` is timed as a ``tck`` input, so
the TAP sees a clean first edge after it. The release of ``fab_rst_n`` is
timed as a ``fab_clk`` input for the same reason, since the AHB slave runs on
the bus reset as the bus releases it.

Partition port budgets
----------------------

Every partition port is registered inside the partition, and the top
drives or samples it with a spine register in the band south of the
partition, across a channel of at most 40 um. One core cycle therefore
holds two halves of one register-to-register path, and the two levels must
split it. The partition's budgets are the project's own choice.

The top takes 63% of the cycle and the partition 37%:

=============================== ============= ==========================================
share                           time          holds
=============================== ============= ==========================================
top (input and output delay     4.5 ns        clock-to-output of the spine register,
of the partition)                             repeated wire across the spine band and
                                              the channel, skew between the top's tree
                                              and the partition's
partition                       2.442 ns      port buffer, wire from the south edge to
                                              the port register, its setup
uncertainty                     0.2 ns        setup uncertainty of ``core_clk``
=============================== ============= ==========================================

The top gets the larger share because its half of the path is the long one.
The spine register sits in the band under the partition, while the
partition's port register is placed at its own south edge, next to the pin.
The skew between the two trees also falls on the top, because the
partition's views carry its own insertion delay. The same 63% applies to
every port of the partition, and in the shift mode to its 40 ns period
(25.2 ns).

================================================ ======= ============ ============
ports                                            dir     func, bist   shift
================================================ ======= ============ ============
``core_rst_n``, ``part_id``                      in      4.5 ns       25.2 ns (1)
``wr_*``, ``rd_*``, ``clear``, ``out_credit``    in      4.5 ns       25.2 ns
``bist_en``, ``bist_we``, ``bist_re``,           in      4.5 ns       25.2 ns
``bist_addr``, ``bist_data``, ``bist_clear``
``out_valid``, ``out_last``, ``out_hold``,       out     4.5 ns       25.2 ns
``out_idle``, ``out_data``, ``bist_fail``
``scan_in``, ``scan_out``                        in, out 4.5 ns       25.2 ns
================================================ ======= ============ ============

(1) ``core_rst_n`` is held at 1 in the shift mode, ``part_id`` keeps its
budget.

``core_rst_n`` reaches the partition from the top's reset synchronizer, so
its release is synchronous and it has a budget like any other input. The
scan ports keep their budget in every mode, because the partition cannot
tell whether the top drives them from a port or from a chain of its own.

Sign-off does not check that the two levels' budgets add up to the cycle.
The top is timed against the partition's timing views, which hold the
partition's real pin-to-register delays, and only flat timing across both
levels shows whether the two halves of each path fit into one cycle.

Crossings
---------

All crossings between clocks are handshakes or synchronizers. Each is
bounded by ``set_max_delay -ignore_clock_latency`` and has its hold check
removed by ``set_false_path -hold``. No clock group and no full false path
is set between clocks, so every crossing keeps a bound.

=============== =============== =============================================== ==========
from            to              scheme                                          bound
=============== =============== =============================================== ==========
fab_clk         core_clk        AHB request through a two-flop synchronizer;    7.142 ns
                                address, data and direction held stable until
                                the synchronized request samples them
core_clk        fab_clk         acknowledge, busy flag and core reset state     7.142 ns
                                through two-flop synchronizers; read data
                                held stable
tck             core_clk        BIST request through a two-flop synchronizer    7.142 ns
core_clk        tck             BIST busy and done through two-flop             7.142 ns
                                synchronizers; fail flags held stable while
                                done is set
``core_rst_n``  core_clk        reset synchronizer                              7.142 ns
=============== =============== =============================================== ==========

A bound of one core cycle lets the held data settle within one cycle of the
fastest clock, ahead of the synchronized strobe that samples it, whichever
way the crossing goes. The asynchronous core reset is bounded to one core
cycle, so that the synchronizer's first stage sees the release within one
cycle.

Exceptions
----------

Each exception has its reason beside it in the common file. None lies
inside one clock.

=============================================== ================= ==========================================
exception                                       modes             reason
=============================================== ================= ==========================================
``set_case_analysis`` on ``scan_en``,           all               selects the mode (see Modes)
``test_mode``
``set_case_analysis 1`` on the resets           shift             an asserted reset clears the chains
                                                                  through the test-mode bypass
``set_case_analysis`` on the macros'            func, bist        holds the macros in or out of BIST
``A_BIST_EN`` and ``B_BIST_EN`` (partition)                       (no arcs, so no path changes)
``set_case_analysis 1`` on ``u_part*/bist_en``  bist              holds the partitions in BIST
(top)
``set_max_delay`` and ``set_false_path -hold``  func, bist        asynchronous resets (see Crossings)
from ``core_rst_n``
``set_max_delay`` and ``set_false_path -hold``  func, bist        clock-domain crossings (see Crossings)
between the clocks
=============================================== ================= ==========================================
