=============================================================
Record 008: power virus, IR ECO, its sign-off and release 1.0
=============================================================

Power virus
===========

Stimulus
--------

``test=virus`` is the bench run whose cases ``tests/gen_cases.py`` writes to
``tests/cases/virus/``. Every unit seeds each crossing, every station frame
is full of segments, every window table word of stations 1 to 3 is read, and
each of the fifteen SRAMs is read four times a crossing. At f25fd0d the
generator made the virus stronger: each window table holds complementary
words at mirrored addresses and each momentum table holds
``word[255-a] = ~word[a]``, each frame carries three base segments and their
mirror images so that neighbouring units read mirrored addresses in
consecutive cycles, odd crossings are the complement of the even one before
them with the quality order kept, and the bend coefficients have all bits
set. The generator checks that every group reads all 192 window words (the
virus before f25fd0d read 8 to 12 of them) and that every field toggles.

Power by run
------------

Runs V1 are ``--only power`` runs of the sign-off on layout R11 (the flow at
d086079), one for each bench run, with that run as the power workload; mode func, typical corner, activity from the routed netlist
without cell delays, over the run's traffic window where the bench prints
one. ``virus before`` is the stimulus of the parent of f25fd0d and ``virus``
the stimulus from f25fd0d on. Power in mW:

=============  ======  =====  ==========  =============  =====  ====================
Run            Total   Clock  Sequential  Combinational  Macro  Window (ns)
=============  ======  =====  ==========  =============  =====  ====================
workload       180.15  56.61  56.27       31.62          35.65  97,456 to 110,229
virus before   257.46  61.73  79.27       54.26          62.20  289,456 to 295,829
virus          277.80  61.73  87.75       65.88          62.44  289,456 to 295,829
back2back      236.52  61.38  68.74       46.07          60.34  289,456 to 291,029
occupancy      232.89  61.39  67.79       45.44          58.28  97,456 to 100,754
seed_map       234.05  61.30  67.65       44.91          60.19  97,456 to 99,029
mbist burst    108.40  30.93  17.53       0.98           58.96  12,500 to 28,520
mbist          53.07   30.91  17.92       0.70           3.55   whole run
axi            51.15   30.93  18.17       0.72           1.33   whole run
resets         54.15   31.38  18.65       1.16           2.96   whole run
=============  ======  =====  ==========  =============  =====  ====================

Leakage is 0.03 mW in every run. ``mbist burst`` is the mbist run over its
first March C- pass of all fifteen SRAMs. The virus draws the most in every
part. Its clock power is 0.34 mW above the next run's, since every run at
full traffic opens the same clock gates and the data cannot move it; its
macro power stands at four reads a crossing of each SRAM, the most that the
pipeline asks for.

Activity
--------

``scripts/activity_summary.py`` reads the activity of a power run and gives
the toggle rate per cycle of ``clk`` and bit, over the same windows (V1):

=======================================  ========  ============  =====
Figure                                   workload  virus before  virus
=======================================  ========  ============  =====
Station link data, 256 bits, mean        0.435     0.479         0.642
Station link data, highest bit           0.577     0.750         0.756
Broadcast registers, 1,839 Q nets, mean  0.082     0.202         0.220
Broadcast repeater nets, 846, mean       0.083     0.198         0.207
SRAM address, mean of 15                 0.295     0.440         0.725
SRAM read data, mean of 15               0.138     0.406         0.723
SRAM reads a crossing, each SRAM         2.25      3.96          3.96
=======================================  ========  ============  =====

The broadcast registers load once a crossing, so 0.25 is their ceiling. Bits
31 and 63 of each link (the valid bit and the frame code) never toggle, which
keeps the link mean under 0.75.

Handed-over vector
------------------

The virus vector is its stimulus in ``tests/cases/virus/`` and the activity
that the sign-off's netlist run of it writes. ``make handoff`` copies that
activity, from the ECO's before-run on the frozen layout, to
``build/flow/handoff/msp_virus_activity.tcl`` with its checksum.

