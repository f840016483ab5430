===========================================================
Record 014: GROUP_SELECT under trst_n, and the ECO E3 on B7
===========================================================

In release 2.0 (layout B7) ``trst_n`` cleared GROUP_SELECT held in the TAP
together with the start request. The core takes the request through a
two-stage synchronizer, so a request that ``trst_n`` cleared after the
first ``clk`` edge had sampled it could still be taken for up to two more
edges. The MBIST sequencer then sampled a select of 0, which selects every
group, and March C- erased the tables of the groups that had not been
selected. The crossing from ``u_tap.group_q`` to ``u_mbist.select_q`` was
listed as qualified, with a reason that did not hold under ``trst_n``.

Change
======

GROUP_SELECT held is now cleared by the core reset alone (the TAP's
synchronized core reset flag, ``u_tap.u_core_rst_sync``), and changes only
when the TAP raises a request (commit 738251f). A request that ``trst_n``
clears on its way into the core is taken with the select that it was raised
with, or not at all, by the rule of the specification's Start handshake.
After ``trst_n`` the TAP needs an instruction scan before it can raise a new
request, so the select stands still for as long as the core may take the
old one. The crossing's reason now says so. No other core logic reads TAP
data: the request itself is the synchronized signal.

Testbench
=========

The ``resets`` run gained a sweep of ``trst_n`` alone against the start
handshake (commit bbd980c), written from the specification. Each step
selects one group, rotating through the three, and asserts ``trst_n`` at a
set time from e1, the first ``clk`` edge after the rising ``tck`` edge that
ends Update-DR. It then checks the held select, whether MBIST started
against the rule, the run length, STATUS, the fail map, the selected
group's tables (cleared) and every other group's tables (as loaded).

=====  ==================================  ==================================================
Run    Sources                             Result of the ``resets`` run
=====  ==================================  ==================================================
T1     RTL of release 2.0 with the new     BENCH FAIL, 378 errors. The select was captured as
       bench                               0 after every step, and after the 9 steps from
                                           0.1 to 12.1 ns past e1 both unselected groups read
                                           0 (20 words each): MBIST had run on every group.
T2     RTL of 738251f with the new bench   BENCH PASS, 0 errors: 13 steps started MBIST on
                                           the selected group alone, 7 did not (the probe
                                           and the six before e1); 116,204 cycles against
                                           57,476 before
=====  ==================================  ==================================================

All twelve runs of the bench passed on the changed RTL in the simulator
and in Verilator (11.2 s for the twelve, against a budget of 40 s a run).

Two rules of the Start handshake are not exercised. The bench makes no AXI
access near the handshake, so the drop of a request that ``trst_n`` clears
between e1 and e2 when an AXI access is decided in the cycle that ends at
e3 is not tested. The simulation has no delays, so the sampling window at
e1 and e2 never shows, and the steps 0.1 ns on either side of e1 always end
the same way. The table checks read 20 words a group, and the tail of the
sweep after e3 is coarse (16, 43, 100 and 175 ns).

New layout or ECO
=================

