Verification
============

The top-level testbench ``ctp_tb`` drives one ``ctp_top`` (instance ``dut``)
through its ports only. It feeds the camera stream from the stored test cases,
compares every depth beat with the reference model's output, reaches the
registers over AHB-Lite and the BIST over the TAP, and checks the port
protocols in every cycle. It uses no hierarchical reference into the design,
no DPI and no parameter override, and it writes no file. Each run ends with
``BENCH PASS`` or ``BENCH FAIL`` as its last line.

Files
-----

======================= ==============================================================
file                    content
======================= ==============================================================
tb/ctp_tb.sv            clocks, resets, camera source, depth sink, scoreboard, AHB-Lite
                        master, JTAG driver, watchdog and the runs
tb/ctp_tb_checker.sv    protocol checks on the depth stream, the resets and AHB-Lite
tests/cases/NAME/       stimulus and expected output of each case (*Test cases*)
======================= ==============================================================

Running the bench
-----------------

Run from the project root, because the case files are read by relative path.
With Verilator:

::

  verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module ctp_tb \
    -f rtl/part.f -f rtl/top.f tb/ctp_tb_checker.sv tb/ctp_tb.sv \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    --Mdir build/bench/obj -o ctp_tb
  build/bench/obj/ctp_tb +test=workload +period_ns=7.142

The four-state simulator takes the same file list, the same define and the
same plusargs. Its command line is kept with the other tool settings in the
tools folder.

============================ ==================================================
plusarg                      effect
============================ ==================================================
``+test=NAME``               selects the run (default ``workload``)
``+period_ns=P``             ``core_clk`` period in ns (default 7.142)
``+seed=N``                  seed of the random valid and ready patterns
``+revision=R``              specification revision that the run checks,
                             1.2 (default), 1.3 or 1.4 (*Revision 1.3* and
                             *Revision 1.4* below)
``+source_rate=N``           ``backpressure`` only: percentage of cycles with
``+sink_rate=N``             ``cam_valid`` or ``dep_ready`` high
``+case=NAME``               ``workload`` only: runs case NAME in place of
                             fringe_identity, with its CTRL and RESAMP written
                             over AHB before the first beat
``+ahb_trace``               prints the AHB port in every ``fab_clk`` cycle
``+corrupt_expected``        flips one bit of expected beat 1,000 of case
                             segment 0, so a run that checks it must fail
============================ ==================================================

``fab_clk`` runs at 14.285 ns and ``tck`` at 50 ns, both started at an offset
so that their edges drift against ``core_clk``. Every reset is asserted away
from the clock edges. Stimulus from the test sequence is driven 1 ns after the
clock edge, because Verilator can treat a non-blocking assignment in an
initial block as a blocking one, which would race the design at that edge.

Testbench
---------

Camera source
  Offers the beats of a list of case segments in order, with ``cam_first`` on
  beat 0 of each. ``cam_valid`` is random at a set percentage, and a beat that
  is offered stays offered until it is taken. A run can stop the source after
  a given number of accepted beats, start it inside a segment, or add a stray
  ``cam_first``.

Depth sink and scoreboard
  ``dep_ready`` is random at a set percentage or held low for a stall. The
  scoreboard holds the list of segments that must leave, compares every
  accepted beat with depth.hex of the case, and expects ``dep_last`` exactly on
  beat 2,047. A beat with no segment expected is an error. A segment can be
  marked unchecked (only its length and ``dep_last`` are then checked), and a
  core reset drops the segments still expected. It prints one line for each
  segment that completes.

AHB-Lite master
  Single transfers (NONSEQ then IDLE), with the bus ``ahb_hready`` tied to the
  slave's ``ahb_hreadyout``. A transfer that sees no response after 400 wait
  states ends the run. A transfer in flight when ``fab_rst_n`` falls is
  abandoned, as a master on the same reset would be.

JTAG driver
  Drives ``tms`` and ``tdi`` after the falling edge of ``tck`` and samples
  ``tdo`` at the rising edge. It scans the instruction register (4 bits,
  checking the captured ``xx01``) and data registers of any length from
  Run-Test/Idle.

Watchdog
  Every run has a cycle limit, and every wait inside a run has its own time-out.
  Either ends the run with ``BENCH FAIL``.

Protocol checks
---------------

The checks run in every run and count into the result.

=================================================== ==========================================
rule                                                signals
=================================================== ==========================================
``cam_ready`` and ``dep_valid`` are low at every    core clock edge while ``core_rst_n`` is low
edge during a core reset (the power-on edge at
time 0 excepted, since no reset edge occurs there)
``cam_ready``, ``dep_valid`` and, while valid,      after the core reset
``dep_data`` and ``dep_last`` are never unknown
a depth beat that is not taken stays valid with     ``dep_valid && !dep_ready``
the same ``dep_data`` and ``dep_last``
outside a data phase the slave answers ready and    ``ahb_hreadyout``, ``ahb_hresp``
OKAY
ERROR takes two cycles: ``hresp`` high with         ``ahb_hreadyout``, ``ahb_hresp``
``hreadyout`` low, then both high
=================================================== ==========================================

The scoreboard adds the depth order and ``dep_last`` rules. The assertions
inside the design (bank read and write never in one cycle, port A never
overwrites an unread reorder word, the enable rule around ``A_BIST_EN``) fail
a run like any other ``$error``.

Runs
----

A run passes when every depth beat matches, every check holds and it ends in
time. Segment numbers below are those of the case.

============== ================================================================= ===============
run            stimulus and checks                                               covers
============== ================================================================= ===============
workload       fringe_identity, source always valid, sink always ready, all      R1, R2, R8
               six segments bit-exact. Prints ``FIGURE segment_cycles N``
               and fails if N exceeds 2,048.
