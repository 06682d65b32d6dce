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
``scan_en``         0                       0                       free, 4 ns budget (top)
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

``scan_en`` is not held in the shift mode. Both the scan and the
functional input of every flop are then timed at the tester's clock, and
so is the scan-enable tree itself, which must settle between the last
shift edge and the capture edge. The tester sets ``scan_en`` within 4 ns of
its clock edge (a tenth of the cycle, where the other ports take 16 ns),
because the TAP's falling-edge flops capture half a cycle after the edge
that launches it. At the partition ``scan_en`` has the partition's shift
budget of 63% of the cycle, as every other port.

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
top                             4.5 ns        the partition's input and output delay:
                                              clock-to-output of the spine register,
                                              repeated wire across the spine band and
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

======================================================================================== ======= ============ ============
ports                                                                                    dir     func, bist   shift
======================================================================================== ======= ============ ============
``core_rst_n``, ``part_id``                                                              in      4.5 ns       25.2 ns (1)
``wr_*``, ``rd_*``, ``clear``, ``out_credit``                                            in      4.5 ns       25.2 ns
``bist_en``, ``bist_we``, ``bist_re``, ``bist_addr``, ``bist_data``, ``bist_clear``      in      4.5 ns       25.2 ns
``out_valid``, ``out_last``, ``out_hold``, ``out_idle``, ``out_data``, ``bist_fail``     out     4.5 ns       25.2 ns
``scan_in``, ``scan_out``                                                                in, out 4.5 ns       25.2 ns
======================================================================================== ======= ============ ============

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

All crossings between clocks are handshakes or synchronizers. In the
functional and BIST modes each crossing has a pair of exceptions of its
own, a ``set_max_delay -ignore_clock_latency`` of one core cycle
(7.142 ns) and a ``set_false_path -hold``. Both run from the registers that
launch the crossing to the first stage of its synchronizer or to the
registers that capture it. A path between two clocks that is not listed
here is therefore timed as an ordinary path and shows in the slack reports.
No clock group and no full false path is set between clocks, so every
crossing keeps a bound. In the shift mode the three clocks are timed as one
clock, and no crossing exception applies.

=============== =============================== ======================================= ============ =========
crossing        launched by                     captured by                             scheme       endpoints
=============== =============================== ======================================= ============ =========
core reset      ``core_rst_n``                  ``u_core_reset_sync``, both flops       reset        2
AHB request     ``u_ahb_slave.request``         ``u_reg_bridge.u_sync_request``,        synchronizer 1
                                                first stage
AHB command     ``u_ahb_slave.cross_addr``,     every ``core_clk`` register that reads  qualified    4,169
                ``cross_wdata``,                them (see below)
                ``cross_write``
AHB status      ``u_reg_bridge.acknowledge``,   ``u_ahb_slave.u_sync_acknowledge``,     synchronizer 3
                ``busy``, ``core_alive``        ``u_sync_busy``, ``u_sync_core_alive``,
                                                first stages
AHB read data   ``u_reg_bridge.read_hold``      ``u_ahb_slave.ahb_hrdata``              qualified    32
BIST request    ``u_tap.bist_request``          ``u_bist.u_sync_request``, first stage  synchronizer 1
BIST state      ``u_bist.busy``, ``done``       ``u_tap.u_sync_busy``, ``u_sync_done``, synchronizer 2
                                                first stages
BIST fail flags ``u_bist.fail``                 ``u_tap.dr_shift``, the 20 flag bits    qualified    21
                                                and the pass bit
=============== =============================== ======================================= ============ =========

The endpoints are those of the routed top of run top-6, counted in each of
the functional and BIST modes. The bound and the hold false path of a
crossing cover the same endpoints. The first stage of a synchronizer is the
``sync_meta`` flop of ``ctp_sync2``.

A qualified crossing carries data that stands still while the strobe that
qualifies it passes a synchronizer:

- The AHB slave loads ``cross_addr``, ``cross_wdata`` and ``cross_write``
  on the edge that raises ``request``, only while no request is outstanding
  and the core's busy flag is seen low, and holds them until the
  acknowledge returns. The core reads them only in the register bridge's
  access state, which the bridge enters behind the synchronized request.
- The register bridge loads ``read_hold`` on the edge that raises
  ``acknowledge`` and holds it until the next access completes. The slave
  loads ``ahb_hrdata`` from it only behind the synchronized acknowledge.
- The BIST controller loads ``fail`` only on the edge that sets ``done``.
  The TAP captures the flags only while the synchronized ``done`` is high.

``read_hold`` and ``fail`` have no reset, so a core reset, which clears
``acknowledge`` and ``done`` at once while the far side may still see them
set for two edges, leaves the data standing still.

A synchronized strobe reaches the logic that acts on it at least two edges
of the capturing clock after it is launched. A bound of one core cycle
therefore lets the held data settle ahead of it, whichever way the crossing
goes, because the core cycle is the shortest of the three. The asynchronous
core reset is bounded to one core cycle at the two flops of its
synchronizer, so that the synchronizer sees the release within one cycle.
Outside test mode the bypass multiplexer behind the synchronizer is off,
and these two flops are the only timed loads of the port.