The change was first laid out anew from the changed RTL (run L7, layout
B8). Synthesis gave 121,967 cells against B7's 122,703, and the placement
differed throughout. B8 met timing (setup 0.000 ns, hold +0.099 ns at the
flow's final report, router and antenna counts 0) but ended its global
route 23 tracks over the adjusted capacity on 17 edges, in the west zone
beside the middle SRAM row (x = 547 to 640 um, y = 597 to 727 um), against
B7's 1 track. The change touches four flops of the TAP, so it was made as a
metal-only ECO on B7 instead: first as run L8 at commit 7fd283f, and as
layout E3 at bc1ffb3 once the whole run W15 had failed on L8 (below).

The build makes release 2.0's RTL from the sources by taking
``eco/group_select/01_rtl.patch`` out again, synthesizes it (a netlist equal
to B7's byte for byte) and runs B7's flow, whose routed database equals
B7's (run L6 had first rebuilt B7 at 215e550 on this machine, with its final
DEF byte for byte). The stage ``select_eco`` then moves the ``RESET_B`` pins
of ``u_tap.group_q[0..3]`` from the nets ``net11`` (three) and ``net2``
(one) of the ``trst_n`` tree to the core reset flag, whose net already
reached the TAP logic beside the four flops, and routes the touched nets
anew. In L8 the pins joined the flag's net itself. In E3 they hang on the
spare buffer ``spare_tap89_buf``, which the flag drives. The stage takes
about 10 s and leaves 0 router markers and 0 antenna violations. No cell is
added, moved or resized, so the global route overflow is B7's 1 track and
stays listed in ``signoff/pending``.

Own checks
==========

The own checks passed on L8 and again on E3 within ``make signoff``:
floorplan, reset, the proof of the sources' netlist (``make equiv``), the
proof of the final netlist against the RTL (``make equiv-final``), the scan
shift of the 32 chains and its cut chain (chain 21 fails as it must), clock
skew (0.461 ns over the flops and 0.563 ns with the SRAM pins at the slow
corner, as B7) and the pending check. The same proof of B7's netlist, taken
from the base's ``eco`` stage, against the changed RTL ended inconclusive
(exit 2), so ``make equiv-final`` fails on a layout without the change. A
partial sign-off of L8 (run Q1, ``--only frozen,crossings,structure``)
passed, ``frozen`` with 6 of 6 items: placement, base layers, clock tree,
pins, pin order and outline equal to the routed base.

Sign-off
========

The first whole run W15 (``make signoff`` at 7fd283f, on L8) failed
``electrical`` alone, on 9 of its 28 items:

::

  fail fanout/mbist/slow_1p08V_125C: 1 pins over; worst
       u_tap.u_core_rst_sync.stage_q[1]$_DFF_PN0_/Q 9 (at most 8)

The core reset flag already drove five pins, and the ECO had added four.
W15 was stopped after its slack check, and its recorded figures were not
kept. The stage now takes the spare buffer ``spare_tap89_buf`` of the TAP
cluster 26 um from the flops: the flag drives its input, and its output
drives the four reset pins (commit bc1ffb3). The spare's input had been
tied low and its output open, so no cell is added. A partial run Q2
(``--only electrical,frozen,structure``) then passed with 28 of 28
electrical items. The whole runs W16 and W17 are ``make signoff`` at
bc1ffb3, with ``--record``.

==========================  ==================  ==================
Figure                      B7 (W13, W14)       E3 (W16, W17)
==========================  ==================  ==================
Verdict, workload           SIGNOFF PASS (30)   SIGNOFF PASS (31)
Verdict, power virus        SIGNOFF PASS (29)   SIGNOFF PASS (30)
Setup, slow corner          +0.169 ns           +0.169 ns
Hold, fast corner           +0.093 ns           +0.093 ns
Clock skew                  0.499 ns            0.499 ns
Port skew                   0.260 ns            0.260 ns
Drop, workload (VDD, VSS)   5.60, 6.19 mV       5.60, 6.19 mV
Drop, virus (VDD, VSS)      8.01, 9.17 mV       8.01, 9.17 mV
Power, workload             174.28 mW           174.27 mW
Power, virus                273.14 mW           273.14 mW
Frozen against the base     not run             0 cells added,
                                                moved, removed or
                                                resized; 6 nets
                                                rerouted
Comparison with the RTL     501 of 53,066       501 of 53,066
                            points on random    points on random
                            cycles              cycles; resets of
                                                16,893 registers
                                                proved
==========================  ==================  ==================

Besides the checks of B7's runs, W16 ran ``frozen`` (6 of 6 items). It
passed ``gatesim`` (24 of 24, with the new ``trst_n`` sweep on the
synthesized and the final netlist), ``faults`` (the planted SRAM fault
caught by the bench on the netlist), ``mutants`` (100% and 95%) and
``coverage`` (99.4% of lines, 95.1% of branches). The endpoints under
timing exceptions fell from 4,252 to 4,228, which fits the four select
flops' reset pins leaving the ``trst_n`` paths that the crossing
constraints bound; this was not traced further. The kit's extra DRC rules
and the density rules were not run on E3's GDS. The checksums of E3's views
are in the integration notes.

CI
==

``.ci/run`` in a clean clone of b824ffa, with an empty home folder (run
C20), passed in 541 seconds and rebuilt E3's final DEF byte for byte (the
same as that of W16 and W17). Its bench, coverage and mutants ran with the
longer ``resets`` run (mutants 316 s), and the clone stayed clean.
