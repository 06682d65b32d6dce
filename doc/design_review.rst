Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second review read the plan and the
requirements again later and found four more cases (C1 to C4). The plan
for a metal-only ECO of the top (a diagnostic RAW mode in CTRL and IDCODE
version 2) was read against release 1.1 by concrete cases (E1 to E5),
without running anything. Each finding below held for the plan or the
release as first written. The fix is in the specification,
and the last column names the testbench run (``+test=NAME``) or assertion
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Reorder frames charged at pair issue deadlock the first segment near
       cycle 512, because pair 0's last outputs need commands of pair 2.
       Looser readings wait 11 to 35 cycles per pair (2,136 to 2,250 cycles
       per segment).
     - high
     - A frame is charged when its pair's FFT output starts. The back end
       drains on output credits. The sequencer holds off only on
       ``out_hold``, whose margin follows from the command latency.
     - ``workload`` (2,048 cycles per segment, bit-exact),
       ``backpressure`` (long ``dep_ready`` stall in mid-pair), port-A
       overwrite assertion in every run
   * - R2
     - Single-port banks are read and written in one cycle while the
       dealer's four-beat bursts land in the stack being read (about 30
       collisions per partition per segment).
     - high
     - Two-cycle bank cadence common to all partitions, a four-word write
       buffer retired in free cycles, a frame written only once its words
       have retired, one capture register per bank.
     - Bank wrapper assertion (read and write never in one cycle),
       ``workload``
   * - R3
     - One flush frame does not empty the FFT. Pair 7's last outputs and
       ``dep_last`` stay inside while the input is idle.
     - high
     - Whole flush frames whenever the next pair cannot start and one of the
       last two frames was real, so two flush frames follow the last pair.
       Flush frames never reach the reorder buffer.
     - ``idle`` (all 2,048 beats and ``dep_last`` within the stated latency,
       input stopping a few beats into the next segment, a further segment)
   * - R4
     - BIST entry and exit leave the functional ports live, so writes are
       lost, the datasheet rule around ``A_BIST_EN`` breaks and March
       patterns can leave as depth data. A core reset in mid-BIST can
       restart it.
     - high
     - BIST starts only with the camera held off and the datapath drained.
       Wrappers force both enables low around every change of ``A_BIST_EN``.
       The datapath is cleared before the camera is released. Core and TAP
       resets abort and drop the request.
     - ``bist`` (start during traffic, TAP reset and core reset in
       mid-March), wrapper assertion in every run
   * - R5
     - Banks turned by 90 degrees have their Metal4 supply stripes parallel
       to the partition's Metal5 straps, so the macro supplies are joined
       only by chance.
     - high
     - No macro is rotated. Stack 0 lies along the north edge (R0), stack 1
       below it (MX), with a routing gap in the lower row.
     - Floorplan check in CI (macro orientation), supply check of the flow
       and sign-off grid check
   * - R6
     - A synchronized ``trst_n`` makes the TAP ignore the first two TCK edges
       after release, which breaks 1149.1 conformance.
     - medium
     - ``trst_n`` resets the TAP directly, and its release is timed as a
       TCK-synchronous input.
     - ``tap`` (release with TMS low on the first edge, IR scan, IDCODE)
   * - R7
     - The reset identity table asks for frame 128 at n = 127 and stalls
       pair 0. A 7-bit wrap instead mixes sample 0 into entries with
       i = 127.
     - medium
     - i + 1 is clamped to 127 in the bank address and in the interlock.
     - ``workload`` (first segment on reset tables), ``tables`` (entry
       i = 127, w = 255)
   * - R8
     - The sizing parameter barely moves size (the FFT delay lines stay at
       every S), and S = 2 leaves no write slot in the bank schedule.
     - medium
     - S = 1 with two-cycle command spacing. The multipliers idle every
       second cycle. The planned size is corrected from the synthesis
       figures rather than padded or cut.
     - Synthesis record in the run records
   * - C1
     - Flush commands inserted while a pair is partly issued (the camera
       pauses after frame 119 while the previous pair is still in the FFT)
       corrupt the pair in all four partitions, and freezing instead holds
       back the previous pair's results indefinitely.
     - high
     - Flushes come only in whole FFT frames. A started pair that waits 256
       cycles with a real pair before it is aborted, its frame is filled with
       flush commands and discarded, and the pair is issued again once its
       segment is fully written.
     - ``pause``
   * - C2
     - After a core reset in mid-segment the block counts the controller's
       next beat as beat 0, so pixels go to the wrong partitions from then
       on.
     - high
     - ``cam_first`` marks beat 0 of every segment. After a core reset the
       block discards beats until ``cam_first``.
     - ``core_reset``
   * - C3
     - A fabric reset while a table write crosses to the core clears the
       slave's address and data bits at different times, so the core can
       write part of the data to another entry.
     - high
     - The crossing's address, data and direction registers have no reset
       and are held until the core has finished or dropped the request.
     - ``fab_reset`` (every other entry unchanged)
   * - C4
     - A BIST request in mid-segment holds the camera off while the
       sequencer waits for frames that can no longer arrive, so nothing
       drains.
     - high
     - The segment in progress is completed first. The camera is held off
       at the segment boundary and BIST starts once the datapath is empty.
     - ``bist``
   * - E1
     - The testbench compared IDCODE with the package constant that the
       RTL also reads, so a changed or mutated constant still passed, and a
       check of version 2 could not fail on the RTL of 1.1.
     - high
     - The testbench compares with the literal value of the specification.
     - ``tap``; ``make idcode-faults`` shows the check failing on a
       package copy with one IDCODE bit flipped (in CI). Sign-off's mutant
       draw of release 1.2 (top-11) held no mutant of the constant, so no
       sign-off run has shown one killed. With ``+revision=1.3`` the tap
       run expects 0x2C7B0001, and ``make rev13-faults`` (in CI) shows it
       failing on the 1.2 RTL.
   * - E2
     - Copying the changed registers' whole fan-in cones into the routed
       database needs the 128-entry background read multiplexer and the
       table read multiplexers, thousands of cells against about 600
       spares, and sweeping the old gates removes cells, which a
       base-layer freeze forbids.
     - high
     - Patch only the difference, on the existing nets of the routed
       netlist. The revised RTL keeps every register of the released RTL
       and adds only new ones.
     - Runs eco-12 and eco-13 (*Revision 1.3: metal-only ECO of the top*): 65 pin
       connections on existing nets and 16 spare cells, no cell added,
       removed, resized or moved (sign-off ``frozen``), the patched top
       proved equal to the resynthesized 1.3 netlist (``equiv``) and to
       the 1.3 RTL (``rtl``).
   * - E3
     - RAW set at a frame's first beat and cleared mid-frame with BG_EN set
       makes the background update read the live RAW and write
       16,384 + ((mean - 16,384) >>> BG_SHIFT) into the entry. Gating the
       update write instead lands on the ``bg_enable`` path to the 128 row
       clock-gate enables.
     - high
     - The frame's first beat decides both its subtraction and its update,
       through the existing per-frame skip register, and nothing is added
       to the ``bg_enable`` path.
     - ``raw`` with ``+revision=1.3`` sets and clears RAW mid-frame with
       BG_EN both ways and passes on the 1.3 RTL copy. It fails against
       expected files computed with the faulty update (*Revision 1.3 bench
       runs*). Runs eco-12 and eco-13 pass it, inside the ``cases`` run with
       ``+revision=1.3``, on the resynthesized and the patched netlist
       (sign-off ``gatesim``); the patch adds the skip to
       ``receive_overwritten`` at the first beat and nothing to
       ``bg_enable``.
   * - E4
     - The top's spare groups held seven cells (scan flop, NAND2, NOR2,
       INV, MUX2, AOI21, OAI21), with no buffer, no AND and no second
       flop, so a RAW bit driving 19 pins breaks the fanout limit of 8 and
       hold padding has no buffer to use.
     - high
     - Every group at both levels holds a designed mix of 13 cells with
       buffers, inverters and a delay cell (Floorplan and flow, section Clock tree,
       routing and finishing), and the targets check lists spares by kind.
     - ``make targets-part``, ``targets-top`` on the final layouts of
       release 1.2 (spare inventory); ``make eco-spares`` listed the
       spares within reach before the 1.3 patch, which found every kind
       it needed within 60 um
   * - E5
     - The spare count included the groups' tie cells: the partition of 1.1
       held 648 spare gates and flops for 32,666 other cells (1.98%),
       under the 2% target, reported as 2.5%, and after an ECO the count
       would take used spares as free.
     - high
     - The targets check counts unused spare gates and flops alone against
       the level's other placed cells at the final layout, and reports used
       spares apart. The spare step plans for the cells that the tree and
       the repairs add.
     - ``make targets-part``, ``targets-top``; seen failing on the final
       partition of release 1.1. On the patched top (eco-12) the check
       lists the 16 used spares by kind and group and measures reach
       against unused spare flops alone (``make targets-eco-faults``)
