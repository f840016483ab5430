=====================================================
Record 010: base layout of release 2.0
=====================================================

Version 2 in the sources
========================

The five patches of release 1.1's minimum-quality ECO were applied to
``rtl/``, ``tb/``, ``model/``, ``tests/`` and the specification and port
document without fuzz (commit 7a5cae3). ``make equiv-fold`` rebuilds release
1.1's patched RTL from its commit with that release's own patch step,
synthesizes the RTL of 7a5cae3 in a folder of its own and has the
equivalence checker prove the two equal. The texts are the same, and the
proof ended EQUIVALENT. Run on the RTL before the fold (3b73c7b), which
lacks ``QUAL_MIN``, the same target ended NOT-EQUIVALENT with 1,856
registers unpaired.

The folded bench named the patched copy's case folder, which a checkout
without that copy lacks. The path was set back to ``tests/cases/``
(1db42be), and all twelve bench runs pass with nothing else changed. The
IDCODE's version field is 3 (0x34D53001) from 45b8a24, with ``ID`` at
0x4D53020C; with the old IDCODE in a copy of the RTL the ``mbist`` and
``resets`` runs fail. The two ECO-shaped parts of the RTL keep their form,
for the reason that the specification gives (section RTL freeze and
releases).

Plan and review
===============

The plan of the base layout is in the specification (sections Floorplan,
Tie cells, Spare cells, Global route and Power grid). Its goals, set before
the layout runs, were at most 1,200 spare cells and a drop at the power
virus of at most 0.84% a rail, with no ECO; the second is a ``[[goal]]`` of
``signoff/msp_eco.toml`` and the first a bound of the pending check. A
review of the plan by cases (``doc/design_review.rst``, BL-1 to BL-11) found
that the spare clusters broke the plan's own tie bounds, that the SRAMs' tied
pins could not meet them, that one tie a pin would add 14,550 cells, that
the stitch stage left the scan outputs' old buffers on kept tie nets, that
two strap cases broke TopMetal1's spacing and width, that the pins moved
(408 of 484 against release 1.1), and that the overflow bound failed on
release 1.0 itself. Each was fixed before B5, but the overflow, which stays
open (BL-8).

Trials and layouts
==================

The trials G1 to G6 stop at the global route, and the layouts B0 to B5 run
the flow to the routed layout (runs table). Tracks over the adjusted
capacity after the incremental route of the repair step are given in the
following table, with the change that each made.

====  ========  =================================================================
Run   Tracks    Change
====  ========  =================================================================
R17   1,370     release 1.0
G1    3,170     base plan: grid, ties, spares, pins of the frame
G2    705       no reserve on TopMetal1
G3    527       no stacks on the east edge strap beside the middle row
G4    178       5% reserve on Metal4
G5    59        64.32 um channels in the middle SRAM row
G6    35        5% of Metal2 over the SRAM rows, halos and channels
B5    33        the base layout, with the tie fixes of B1 to B5
====  ========  =================================================================

Every route between the north and south halves crosses the middle SRAM row,
and in G1 nearly all of the overflow lay there: in its channels, at their
mouths, in the zones beside it and on TopMetal1 over its macros. Per layer,
G1 was over by 1,785 tracks on Metal2, 839 on Metal4 and 704 on TopMetal1.
The reserves now follow the pin access (specification, Global route). Taken
apart on the plan of G1, the grid added about 730 tracks and the spare
clusters about 230 against a layout without them. The global route was seen
to vary by a factor of three between layouts that differ in small ways
(B0, B1 and B2 gave 134, 416 and 389 with the reserves of G4), so the
figures of the trials are single draws. The 33 tracks of B5 are single
tracks on 31 edges in the bands and the east zone, and the route stage's
summary lists them. Detailed routing of B5 ended with no marker. Most
of them are Metal2 tracks in the first rows north of the middle row's halo,
where its read registers and the ties of its SRAM pins stand beside the
wires that leave the pins. The congestion map of B5 (``doc/images/congestion.png``, drawn by ``make
picture`` from the route stage's report) shows them. Two trials on B5's plan
did not lower them: a
placement density of 0.70 in place of 0.72 gave 33 again (S3), and the SRAM
ties 11 um farther from the halo gave 66 (S4).

B0 missed two things. Nine tie nets were over the bounds, the worst the
reset synchronizer's tie at 1,705.76 um, because the detail stage moves the
reset root to the centre of the core after the ties are built. A step that
gives a far pin a tie of its own now runs after each stage that moves cells
(detail, tree, route repair, repair rounds). Its setup slack was +0.007 ns
on the SRAM read path of ``g_group[1].u_sram1``, and B1 missed it by 0.047
ns: the tree clocked the read registers 0.22 ns before their macro. The
tree stage now gives the read registers of each leaf that leads its macro
by over 0.05 ns a clock buffer (143 in B5), and the path met at +0.060 ns in
B2.

Base layout B5
==============

B5 is the flow of 81d83bd, and the whole runs read it at 008c057, whose
flow is the same. The grid holds 53 second TopMetal1 straps and two edge
straps besides the 54 of the grid generator, 24.3% of the core width
against 12.1% in release 1.0, and 36 of its 38 TopMetal2 straps are 20 um
wide. Its cells are given by kind in the following table
(``scripts/cell_kinds.py`` on the final DEF).

=========================  ========
Kind                       Cells
=========================  ========
Logic                      96,592
Flops                      15,942
Clock buffers              6,010
Clock gates                1,710
Reset tree buffers         293
Repair and port buffers    26,616
Hold cells                 837
Tie cells                  6,693
Spare cells                1,103
Antenna diodes             8
SRAM macros                15
Placed, fill apart         155,819
=========================  ========

The spare cells are 91 clusters (82 on the grid, three each in the CSR, the
sort and the TAP) and five ties that the retie step added to clusters
that legalization spread, against the goal of 1,200. A map of the die marks the
clusters over the SRAM rows (``doc/images/spare_cells.png``), and the integration notes list
them with their places.

The tie nets are given in the following table, from the final stage's tie
report and from the sign-off's slow parasitics of W7 (``make
slew-compare``). The worst tie pin at sign-off is ``A_BIST_BM[22]`` of
``g_group[1].u_group.u_sram0`` on ``tie_hi_172_net``. The flow's timer reads
6,186 of the tied pins under 1 ps, and sign-off reads none over 5 ps, so the
two agree on the tie nets to within 5 ps.

