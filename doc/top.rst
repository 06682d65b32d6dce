Top-level design
================

``ctp_top`` is the spine of Nandina-CTP. The camera input, the background
table and the dealer sit at the west end, the resampling table, the read
sequencer, the BIST controller, the AHB-Lite slave and the TAP at the centre,
and the merge and the depth output at the east end. Every signal between the
top and a partition passes through two plain register stages in the top, in
both directions and for all four partitions alike, so the partitions run in
lock-step and the layout can place the stages along the spine.

The RTL is in ``rtl/`` and listed in ``rtl/top.f``. Read ``rtl/top.f`` after
the partition's list ``rtl/part.f``, which supplies the package ``ctp_pkg`` and
the clock gate wrapper.

========================= =====================================================
module                    content
========================= =====================================================
``ctp_top``               instances, spine stages, partition straps
``ctp_cam_input``         input register, skid register, segment alignment
``ctp_background``        background table, subtraction, frame-mean update
``ctp_dealer``            write commands, frame settle timer
``ctp_resample_table``    resampling table and table register
``ctp_sequencer``         read commands, flush and abort rules, stack state
``ctp_merge``             receive FIFOs, round robin, depth output register
``ctp_ahb_slave``         AHB-Lite slave and the fabric side of the handshake
``ctp_reg_bridge``        core side of the handshake
``ctp_registers``         CTRL, STATUS, BIST_FAIL, table access decode
``ctp_tap``               IEEE 1149.1 TAP
``ctp_bist``              March C- controller, BIST entry and exit
``ctp_spine_stage``       one spine register stage
``ctp_sync2``             two-flop synchronizer
``ctp_reset_sync``        reset synchronizer with test-mode bypass
========================= =====================================================

Spine
-----

Every port group of a partition has exactly two register stages in the top.
The forward groups share their first stage (``u_spine_wr``, ``u_spine_rd``,
``u_spine_ctl``) and have their own second stage next to each partition
(``gen_spine[p].u_spine_wr`` and so on). The return groups and the credits
have both stages per partition.

=============================== ============================== =======
group                           first stage, second stage      stages
=============================== ============================== =======
``wr_*``                        shared, per partition          2
``rd_*``                        shared, per partition          2
``clear``, ``bist_*`` (inputs)  shared, per partition          2
``out_credit``                  per partition                  2
``out_*``, ``bist_fail``        per partition                  2
=============================== ============================== =======

The source of each forward group is itself a register: the dealer register
for ``wr_*``, the table register for ``rd_*``, the BIST controller's outputs
for ``bist_*`` and ``clear``. A command is therefore at the partition port two
cycles after it leaves its source register.

Broadcast latency
~~~~~~~~~~~~~~~~~

The sequencer reads entry n of the resampling table through a 128-to-1
multiplexer in cycle T. The following registers carry the entry to the bank
address, the same in every partition.

===== ======================================== =====================
cycle register that holds the entry            place
===== ======================================== =====================
T     (table read, multiplexer)                centre
T+1   table register                           centre
T+2   spine stage 1                            centre
T+3   spine stage 2, drives the partition port next to the partition
T+4   partition input register                 partition
T+5   partition bank address register          partition
===== ======================================== =====================

The index reaches the bank address five cycles after the table read, equal in
all four partitions. The issue decision is taken in cycle T+1 from the table
register, so a command is at the partition port two cycles after its decision.

Camera input
------------

``cam_data``, ``cam_valid`` and ``cam_first`` are captured in a plain input
register at the west edge. A beat then passes a gate into the background
stage. The gate holds beat 0 of a segment while the target stack is busy or a
BIST request is pending, and a held beat waits in a one-entry skid register.

``cam_ready`` is a register. It is low in the cycle after any cycle in which
the skid register is full, or in which the next beat at the gate would be a
start of segment that is not allowed. Because the decision is taken one cycle
ahead, at most one beat is in flight when the gate holds, so one skid entry is
enough. An assertion checks that a beat never arrives while the skid register
is full and the gate holds. Mid-segment, nothing stalls the camera, since
every partition takes a write command in every cycle.