backpressure   fringe_identity segments 0 to 2 with ``cam_valid`` in 70% and     R1
               ``dep_ready`` in 60% of cycles. ``dep_ready`` is held low for
               2,000 cycles at beat 584 of segment 0 (pair 2, bin 18), 5,000
               cycles at beat 868 of segment 1 (pair 3, bin 25) and 2,000
               cycles at beat 1,356 of segment 2 (pair 5, bin 19). Bit-exact,
               and ``dep_valid`` must stay high during each stall. AHB reads
               alternate between RESAMP and BG entries for the whole run.
               None may get ERROR, and every RESAMP entry must read as the
               identity.
tables         Reset values of CTRL, STATUS, BIST_FAIL and of all 256 table      R7
               entries; field widths with all ones written; walking ones in
               15 entries of each table; unmapped addresses (0x00C, 0x100,
               0x1FC, 0x600, 0xFFC) read zero and ignore writes with OKAY;
               byte, halfword and 64-bit accesses give ERROR and have no
               effect. Then fringe_resampled's CTRL and RESAMP are written
               and read back (entries 126 and 127 have w = 255), its three
               segments run bit-exact, and the BG table is compared with
               bg.hex. Last, a further unchecked segment runs while BG[k] is
               written for 15 frames k, each at another offset (-40 to +44
               cycles) from the acceptance of beat 15 of frame k. The read-back
               must be the written value or the written value moved by that
               frame's update, the two outcomes that *Nandina-CTP interface*,
               Meeting requests, allows.
core_reset     fringe_identity segment 0 bit-exact, then CTRL, RESAMP[5],        C2
               RESAMP[127], BG[3] and BG[126] are changed. While AHB reads
               run, ``core_rst_n`` falls with the camera offering beat 1,000
               of segment 2 and stays low for about 24 ``fab_clk`` cycles. A
               read and a write during reset must get ERROR. A write of
               RESAMP[10] is placed in the first ``fab_clk`` cycle after the
               release and read back as its response requires (ERROR and no
               effect, or OKAY and written). The changed entries must be back at their
               reset values. The camera goes on from beat 1,000 without a
               restart, then offers segment 0, which must leave bit-exact.
               Next, ``core_rst_n`` falls one ``fab_clk`` cycle into an AHB
               write of RESAMP[30], which must get ERROR. With the core still
               in reset, ``fab_rst_n`` is pulsed for 8 cycles and a write of
               RESAMP[31] on the first edge after its release must get ERROR.
               The core is then released with ``test_mode`` high, and
               ``cam_ready`` must rise within two core edges, because the
               reset synchronizer is bypassed. RESAMP[30] and RESAMP[31] must
               hold their reset values, and segment 0 must leave bit-exact.
               Last, ``test_mode`` is raised with ``scan_en`` low, segment 1
               runs and ``core_rst_n`` is low for 20 core cycles from beat
               1,000 of the next segment, while segment 1 is being read. No
               depth beat may leave in the 1,500 cycles after the release,
               and segment 0 from the next ``cam_first`` must leave
               bit-exact. ``test_mode`` falls only after that segment.
               With ``+revision=1.4`` the reads met by a core reset
               follow (*Revision 1.4*).
fab_reset      fringe_identity segments 0 to 3 bit-exact while six fabric        C3
               resets cut an AHB write of a RESAMP entry 0 to 5 cycles into
               its transfer. A read in the first ``fab_clk`` cycle after each
               release must complete with the entry's value. With the camera
               stopped, the BG table must equal bg.hex after segment 3, and
               twelve more writes (eight RESAMP, four BG, with new values) are
               cut 0 to 7 cycles in. Each entry must then hold its old or its
               new value, on the first access after the release and on a
               later one, and a read of both whole tables must show no other
               entry changed.
tap            ``trst_n`` released on a falling edge with TMS low at the next    R6
               rising edge, and an IR scan of BYPASS started on that edge.
               The captured IR, the bypass bit and IDCODE are checked, and an
               unused code (0101) must act as BYPASS. IDCODE is compared with
               0x1C7B0001 (0x2C7B0001 with ``+revision=1.3``) as
               *Nandina-CTP interface*, TAP instructions, gives
               it, typed into the bench and not read from the RTL package,
               so a changed constant fails the run. BYPASS is
               then loaded in two parts through Pause-IR, IDCODE is selected by
               an IR pass without Shift-IR and read in two parts through
               Pause-DR, and a DR pass without Shift-DR must leave it selected.
               ``tdo`` must be low in both pause states. Test-Logic-Reset by
               TMS must select IDCODE. Then ``trst_n`` is
               pulsed during segment 1 of four bit-exact segments, the same
               first-edge scan follows the release, and BIST_STATUS and
               STATUS must show no BIST.
idle           fringe_identity segment 0, then idle input: all 2,048 beats and   R3
               ``dep_last`` within 8,000 cycles of the last camera beat (the
               *Top-level design* states no bound, so the bench takes this
               one). Then 5 beats of segment 1 and 4,000 idle cycles in which
               no depth beat may leave, the rest of segment 1, and segments 2
               to 5, each bit-exact within the same bound and followed by
               idle input, and 3,000 idle cycles with no further beat. The
               last beat of every segment is held and taken shortly before an
               AHB read of RESAMP[127], which must read as the identity
               (*Idle cycles at FFT input position 127*).
pause          fringe_identity segments 0 to 2, the camera paused for 3,000      C1
               cycles after frame 119 of segment 1. Segment 0 must complete
               during the pause and no beat of segment 1 may leave, then all
               three segments must be bit-exact. With ``+revision=1.4``
               the two stack release cases follow (*Revision 1.4*).
