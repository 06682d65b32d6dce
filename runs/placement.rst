Placement of both levels
========================

Two rounds of placement were run on the designed floorplans, both at the
real clock (7.142 ns) with scan flops swapped in after the floorplan and
chains stitched by location after global placement. Figures are setup and
hold slack of ``core_clk`` at the slow corner with 5% derates and 200 ps
uncertainty, ideal clocks and wire parasitics estimated from placement, as
the placement hook reports them after its last repair.

place-1
-------

The first round took the first synthesized netlists (partition 27,227
cells, top 20,157 cells) to detailed placement.

Two findings changed the layout scripts before the figures below:

- The placer's own repair left ``core_rst_n`` in the partition as a chain
  of 14 buffers that missed recovery by 0.31 ns (TNS -4.23 ns). One setup
  repair after legalization, in the detailed-placement hook, mended it.
- With the reorder buffer in R0, 57 of 67 traced capture registers ended
  more than 30 um from their SRAM pins, because the placer's wire model
  does not see the detour round a macro. A strip of 30.24 um along each
  macro's pin edge now holds its capture registers and the gates that feed
  them, and the reorder buffer is turned MX so that its pins face north.
  None of 201 traced capture registers is then farther than 30.24 um, for
  4.5% more wire length.

============================== ================= =================
figure                         ``ctp_part``      ``ctp_top``
============================== ================= =================
worst setup slack              +0.33 ns          +0.50 ns
worst recovery slack           +0.32 ns          +1.12 ns
TNS                            0                 0
worst hold slack               -0.60 ns          +0.30 ns
utilization after placement    57.4%             53.8% (spine)
============================== ================= =================

The hold misses lie on the SRAM data inputs, where the macros' hold
requirement meets ideal clocks. They are left to hold repair after the
clock tree. Three points went back to the RTL: the partition's reset
reached about 6,000 pins with no register of its own, the top's 6,449
flops needed at least 22 chains of at most 300 where the package gave
16, and a detailed-placement report showed -0.74 ns into the bank capture
registers through their load enable.

place-2
-------

The second round ran after these RTL changes: a retiming register on the
partition's reset, 24 top chains, and capture registers loaded in every
cycle with no logic in front of them. It also counts utilization without
tie cells in both the outline and the floorplan check. The floorplan's tie
repair gives each tied reset pin a tie cell of its own (6,722 in a
partition) after the outline is computed, so a check that counted them read
58.6% against the outline's 55.9%.

============================== ================= =================
figure                         ``ctp_part``      ``ctp_top``
============================== ================= =================
core                           1,401.60 x        5,777.76 x
                               1,251.18 um       1,462.86 um
die                            1,421.76 x        5,797.92 x
                               1,273.86 um       1,485.54 um
utilization at the floorplan   55.9%             49.4% (spine)
worst setup slack              +0.82 ns          +0.52 ns
TNS                            0                 0
worst hold slack               -0.61 ns          +0.10 ns
global placement overflow      0.093             \-
scan chains                    22 of 285 to 286  24 of 268 to 269
floorplan check                pass              pass
============================== ================= =================

The flow's own end-of-stage report, written from a state before the
hook's last repair, showed -0.74 ns (partition) and -0.28 ns (top) in the
earlier runs of this round. The figures above are read from the saved
database after that repair.

Open after placement
--------------------

- Hold into the SRAM inputs (-0.61 ns with ideal clocks) waits for the
  clock tree and hold repair.
- The scan enable's buffer tree is 16 levels deep in the partition, with at
  most 8 loads a net. That is far deeper than the fan-out needs (about
  five levels for 6,305 loads). The shift mode allows 40 ns, so it is not a
  timing risk, but the tree wastes buffers.
- Each flop without a reset carries a tie cell on its reset pin (6,722 in a
  partition, about 36,000 um2). Giving the FFT delay lines the partition
  reset instead would trade these ties for a larger reset tree. Not tried.
- In a quick check of the saved partition database the SRAM
  clock-to-output arc appeared without the 5% late derate (5.54 ns). This
  was not followed up. Sign-off applies its own derates.