After a core reset or a BIST run the input is not aligned. It accepts and
discards beats until one arrives with ``cam_first``, which becomes beat 0 of a
segment in stack 0. Once aligned, the position is counted (0 to 2,047) and
``cam_first`` is no longer used, except that a ``cam_first`` on a beat other
than beat 0 sets ``STATUS.ALIGN_ERR``. ``STATUS.SYNC_WAIT`` is high while the
input is not aligned.

A start of segment is allowed when the stack for the new segment (segments
alternate between stacks 0 and 1) is free and no BIST request is pending. The
allowance is registered, so a start takes effect one cycle after the stack is
released.

Background subtraction and dealer
---------------------------------

The beat passes two registers after the gate: stage 1 holds the raw beat, and
the dealer register holds the subtracted beat as a write command. A beat
accepted in cycle a is in the dealer register in cycle a+3.

=============== ===================================================
cycle           step
=============== ===================================================
a               beat accepted on the camera port
a+1             input register, gate; table read of ``bg[k]`` on beat 0 of frame k
a+2             stage 1, subtraction and saturation of four lanes
a+3             dealer register (the beat is dealt)
a+4             spine stage 1
a+5             spine stage 2, partition port
=============== ===================================================

``bg[k]`` is read once, on beat 0 of frame k, and kept in a frame register,
so all 64 pixels of the frame use the value from before its update even if
the fabric writes the entry during the frame. The frame sum is accumulated
from the raw pixels in stage 1. The update takes two more cycles (difference to the mean, then shift and add),
and the new entry is written at the end of the second cycle after beat 15 of
the frame was in stage 1.
The update uses the frame register, so a fabric write to ``BG[k]`` during frame
k is overwritten by the update, and a fabric write in the cycle of the update
wins.

The dealer sends beat f of a frame to partition f / 4 as word f mod 4, with
``wr_bank`` = k[0] and ``wr_addr`` = {k[6:1], f mod 4}. The first spine stage
carries one valid bit per partition and the shared command fields.

WRITE_SETTLE
~~~~~~~~~~~~

The dealer starts a timer when the last beat of a frame is dealt (cycle t),
and the sequencer counts the frame as written from cycle t + 16
(``WRITE_SETTLE``). Frames are dealt at least 16 cycles apart, so one timer
serves every frame.

==================================================== =========
event                                                cycle
==================================================== =========
last beat of the frame dealt                         t
its write command at the partition port              t+2
earliest decision of a read that needs the frame     t+16
that read at the partition port                      t+18
that read's bank address register                    t+20
==================================================== =========

The partition must therefore write every word into its bank within 17 cycles
of the cycle in which the word is at its port (the bank samples the read
address at the end of cycle t+20). Its write buffer holds 4 words and retires
one in each free cycle, which is at least every second cycle while reads run,
so a burst of four words is written within about 9 cycles of arrival. This
leaves a margin of about 8 cycles.

Read sequencer
--------------

The sequencer walks the read stack pair by pair (q = 0 to 7) and sample by
sample (n = 0 to 127). Each FFT frame is 128 commands and is one real pair,
one flush frame or one aborted pair. The sample counter n addresses the
resampling table continuously, and the table register holds entry n one cycle
later.

A command is decided in a cycle in which all of these hold:

- the table register holds entry n, read after the last command, after the
  last fabric write to the resampling table and not by a fabric read,
- no partition's ``out_hold`` is seen at the end of the return spine,
- for a real command, frame min(i + 1, 127) of the read stack counts as
  written (the frame count of the stack is greater than that frame).

The first condition makes every second cycle the fastest cadence, because the
table needs one cycle to read the next entry. A fabric access to the
resampling table costs the sequencer at most one cycle.

Frame rules
~~~~~~~~~~~

=========================== ===================================================
situation                   action
=========================== ===================================================
n = 0, pair can start       real pair q starts; after a reissue the pair starts
                            only once all 128 frames of its segment count as
                            written
n = 0, pair cannot start,   a flush frame starts (128 flush commands)
one of the last two frames
was a completed real pair
n = 0, otherwise            nothing is issued
n > 0, real pair            the next command waits for its frame; the FFT is
                            frozen meanwhile