bist           A request raised at beat 400 of segment 0 and cleared by          R4, C4
               BIST_CTRL = 0 once STATUS.BIST_BUSY shows it must drop
               BIST_BUSY within 200 cycles without BIST_DONE, and the camera
               must go on. Then BIST_CTRL is raised again at beat 800 of
               segment 1 (frames 0 to 49 written). Segments 0 and 1 must
               leave bit-exact and no camera beat may be taken while
               STATUS.BIST_BUSY is set.
bist_fault     The memory models hold one read data bit at 0 in macro 12         R4
               (bank 2 of partition 2, bit 29) and macro 9 (the reorder
               buffer of partition 1, port B bit 21). BIST is started through
               the TAP. STATUS, BIST_FAIL over AHB and BIST_STATUS through the
               TAP must name exactly macros 12 and 9 (``+bist_expect``).
               BIST must end with STATUS BIST_DONE set and BIST_FAIL clear,
               BIST_FAIL register 0 and BIST_STATUS done and pass with no fail
               flag. Segment 2, held at its ``cam_first`` beat meanwhile, must
               be bit-exact, which also shows that no March pattern left as
               depth data. A second run is aborted by ``trst_n`` 1,000 cycles
               after BIST_BUSY rises (BIST_DONE must stay low, segment 3
               bit-exact after it), and a third by ``core_rst_n`` (BIST must
               neither restart nor complete in the next 1,000 cycles, and
               segment 0 from the reset state must be bit-exact).
               In bist_fault, ``+revision=1.4`` adds the BIST_STATUS
               captures around a core reset (*Revision 1.4*).
align          After reset the camera starts at beat 100 of a segment without    C2
               ``cam_first``. Those beats must be discarded, so the following
               segment 0 is bit-exact. A stray ``cam_first`` on beat 700 of
               segment 1 must set STATUS.ALIGN_ERR without disturbing the
               segment, writing 0 must leave the bit set and writing 1 must
               clear it.
cases          extremes, random_table and bg_hold, each after a core reset,      R7, E3
               with CTRL and RESAMP written over AHB, every segment bit-exact
               and the BG table compared with bg.hex at the end. Then
               fringe_identity from a further core reset, with BG writes on
               the first beat of their frame (*BG write on a first beat*).
               With ``+revision=1.3`` the raw case follows from one more
               core reset, with RESAMP written over AHB and CTRL left at its
               reset value, and gets every check of the raw run.
raw            Revision 1.3 only (``+revision=1.3``). CTRL must read 0x41        E3
               after reset. The raw case runs with its CTRL values for each
               frame: the camera is stopped 8, 1 or 15 beats into the frame
               before each of the 12 changes, CTRL is written and read back
               with its RAW bit, and the camera goes on. RAW is set and
               cleared in both directions with BG_EN 1 and 0, and BG_EN
               changes only inside RAW frames. At the end of each segment
               the camera is stopped and all 128 BG entries are compared
               with bg.hex. All three segments must be bit-exact. The same
               checks run inside the cases run, so sign-off lists only that.
============== ================================================================= ===============

BG write on a first beat
  *Nandina-CTP interface*, Meeting requests, requires the pixels of frame k
  to use BG[k] as it was at the frame's first beat when an AHB write reaches
  the entry in that cycle. The bench stops the camera before beat 0 of frame
  k and releases it so that the beat is taken a chosen number of core cycles
  after the address phase of the write, and it measures both cycles. In the
  unchecked segment 0, eight writes to BG[64] to BG[120] step that distance
  from 1 to 8 cycles. A write that reached the entry before the first beat
  reads back as the written value moved by the frame's update, any other as
  the written value, and the boundary between the two gives the distance at
  which the write lands on the first beat. The model's values after segment
  0 are then written back. In segments 1 to 5 the entries of frames 4, 20,
  36, 52, 68, 84 and 100 are written at that distance, each with the value
  that the model gives after the frame's update. The segments must stay
  bit-exact. A write that still lands early leaves its segment unchecked,
  and the run fails if none lands on the first beat.

Idle cycles at FFT input position 127
  The partition counts its FFT input in frames of 128 commands. Commands
  normally come every second cycle, and in pair 0 the commands for samples
  126 and 127 both wait for the last frame of the segment, so they too come
  two cycles apart. An AHB read of the resampling table takes the table for
  one cycle, and the sequencer cannot issue in the cycle after it. A read
  that reaches the table in the cycle after the command for sample 126
  therefore delays the command for sample 127 by one cycle and leaves two
  idle cycles before the last input of the frame, a case that no other run
  produces. The bench holds the last camera beat of each segment of the idle
  run and releases it so that the read's address phase is accepted a chosen
  number of core cycles after the beat is taken (15 in four segments, 14
  and 16 in the other two, because ``fab_clk`` drifts against ``core_clk``
  and the measured distance can differ by one from the one asked for). The
  delayed command cannot be seen at the ports. In the RTL run a probe of the
  sequencer, added to a copy outside the repository, showed a distance of
  15 cycles placing the read in that cycle, and the delay occurred in
  segments 0, 1 and 3. Each segment is followed by idle input, so its flush
  frames come right after the delayed command.

