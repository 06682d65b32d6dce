Project checks
==============

Sign-off judges most of Nandina-CTP, but it does not trace scan chains,
look for unknown outputs after reset, count decap and spare cells, add the
IR drop of the two levels or time the top and its partitions as one
netlist. Five scripts of the project cover these targets. Each one prints
its progress, ends with a ``PASS`` or ``FAIL`` line and exits with 1 on a
miss. A check that cannot run (a missing file, a line it cannot read, a
crash of the script or the tool, a time-out) also ends with ``FAIL``.

The targets are in ``flow/checks.mk`` and write to ``build/checks/``. The
tool command lines are in ``tools/checks.mk``. ``make checks`` runs every
check, and ``make -k checks`` runs all of them past the first miss.

=========================== ============================================================
target                      checks
=========================== ============================================================
``scan-part``, ``scan-top`` scan shift through every chain of the stitched netlist
``xprop-part``,             no control output unknown after reset, on the synthesized
``xprop-top``               netlist
``targets-part``,           decap share, spare cells, channels and pin sides of a
``targets-top``             placed or routed DEF
``ir-budget``               IR drop of partition and top together at 1.25 times the
                            workload power
``flat-timing``             setup and hold of the top with every partition copy as its
                            netlist and parasitics
=========================== ============================================================

Each check has a target that plants a fault and passes only when the check
fails on it: ``scan-part-faults``, ``xprop-top-faults``,
``targets-top-faults``, ``ir-budget-cases`` and ``flat-timing-faults``.
The flow's own spare step, which cuts the chains again after the spare
flops join them, has ``spares-faults``: it cuts one scan link in the placed
partition, and the step must stop with FLW 945.

Scan shift
----------

``scripts/scan_shift.py`` reads the stitched netlist and traces every chain
back from ``scan_out[i]`` through buffers, inverters, scan flops and
lockup latches to its ``scan_in`` port. It fails when a chain is cut, runs
in a loop, passes any other cell, starts at another index, or when a scan
flop is on no chain or on two. From the trace it takes each chain's length
and latency. A falling-edge flop and a lockup latch move a bit by half a
cycle, so the latency is counted in half cycles of the shift clock.

The script then writes a bench that holds ``scan_en``, ``test_mode`` and
the resets at 1, drives every clock port from one 40 ns clock and shifts
three patterns into all chains at once:

- a single one on chain i at cycle i + 1, in zeros, so that a wrong length
  or two exchanged chains show,
- an alternating pattern with a phase that differs between neighbouring
  chains,
- a fixed pseudo-random pattern.

The first pattern lasts the longest latency plus the chain count plus 16
cycles, and the other two share a second stretch of that length. From its latency on, every sample of ``scan_out`` must equal the
bit shifted in that many cycles before, and must not be unknown. The
netlist runs from an unknown state in the simulator with the kit's cell and
SRAM models.

The top runs with the partition netlists linked in, so each chain that
passes through a partition is traced and shifted through the partition's
own flops. ``scan-part`` and ``scan-top`` take the most advanced stage of
each level that exists (``3_place.v`` now, ``6_final.v`` later). Set
``SCAN_PART_NETLIST`` or ``SCAN_TOP_NETLIST`` to check another netlist.

The check does not test capture, scan coverage or the timing of the shift
path, which is left to sign-off's shift mode. The cell models carry no
delays, so a hold race between two flops would not show here.

``make scan-part-faults`` writes two copies of the partition netlist. In
the first, the ``SCD`` pin of one scan flop is tied low, which cuts its
chain. In the second, the ``SCE`` pin of one scan flop is tied low, so that
the flop takes its functional input during shift. The trace fails on the
first copy and the simulation on the second.

Reset from an unknown state
---------------------------

``scripts/xprop_reset.py`` simulates a synthesized netlist from an
all-unknown start in four states. The bench asserts every reset 2 ns after
the start, before the first clock edge, holds it for 8 cycles of the
slowest clock and runs 16 such cycles after the release. All other inputs
are held idle. From the second rising edge of its own clock after the
assertion to the end of the run, each control output is sampled once a
cycle and must be 0 or 1.