n > 0, flush or aborted     the next flush command is issued
frame
=========================== ===================================================

After the last real pair, therefore, two flush frames follow: 256 flush
commands, which take at least 512 cycles at the two-cycle cadence (longer
while ``out_hold`` is set or a fabric read takes the table). A flush frame that
has started always runs to its end, and a new pair then starts at the next
frame boundary.

Abort and reissue
~~~~~~~~~~~~~~~~~

A wait counter runs while a real pair is in progress (n > 0). It counts cycles
without a command in which no ``out_hold`` is seen, and restarts at every
command. In the cycle in which it reaches ``ABORT_WAIT`` = 256 such cycles,
the pair is aborted if one of the two frames before it was a real pair. The
remaining commands of the frame (from the current n to 127) are issued as
flush commands at the normal cadence, so the partitions discard the frame. At
the next boundary the frame rules apply again, which gives one more flush
frame while a real pair is among the last two frames. The aborted pair (the
same q in the same stack) is issued again from n = 0 once all 128 frames of
its segment count as written.

The second of the two frames matters when a real pair is followed by one
flush frame and then by a pair that starts and stops after a few commands.
Those commands may not push the last outputs of the earlier real pair through
the FFT, so that pair is aborted too. If neither frame before the waiting pair
was real, nothing is held inside the FFT and the pair waits without limit.

Hold-off on ``out_hold``
~~~~~~~~~~~~~~~~~~~~~~~~

``out_hold`` leaves the partition from its output register in cycle c, is at
the end of the return spine in cycle c+2 and blocks the decision in that
cycle. Commands decided up to cycle c+1 still reach the partition port, the
last one in cycle c+3. At the two-cycle cadence that is at most two commands
after ``out_hold`` is first set at the port. The partition's hold margin must
cover them.

Stack release
~~~~~~~~~~~~~

When the last command of pair 7 of a segment is decided (cycle r), its bank
address is in the partition's address register in cycle r+4. The stack is
released in cycle r+5, or in the first cycle after that in which its frame
count is 128, when reads that do not need the last frames have run ahead of
a slow or paused camera. It is marked free in the next cycle and its frame
count returns to 0. Beat 0 of the segment two later can pass the gate one
cycle after that. A stack becomes busy when beat 0 of a segment passes the
gate.

Merge and depth output
----------------------

Each partition has an 8-word receive FIFO at the end of its return spine. The
FIFO slots are clock-gated and have no reset, so only the pointers and counts
are reset. The partitions send only while they hold a credit (8 after reset or
``clear``), so a FIFO never overflows, which an assertion checks.

The output register takes one beat from the FIFO of partition p = 0, 1, 2, 3
in strict turn, whenever that FIFO is not empty and the register is empty or
taken in the same cycle. ``dep_valid`` is held with stable data until
``dep_ready``, and the register reloads in the cycle in which it is taken, so
one beat per cycle leaves with ``dep_ready`` high. ``dep_last`` is the
``out_last`` flag of a beat of partition 3. Each pop sends an ``out_credit``
pulse to its partition, which reaches the port two cycles later.

Register access
---------------

The AHB-Lite slave runs on ``fab_clk`` and the registers and tables on
``core_clk``. An access crosses by a four-phase request and acknowledge
handshake.

1. In the address phase the slave checks the size (``hsize`` = 2, word
   address) and whether it sees the core out of reset. If either fails, it
   gives the two-cycle ERROR response and the access has no effect.
