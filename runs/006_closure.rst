==============================
Record 006: closure of R7 to R8
==============================

CI of the routed flow
=====================

The first ``make ci`` in a clean checkout stopped after 446 s with

::

  make[2]: *** No rule to make target 'build/flow/reports/scan_chains.rpt',
  needed by 'build/flow/scan_shift/scan_lengths.svh'.  Stop.

The stitch stage writes the chain report and the chain order beside its
database, and no rule named them, so with two jobs the scan shift test asked
for the report before the flow had reached that stage. Commit 99fe41e gives
the stitch and final stages their reports and has the skew check wait for the
final database. ``.ci/run`` then passed in a clean clone of 99fe41e in 6 min
58 s.

Misses of R7
============

The clean clone rebuilt R7 (the same final figures as fd27737: setup met, hold
+0.080 ns, skew 0.582, 0.389 and 0.272 ns). ``signoff run --only
slack,clocks,electrical,constrained,exceptions`` on it passed clocks,
constrained and exceptions, and left the following items.

::

  OPEN  electrical   16 of 28 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst
        g_group[1].u_group.u_sram0.u_macro/A_BIST_BM[10] 1.206 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        rebuffer47823/X 305.3 fF (at most 300)
  OPEN  slack        62 of 63 items passed
        fail recovery/shift/slow_1p08V_125C: -0.13675 ns, rst_n to
        g_unit[1].u_unit.m_addr[1]$_DFF_PP0_/RESET_B; 19 of 1921 endpoints miss

Slew at the SRAM input
----------------------

The record of W1 took that pin for a tied one. It is driven by a repair buffer
(sg13g2_buf_2) of the MBIST byte mask, which stands south of the macro while
its two loads lie north of it, so the route goes round the macro, with
0.23 pF and 1.47 kOhm. On the sign-off's own parasitics the repair's timer
reads 0.46 ns at the pin and OpenSTA reads 1.21 ns; on the flow's parasitics
they read 0.37 and 1.17 ns. The two timers part on a small driver behind a
resistive wire, and the repair, which keeps 10% of the limit in hand, saw
nothing to mend. Across all SRAM inputs OpenSTA read up to 1.5 times the
repair's slew on the others.

The repair stage now gives every SRAM input that its timer reads over 0.30 ns,
half of the macro's slow-corner limit, a buffer (sg13g2_buf_4) beside the
macro, one for the pins of each net on each macro. In R8 the first round gave
64 such buffers.

Load and via resistance
-----------------------

rebuffer47823 (sg13g2_buf_1) was put in by the first repair round, and the
route that followed made its load 0.31 pF. The flow's own report after the
round showed it, but the rounds stopped on met slack alone. They now go on
while a load is over its limit or an SRAM input over 0.30 ns, up to three
rounds.

The extraction of the flow took every via at 2 ohms, the value that
``setRC.tcl`` writes into the database for wire estimates, where the
technology LEF gives 20 ohms a cut on Via1 to Via4, 22 on Cont, 4 on TopVia1
and 2.2 on TopVia2, and sign-off extracts with those. ``flow/extract.tcl`` now
sets each cut layer to the LEF's value before extracting, and the skew check
does the same.

Reset recovery in shift mode
----------------------------

In shift mode ``rst_n`` reaches the registers through the test bypass mux,
under the 6.25 ns bound. The worst path ran 1.68 ns from the port to the mux
at the core centre and 4.45 ns from there, through 37 buffers in all, mostly
repair repeaters on the lower layers. The port net and the mux output, with
the buffers that the repair gives them, now go on Metal4 to TopMetal1. In the
flow's timing of R8 the same kind of path takes 1.32 ns to the mux and 5.81 ns
in all.

Result
======

R8 is the flow at a70b4fc built from synthesis. It was first built from the
stitch stage of 99fe41e in a folder of its own, and its final DEF and netlist
equal those of the build from synthesis. ``signoff run --only
slack,electrical,clocks`` on it gave the following figures.

==========================================  ================  =============
Figure                                      R7 (99fe41e)      R8 (a70b4fc)
==========================================  ================  =============
Setup slack, func and mbist, slow (ns)      +0.099            +0.057
Recovery of rst_n, shift, slow (ns)         -0.137            met (+0.166)
Hold slack, worst mode and corner (ns)      +0.069            +0.070
SRAM inputs over their slew limit           1                 0
Outputs over their load limit               1                 0
Clock skew, sign-off's figure (ns)          0.367             0.380
Clock slew, worst (ps)                      84.9              74.7
clocks, slack and electrical                30/30, 62/63,     30/30, 63/63,
                                            16/28             28/28
