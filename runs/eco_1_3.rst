Revision 1.3: metal-only ECO of the top
=======================================

Revision 1.3 adds CTRL.RAW and IDCODE version 2 (*Nandina-CTP
specification*, section Revision 1.3). The base layers of release 1.2 are
taken as ordered, so the change is made in metal and vias alone, on the
spare cells that release 1.2 placed for it. The partition does not change.

Start
-----

``make final-top-eco`` starts from the routed and filled top of release 1.2
as ``make`` rebuilds it from the committed files. ``make eco-base-check``
compares both levels' GDS with the 1.2 manifest (``runs/manifest_1_2.csv``)
before anything is patched, and stops on a difference::

  eco-base-check: build/ctp_part/results/ihp-sg13g2/ctp_part/base/6_final.gds is 6aaacae86cb07b301dc29b88b13963490ad968dcc8455481d4815f22a72a2e6e, equal to release 1.2's ctp_part/ctp_part.gds
  eco-base-check: build/ctp_top/results/ihp-sg13g2/ctp_top/base/6_final.gds is bc29e4165354279e7ca1c84fa5986963be528072051609a15223b913f274f337, equal to release 1.2's ctp_top/ctp_top.gds

The RTL of 1.3 is ``rtl/`` with ``eco/rtl.patch`` applied to a copy
(``make eco-rtl``). It keeps every register of 1.2 and adds only
``u_registers.bg_raw``. Synthesis of that copy with the script and
constraints of 1.2 (``make synth-top-eco``) is the reference of the
equivalence check.

Spares first
------------

``make eco-spares`` listed the unused spares within 150 um of the CTRL
register and read data, ``frame_bg``, the skip registers and the TAP's ID
bits before the patch was written (*Spares within reach of the revision
1.3 patch*). Every kind that the patch needs stood within 60 um of its
target, in groups 27, 35, 37, 39, 45, 47 and 63.

Where the fixed value enters
----------------------------

The fixed value could enter on the data input of ``frame_bg``, behind the
128-entry table read multiplexer, on the load select of ``frame_bg``, or
after ``frame_bg`` ahead of the subtraction, which needs a per-frame copy
of RAW. ``make eco-candidates`` timed the rebuilt 1.2 top with its own
sign-off parasitics at the slow corner (functional mode) and read the worst
path through each candidate:

====================================== ================================ ===============
candidate                              pins (1.2 netlist)               setup slack
====================================== ================================ ===============
data input of ``frame_bg``             OAI21 A2 of bits 5 to 8          0.102 to 0.303
load select of ``frame_bg``            OAI21 A1, AOI22 A2, NAND2 B      2.539 to 3.650
after ``frame_bg``, subtraction        OR3 and inverters of the borrow  1.127 to 2.576
CTRL read data bit 1, table side       AOI22 A1 of ``read_hold[1]``     0.249
CTRL read data bit 1, side path        NAND2B A_N of ``read_hold[1]``   0.507
skip register at the first beat        AOI22 A2 of ``receive_overwritten`` 2.999
ID bit 28 at Capture-DR                AOI221 C1 of ``dr_shift[28]``    46.214
ID bit 29                              input of ``dr_shift[29]``        46.142
====================================== ================================ ===============

A gate on the data input would cost most of the 0.10 ns that the table
read path has. After ``frame_bg`` there is 1.1 ns, but the value would need
a second per-frame register and about 14 gates ahead of four lanes of
subtractors. On the load select there are 2.5 ns or more, and a gate there
makes ``frame_bg`` load 16,384 at the first beat of a RAW frame, which is
the rule of the specification: the first beat decides. The patch therefore
gates the select. Because an update of a RAW frame is skipped, the value
that ``update_base`` takes from ``frame_bg`` in such a frame is never
written, and no second register is needed. The read data of RAW joins
``read_hold[1]`` on its side path, which has twice the slack of the table
side.

The patch
---------

``flow/ctp_top/eco_1_3.tcl`` lists 65 pin connections, which
``flow/common/eco_func.tcl`` makes on the routed database. It stops if a
cell of the base netlist would drive a new net, if a cell is added,
removed, resized, moved or turned, or if a net is not found.

==================================== ================================== ======================================
function                             spare cells                        joined to the 1.2 netlist
==================================== ================================== ======================================
RAW register, reset by core reset    ``spare_39_0`` (scan flop),        write data bit 1 (``net13846``), the
                                     ``spare_39_10`` (MUX2)             CTRL write enable (``net12826``), the
                                                                        reset leaf of ``bg_enable``
RAW fanout                           ``spare_39_1``, ``spare_39_2``,    at most 7 loads a net
                                     ``spare_35_1`` (buffers)
``frame_bg`` bits 1 to 3, 5, 7 to 9, ``spare_35_9`` (OR2),              the select inputs of the bits' OAI21
12, 13: hold or load 0               ``spare_35_2`` (buffer)
``frame_bg`` bit 0: load only        ``spare_35_7`` (NOR2)              AOI22 A2
without RAW
``frame_bg`` bits 6, 10, 11          ``spare_27_9`` (OR2)               OAI21 A1
``frame_bg`` bits 4 and 14: load     ``spare_27_7`` (NOR2)              NAND2 B of bit 4, OAI21 A1 of bit 14
only without RAW
``frame_bg`` bit 14: load 1 with RAW ``spare_27_11`` (AOI21)            OAI21 A2 of bit 14, in place of its
                                                                        inverted feedback
update skipped in a RAW frame        ``spare_37_10`` (MUX2)             AOI22 A2 of ``receive_overwritten``
CTRL read data bit 1                 ``spare_45_6`` (NAND2),            NAND2B A_N of ``read_hold[1]``
                                     ``spare_47_7`` (NOR2),
                                     ``spare_47_9`` (OR2)
IDCODE version 2                     ``spare_63_9`` (OR2),              AOI221 C1 of ``dr_shift[28]`` to the
                                     tie cell of group 63               tie; OR2 into the D of ``dr_shift[29]``
==================================== ================================== ======================================

16 spare cells are used: one scan flop, two MUX2, four OR2, three NOR2,
one NAND2, one AOI21 and four buffers. The RAW flop stays on its scan
chain: its output keeps its scan link into ``bg_enable``.

Routing
-------

The stage opens incremental global routing, makes the connections, takes
the wires off the 42 touched nets, closes global routing and routes in
detail. On the development build the router ended with 0 violations after
two passes, in 6 seconds; the final report and the GDS with its fill took
23 minutes, most of it the fill. 44 nets were routed again: the 41 that
the patch touched and have wires, and three that the router moved to clear
its own violations (``net5382``, ``net11731``, ``net13913``, in the
register decode and the resampling table, away from the TAP). The stage
stops if the router moves a wire at a TAP register that the patch did not
touch, since the TAP holds the top's thinnest hold paths; it did not.
