======================================================
Record 007: comparison with the RTL, R10 to R17 and W3
======================================================

Comparison with the RTL without an exception
============================================

W2 passed the sign-off's rtl check only with the track units' ``pair_*`` and
``best_*`` registers under ``[[retimed]]``. Without the entry the check of
R9 reported

::

  fail registers: 720 of 16889 registers' next states differ from the RTL:
  g_unit[0].u_unit.best_below_q[0], g_unit[0].u_unit.best_below_q[1], ...

and ``points.txt`` listed 720 bits as different and 1,764 as undecided. The
pattern in each unit was the same. Of the single-bit pair registers
``pair_match_q[j][p]``, ``pair_odd_q[j][p]`` and ``pair_below_q[j][p]``, the
elements ``p = 0`` and ``p = 2`` differed and ``p = 1`` stayed undecided.
``best_distance_q``, ``best_index_q`` and ``best_below_q`` differed in every
element, while ``best_match_q``, the OR of the three pair matches, was
proved. ``pair_distance_q`` was undecided under 30 bit names a station
(``pair_distance_q[j][0]`` to ``[j][29]``), where the netlist names
``pair_distance_q[j][p][b]``.

These registers are the only ones declared with two unpacked dimensions and
single-bit or vector elements whose names coincide in form in the two
readings. The sign-off's reader of the RTL flattens an inner unpacked
dimension into one vector, with element 0 at the most significant end, as a
bit-stream cast does. A small module showed it::

  logic a_q [3][3];  ->  reg [2:0] a_q[0];  a_q[0] <= {d[0], d[1], d[2]};

so the bit named ``a_q[0][0]`` holds element 2. Synthesis names each element
by its index, and ``a_q[0][0]`` is element 0. The check pairs registers by
name, so it compared mirrored elements, which agree only where the logic is
symmetric (the OR) and on the middle element. The other two-dimensional
arrays (``target_*_q``, ``segment_*_q``) are flattened into one vector of a
different name form and were matched by the check's own means, so they
passed.

The track unit alone reproduced the failure in 64 s (60 of 818 registers
different). Declaring the inner dimension packed (``logic [2:0]
pair_match_q [3]``, ``logic [2:0][9:0] pair_distance_q [3]``) gives both
readings the same bit order, and the check of the unit then passed with 36 of
2,544 points on random cycles, all of them ``predict_q``. The logic is
unchanged: the bench passed its twelve runs unchanged. Commit 4c2a940 made
the change and removed ``[[retimed]]``.

The points left on random cycles are explained below with W3's figures.

R10: the first layout of the changed RTL
========================================

R10, the flow at 4c2a940, ended its repair rounds at -0.312, -0.151 and
-0.249 ns. Two kinds of path missed.