Revision 1.3
  ``+revision=1.3`` makes the tap run expect IDCODE 0x2C7B0001 and the
  tables run expect CTRL to read 0xF3 after all ones are written (RAW is
  writable). It enables the raw run, which fails at once without it, and
  appends the raw case to the cases run. Every other check is the same in
  both revisions, and without the plusarg the twelve runs below behave
  exactly as before. The raw checks and the two changed expectations are
  written from the specification text alone and not from the 1.3 RTL
  change. ``make sim-eco RUN=NAME`` runs the bench on the patched 1.3 copy
  with ``+revision=1.3``. ``make rev13-faults`` runs raw and tap with
  ``+revision=1.3`` on the 1.2 RTL and passes only if both fail, raw on the
  read-back of CTRL with RAW set and tap on IDCODE version 1, and CI runs
  it.

Revision 1.4
  ``+revision=1.4`` keeps every expectation of ``+revision=1.3`` (IDCODE
  0x2C7B0001, RAW writable, the raw case in the cases run) and adds the
  checks below to the core_reset, bist_fault and pause runs. Without it
  every run behaves as before. The checks are written from the revision
  1.4 behaviour that the specification states, not from the 1.4 RTL
  change.

  AHB read met by a core reset (core_reset run). *Nandina-CTP
  specification*, Resets, requires an AHB access during a core reset to end
  with ERROR and no effect, and an OKAY read returns the register's value.
  With the camera stopped, CTRL is written 0x35 and must read back 0x31.
  A single-word read of CTRL then starts (address phase in one ``fab_clk``
  cycle, data phase from the next), and ``core_rst_n`` falls 0.4 core
  period after core edge k + 1 of the data phase, for k = 0 to 16 (7 to
  121 ns into the data phase), and stays low for 5 ``fab_clk`` cycles (10
  core cycles). The read must end with ERROR, or with OKAY and 0x31. Once
  the fabric sees the core again, CTRL must read its reset value 0x41.
  CTRL is written again before each of the 17 trials. The same 17 trials
  follow on BG[77], written 0x5A3C, which must read back 0 after the
  reset.

  BIST_STATUS captured around a core reset (bist_fault run). BIST_STATUS
  gives busy, done, pass and the fail flags (*Nandina-CTP interface*, TAP
  instructions), and around a core reset it may show the state before the
  reset or the state after it, never one that did not exist. In revision
  1.4 a core reset leaves the fail flags as they were, and every reader
  takes them only while done is set. After the checks of 1.2, eleven more
  March tests run, each completing with the planted faults of macros 12
  and 9. During each, STATUS must show BIST_DONE and BIST_FAIL clear and
  the BIST_FAIL register must read 0, and after it STATUS must show
  BIST_DONE and BIST_FAIL and the register the two flags. BIST_STATUS is
  then selected, the TAP waits two edges in Run-Test/Idle and scans the
  register, and ``core_rst_n`` falls lead + 0.5 core periods before the
  ``tck`` edge that leaves Capture-DR, for lead = 0, 2, ... 20. That puts
  0 ``tck`` edges between the reset and the capture in four tests, 1 in
  three and 2 in four, at offsets 3.6 to 146.4 ns. The captured value must
  be 0x009002 or 0x000000 (done 1, pass 0, flags 12 and 9, or all clear),
  with busy either way. The reset is released 5 ``fab_clk`` cycles after
  the capture. Once
  the fabric sees the core again, STATUS must show none of BIST_BUSY,
  BIST_DONE and BIST_FAIL, the BIST_FAIL register must read 0 and
  BIST_STATUS 0x000000. A thirteenth March test after the last reset must
  give the flags again. The run fails if any of the three edge counts was
  not met.

  Stack release (pause run). *Nandina-CTP specification*, Reads, issues command
  (q, n) only when frame i1 of its segment counts as written, every table
  value is legal, and the camera may pause or run slower than the block.
  In revision 1.4 a stack is free for segment m + 2 once the last read
  command of segment m has passed the bank stage and all 128 frames of
  segment m are written. Two cases let the reads of a segment end before
  its last frames arrive. Each starts from a core reset, with its RESAMP
  table written over AHB, ``dep_ready`` high and the depth stream checked
  against the model:

  - early_frames (eight segments) has RESAMP[n] = (floor(59n/127), 0), so
    it reads frames 0 to 60 only. The camera sends segment 0 and beats 0 to
    999 of segment 1 (frames 0 to 61 and half of frame 62) at full rate and
    stops until segment 1 has left. No beat of segment 2 may leave
    meanwhile. The camera then sends the rest of segment 1 and all of
    segment 2, and is held before beat 0 of segment 3 until segment 2 has
    left and 3,000 more cycles have passed, in which no depth beat may
    leave. Segments 3 to 7 follow at full rate, so the stack that held
    segment 1 takes segments 3, 5 and 7 after the stop.
  - middle_frames (three segments) has a smooth table from position 5.0
    to 99.75 (i from 5 to 99, so samples 5 to 100 are read). The camera
    offers one beat every eighth cycle.

  Every segment must leave exactly once and bit-exact, no depth beat may
  leave in the 3,000 cycles after the last one, and no assertion of the
  design may fire (one that fires fails the run).

  Both cases also check the order of the two streams. Every pair issues
  commands for all 128 table entries, and every FFT output of a pair needs
  all of them, so no depth beat of case segment k may be taken before the
  camera beat that ends frame F of segment k has been accepted, where F is
  the largest min(i + 1, 127) of the table (frame 60, beat 975, in
  early_frames and frame 100, beat 1,615, in middle_frames). The bound is
  the same for every pair of a segment, because every pair uses the same
  table. The first beat of each segment that breaks it is reported, always
  printed, as ``ERROR depth beat B of case segment K left with N camera
  beats of that segment accepted``.

  ``make sim-eco14 RUN=NAME`` runs the bench on the 1.4 copy with
  ``+revision=1.4``. ``make rev14-faults`` runs core_reset, bist_fault
  (with the faults of macros 12 and 9) and pause with ``+revision=1.4`` on
  the 1.3 copy and passes only if each fails on its own check: core_reset
  on a read that ended OKAY with 0, bist_fault on BIST_STATUS captured as
  done and pass with no flag, and pause on a depth segment of early_frames
  taken before its frames were sent and on depth beats during the hold
  before segment 3. The pause run must end with ``BENCH FAIL`` or with
  the sequencer's assertion that no frame is written into a stack that
  already counts 128 frames, which fires later in that run and stops it
  in Verilator. ``make sim-eco14-all`` runs those
  three and the power workload on the 1.4 copy. Both targets take the
  project's memory models in place of the kit's, so that bist_fault can
  plant its faults, and both live in ``tb/rev14.mk``. The results are
  recorded in *Revision 1.4 bench runs*.