============ ================================ ===================================== ==============================
level        control outputs                  reset                                 run after the release
============ ================================ ===================================== ==============================
``ctp_top``  ``cam_ready``, ``dep_valid``,    all three resets for 400 ns (56       800 ns (112 ``core_clk``, 56
             ``dep_last`` (core_clk),         ``core_clk``, 28 ``fab_clk`` and 8    ``fab_clk`` and 16 ``tck``
             ``ahb_hreadyout``, ``ahb_hresp`` ``tck`` cycles)                       cycles)
             (fab_clk), ``tdo`` (tck)
``ctp_part`` ``out_valid``, ``out_last``,     ``core_rst_n`` for 8 cycles           16 cycles
             ``out_hold``, ``out_idle``,
             ``bist_fail``
============ ================================ ===================================== ==============================

At the top, ``ahb_hready``, ``dep_ready`` and ``tms`` are held at 1 and the
partitions run as their synthesized netlist. The bench prints how many
control outputs are unknown before the reset, to show that the start is
unknown.

The check only sees a register without reset when its unknown value
reaches a control output after the second clock edge. A register whose
next value is known while the reset is held is cleared by the first edge,
so the check passes it. This was seen on the ``cam_ready`` register and on
``u_ahb_slave.state[1]``, whose reset pins were tied to 1 without a
failure.

``make xprop-top-faults`` ties the reset pin of ``u_ahb_slave.state[0]``
to 1 in a copy of the top netlist. The slave then stays in an unknown state
after the release, and ``ahb_hresp`` is unknown from 410.7 ns on.

Decap, spares, channels and pin sides
-------------------------------------

``scripts/check_targets.py`` reads a placed or routed DEF and the LEF views
and judges these targets of the specification:

============ ======================================================================
target       rule
============ ======================================================================
decap        ``sg13g2_decap_*`` cells cover at least 4% of the area of the
             partition's other standard cells (fill cells and macros left out)