==========================================  ================  =============

The flow's own reading of R8 after the repair stage: setup met (+0.002 ns
after the third round), hold +0.086 ns, no router marker, no antenna, 68% of
the core, and 1,208 tracks over the adjusted capacity on 1,147 global route
edges, all with free tracks.

Clock skew of R8
================

``make signoff`` on R8 stopped at the skew check, before the sign-off run:

::

  group   sinks      min      max     mean     skew
  flop    15878    2.237    2.588    2.416    0.350
  sram       30    1.968    2.348    2.122    0.380
  all     15908    1.968    2.588    2.416    0.620
  skew 0.620 ns against a target of 0.600 ns
  CLOCK_SKEW FAIL slow

R7 had read 0.582 ns on the same kind of tree, with every via at 2 ohms; the
LEF's via resistance shows the spread as it is. The tree builder reported a
skew of 487 ps at placement under its bound of 400 ps, with the SRAM clock
pins earliest. The bound is now 0.25 ns (``tools/layout_options.tcl``). Built
again from the detail stage of R8 (``build/flow_skew``, not committed), the
tree spread over 340 ps at placement, with its latency 0.3 ns longer, and the
routed layout gave the following.

=========  ===============  ================
Corner     R8, bound 0.4    bound 0.25
=========  ===============  ================
slow       0.620            0.475
typ        0.425            0.320
fast       0.326            0.247
=========  ===============  ================

The repair rounds met setup by 0.053 ns and hold by 0.083 ns there. R9 is the
flow at 3ea0aef with this bound, built from synthesis.

Comparison with the RTL
=======================

The sign-off's rtl check on R7 failed with 720 of 16,889 registers' next
states different, all of them the track units' pair and best-match
registers, and 1,764 undecided, with no counterexample named. A synthesis
with only provable rewrites (in a folder of its own,
taken to the final layout) gave the same 720. The equivalence checker proves
the final netlist equal to the RTL over sequences (``make equiv-final``). With
these registers under ``[[retimed]]``, the rtl check passed 7 of 7 items, and
500 of 53,054 compare points rest on 20,000 random cycles. The cause of the
next-state difference was not found.

Whole sign-off W2
=================

W2 is ``make signoff`` at 3ea0aef on R9: the flow's own checks, the hand-off
views and ``signoff run signoff/msp.toml --record``, with every check in the
func, shift and mbist modes at the slow, typical and fast corners. The own
checks passed (skew 0.475, 0.320 and 0.247 ns, every chain shifted, the cut
chain 21 found, the final netlist proved equal to the RTL), and the sign-off
ended as follows, after 83 minutes, 73 of them in DRC.

::

  PASS  electrical   28 of 28 items passed
  PASS  slack        63 of 63 items passed
  PASS  clocks       30 of 30 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          10 of 10 items passed
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 502 of 53054 compare points rest on 20000
          random cycles
  PASS  drc          3 of 3 items passed, 4387 s
  PASS  faults       1 of 1 items passed
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: setup_slack_ns=0.086947 hold_slack_ns=0.069618 power_mw=62.888
  SIGNOFF PASS msp: 30 passed; not applicable: frozen, rebuilt, levels, record

Its main figures are given in the following table.

==========================================  ===========================
Figure                                      W2
==========================================  ===========================
Setup slack, worst (shift, slow)            +0.087 ns
Setup slack, func and mbist, slow           +0.107 ns
Hold slack, worst (shift, fast)             +0.070 ns
Clock skew and port skew, sign-off's        0.429 and 0.181 ns
Worst clock slew                            79.5 ps
IR drop, VDD and VSS                        3.89 mV (0.32%), 3.69 mV
Power, workload, typical corner             62.9 mW (clock 30.3 mW)
Cells placed, utilization                   149,490, 68.2%
Wire length                                 11.89 m
Coverage, lines and branches                99.4% and 95.0%
==========================================  ===========================

``runs/signoff.csv`` was written by this run's ``--record``.

Not checked
===========

The SRAM input bound of 0.30 ns comes from one net and the spread over the
others. It was not compared with OpenSTA on every net of the design, only on
the SRAM inputs of R7. A second run of the flow with another placement seed
was not made.