The run list for sign-off of the 1.2 RTL is these twelve plusargs strings,
each run once: ``+test=workload``, ``+test=backpressure``, ``+test=tables``,
``+test=core_reset``, ``+test=fab_reset``, ``+test=tap``, ``+test=idle``,
``+test=pause``, ``+test=bist``,
``+test=bist_fault +sram_stuck0=12,9 +bist_expect=12,9``, ``+test=align``
and ``+test=cases``. The partition's sign-off runs the same list without
``+test=cases``. The sign-off of the 1.3 RTL runs the same twelve, with
``+revision=1.3`` added to tables, tap and cases. Sign-off allows twelve runs
at most, so the raw case is checked there inside the cases run and the raw
run is left to ``make``. The sign-off of the 1.4 RTL runs the same twelve
with ``+revision=1.4`` added to tables, core_reset, tap, pause, bist_fault
and cases, and with ``+test=workload +case=fringe_power`` in place of the
plain workload run, whose window also gives the activity for power.

Memory faults
  The kit's memory models never return a wrong word, and the testbench may
  not reach inside the design. Sign-off therefore simulates both SRAM
  macros with the project's models (``tb/ctp_sram_models.sv``, named under
  ``[[macro]]`` in both sign-off configurations). Each is a shell around
  the kit's own behavioural core that holds one read data bit at 0 in the
  macros that ``+sram_stuck0`` names, and changes nothing without it. A
  stuck-at-0 bit is found only by a March element that reads 1, so a
  March test that wrote a single background of 0 would pass it. The
  macro number is 5 x partition + bank, with 4 for the reorder buffer, as
  BIST_FAIL numbers them. ``make sim`` runs the kit's own models, so the
  bist_fault run is made through sign-off's bench alone. The run was seen
  to fail with the fault moved to macro 13, with no fault, and with no
  failure expected.

Throughput figure
-----------------

The workload run records the core cycle of every accepted ``dep_last``. N is
the mean interval between the ``dep_last`` of segment 0 and that of segment 5,
over the five segments after the first, rounded to a whole cycle. Segment 5 is
followed by idle input, so its tail is pushed out by flush frames instead of a
further segment, and its interval is included. All five intervals measured
2,048 cycles, and the run printed ``FIGURE segment_cycles 2048``.

Power workload
--------------

The requirements set the power grid by the full-rate fringe workload, in
which every multiplier toggles. With the identity table of fringe_identity
every weight is 0, so the interpolation products are 0. Sign-off therefore
takes the activity for power from ``+test=workload +case=fringe_power``.
That case has eight fringe segments and a resampling table in which every
entry has a non-zero weight and an index below 127, so the interpolation
multiplier works on a non-zero step in every command. The
camera offers a beat in every cycle and ``dep_ready`` stays high, as in the
plain workload run, and the segment interval is measured in the same way.

The run prints the window over which power is averaged, in ns of simulated
time:

::

  FIGURE power_from_ns N      camera beat 0 of segment 2 is taken (rounded up)
  FIGURE power_to_ns N        dep_last of segment S-3 is taken (rounded down)

S is the number of segments of the case. At the start of the window the
depth stream of segment 0 is already running, and at its end the camera is
still sending segment S-1, so the window holds neither the filling of the
pipeline nor its drain. The run fails if either stream is idle at an end of
the window. The run also prints both figures for fringe_identity, where the
window covers segments 2 and 3 only.

With fringe_power the run took 0.97 s in Verilator against 0.71 s for the
plain workload run, printed ``FIGURE segment_cycles 2048``, and gave the
window 44,463 to 119,853 ns (core cycles 6,225 to 16,781, 75.4 us or about
five segments) on the 1.2 RTL. The simulator gave the same figures on
the 1.2 RTL and on the 1.3 copy.

Results
-------

Wall-clock seconds for each run on the RTL, on a shared machine under load.
The Verilator column leaves out the build (Verilator 5.046 takes about one
and a half minutes to build the bench with 4 jobs) and was measured after
the test-mode reset was added to core_reset. The simulator column is the
whole ``make sim`` command with 2 threads, compilation included, so it is
not comparable with the Verilator column. Its core_reset entry was measured
with the test-mode reset, the others before it. Both idle entries were
measured after segments 3 to 5 and the timed RESAMP reads were added.

============== ========= ========= ======
run            Verilator simulator result
============== ========= ========= ======
workload       1.23      3         pass
backpressure   1.83      4         pass
tables         2.22      4         pass
core_reset     1.89      4         pass
fab_reset      1.30      3         pass
tap            1.08      9         pass
idle           1.89      6         pass
pause          0.93      3         pass
bist           2.09      4         pass
align          0.71      2         pass
cases          3.53      6         pass
total          18.7      48
============== ========= ========= ======