The AHB command reaches every table entry through the address decoder, so
its exception ends at the ``core_clk`` clock rather than at a list of
registers. It covers only paths that start at the 27 command registers.

================== ============================================================= =========
group              registers that read the AHB command                           endpoints
================== ============================================================= =========
background table   ``u_background.gen_entry[*].value``                           1,920
resampling table   ``u_resample_table.gen_entry[*].index``, ``weight``           1,920
row clock gates    enables of the clock gates of the 256 table rows              256
table read ports   ``u_background.frame_bg``, ``receive_overwritten``,           33
                   ``update_skip``, ``u_resample_table.entry_index``,
                   ``entry_weight``, ``u_sequencer.entry_ready``
register bridge    ``u_reg_bridge.read_hold``, ``acknowledge``, ``state``        34
control registers  ``u_registers.bg_enable``, ``bg_shift``, ``align_flag``,      7
                   and from revision 1.3 ``bg_raw`` (CTRL.RAW), which the
                   patched layout holds in the spare flop ``spare_39_0``
================== ============================================================= =========

Release 1.2 has 6 control register endpoints, without ``bg_raw``.

Scan paths between clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

A top chain that passes from one clock domain to the next does so through a
lockup latch, and the chain that ends on a TAP register leaves through a
``scan_out`` port, whose budget counts from ``core_clk``. Outside the shift
mode these paths carry no data. They have no exception and are timed as
ordinary paths between the clocks, on the edges that the timer pairs, which
is a tighter requirement than the bound of a crossing. On run top-6, with
sign-off's parasitics and corners, they are:

============================================================ ================= ============ ============
path                                                         clocks            setup slack  hold slack
                                                                               (slow)       (fast)
============================================================ ================= ============ ============
``scan_lockup_111_0`` to ``u_ahb_slave.cross_addr[2]`` (SCD) core_clk, fab_clk 0.681 ns     3.957 ns
``scan_lockup_111_1`` to ``u_tap.tdo`` (SCD)                 fab_clk, tck      0.708 ns     3.519 ns
``u_tap.dr_shift[28]`` to ``scan_out[111]``                  tck, core_clk     1.510 ns     0.352 ns
============================================================ ================= ============ ============

The names come from the layout's chain stitching and change with it. If
one of these paths fails on a later layout, give it an exception of its
own with the bound of a crossing, and do not widen a handshake's exception
to take it in.

Exceptions
----------

Each exception has its reason in a comment right above it in the common
file. None lies inside one clock. Every false path is a hold false path,
either between asynchronous clocks or from the asynchronous core reset, and
each has a bound beside it, so no exception needs a proof or a testbench
assertion.

The endpoints are those that sign-off counts for each exception on run
top-6, in each mode named. Sign-off counts no endpoints for case analysis,
so the table names the pins that it holds.

==================================== ============ ========= ==========================================
exception                            modes        endpoints reason
==================================== ============ ========= ==========================================
``scan_en`` and ``test_mode`` at 0   func, bist   none      selects the mode (see Modes). ``scan_en``
                                                            holds the SCE pin of the 6,823 scan flops
                                                            and the partitions' ``scan_en``, and
                                                            ``test_mode`` the bypass multiplexer of
                                                            the core reset and the partitions'
                                                            ``test_mode``
``test_mode`` and resets at 1        shift        none      bypasses the reset synchronizers and holds
                                                            ``core_rst_n``, ``fab_rst_n`` and
                                                            ``trst_n`` released, because an asserted
                                                            reset clears the chains
``u_part*/bist_en`` at 1             bist         none      holds the four partitions in BIST
core reset bound                     func, bist   2         asynchronous reset (see Crossings)
AHB request bound                    func, bist   1         synchronizer
AHB command bound                    func, bist   4,169     held data, qualified by the synchronized
                                                            request
AHB status bound                     func, bist   3         synchronizers
AHB read data bound                  func, bist   32        held data, qualified by the synchronized
                                                            acknowledge
BIST request bound                   func, bist   1         synchronizer
BIST state bound                     func, bist   2         synchronizers
BIST fail flags bound                func, bist   21        held flags, qualified by the synchronized
                                                            ``done``
==================================== ============ ========= ==========================================

Each bound is a ``set_max_delay`` with a ``set_false_path -hold`` over the
same paths, and both cover the endpoints given. Sign-off adds these counts
over both modes, with the bound and the hold false path counted apart, and
records 16,924 excepted endpoints for run top-6.

The partition has case analysis alone. It holds ``scan_en`` and
``test_mode`` as the top does (``scan_en`` only outside the shift mode),
``core_rst_n`` released in the shift mode,
and the macros' ``A_BIST_EN`` and ``B_BIST_EN`` at 0 in the functional
mode and at 1 in the BIST mode (see Modes). The partition has one clock and
no path exception, and sign-off counts no excepted endpoints for it on run
part-3.