spares       unused spare gates and flops (cells named ``spare_*``, their
             groups' tie cells left out) number at least 2% of the level's
             other standard cells (fill, decap, antenna diodes and spares
             left out); a spare whose output drives anything but its own scan
             link counts as used, and the check lists spares by kind, used
             and unused apart, and the used ones by group
spare flops  at least one spare is a scan flop
spare reach  every flop of the level, a used spare flop among them, lies
             within 150 um (centre to centre) of a spare group that still
             holds an unused spare scan flop; spares less than 20 um apart
             form one group
channels     the partitions stand in one row, with every channel between
             neighbours from 0 to 40 um wide (top only)
pin sides    ``cam_*`` on the west edge, ``dep_*`` on the east edge and every
             other signal pin on the south edge at the top, every pin on the
             south edge of the partition
pin position every signal pin of the top stands on the layer and at the
             centre that ``flow/ctp_top/pin_positions.tcl`` fixes (top only)
============ ======================================================================

Decap is judged in the partition only, and the top's share is printed as a
note. A layout without decap or spare cells fails these targets with a
message that says so. The floorplan check (``make check-part``,
``check-top``) also judges channels and pin sides at placement. This check
takes the sides from the specification rather than from the flow's
settings.

``make targets-eco-faults`` marks the spare flops of groups 35, 37 and 39
as used in a copy of the 1.2 top DEF, by giving each output an extra load,
and passes only when the reach target fails (18 flops then lie farther
than 150 um from an unused spare flop, the farthest at 174.8 um).

``make targets-top-faults`` moves ``u_part3`` 20 um east in a copy of the
top DEF, which widens the channel between ``u_part2`` and ``u_part3`` to
50.24 um, and passes only when the channel target fails. It then moves the
pin ``tms`` 4.8 um along the south edge and passes only when the pin
position target fails. The spare count was seen failing on the final
partition of release 1.1 (648 spare gates and flops for 32,666 other
cells, 1.98%), and the pin positions on the top of the build before it
(221 of 407 pins away from their fixed places). The run record of the
sixth pass keeps both outputs.

IR drop of both levels
----------------------

The static IR limit is 2% per rail at 1.25 times the workload power.
Sign-off judges each level at the workload power against its own share
(0.6% for the partition, 1.0% for the top), and the drops of the two levels
add. ``scripts/ir_budget.py`` reads the worst drop of each supply net from
each level's sign-off report (``build/signoff/NAME/report.json``), adds
the partition's and the top's drop of each rail, scales the sum by 1.25 and
fails above 2%. The scaling is exact because the static analysis is linear
in the cell currents.

The script fails when the routed DEF (``6_final.def``) of a level is
missing, when the report is missing or comes from an early run, when the
report was run on another DEF or the DEF changed after it (by the hash that
the report keeps), and when a net has no drop figure.

The check does not judge current density or dynamic drop.

``make ir-budget-cases`` runs the script on two pairs of reports in
``tests/cases/ir_budget``. The pair in ``within`` must pass (1.81% on VDD
and 1.69% on VSS at 1.25 times), and the pair in ``over``, with a top drop
of 1.2% on VDD, must fail (2.19%).

Flat timing
-----------

Sign-off times the top against the partitions' Liberty views, so only flat
timing shows whether both halves of a path across the boundary fit into one
cycle. ``scripts/flat_timing.tcl`` reads the top's final netlist and the
partition's netlist, links every ``ctp_part`` instance as that netlist,
reads the top's parasitics and the partition's once for each copy
(``read_spef -path u_partN``), reads the top's constraints of one mode with
propagated clocks and reports setup and hold WNS. Each mode and corner (slow
and fast) runs in a session of its own, because one session holds one set
of constraints and a clock's latency can mix corners that are loaded
together. A session that stops without a verdict counts as failed.

A driver without parasitics fails the session when it drives a timed path,
that is, when its pin has a finite setup or hold slack. Drivers of no timed
path (spare cells, tie cells, unread SRAM outputs and unread inputs) have
no wires in the extraction and are only counted. A driver named in the
annotation report and not found in the netlist fails the session.

The port budgets count from the mean clock arrival at the registers. In the
flat netlist that mean takes in the partitions' registers, which each level's
sign-off leaves out, so it moves the reference register of every port
budget. The port paths are therefore reported (``MODE.CORNER.ports.*.txt``)
but not judged here; sign-off judges them on each level. Every path between
registers and macros, within a level or across the boundary, is judged. The
worst paths of each mode and corner are written to ``build/checks/flat/``.

``make flat-timing`` takes the final netlists (``layout/final.v``) and the
extracted parasitics (``parasitics/CORNER.spef``) that sign-off writes for
each level under ``build/signoff/``, so sign-off must have run on both
levels first.

``make flat-timing-dev`` runs the same script on the placed netlists
without parasitics and with ideal clocks. Its figures are not judged, and
it always ends with ``FAIL``.

``make flat-timing-faults`` gives the script a parasitics file cut off
after its header. The session stops in the SPEF reader, and the check
fails.

Results on the current layouts
------------------------------

The runs below were made by ``make signoff`` at commit ``8fa2444`` on the
routed layouts of runs part-11 and top-11 (*Sixth layout pass*), with
sign-off's final netlists and parasitics for flat timing.

=========================== ======= =================================================================
run                         result  figures
=========================== ======= =================================================================
``make scan-part``          PASS    22 chains of 289 to 290 flops, every pattern arrived with its
                                    latency, 0 mismatches in 656 cycles
``make scan-top``           PASS    112 chains of 272 to 290 flops (88 through the partitions),
                                    6.2% of the longest apart, 0 mismatches in 836 cycles
``make xprop-part``         PASS    no control output unknown after reset
``make xprop-top``          PASS    no control output unknown after reset
``make targets-part``       PASS    decap 84.04% of the other cells' area, 1,053 unused spare gates
                                    and flops (3.24%), farthest flop 109.0 um from a spare flop,
                                    193 pins on the south edge
``make targets-top``        PASS    1,118 unused spare gates and flops (3.67%), farthest flop
                                    98.5 um, channels 30.24 um, 407 pins on their sides, 0 moved
``make ir-budget``          PASS    VDD 0.108% + 0.480% = 0.736%, VSS 0.114% + 0.354% = 0.585% at
                                    1.25 times the workload power (at most 2%)
``make flat-timing``        PASS    every register path meets setup and hold in the three modes at
                                    both corners (worst setup +0.102 ns, worst hold +0.092 ns)
=========================== ======= =================================================================

The figures of each flat timing session of an earlier layout are in *Second layout pass*.