Figures from the same runs: the idle run saw ``dep_last`` 2,367 or 2,368
cycles after the last camera beat of a segment, the pause run saw segment 0 complete 701
cycles into the pause, and the bist run saw about 5,000 cycles from the first
STATUS read with BIST_BUSY set to the first without it, of which the March
test itself took about 2,600 (from the last depth beat of segment 1 to the end).
The backpressure run made 1,404 background AHB reads. In the cases run a BG
write reached its entry in the cycle of the frame's first beat when that beat
was taken 4 core cycles after the write's address phase (as the bench counts
them), and all 35 writes of segments 1 to 5 landed there.

Faults caught while the runs were brought up, on earlier versions of the RTL
that have since been changed:

============== ===================================================================
run            symptom
============== ===================================================================
backpressure   with random ``dep_ready``, ``dep_last`` came on beat 1,535 (pair 5,
               bin 63, partition 3) and was missing on beat 2,047 of segments 0 and
               1, with the data bit-exact
tables         a BG[k] write that reached the table 4 to 16 cycles before frame k's
               update was lost: the update computed from the value before the
               write overwrote it (BG[40] read 0x15AA, allowed 0x15C8 or 0x1759)
fab_reset      a read in the first ``fab_clk`` cycle after ``fab_rst_n`` rose got
               OKAY with no wait state and data 0, and an access two cycles later
               got ERROR although the core was not in reset
============== ===================================================================

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all modules and 20 more in control logic
(``signoff run signoff/ctp_top.toml --only mutants``), and needs 26 and 14 of
them caught. With the runs as they stood before the additions above (the
second and third stall and the background reads in backpressure, the later
resets in core_reset, the pause scans in tap, the withdrawn request in bist
and the first-beat BG writes in cases), 25 of 30 and 13 of 20 were caught,
and the check failed. After the additions it passed with 26 of 30 and 14 of
20. Between the two runs an RTL change elsewhere moved a few draws. The
mutant that inverts the clock of the gate of BG[68] is caught by the
first-beat writes, and the one that ignores a withdrawn request while BIST
waits for the datapath by the bist run.

These mutants still survive. The sign-off check ran each of them against
all eleven runs, and the reason below was read from the RTL (for the reorder
limit, also from a traced run).

======================================================= ======================================================
mutant                                                  why no run catches it
======================================================= ======================================================
``ctp_sram_1p``: ``macro_bist_en`` removed from the     no functional read or write reaches a bank during BIST,
functional memory enable                                because BIST starts only on a quiet datapath
``ctp_cam_input``: ``aligned`` inverted in              with ``aligned`` low the beat count is always 0, and
``segment_open``                                        while a segment is open its stack is busy, so quiet is
                                                        low anyway
``ctp_part_write_buffer``: ``do_pop`` inverted in the   the buffer keeps rewriting its last four entries, each
fill count                                              the newest data of its address, and a new entry still
                                                        retires within the settle time
``ctp_part_reorder`` of ``u_part3``: bit 5 of the       ``out_hold`` of the four partitions is ORed, and the
read beat stuck at 1 in the hazard limit                three others raise the same hold in the same cycle;
                                                        a stall at bin 18 of a pair stops the readout at beat
                                                        29 to 31, where the limit differs, and still passes
``ctp_sram_1p``: BIST read strobe stuck at 0, and       a compare that is skipped cannot be told from one
``~guard`` inverted in the BIST memory enable           that passes, unless the macro holds a fault; the
                                                        bist_fault run plants faults in macros 12 and 9 only
``ctp_bist``: ``bist_data`` loaded outside the March    the March test then writes and expects 0 everywhere,
state instead of in it                                  which fault-free memories pass
``ctp_reg_bridge``: ``busy`` dropped with the           the flag matters only when a fabric reset is shorter
acknowledge instead of with the request                 than the core's synchronizer, far below the 8 cycles
                                                        that the specification requires
top level: ``settle_busy`` left out of quiet            the stacks stay busy until every frame of the segment
                                                        is written and read, which covers the settle timer
======================================================= ======================================================

With the test-mode reset added to core_reset and the RTL as it stands now,
the top's check (``--only mutants,coverage``) passed with 27 of 30 and 15 of
20 caught, and with 99.1% of lines (996 of 1,005) and 99.2% of branches (480
of 484) covered. The draws have moved since the table above was made, and
the top's check was not run on the same RTL without the addition.

The mutant that toggles the FFT input frame parity of ``u_part1`` in every
idle cycle at input position 127, instead of at the input there, survived
that check, because the parity then goes wrong only when the last input of a
frame follows the one before it after an even number of idle cycles. The
timed RESAMP reads of the idle run (*Idle cycles at FFT input position 127*)
produce that case. With them the top's check (``--only mutants``, RTL as it
stands now) caught 27 of 30 and 16 of 20, and with the bist_fault run as
well 27 of 30 and 17 of 20, ``bist_data`` loaded outside the March state
then being caught. The idle run catches the parity
mutant, because segment 0 never completes within its bound. The other
survivors are ``aligned`` in ``segment_open``, ``do_pop`` in the fill count
and the hazard limit of ``u_part3`` in the draw over all modules, and
``bist_data``, ``~guard`` inverted, the bridge's ``busy`` and
``settle_busy`` in the control draw, for the reasons in the table above.

The partition's own sign-off (``signoff run signoff/ctp_part.toml --only
mutants``) draws its mutants over the partition's modules and runs the same
eleven runs, with the partitions in place in the top level, and the five
runs of the partition's unit testbench as an extra bench. Before the
test-mode reset was added to core_reset, it caught 24 of 30 mutants drawn
over all modules (26 needed) and 17 of 20 in control logic (14 needed).
The mutant that holds the partition's reset high whenever ``test_mode`` is
high, so that a core reset in test mode leaves the partitions running, is
now caught by that reset, because segment 0 after it never completes. After
the addition the draw over all modules caught 25 of 30 and the control draw
17 of 20, so the first check still failed with the top-level runs alone.
The other survivors of that draw cannot be reached from the ports of the top
level. The reasons below were read from the RTL.

