Nandina-CTP interface
=====================

This document gives every port and register of ``ctp_top`` and of its
partition ``ctp_part``, with the outcome wherever two requests can meet on
one address or resource. The arithmetic and the data order are in
*Nandina-CTP specification*.

Top-level ports
---------------

Camera stream (``core_clk``, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ========================================================
port            dir   meaning
=============== ===== ========================================================
cam_valid       in    beat offered
cam_ready       out   beat accepted in a cycle in which both are high
cam_data[47:0]  in    four 12-bit pixels, lane l in bits 12l+11 to 12l
cam_first       in    set on beat 0 of every segment
=============== ===== ========================================================

``cam_ready`` is driven by a register. It is low during a core reset, while
the target stack is still being read, and from the end of a segment in
which BIST was requested until BIST has finished. After a core reset or a
BIST run, beats are accepted and discarded until one arrives with
``cam_first`` set. A ``cam_first`` on any other beat of a segment is ignored
and sets ``STATUS.ALIGN_ERR``. A beat 0 held at the gate (target stack busy
or a BIST request pending) is its frame's first beat in the cycle in which
it passes the gate.

Depth stream (``core_clk``, east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ========================================================
port            dir   meaning
=============== ===== ========================================================
dep_valid       out   beat offered; stays high with stable data until taken
dep_ready       in    sink takes the beat in a cycle in which both are high
dep_data[31:0]  out   ``{mag(B[k]), mag(A[k])}``
dep_last        out   set on the last beat of a segment
=============== ===== ========================================================

With ``dep_ready`` held high and the camera running, a segment leaves every
2,048 cycles when no entry of the resampling table reads more than 112
frames ahead of its own sample (i <= n + 112). A table that reads further
ahead holds the camera at some segment starts, down to one segment every
2,176 cycles for i = 127 - n (the camera waits 256 cycles before every
second segment), and loses no data. A long ``dep_ready`` low stalls the block without loss, and
the camera is then held off through the stacks.

AHB-Lite slave (``fab_clk``, south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` are inputs;
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]`` are outputs. Every
register access crosses to ``core_clk`` by a four-phase request and
acknowledge handshake, so a transfer inserts wait states (typically six
``fab_clk`` cycles). Only 32-bit accesses (``hsize`` = 2) at word addresses
are accepted. Any other size, and any access while the fabric side sees the
core in reset, gets a two-cycle ERROR response and has no effect. Unmapped
addresses read as zero and ignore writes, with an OKAY response.

TAP (``tck``, south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

``tck``, ``tms``, ``tdi``, ``trst_n`` in, ``tdo`` out. ``tdo`` changes on the
falling edge of ``tck`` and is driven only in Shift-IR and Shift-DR (0
otherwise; the block has no three-state output).

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== =====================================================
port                dir   meaning
=================== ===== =====================================================
core_clk            in    140 MHz
core_rst_n          in    asynchronous, active low
fab_clk             in    70 MHz
fab_rst_n           in    AHB bus reset, asserted asynchronously, released synchronously to fab_clk
scan_en             in    scan shift enable, also the clock gates' test enable
test_mode           in    bypasses the core reset synchronizer
scan_in[C-1:0]      in    chain inputs, C = ``ctp_pkg::SCAN_CHAINS``
scan_out[C-1:0]     out   chain outputs (tied low in the RTL, stitched in layout)
=================== ===== =====================================================

Registers
---------

Byte addresses on the AHB port. Every register is 32 bits wide; bits not
listed read as zero and ignore writes.

=============== ========== ====== ====================================================
address         name       access fields
=============== ========== ====== ====================================================
0x000           CTRL       RW     [0] BG_EN (reset 1), [1] RAW (reset 0, revision 1.3),
                                  [7:4] BG_SHIFT (reset 4)
0x004           STATUS     RO/W1C [0] SYNC_WAIT, [1] BIST_BUSY, [2] BIST_DONE,
                                  [3] BIST_FAIL, [4] ALIGN_ERR (write 1 to clear);
                                  BIST_DONE is cleared when a request is taken
                                  and set when a run completes
0x008           BIST_FAIL  RO     [19:0] fail flag of macro m of partition p at bit 5p+m
                                  while BIST_DONE is set, 0 while it is clear
0x200 + 4n      BG[n]      RW     [14:0] background entry n (12.3), n = 0 to 127
0x400 + 4n      RESAMP[n]  RW     [6:0] index i, [15:8] weight w, n = 0 to 127
=============== ========== ====== ====================================================

RAW exists from revision 1.3 on. While it is set, each frame subtracts
2,048 in place of its background entry and leaves the entry unchanged, as
*Nandina-CTP specification*, Background subtraction, gives it. In 1.2 the
bit reads as zero and ignores writes.

The registers and tables live in the core domain and are reset by
``core_rst_n`` only: BG to 0, RESAMP[n] to i = n and w = 0, CTRL and STATUS
to their reset values. The fail flags behind BIST_FAIL keep their value
over a core reset, and BIST_FAIL reads 0 after it because BIST_DONE is
clear. Macro m of a partition is 0 and 1 for stack 0 banks 0
and 1, 2 and 3 for stack 1 banks 0 and 1, and 4 for the reorder buffer.

Meeting requests
----------------

=============================================== ===============================================
case                                            outcome
=============================================== ===============================================
AHB write to BG[k] that reaches the entry       the AHB value is kept and frame k's update is
between the first beat of frame k and the       skipped; the pixels of frame k use the entry as
cycle in which its update is written            it was at the frame's first beat; at any other
                                                time the write and the update apply in order
AHB write to RESAMP[n] while a segment is read  commands issued after the core cycle of the
                                                write use the new entry; a pair in flight may
                                                see old entries before and new ones after it
AHB write to CTRL.BG_EN or BG_SHIFT             an update is written in the fourth core cycle
                                                after the frame's last beat is accepted, and
                                                uses BG_EN and BG_SHIFT as they are in that
                                                cycle
AHB write that sets CTRL.RAW during a frame     takes effect at the next frame's first beat;
                                                the frame in progress subtracts and updates
                                                as it started, with BG_EN set or clear
AHB write that clears CTRL.RAW during a frame   takes effect at the next frame's first beat;
                                                the frame in progress still subtracts 2,048
                                                and its entry is not updated, with BG_EN set
                                                or clear
AHB write to BG[k] during a RAW frame k         the entry takes the AHB value; a RAW frame's
                                                entry is never updated
CTRL write that reaches the core in the cycle   the frame uses RAW as it was before the write;
of a frame's first beat                         the new value acts from the next frame
AHB access during a core reset                  ERROR, no effect; a read that the core had
                                                answered before the reset may instead end
                                                OKAY with the value before the reset
AHB access in the first cycles after a core     ERROR with no effect while the fabric side
reset ends                                      still sees the reset (up to 4 ``fab_clk``
                                                cycles), otherwise OKAY with its effect; the
                                                order is free
fabric reset during an access                   the access completes exactly as issued or is
                                                dropped; never a partial write
AHB access right after a fabric reset           stalls until the core has finished any access
                                                of before the reset, then proceeds normally
camera beat in the first cycle after a core     ``cam_ready`` is low in reset; after release
reset ends                                      beats are discarded until ``cam_first``
BIST request during traffic                     the segment in progress is completed and its
                                                depth beats leave; BIST then runs; the next
                                                segment is processed normally after it
TAP reset or core reset during a March test     the March test stops; the datapath is cleared;
that has started                                BIST_DONE stays low
BIST request again after completion             a new run needs the request to fall and rise
flush frame meeting a new segment               the flush frame runs to its end; the new pair
                                                starts at the next FFT frame boundary
=============================================== ===============================================

TAP instructions
----------------

The instruction register has 4 bits. It captures ``0001`` and resets to
IDCODE.

=========== ============ ====== ===============================================================
code        name         length data register
=========== ============ ====== ===============================================================
0001        IDCODE       32     ``0x2C7B0001`` in revision 1.3: version 2, part 0xC7B0; the
                                manufacturer field is zero until chip integration assigns
                                one (revision 1.2 read ``0x1C7B0001``, version 1)
1000        BIST_CTRL    1      Capture loads the request; Update-DR sets it (1 runs, 0 aborts)
1001        BIST_STATUS  23     [0] busy, [1] done, [2] pass, [22:3] fail flags as BIST_FAIL
1111        BYPASS       1      bypass register; every other code also selects it
=========== ============ ====== ===============================================================

A rise of the request starts one March test at the next segment boundary.
The request is cleared in Test-Logic-Reset, which aborts a running test.

Partition ports
---------------

All ports are on the south edge of ``ctp_part``. Every input is registered
inside the partition before use, and every output comes from a register.

=================== ===== ======================================================================
port                dir   meaning
=================== ===== ======================================================================
core_clk            in    core clock
core_rst_n          in    core reset, already synchronized (or bypassed) at the top
part_id[1:0]        in    strap, the partition index
wr_valid            in    write command
wr_stack            in    stack 0 or 1
wr_bank             in    bank, frame bit k[0]
wr_addr[7:0]        in    ``{k[6:1], j}``
wr_data[47:0]       in    four stored 12-bit samples, lane l in bits 12l+11 to 12l
rd_valid            in    read command
rd_flush            in    flush command: no bank read, zero data
rd_stack            in    stack to read
rd_index[6:0]       in    table index i
rd_weight[7:0]      in    table weight w
rd_pair[2:0]        in    pair q
rd_sample[6:0]      in    output sample n
clear               in    one-cycle pulse: empty every buffer, pipeline and reorder frame
out_valid           out   one beat, sent only while a credit is held
out_data[31:0]      out   ``{mag(B[k]), mag(A[k])}``
out_last            out   the beat of pair 7, bin 63
out_credit          in    one-cycle pulse returning one credit; 8 credits after reset or clear
out_hold            out   the sequencer must not issue (reorder frame not yet read far enough)
out_idle            out   no real FFT output pending, reorder frames read, no beat held
bist_en             in    macros under BIST
bist_we             in    BIST write
bist_re             in    BIST read
bist_addr[7:0]      in    BIST address
bist_data           in    value written, or value expected on a read, replicated over the word
bist_clear          in    clears the fail flags
bist_fail[4:0]      out   sticky fail flag of each macro
scan_en             in    scan shift enable
test_mode           in    test mode
scan_in[N-1:0]      in    chain inputs, N = ``ctp_pkg::PART_SCAN_CHAINS``
scan_out[N-1:0]     out   chain outputs
=================== ===== ======================================================================

Every command and BIST port reaches all four partitions through pipelines of
equal depth, so the partitions run in lock-step. The latencies are given in
*Top-level design*.