2. In the data phase the slave waits until the previous handshake has ended
   (request low and the core's busy flag seen low). It then loads the crossing
   registers (address, direction, ``hwdata[15:0]``) and raises the request.
3. The core sees the request through a ``ctp_sync2``, performs the access in
   one cycle (a background read may wait one more cycle for the read port),
   loads the read data into a held register and raises the acknowledge. The
   held register has no reset, so a core reset that comes after the
   acknowledge has risen cannot change the data that the slave takes.
4. The slave sees the acknowledge through a ``ctp_sync2``, takes the read data,
   drops the request and ends the transfer with OKAY.
5. The core sees the request low and drops the acknowledge.

A transfer's data phase typically takes six ``fab_clk`` cycles, and a back-to-back
transfer waits a few more for step 5 of the previous one. Registers hold at
most 16 data bits, so only ``hwdata[15:0]`` crosses. Unmapped addresses are
decoded in the core and read as zero.

The crossing registers have no reset. They are loaded only when no request is
outstanding and stay unchanged until the core has finished or dropped the
access, so a fabric reset can never produce a partial write. The core raises
a busy flag when it takes a request and drops it with the acknowledge. Its
synchronizer in the slave resets high, so after a fabric reset the slave waits
until it sees the core idle before it loads the crossing registers again. A
request that the reset dropped may still have started a core access, and
that access then finishes with the registers unchanged. The core's request
synchronizer also resets high, and after a core reset the core waits until it
has seen the request low before it accepts one.

If the slave sees the core go into reset while it waits for the acknowledge,
it drops the request and gives the ERROR response.

Resets
------

``core_rst_n`` passes a ``ctp_reset_sync`` (asserted asynchronously, released
on the second clock edge), which ``test_mode`` bypasses. The partitions
receive the synchronized core reset. ``fab_rst_n`` resets the AHB slave
directly, since the bus releases it synchronously to ``fab_clk`` and a
transfer may start on the first edge after the release. A synchronizer there
would keep the slave in reset for two more cycles while ``ahb_hreadyout`` is
high, and the first transfer would be taken and lost. ``trst_n`` resets the
TAP flops directly.

================ ==============================================================
reset alone      effect
================ ==============================================================
core             At assertion: ``cam_ready`` and ``dep_valid`` low, both tables
                 to their reset values, CTRL and STATUS reset, every pipeline,
                 FIFO, stack and the sequencer empty, BIST idle, acknowledge
                 low. The held read data and the BIST fail flags keep their
                 value. The table clock gates are held open during reset.
                 At release: ``cam_ready`` rises in the second cycle after the
                 synchronized reset rises, and beats are discarded until
                 ``cam_first``. The fabric side sees the core out of reset two
                 or three ``fab_clk`` cycles after it, and gives ERROR until
                 then. A BIST request still high is not taken as a new rise.
fabric           The slave returns to idle (``ahb_hreadyout`` high, OKAY) with
                 the request low. An access already taken by the core completes
                 exactly as loaded, and one whose request did not reach the
                 core is dropped. The core datapath is not affected.
TAP              Test-Logic-Reset, IDCODE selected, BIST request low. The core
                 sees the fall two or three cycles later and aborts BIST.
================ ==============================================================

BIST
----

A rise of the synchronized BIST request starts a run. The previous value of
the edge detector resets high, so a request that is still high after a core
reset does not start a run. A rise that comes while a run or its exit is in
progress is ignored.

=========== ===================================================== ===============
step        action                                                cycles
=========== ===================================================== ===============
drain       ``BIST_BUSY`` set, starts of segment held; wait       until quiet
            until the datapath is quiet
quiet       quiet for 16 consecutive cycles                       16
enter       ``bist_en`` and a ``bist_clear`` pulse, no operation  4
run         March C- over 256 addresses, one operation a cycle    2,560
settle      ``bist_en`` high, no operation, results return        32
done        fail flags latched, ``BIST_DONE`` set, ``bist_en``    1
            low
leave       no operation                                          4
clear       ``clear`` pulse to all partitions, then wait          8
release     top datapath cleared, ``BIST_BUSY`` low, camera       1
            expects ``cam_first``
=========== ===================================================== ===============

The datapath is quiet when no segment is open at the camera gate, the
background stages and the settle timer are idle, the sequencer is at a frame
boundary with no stack busy, no release pending and neither of its last two
frames real, every merge FIFO is empty and every partition reports
``out_idle`` at the end of the return spine. The 16 quiet cycles cover the
spine latency of ``out_idle``. A segment in progress is completed first, so a
request waits for as long as the camera takes to finish that segment.

``bist_en`` and the operations travel in the same spine group, so the four
idle cycles on each side of a change of ``bist_en`` reach every partition
unchanged. The wrappers force the enables low for two cycles around the
change. A beat 0 that was held at the gate during BIST stays in the skid
register and starts the next segment if it carries ``cam_first``.

A fall of the request during the drain cancels the request. A fall during
enter, run or settle stops the operations and goes to settle, leave and clear
without setting ``BIST_DONE``. A core reset aborts at once.

The latched fail flags feed ``BIST_FAIL``, ``STATUS.BIST_FAIL`` and the
TAP's BIST_STATUS register, each only while done is set (0 otherwise). They
have no reset and change only when a run completes, so a core reset, which
clears done at once while the TAP may still see it set for two ``tck``
edges, never changes flags that the TAP can capture.

Clock gates
-----------

Each entry of the two tables (2 x 128) and each slot of the merge FIFOs
(4 x 8) has its own ``ctp_clock_gate``, because an entry loads at most once a
frame and a slot once every eight beats. The test enable of every gate is
``scan_en``. The table gates are also held open while the core reset is
asserted, so the reset value is loaded on a clock edge as well.

Clock-domain crossings
----------------------

===================================== ============= ===========================
signal                                direction     scheme
===================================== ============= ===========================
request (``u_ahb_slave.request``)     fab to core   synchronizer
                                                    ``u_reg_bridge.u_sync_request``
                                                    (resets high)
crossing address, direction, data     fab to core   qualified by the request,
                                                    held until the handshake
                                                    ends
acknowledge                           core to fab   synchronizer
                                                    ``u_ahb_slave.u_sync_acknowledge``
                                                    (resets high)
core busy (``u_reg_bridge.busy``)     core to fab   synchronizer
                                                    ``u_ahb_slave.u_sync_busy``
                                                    (resets high)
read data (``read_hold``)             core to fab   qualified by the
                                                    acknowledge
core out of reset (``core_alive``)    core to fab   synchronizer
                                                    ``u_ahb_slave.u_sync_core_alive``
BIST request                          tck to core   synchronizer
                                                    ``u_bist.u_sync_request``
                                                    (resets high)
BIST busy, done                       core to tck   synchronizers
                                                    ``u_tap.u_sync_busy``,
                                                    ``u_tap.u_sync_done``
BIST fail flags                       core to tck   qualified by done
``core_rst_n``                        pin to core   reset synchronizer
                                                    ``u_core_reset_sync``
``fab_rst_n``                         pin to fab    asynchronous reset of the
                                                    AHB slave, release timed
                                                    as a ``fab_clk`` input
``trst_n``                            pin to tck    asynchronous reset of the
                                                    TAP flops, release timed
                                                    as a ``tck`` input
===================================== ============= ===========================

The TAP's synchronizers are reset by ``trst_n``. Each synchronizer is a
``ctp_sync2`` whose flops ``sync_meta`` and ``sync_out`` feed nothing else.

TAP
---

The TAP follows the 1149.1 state machine on ``tck``. The instruction
register captures ``0001`` and is loaded at the rising edge that leaves
Update-IR. Data registers are shifted from one 32-bit register whose length
follows the instruction, and BIST_CTRL is loaded at the rising edge that leaves
Update-DR. ``tdo`` is a register on the falling edge of ``tck``, driven from
the shift register in Shift-IR and Shift-DR and 0 otherwise. BIST_STATUS
captures the synchronized busy and done, and the pass bit and fail flags only
while done is seen high (zero otherwise).

Lint
----

``verilator --lint-only -Wall`` reports nothing on these files when they are
read with ``rtl/part.f`` and the kit's cell and SRAM models. These warnings
are switched off in the source, each at its signal:

=================== ========================================== ===============================
category            signal                                     reason
=================== ========================================== ===============================
UNUSEDSIGNAL        ``scan_in``, partition ``scan_out``        chains are stitched in layout
UNUSEDSIGNAL        ``ahb_htrans[0]``                          NONSEQ and SEQ are handled alike
UNUSEDSIGNAL        ``ahb_hwdata[31:16]``                      no register has these bits
SYNCASYNCNET        ``core_rst_n_sync``                        read by the assertions' disable
=================== ========================================== ===============================