======================================================= ======================================================
mutant                                                  why no top-level run catches it
======================================================= ======================================================
``ctp_part_banks``: ``tag[2]`` taken instead of         at the edge where a command leaves ``tag[3]``,
``tag[3]`` for ``lane_weight``, and for the lane half   ``tag[2]`` holds the same command unless the next
that selects ``lane_bank0`` (two mutants)               command came in the very next cycle. The sequencer
                                                        drops its entry-ready flag for one cycle after every
                                                        issue, and the partition asserts that commands are at
                                                        least two cycles apart. A longer wait (a camera
                                                        pause or a hold) only keeps ``tag[2]`` unchanged for
                                                        longer
``ctp_sram_2p``: BIST compare stuck at 0                the kit's memory models never return a wrong word, so
                                                        the reorder buffer's fail flag is only ever clear
``ctp_part_interp``: bit 7 of the window coefficient    a flush command reads no bank, so the mutant passes
of flush commands (0) inverted                          the last word read, at 1/32 scale, into the FFT. The
                                                        delay-feedback stages keep every 128-command frame
                                                        apart, and the reorder buffer never writes a frame
                                                        that holds a flush command, so no depth beat changes
``ctp_part_interp``: ``lane_real`` stuck at 0 in        the interpolator then never reports busy, and
``stage_real``                                          ``out_idle`` can rise while a real command is in its
                                                        four stages. ``out_idle`` reaches only the quiet
                                                        condition that starts BIST at the top, which also
                                                        needs the sequencer idle, and the sequencer stays
                                                        busy for two flush frames (at least 512 cycles)
                                                        after the last real command. The control mutant that
                                                        removes ``!interp_busy`` from ``out_idle`` survives
                                                        for the same reason
======================================================= ======================================================

The two ``tag`` mutants and the interpolator's busy flag are visible only at
the partition's own ports, to back-to-back read commands (which the spacing
rule forbids) or to a check of ``out_idle`` itself. The top-level bench can
produce neither. The partition's unit testbench checks ``out_idle`` at the
partition's ports and runs a BIST pass with mismatching data (*Partition
design*, section Verification). With it added, the draw over all modules
caught 27 of 30 and the control draw 19 of 20. It catches the
``stage_real`` mutant above, the BIST compare of the reorder macro, and in
the control draw the removal of ``!interp_busy`` from ``out_idle`` and
``~guard`` stuck at 0 in a bank's BIST memory enable. The two ``tag``
mutants and the flush coefficient still survive, and so does the control
mutant that inverts ``lane_valid`` as the load condition of the
interpolator's ``base_b``, which a command two cycles later still meets in
time. Both draws passed their bars, and the mutant check failed only on
its open-items row for the first draw, which no longer covers a failure.
The extra bench does not count at a release, where the top-level runs alone
give 25 of 30 (83.3%, the bar is 85%), so that draw would still fail there.
The partition's check after the timed reads were added gave the same counts
(27 of 30 and 19 of 20 with the extra bench, 25 of 30 and 17 of 20 with the
top-level runs alone), because the parity mutant is not in the partition's
draw. Of its survivors at a release, only the BIST compare of the reorder
buffer (and, in the control draw, ``~guard`` stuck at 0) could be caught by
the top-level bench, and only with a fault planted in a macro, which the
bench may not do (*What is not checked*).

The release run of the partition (``signoff run --release`` on run part-9,
layout of commit ``81a710e``) counts the top-level runs alone, with the
memory-fault BIST runs among them: the draw over all modules caught 27 of
30 (90%, the bar is 85%) and the check passed. Its three survivors are the
two ``tag`` mutants (``rtl/ctp_part_banks.sv`` lines 194 and 197) and the
flush coefficient's bit 7 (``rtl/ctp_part_interp.sv`` line 89), for the
reasons in the table above.

The release run on run part-10 (layout of commit ``526342f``) drew its
mutants from the new netlist, and caught 26 of 30 (86.7%, the bar is 85%)
and 18 of 20 in the control draw; the check passed. Its survivors are the
two ``tag`` mutants, the flush coefficient's bit 7 and ``lane_real`` stuck
at 0 in ``stage_real`` (``rtl/ctp_part_interp.sv`` line 65), and in the
control draw ``!interp_busy`` stuck at 1 in ``out_idle``
(``rtl/ctp_part.sv`` line 311) and ``lane_valid`` inverted as the load
condition of ``base_b`` (``rtl/ctp_part_interp.sv`` line 74), all for the
reasons in the table and the paragraph above. The partition's unit
testbench catches the ``stage_real`` and ``out_idle`` mutants, but it does
not count at a release.

The release run on run part-11 (layout of commit ``8fa2444``) drew the same
mutants and gave the same counts and survivors: 26 of 30 and 18 of 20 in
the control draw, and the check passed.

Coverage over the eleven runs (``--only coverage``) was 97.6% of lines and
94.8% of branches before the additions, and 99.1% of lines (999 of 1,008)
and 99.2% of branches (482 of 486) after them. The background BG reads now
meet a frame's first beat, the resets meet an AHB access in its wait states
and before its launch, the TAP passes both pause states, and ``test_mode``
is raised around a core reset. These stay uncovered:

- the default item of the AHB slave's state machine, which only the three
  unused state codes reach (an exclusion is drafted in
  ``signoff/coverage_exclusions.draft.toml``)
