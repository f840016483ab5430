===========================
002 Placement at full size
===========================

First placement
===============

The first placement (P1) ran in the provisional 2,990 x 1,870 um core with
no setup repair. Its worst path was inside one track unit, from
``predict_q`` to ``pair_distance_q``, on two long wires driven by an
``or2_1`` and an ``and4_1`` (0.187 and 0.182 pF, slews of 1.16 and 0.94 ns).
It was a placement of the unit's logic across its band, not logic depth, so
the RTL was left alone and the detailed placement stage gained
``repair_design`` and ``repair_timing -setup`` (P2).

==============  ==========  ==========
Figure          P1          P2
==============  ==========  ==========
WNS             -1.306 ns   0.000 ns
TNS             -21.09 ns   0.000 ns
Hold, worst     -0.498 ns   -0.498 ns
Utilization     53%         55%
==============  ==========  ==========

The outline at 62%
==================

With clock gates inferred (S2), the cells and macros at the start of
placement took 2,795,334 um2, 50% of the provisional core. The core was then
sized for 62% at 1.6:1: 5,597 sites by 444 rows, 2,686.56 x 1,678.32 um. The
SRAM rows keep their 2,243 um length, so the west and east zones are 181 um
wide besides the 40 um halos, and the bands are 387 um high. The narrower
zones left only 119 pin slots west of SRAM row 2 for 156 south pins
(``PPL-0111``), so the scan ports moved below the east zone and the pins
take every second track.

The placed figures of P3 are given in the following table.

==========================  ======================================
Figure                      P3 (commit 55466a7)
==========================  ======================================
Utilization at start        62.0% (floorplan check, held)
Utilization placed          64%
Setup WNS, func             -0.202 ns (limit -0.31 ns)
Setup TNS, func             -0.915 ns
Hold, worst                 -0.487 ns (SRAM inputs, before the tree)
Floorplan check             PASSED
==========================  ======================================

The failing setup endpoints are the SRAM read paths into the capture
registers beside the macros:

::

  g_group[0].u_group.u_sram1.u_macro/A_DOUT[18]      5.451 ^
  rebuffer33216/Y .. rebuffer33217/Y (4 x inv_8)      5.884 ^
  g_group[0].u_group.u_sram1.dout_q[18]/D            5.915 ^
  library setup time (sg13g2_sdfrbpq_2)              -0.347
  slack                                              -0.202 (VIOLATED)

The clock-to-output with the late derate takes 5.45 ns, and the scan flop's
setup 0.35 ns, so 0.07 ns of wire is too much. The fix belongs to the clock
tree, which will schedule the macro clocks early by the margin that the
paths into the SRAMs leave, and to the placement of the capture registers at
the macro pins. The hold misses are on ``A_BM`` and ``A_BIST_DIN`` of the
SRAMs, whose hold is up to 0.91 ns, and are for the hold repair after the
tree.

Run in CI conditions
====================

P4 is the same flow on commit a0e7cfd, run by ``make ci`` in a clean clone
with an empty home folder. The synthesis there includes the MBIST group
select fix, and gave 115,892 logic cells and 5,291 buffers. The placement
differs in detail, so the figures moved as in the following table. The whole
``make ci`` took 14 minutes on 15 cores.

==========================  ===========  ===========
Figure                      P3           P4
==========================  ===========  ===========
Utilization at start        62.0%        61.7%
Setup WNS, func             -0.202 ns    -0.014 ns
Setup TNS, func             -0.915 ns    -0.014 ns
Hold, worst                 -0.487 ns    -0.520 ns
Utilization placed          64%          64%
==========================  ===========  ===========

Trial global route
==================

The placed database of P3 was routed globally once, outside the flow, to see
where the wires crowd. With capacity adjustments of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above, 7,117 tracks overflowed on 4,791 gcell edges, the
tightest in band 0 near (1,008, 677) um. With 0.3, 0.2 and 0.1 the overflow
fell to 513 tracks on 494 edges, and the tightest area moved to the west zone
near (144, 662) um, where the link receivers and the seed selector fan the 24
segments out to the three broadcast copies. Each pass took 30 s. The west
zone is the first place to relieve, by spreading the broadcast roots into the
band ends or widening the zone.

Not checked
===========

Routing, the clock tree, parasitics and every corner but the slow one have
not been run. Placed timing uses ideal clocks.