Drop before the ECO
===================

The before-run is ``make ir-eco-before``: ``signoff/msp_eco.toml`` with
``--only power,ir`` on the frozen layout R17, at the virus's activity. It gave
277.78 mW and a drop of 13.06 mV on VDD and 13.49 mV on VSS (1.12%), within
the 1.6% limit. ``scripts/ir_path.py`` follows the worst pin of each rail back
to its tap and splits the drop by leg:

=================  ================  ================
Leg                VDD (mV)          VSS (mV)
=================  ================  ================
TopMetal2 strap    0.77              2.45
TopVia2 array      1.56              1.81
TopMetal1 strap    7.41              5.99
Via stack          1.10              0.42
Metal1 rail        0.93              1.30
Worst pin          13.06 at          13.49 at
                   (1,410, 771) um   (12, 873) um
=================  ================  ================

The hot regions, the via stacks whose foot lies within 85% of the worst
drop, are a band across the whole die width: for VDD 473 stacks at
y = 484 to 930 um, for VSS 418 stacks at y = 684 to 1,138 um, which is the
middle SRAM row and the logic on either side of it, the farthest point from
the taps at the north and south edges. The drop to their feet splits as
TopMetal1 strap 67% (VDD) and 55% (VSS), TopVia2 array 16% and 24%,
TopMetal2 strap 13% and 19%, via stack 3% and 2%. The TopMetal1 straps run
north to south from the edge straps and carry the current of the middle band
over 800 um or more; that is the path to shorten.

The hot band is also where the global route is fullest (record 007: the
middle row's channel mouths, halo and pin edge hold 563 of the 1,370 tracks
over capacity), so the ECO's metal stays on TopMetal1 and TopMetal2, where
only 524 signal nets have wires, and puts no new via stack through the
signal layers.

The ECO's goal in ``signoff/msp_eco.toml``, set before the ECO ran: one more
TopMetal1 strap of each rail in every hot pitch halves the leg that takes
two thirds of the drop, so the worst rail must fall by a quarter, to 0.84%.

The IR ECO
==========

``flow/ir_eco.tcl`` (``make ir-eco``) reads the frozen ``final.odb`` and the
before-run's pin voltages and writes ``build/ir_eco``:

- hot pins are those within 85% of their rail's worst drop; each
  TopMetal1 pitch that holds hot pins gets a new strap of that rail, 6 um
  wide, in the middle of the pitch, moved by up to 12 um to a place where
  no signal wire lies on TopMetal1 (50 straps, 26 VDD and 24 VSS);
- TopVia2 arrays join each new strap to every TopMetal2 strap of its net
  that it crosses (19 a strap); no via stack goes down through the signal
  layers;
- every TopMetal2 strap whose added half stays inside the core and clear of
  the other net's straps is made twice as wide, 10 to 20 um, on the side
  away from its partner strap, with a second TopVia2 array on each
  TopMetal1 strap of its net that it crosses (36 straps, 18 a rail, 53
  arrays each), since TopMetal2 and its arrays take 29% (VDD) and 43% (VSS)
  of the drop in the hot band and carry no signal;
- signal nets whose wires the new metal meets are rerouted (150 nets), with
  the cells, their places, the clock tree and the pins locked;
- timing and slews are repaired on the extracted routed layout with
  ``-skip_remap`` and no cell moves: after the reroute the slow setup slack
  was -0.704 ns, one rerouted net of ``g_bcast[2].u_bcast`` having a slew
  of 3.22 ns; the repair inserted 120 buffers and ended at +0.058 ns;
- antennas, fill and the routed reports follow as in the flow's own repair
  stage.

The ECO stage takes about 2.5 minutes on 8 threads. At 6 and at 8 threads it
wrote the same DEF. Its report, flow timing on extracted wires:

::

  before slow setup   0.050 hold   0.290
  before fast setup   2.584 hold   0.084
  after  slow setup   0.058 hold   0.290
  after  fast setup   2.589 hold   0.085
  TopMetal1 straps added 50
  TopMetal2 straps widened 36
  nets rerouted 150
  antenna violations 0
  router violations 0

Sign-off of the ECO, W5
=======================

W5 is ``signoff run signoff/msp_eco.toml --record`` on the ECO's layout E1
(``build/ir_eco``, written by ``flow/ir_eco.tcl`` as committed in 1976cd2 on
R17; ``make ir-eco`` at cd7935b wrote the same DEF), at commit d371958's
configuration. It took 81 minutes, DRC with the extra rules ending last,
and ended:

::

  PASS  frozen       6 of 6 items passed, 918 s
  PASS  slack        63 of 63 items passed, 511 s
  PASS  power        4 of 4 items passed, 1042 s
  PASS  ir           2 of 2 items passed, 1261 s
  PASS  lvs          10 of 10 items passed, 1636 s
  PASS  drc          3 of 3 items passed, 4858 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS msp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` found 0 changes of logic, placement, clock tree, pins, pin order
and outline against R17's DEF. ``goals`` read ``ir_drop_pct`` 0.69025
against the ECO's own bound of 0.84. ``--record`` wrote the 18 figures of
``msp_eco`` to ``runs/signoff.csv``.

Before and after
----------------

=============================  ==============================  ==============================
Figure                         Before: E0 (power, ir) and W3   After: W5 on E1
=============================  ==============================  ==============================
Power at the virus, typical    277.78 mW (E0)                  278.09 mW
Drop, VDD                      13.06 mV (1.09%), (1,410, 771)  8.12 mV (0.68%), (1,405, 771)
Drop, VSS                      13.49 mV (1.12%), (12, 873)     8.28 mV (0.69%), (12, 873)
Mean pin drop, VDD and VSS     9.43 and 9.79 mV                5.35 and 5.72 mV
Hot stacks (85% of worst)      473 VDD, 418 VSS                29 VDD, 32 VSS
Largest tap current            55.25 mA (23.9% of the rail)    52.30 mA (22.6%)
Supply metal added             none                            50 TopMetal1 straps, 36
                                                               TopMetal2 straps widened,
                                                               about 2,900 TopVia2 arrays
Signal nets rerouted           none                            150
Cells                          152,280 placed (W3)             152,402 placed, the ECO's 120
                                                               buffers among them
Signal wire on TopMetal1       134,383 um (W3)                 107,378 um
Setup, func and mbist, slow    +0.109 ns (W3)                  +0.117 ns
Setup, shift, slow             +1.151 ns, reset recovery (W3)  +1.504 ns, reset recovery
Hold, func and mbist, fast     +0.094 ns (W3)                  +0.094 ns
Hold, shift, fast              +0.082 ns (W3)                  +0.080 ns
Clock skew, port skew          0.387, 0.150 ns (W3)            0.383, 0.146 ns
DRC (extra rules), LVS         clean (W3)                      clean
Router markers, antennas       0 and 0 (W3)                    0 and 0
=============================  ==============================  ==============================

The worst pins stay where they were. VDD's lies in the middle SRAM row's
north halo at x = 1,405 um, halfway between the taps of both edges; VSS's is
the west pin buffer at x = 12 um, beyond the westmost TopMetal2 straps'
ends, which the ECO cannot reach without a strap over the pin column. After
the ECO the hot band is gone: 29 and 32 stacks lie within 85% of the worst,
against 473 and 418. ``scripts/ir_path.py`` on W5 splits VDD's worst path
as TopMetal2 strap 0.28 mV, TopVia2 array 0.92, TopMetal1 strap 4.05, via
stack 1.07, Metal1 rail 0.96; TopMetal1 still takes the largest share (72%
of the drop to the feet of the remaining hot stacks). The maps
``doc/images/ir_virus_before_*.png`` (E0) and ``ir_virus_after_*.png`` (W5)
share a 0 to 14 mV scale.

The ECO's repair placed its buffers in free sites of the frozen rows;
``frozen`` placement counts the frozen cells, none of which moved. Setup in
func and mbist is 8 ps better than W3's and hold moved by 2 ps at most.

Make, CI and hand-off
=====================

``make signoff`` (cd7935b on) builds the frozen layout, E0, the ECO, the
GDS of both and the hand-off views of both, runs the own checks and the
pending check of both routed summaries, then ``signoff/msp.toml`` and
``signoff/msp_eco.toml`` whole, one after the other, and draws the maps.
``make ci`` runs the ECO stage after the routed flow: E0 (about 12 minutes,
of which the virus's netlist run takes 6) and the ECO (about 2.5 minutes),
and fails on a negative routed slack, router markers or antennas of the ECO.
The merged GDS carries no time stamps (cd7935b), so a rebuild gives the same
checksum. ``make handoff`` wrote both folders on R17 and E1 in 28 seconds;
the abstracts of the two are equal, as every layer is blocked over the die.

Release 1.0
===========

Release 1.0 is commit 05b4d20. The release run REL cloned the repository at
that commit into an empty folder, with ``build/`` an empty folder of its
own, and ran ``make signoff SIGNOFF_FLAGS=--release``. It started at
07:52:56 and ended at 09:04:28 UTC on 2026-12-24 (72 minutes) with make's
exit status 0. In order it built synthesis, the frozen layout R17, its GDS,
E0, the ECO E1, its GDS and the hand-off views of both, and passed the own
checks: the floorplan check, the four-state reset check, both proofs of the
equivalence checker (synthesized and final netlist), the scan shift through
all 32 chains and the failure of the chain cut at flop 255 of chain 21, the
clock skew at every corner, and the pending check of both routed summaries.
Then the two sign-off runs, one after the other:

::

  PASS  drc          3 of 3 items passed, 1156 s
  PASS  rtl          7 of 7 items passed, 1168 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       1 of 1 items passed, 534 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS msp: 31 passed; not applicable: frozen, rebuilt, levels

  PASS  frozen       6 of 6 items passed, 656 s
  PASS  ir           2 of 2 items passed, 982 s
  PASS  lvs          10 of 10 items passed, 1271 s
  PASS  drc          3 of 3 items passed, 1353 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS msp_eco: 31 passed; not applicable: rebuilt, levels, faults

The ``record`` check of each found its figures within 2% of
``runs/signoff.csv`` (W3's for msp, W5's for msp_eco). The rebuilt DEFs of
R17 and E1 are byte for byte those of W3 and W5, so every figure repeats:

=============================  ==============================  ==============================
Figure                         msp (frozen, workload)          msp_eco (ECO, virus)
=============================  ==============================  ==============================
Setup, worst                   +0.109 ns (func, mbist, slow)   +0.117 ns (func, mbist, slow)
Hold, worst                    +0.082 ns (shift, fast)         +0.080 ns (shift, fast)
Power, typical                 179.84 mW                       278.09 mW
Drop, VDD and VSS              8.19 and 9.21 mV (0.77%)        8.12 and 8.28 mV (0.69%)
Clock skew, port skew          0.387, 0.150 ns                 0.383, 0.146 ns
Placed cells, utilization      152,280, 69.1%                  152,402, 69.2%
DRC markers, router markers    0, 0                            0, 0
=============================  ==============================  ==============================

At a release of over 10,000 cells the sign-off's DRC leaves out the kit's
extra rules (590 rules run, against 862 in W3 and W5). The extra rules
passed on the same layouts in W3 (R17) and W5 (E1), not in REL.

The hand-off views that REL wrote, with their SHA-256 checksums as
``SHA256SUMS`` lists them, are given in ``doc/integration.rst``. Every
view but ``msp.gds`` has the checksum that ``make handoff`` gave before the
release from the same layouts; the GDS was then still merged with time
stamps.