- a withdrawn BIST request in the four cycles after the memory BIST enable
  rises, which the TAP cannot be timed to hit from the ports
- the fail branches of the BIST compare in both memory wrappers, which need
  a faulty memory

The checks were also seen to fail on bad input. With ``+corrupt_expected`` the
workload run fails on beat 1,000 of segment 0. Against a stand-in top level
with broken ports, built outside the repository, the checks of the reset
levels, of a stalled beat changing or dropping, of a slave not ready or not
OKAY outside a data phase and of a one-cycle ERROR each reported an error.
Against a copy of the RTL built outside the repository with the test-mode
bypass of the core reset synchronizer removed, the core_reset run failed
(``cam_ready`` rose 3 core edges after the release), and with Pause-DR
leaving to Shift-DR on TMS low the tap run failed on the IDCODE read through
Pause-DR. Against a copy of the RTL built outside the repository in which the
frame parity toggles on idle cycles at position 127, the idle run failed
with ``dep_last`` on beat 1,791 of segment 0 and the segment incomplete.
The mutant runs above show the first-beat BG writes, the timed RESAMP reads
and the withdrawn BIST request failing, and the partition's run of mutants shows
the test-mode reset in core_reset failing on a partition that ignores a core
reset in test mode. The checks for unknown values and for an
ERROR without its second cycle, the ERROR responses of the two AHB writes at
the end of the core_reset run, the background reads and the ``tdo`` checks in
the pause states have not been seen to fail.

``make idcode-faults`` runs tap on a copy of the RTL package in the build
folder whose IDCODE has bit 28 flipped (0x0C7B0001), and passes only if the
run fails with that IDCODE reported. The run failed with all four IDCODE reads
and the Pause-DR read in error (5 errors), and the same copy passed the tap
run while the bench still compared with the package constant.

What is not checked
-------------------

- STATUS.SYNC_WAIT is printed by the align run but not checked, because the
  interface document names the bit without defining when it is set.
- BIST_BUSY is read only as "request taken, test pending or running". The
  bench does not tell when the March test itself starts and does not check
  its length.
- Memory faults are planted in two of the twenty macros, one of each
  kind. A fault that only a write or an address fault would show is not
  modelled. A version of this bench that bound a fault module into every
  SRAM macro from the testbench failed sign-off's design check on the bind
  statements (item bench/inside), and was replaced by the project models.
- The fabric reset during traffic rewrites identity entries with their own
  values, so that the depth stream stays predictable. A partial write is only
  visible in the second part of that run, with the camera stopped.
- The four partitions run in lock-step and their ``out_hold`` outputs are
  ORed, so a fault in one partition's hold logic is hidden by the others.
  The partition's own hazard limits are not checked at the top.
- At the top level a partition's ``out_idle`` is seen only through the
  quiet condition that starts BIST. The partition's unit testbench checks it
  at the partition's ports. Read commands always come at least two cycles
  apart, so the partition's behaviour on back-to-back commands is not
  exercised.
- RESAMP and BG entries are read while segments are read (backpressure run),
  but an AHB write to RESAMP while a segment is read, a write of
  CTRL.BG_SHIFT in mid-frame and a flush frame meeting a new segment are not
  set up on purpose.
  The last occurs in the idle and pause runs, but its timing is not
  controlled.
- The raw run places every CTRL write with the camera stopped inside a
  frame. A write that reaches CTRL in the cycle of a first beat, a change of
  BG_EN or BG_SHIFT inside a frame without RAW, a BG write in a RAW frame
  and RAW with a resampling table other than the identity are not set up.
  Only the tap, tables and raw runs have been run with ``+revision=1.3`` on
  the 1.3 RTL.
- AHB-Lite bursts (SEQ, BUSY), a word access at a non-word address (illegal
  for the master), ``ahb_hready`` low from another slave and back-to-back
  transfers are not generated.
- Only the nominal clock periods run, with one seed for each run. Other seeds
  can be given with ``+seed``.
- ``scan_en`` and ``scan_in`` are held low, ``test_mode`` is raised only
  around two core resets in core_reset, and ``scan_out`` is not looked at.
- Throughput is measured only in the workload run, not under backpressure.
- With the timed RESAMP reads in the idle run, the runs passed sign-off's
  gate-level check (``--only gatesim``) on the synthesized and final
  netlists of part-3 and top-6, where the idle run measured the same
  distances as on the RTL. The Verilator and simulator figures above are
  for the RTL only.
- The order check takes the camera beat that ends frame F as its bound.
  It adds neither ``WRITE_SETTLE`` nor any pipeline latency, so a depth
  beat that leaves only a little too early passes it, and a beat that
  leaves late enough but from a stale stack is caught only by the data
  comparison. The check runs in the two stack release cases alone, and
  only early_frames fails on the 1.3 RTL by the bench's own checks.
  middle_frames still leaves every depth beat bit-exact there, and its
  failure on that RTL is the sequencer's assertion alone. A probe
  of the sequencer in a copy outside the repository showed why: the pair
  that runs ahead of the camera waits inside the pair, is aborted, and is
  issued again only once the stack's frame count reads 128.
- The reads met by a core reset assert the reset 0.4 core period into a
  core cycle only, and only after a read (no write) of CTRL and BG[77].
  The BIST_STATUS captures step the reset by two core cycles, around a
  core reset alone (not ``trst_n``), with the two planted faults only.
- The revision 1.4 checks ran with one seed each. Sign-off's ``gatesim``
  ran them on the 1.4 synthesized and final netlists of the top (run
  eco-14a), each with the partitions as RTL.