=======================================  =====================================
Figure                                   B5
=======================================  =====================================
Tied pins                                14,550 on 6,692 tie cells at placement
Loads of one tie                         at most 8
Farthest pin from its tie                33.93 um (bound 40 um)
Tie nets over the bounds                 0
Worst tie-pin slew at sign-off, slow     0.0046 ns (16,089 tie pins; release 1.0 up to 1.68 ns)
=======================================  =====================================

Sign-off
========

W7 is ``signoff run signoff/msp.toml --record`` and W8 ``signoff run
signoff/msp_eco.toml --record`` on B5 at 008c057, one after the other. Both
leave out the kit's extra DRC rules, as a release does, and
``signoff/msp_extra.toml`` holds them for ``make drc-extra``. W7 took 36 minutes and ended
SIGNOFF PASS with 30 checks (not applicable: frozen, rebuilt, levels, record,
which wrote its 18 figures to ``runs/signoff.csv``). W8 took 34 minutes and
ended SIGNOFF PASS with 29 checks (also not applicable: faults, which only
``signoff/msp.toml`` lists), and met its goal of 0.84% with 0.611%. The
layout is the same in both, so their timing, electrical, routing, DRC and
LVS items agree, and they differ in activity, power and drop. CI's clean
clone of 008c057 (run C11, 821 s beside W7) rebuilt B5's final DEF byte for
byte, and so did CI at e36a0e5 (C12, 547 s), after the IR ECO stage and its
tool option left the branch.

The figures of B5 against release 1.1's E2 (W6) are given in the following
table.

=================================  =============================  =============================
Figure                             2.0, B5 (W7 workload, W8       1.1, E2 (W6, virus)
                                   virus)
=================================  =============================  =============================
Setup slack, worst                 +0.135 ns, func and mbist,     +0.104 ns, func and mbist,
                                   slow                           slow
Hold slack, worst                  +0.098 ns, func and mbist,     +0.081 ns, shift, fast
                                   fast
Clock skew, port skew              0.455 ns, 0.253 ns             0.383 ns, 0.148 ns
Clock slew, worst                  91.6 ps                        not in this record
Drop, workload                     VDD 4.93 mV, VSS 4.70 mV       not solved
                                   (0.41%)
Drop, virus                        VDD 7.33 mV, VSS 7.11 mV       VDD 8.13 mV, VSS 8.29 mV
                                   (0.61%)                        (0.69%)