The recovery bound of rst_n (6.25 ns, the shift mode's) missed by up to
0.249 ns. The path ran through 48 buffers, each driving one load, from the
port in the south-west corner up the west edge to the reset root at the
centre, then back west, south, east, north and round again to a register of
a west link receiver, about 7.5 mm of wire for 1.1 mm of distance. The
placement's timing-driven buffering and the later repairs had made the
reset net of some 1,900 loads into chains.

A read register of an SRAM in the middle row (``g_group[1].u_group.u_sram0
.dout_q[22]``) missed setup by 0.124 ns. The macro's pins face north, and
the placement had put the register south of the macro, beside its loads, so
the wire went round the row (2,338 um).

Reset tree
==========

The detail stage now removes the placement's buffers on the net behind the
reset root (361 in R10) and builds the tree from the registers up. The loads
of each level are split by halves of their spread into groups of at most
eight, the library's fanout limit, and each group gets a buffer at its
centre: 256 and 32 of sg13g2_buf_8, then 4 and 1 of sg13g2_buf_16. A first
trial from R10's placement (R10a) left the tree's nets to the repairs, which
strung up to six small buffers on one branch, and the recovery slack was
only +0.018 ns. With the tree's cells and nets kept (R10b), it became
+2.764 ns, with setup +0.044 and hold +0.079 ns.

SRAM read registers
===================

R11 moved every read register, and the buffers between it and its pin, to
the pin (809 cells). Its repair ended at -0.008 ns on a track unit's path and
the global route overflowed by 1,267 tracks, against 553 in R10b: the moved
cells crowded the pin edge of the middle row. From R14 on, only registers on
the far side of their macro move. R14 counted a register as far only below
the macro's bottom edge, and missed one that the placement had put over the
macro, which legalization then pushed out of the far edge (-0.052 ns at
``u_sram2.dout_q[17]``). From R15 on, a register below the middle of a macro
whose pins face north counts as far.

Two settings were tried and not kept. A repair price of 10% of area for 1%
of period (R11a, on R11's routed database) ended at -0.046 ns against
R11's -0.008 ns. A synthesis late derate 5% over the layout's (R12, R13)
left setup at +0.056 and -0.082 ns, but the global route overflowed by
about 5,900 tracks, 2,100 of them at the middle row's pin edge, and the
reset tree's wires grew long enough to take its slack down to +0.166 ns.

Slews of the flow against the sign-off's
========================================

The repair stage had buffered every SRAM input over 0.30 ns, because one
byte-mask pin had read 0.37 ns in the flow and 1.17 ns at sign-off. The flow's
timer (the repair's, on the flow's parasitics) and OpenSTA set up as the
sign-off sets it up, on W2's slow parasitics, were compared on every input
pin of R9 (``make slew-compare``; its OpenSTA reading gives W2's figures
exactly, 0.4980 ns at the worst SRAM pin and +0.107 ns of setup).

::

  class                            pins under 1ps     min      p1  median     p99     max
  SRAM inputs, constant             399        96    0.86    0.89   17.31  109.47  167.12
  SRAM inputs, switching           1785         0    0.95    0.98    1.01    1.03    1.18
  all inputs, constant            36817      1599    0.86   11.34   74.58  213.10 1191.95
  all inputs, switching          333645         0    0.82    0.95    0.99    1.02    1.24

On switching pins the two agree, also on nets over 2 kOhm (0.97 to 1.03 on
445 pins). With one SPEF loaded in both timers every switching pin agrees
to 1.00 from p1 to p99, so the remaining spread is that of the two
extractions (the sign-off's net capacitance is 2.7% lower at the median).
The gap lies on constant nets. The earlier repairs had put chains of
inverters and buffers on the tie nets, and the flow's timer gives a cell
whose input is constant no slew, while OpenSTA times it from its table. The
tied SRAM inputs (A_BIST_BM and A_DLY, 495 of 2,280) were such pins, and the
worst SRAM slew of W2, 0.498 ns at ``g_group[1].u_group.u_sram3.u_macro
/A_BIST_BM[10]``, lay behind the tenth inverter from a tie cell, where the
flow read 0.058 ns. The 87 SRAM buffers of R9 had all gone on switching
pins, where the flow already read the sign-off's figure.

The repair stage now moves each tied SRAM input back onto a tie net of its
value, removes the drivers left without load, and gives each pin its own tie
cell. The SRAM bound is 0.54 ns, the macro's 0.595 ns slow limit less the 10%
that the slew repair keeps. On a copy of R9 this gave no SRAM buffer and a
worst SRAM slew, as OpenSTA reads it, of 0.430 ns on A_BIST_EN (limit 1.0)
and 0.365 ns on a pin of limit 0.595. In R16 330 pins moved onto tie nets and
38 drivers went, and one SRAM input was buffered. R16 stopped after one
round at +0.032 ns. The rounds now go on until the repair's own margins of
0.05 ns are met, and R17 ends at +0.050 ns after two.

The flow's timer still reads the other constant pins (mostly RESET_B of
flops without a reset) low. The worst of them reads 1.68 ns at sign-off
against the cells' 2.507 ns limit.

Whole sign-off W3
=================

``make signoff`` at a552b6a rebuilt R17 from synthesis, ran the own checks
and ended

::

  PASS  rtl          7 of 7 items passed, 1453 s
        note: not a full proof: 500 of 53054 compare points rest on 20000
        random cycles (g_unit[0].u_unit.predict_q[0][10], ...)
  PASS  drc          3 of 3 items passed, 4466 s
  SIGNOFF PASS msp: 30 passed; not applicable: frozen, rebuilt, levels, record

in 94 minutes. The own checks passed: the floorplan check, the four-state
reset check, both proofs of the equivalence checker, the scan shift through
all 32 chains and the failure of a cut one, the pending check, and the skew
at every corner (0.446, 0.296 and 0.226 ns at slow, typical and fast).

The 500 points on random cycles are 464 bits of ``predict_q``, the product
of the seed's bend and a signed coefficient added to the seed's phi, and 36
bits of ``u_seed_sel.rank_q``, each seed candidate's rank, a sum of 17
comparisons (bits 1 and 2 of every rank). Both are arithmetic whose next
state the register-by-register proof leaves undecided, and the equivalence
checker proves the same netlist equal to the RTL over sequences. Of W2's
1,764 undecided points, the 1,188 of the pair registers were the mirrored
pairing above, and the rest are these.

The power is now taken over the traffic window (97.5 to 110.2 us of the
workload run), so it is no longer comparable with W2's whole-run average.

=======================  ==========================  ========================
Figure                   W2 on R9 (3ea0aef)          W3 on R17 (a552b6a)
=======================  ==========================  ========================
Setup, func and mbist    +0.107 ns                   +0.109 ns
Setup, shift             +0.087 ns (reset recovery)  +1.151 ns
Hold, worst              +0.070 ns (shift, fast)     +0.082 ns (shift, fast)
Hold, func, fast         +0.100 ns                   +0.094 ns
Clock skew, sign-off     0.429 ns                    0.387 ns
Port skew, clock slew    0.181 ns, 79.5 ps           0.150 ns, 71.1 ps
Points on random cycles  502 (with ``[[retimed]]``)  500 (no exception)
Power, typical           62.9 mW, whole run          179.8 mW, traffic window
IR drop, VDD and VSS     3.89 and 3.69 mV            8.19 and 9.21 mV (0.77%)
Cells, placed            149,490                     152,280
Utilization              68.2%                       69.1%
Global route overflow    869 tracks                  1,370 tracks
=======================  ==========================  ========================

Margins for the IR ECO
======================

The 20 worst endpoints of each mode were read from R17 with the sign-off's
parasitics of W3 (``scripts/endpoint_margins.tcl`` in OpenSTA, one mode and
corner a session; its worst figures equal W3's). The mbist constraints equal
the functional ones, and so do its figures. The slack of the first, fifth and
twentieth endpoint is given in the following table, in ns.

=====================  ===========  ===========  ===========
Mode, check, corner    1st          5th          20th
=====================  ===========  ===========  ===========
func, setup, slow      0.109        0.127        0.149
func, hold, fast       0.093        0.100        0.107
func, hold, slow       0.281        0.294        0.323
shift, setup, slow     1.151        1.266        1.300
shift, hold, fast      0.082        0.093        0.107
mbist, setup, slow     0.109        0.127        0.149
mbist, hold, fast      0.093        0.100        0.107
=====================  ===========  ===========  ===========

Eighteen of the twenty worst setup endpoints are the track units' pair
registers (``pair_distance_q``, ``pair_below_q``), the window compare of
cycle 12 + K; the other two are an MBIST fail flag of group 1 and a momentum
address. The worst hold endpoints are SRAM inputs of groups 0 and 2 (A_ADDR,
A_BM, A_BIST_*), the TAP's registers on tck, and in shift mode the AXI
capture registers. None of the worst setup endpoints lies beside the middle
SRAM row, where the ECO's metal is most likely.

The global route of R17 leaves 1,370 tracks over the adjusted capacity,
summed by region of the floorplan with ``scripts/overflow_regions.py`` in
the following table. A row's region reaches 80 um beyond its macros. A
mouth is the part of a channel from 40 um inside the row's edge to 80 um
outside it, and the halo and pin edge is the rest of the row's region
outside the channels.

=======================================  ======  ======  =====
Region                                   Cells   Tracks  Worst
=======================================  ======  ======  =====
middle row, channel mouths               251     311     4
west zone                                172     284     5
middle row, halo and pin edge            247     252     2
band between north row and middle row    191     201     2
east zone                                129     146     2
middle row, channels                     88      96      2
band between middle row and south row    56      59      2
south row, halo and pin edge             10      12      2
north row, halo and pin edge             8       9       2
=======================================  ======  ======  =====

The middle row and its band take 860 of the 1,370 tracks. Supply metal over
the middle row therefore has to stay on TopMetal1 and TopMetal2 and reach
the rails through via stacks placed where the lower layers have room.

Not run or not checked
======================

- The new tests of the collision rules run on the RTL in the bench and on
  the netlists in gatesim. An ERR_CNTn write with partial strobes against a
  new error, and a LINK_ERR read at its update, are not swept.
- The flow's timer still reads constant pins other than SRAM inputs with no
  slew (up to 1.68 ns at sign-off against 2.507 ns).
- No second placement seed was tried for R17.

Sign-off at the head, W4 and W4b
================================

After W3 the virus stimulus was made stronger, the hand-off views were
extended and the shared settings moved to ``signoff/msp_common.toml``; the
layout did not change. ``make signoff`` at 4b78eb1 (W4) passed the own checks
and 16 sign-off checks (lock, design, size, placement, bench, structure,
grid, antenna, coverage, equiv, crossings, macros, parasitics, electrical,
slack, corners, mutants and gatesim, the new virus among gatesim's runs),
and was then stopped by the machine running out of memory while its DRC
ran beside the DRC of an IR ECO check. W4b ran the checks that W4 had not
reported, DRC apart, with ``--only``; its result is given below. The DRC of
R17 passed in W3 on the same GDS.

::

  PASS  power        4 of 4 items passed, 724 s
  PASS  clocks       30 of 30 items passed, 946 s
  PASS  ir           2 of 2 items passed, 1199 s
  PASS  routing      6 of 6 items passed, 1300 s
  PASS  lvs          10 of 10 items passed, 1409 s
  PASS  rtl          7 of 7 items passed, 1517 s
  ERROR goals        0 of 4 items passed, 0 s
        error die_area_um2: this run measured no figure die_area_um2; ...

exceptions, constrained, sdc and faults passed as well. The goals could not be
judged in W4b, whose ``--only`` left out the checks that measure their
figures (bench and placement); those passed in W4, and the goals passed in
W3 on the same layout. So no whole run at the head has yet given SIGNOFF
PASS: the head's SIGNOFF PASS rests on W3 for DRC and the goals, and on W4
and W4b for the rest.