Power, workload and virus          175.24 mW, 273.12 mW           278.26 mW (virus)
Placed cells, fill apart           155,804                        152,559
Logic cells (sign-off)             117,498                        not in this record
Wire                               11.81 m, 1,247,411 vias        12.32 m
Global route overflow              33 tracks                      1,370 tracks (R17's route)
DRC                                0 (590 main rules)             0 (862 rules, extra included)
LVS                                clean, 279,876 instances, 484  clean
                                   ports
Router markers, antennas           0, 0                           0, 0
Utilization                        69.7%                          69.2%
=================================  =============================  =============================

Slack by mode and corner is given in the following table, in ns, from W7.

======  ======  ========  ========
Mode    Corner  Setup     Hold
======  ======  ========  ========
func    slow    +0.135    +0.277
func    typ     +2.103    +0.161
func    fast    +2.659    +0.098
mbist   slow    +0.135    +0.277
mbist   typ     +2.103    +0.161
mbist   fast    +2.659    +0.098
shift   slow    +1.545    +0.309
shift   typ     +3.257    +0.181
shift   fast    +4.195    +0.102
======  ======  ========  ========

Power by group at the typical corner over each run's traffic window is
given in the following table, in mW. It is the baseline of the next
revision's power work. Release 1.1 recorded only E2's total (278.26 mW in
W6); the groups of release 1.0's R17 come from run V1 (record 008).

=================  =======  ======  ==========  =============  ======
Run                Total    Clock   Sequential  Combinational  Macro
=================  =======  ======  ==========  =============  ======
W7, B5, workload   175.24   52.55   57.04       30.00          35.64
W8, B5, virus      273.12   57.60   88.47       64.63          62.43
V1, R17, workload  180.15   56.61   56.27       31.62          35.65
V1, R17, virus     277.80   61.73   87.75       65.88          62.44
=================  =======  ======  ==========  =============  ======

Leakage is 0.03 mW in both runs. B5's clock power is 4.1 mW below R17's at
either activity, although its tree has 143 more buffers and 97 spare flops.

The drop maps of both rails at both activities are drawn on release 1.0's
0 to 14 mV scale (``doc/images/ir_workload_vdd.png``, ``ir_workload_vss.png``,
``ir_virus_vdd.png``, ``ir_virus_vss.png``).

The chip's frame
================

Run F1 built release 1.1's hand-off abstract from its commit (1626237, the
frozen layout's ``msp.lef``, whose SHA-256 be349e5d... equals the one in the
integration notes of release 1.1) and compared it with B5's by ``make
frame-check``. The outline and each of the 484 pins, the ten supply taps
among them, agree in direction, use, layer and rectangle; the antenna
figures of the pins are each layout's own and were not compared. The check
ended FRAME PASS. It was seen to fail once, on a copy of B5's abstract
with ``clk`` moved by 0.96 um: FRAME FAIL, naming ``clk`` alone. Before the
pins were fixed, the review had found 408 of the 484 pins of the first trial
away from release 1.1's places.

Lines of the reports
====================

From W7 (``build/signoff/msp``)::

  PASS  slack        63 of 63 items passed, 645 s
  PASS  ir           2 of 2 items passed, 1157 s
      drop/VDD pass 0.411 % (at most 2), 4.93 mV at _183088_ (2211.84, 779.173)
      drop/VSS pass 0.39133 % (at most 2), 4.7 mV at _136579_ (1433.81, 1024.71)
  PASS  drc          3 of 3 items passed, 1520 s
      deck pass ran 590 KLayout rules
  PASS  lvs          10 of 10 items passed, 1426 s
      top/msp pass compared 279876 instances, 156651 nets and 484 ports
  PASS  rtl          7 of 7 items passed, 1524 s
      note: not a full proof: 503 of 53066 compare points rest on 20000 random cycles
  SIGNOFF PASS msp: 30 passed; not applicable: frozen, rebuilt, levels, record

From W8 (``build/signoff/msp_eco``)::

  PASS  ir           2 of 2 items passed, 1084 s
      drop/VDD pass 0.611 % (at most 1.6), 7.33 mV at _183088_ (2211.84, 779.173)
      drop/VSS pass 0.59267 % (at most 1.6), 7.11 mV at _141289_ (1611.19, 1077.64)
  PASS  goals        6 of 6 items passed
      ir_drop_pct pass 0.611 (at most 0.84)
  SIGNOFF PASS msp_eco: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

From the own checks on B5::

  PENDING CHECK PASSED (routed_overflow 33 listed, routed_ties 0, routed_spares 1103)
  FLOORPLAN CHECK PASSED
  RESET_X PASS: no control output unknown after reset
  SCAN_SHIFT PASS, and SCAN_SHIFT FAIL: 1 of 32 chains on the cut chain 21
  CLOCK_SKEW PASS slow (0.523 ns by the flow's own measure, target 0.600 ns)
  FRAME PASS

Not run or open
===============

- The release run of 2.0 from a clean checkout was not made in this
  session, so release 2.0 is not signed off. It was made later (REL3,
  record 011), as was the run of the extra DRC rules (X1).
- The global route of B5 ends 33 tracks over the adjusted capacity
  (``signoff/pending``, ``routed_overflow``).
- The kit's extra DRC rules were not run on B5's GDS.
