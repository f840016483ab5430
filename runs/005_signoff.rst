===========================
Record 005: whole sign-off
===========================

Run W1
======

W1 is ``signoff run signoff/msp.toml --record`` on the layout of run R5
(flow at commit 826c6db), with every check in the func, shift and mbist
modes at the slow, typical and fast corners. Its lines, with the failing
items, were as follows.

::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  placement    3 of 3 items passed
  PASS  bench        16 of 16 items passed
  FAIL  structure    5 of 6 items passed
          fail unread_input: 4 unread inputs not listed under [[allow]]:
          s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
  PASS  grid         7 of 7 items passed
  PASS  antenna      1 of 1 items passed
  PASS  macros       7 of 7 items passed
  PASS  coverage     3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    10 of 10 items passed
  PASS  mutants      2 of 2 items passed
  PASS  parasitics   3 of 3 items passed
  FAIL  electrical   18 of 28 items passed
          fail slew/func/slow_1p08V_125C: 6 pins over; worst _107310_/B2 2.688 ns
          (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 10 pins over; worst
          rebuffer9648/Y 335.8 fF (at most 300)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n
  FAIL  slack        60 of 63 items passed
          fail setup/func/slow_1p08V_125C: -0.44567 ns,
          g_group[1].u_group.u_sram1.dout_q[10] to u_csr.resp_data_q[10];
          146 of 35260 endpoints miss, by 19.55 ns in all
          fail recovery/shift/slow_1p08V_125C: -0.18912 ns, rst_n to
          g_unit[7].u_unit.tracking_q[5]
  PASS  gatesim      24 of 24 items passed
  PASS  corners      15 of 15 items passed
  PASS  power        4 of 4 items passed
  PASS  exceptions   3 of 3 items passed
  FAIL  clocks       27 of 30 items passed
          fail slew/func/typ_1p20V_25C: 152.14 ps (at most 150),
          g_group[1].u_group.table_wdata_q[2]/CLK; 3 of 15938 pins over
  FAIL  constrained  22 of 26 items passed
          fail input_delay/func: 32 inputs have no set_input_delay: scan_in[0] ...
          fail output_delay/func: 32 outputs have no set_output_delay: scan_out[0] ...
  PASS  sdc          33 of 33 items passed
  PASS  ir           2 of 2 items passed
  FAIL  rtl          5 of 6 items passed
          fail registers: 720 of 16889 registers' next states differ from the RTL:
          g_unit[0].u_unit.best_below_q[0] ... and 715 more
  PASS  routing      6 of 6 items passed
  PASS  lvs          10 of 10 items passed

The electrical, clocks and slack misses of the mbist and shift modes repeat
those of func. The gatesim check passed every bench run, the mbist run
among them, on the synthesized and the final netlist from three random
starts and from all ones. The mutants were caught at 30 of 30 and 19 of 20.
The IR maps (``doc/images/ir_vdd.png`` and ``ir_vss.png``) were drawn from
W1's pin voltages: the worst drop is 3.40 mV on VDD and 3.54 mV on VSS, 0.28%
and 0.29% of 1.2 V.

The run ended as follows, after 167 minutes.

::

  PASS  drc          3 of 3 items passed, 9053 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed
  PASS  faults       1 of 1 items passed, 955 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL msp (not signed off): 24 passed; failed: rtl, structure, slack,
  clocks, electrical, constrained

The drc check ran the kit's main and extra rules with no marker. The faults
check planted the stuck SRAM read data bit of ``tests/faults`` and saw the
netlist simulation fail. The power at the workload is 60.5 mW.
``runs/signoff.csv`` was written by this run's ``--record``.

Causes and fixes
================

The setup miss of W1 came from the wire capacitance. The sign-off takes the
extracted capacitance 12% higher at the slow corner and 12% lower at the fast
one (the capacitance unit of its SPEF files), where the flow had read the
nominal extraction at both. The worst path reads an SRAM capture register
across the die to the AXI read data, with 165 fF on the register's output:

::

  g_group[1].u_group.u_sram1.dout_q[10]/Q (sg13g2_sdfrbpq_1)  164.8 fF  0.941  3.169
  rebuffer6514/X (sg13g2_buf_1)                               131.9 fF  0.880  4.049
  _107452_/Y (sg13g2_nand3_1)                                 125.5 fF  1.453  5.859
  u_csr.resp_data_q[10]/D                                                     8.285
  slack                                                                      -0.446

The repair stage now reads a copy of the SPEF for each corner with the
sign-off's capacitance unit, and keeps 10% of the slew and capacitance
limits in hand. The other misses were mended as follows.

===============================  ================================================
Miss                             Fix
===============================  ================================================
unread AXI address bits 1 and 0  listed under [[allow]]: every register and table
                                 word is word aligned, and the specification now
                                 says that those bits are not decoded
trst_n without a port buffer     the repair stage gives every input port whose
                                 buffer was taken out a new one, kept by
                                 dont_touch
clock pin slew 152 ps at typ     the flow constraints aim the tree at 0.12 ns
                                 on clock pins
scan ports without budgets in    scan_in and scan_out get the 2.0 ns budgets of
func and mbist                   the flow in every mode but shift
recovery of rst_n in shift mode  not mended: a 20 ns bound in shift mode met it
                                 in R7, but breaks the specification's longest
                                 maximum delay of 6.25 ns, so it was taken back
tie cell slews at SRAM pins      each load of a tie cell gets its own tie cell
(seen in R6)                     (``repair_tie_fanout``)
===============================  ================================================

The rtl miss is not mended. The equivalence checker proves the same final
netlist equal to the RTL (``make equiv-final``, exit 0), and the sign-off's
own equiv check between the final and the synthesized netlist passed, but
the sign-off's comparison with its reading of the RTL finds 720 registers of
the track units' pair and best-candidate logic different and leaves 1,764
undecided. Its report names no counterexample. The cause was not found in
run W1, and the item stays in ``signoff/pending``. The cause was found at
run R10, and is recorded there.

Layouts after W1
================

R6 and R7 are the flow with the fixes, each built from synthesis in a
folder of its own, and judged by ``signoff run --only
slack,electrical,clocks,constrained,structure,sdc`` with ``-D flow=FOLDER``.
The table gives the sign-off's figures.

===========================  ===========================  ===========================
Check                        R6 (working tree, f3f226c)   R7 (fd27737)
===========================  ===========================  ===========================
structure                    pass                         pass
slack, setup                 -0.010 ns, 2 ends            pass, every mode and corner
slack, recovery in shift     -0.126 ns, 5 ends (6.25 ns   pass with a 20 ns bound,
                             bound)                       which sdc refused
electrical, slew             A_BIST_BM[10] 2.244 ns       A_BIST_BM[10] 1.206 ns
                             (at most 0.595)              (at most 0.595)
electrical, capacitance      302.3 fF (at most 300)       305.3 fF (at most 300)
clocks, constrained          not run                      pass
sdc                          not run                      5 items: scan port budgets,
                                                          20 ns bound (at most 6.25)
===========================  ===========================  ===========================

After R7 the scan port budgets outside shift mode were given
[[timing.port]] entries in the configuration, and the rst_n bound went back
to 6.25 ns. ``signoff run --early`` on the placed DEF of R7 then passed sdc
(33 of 33), constrained (26 of 26) and exceptions (3 of 3). The recovery of
rst_n in shift mode was not timed again with the 6.25 ns bound; R6 missed it
by 0.126 ns.

In the flow's own reading, R7 met setup by 0.015 ns and hold by 0.080 ns
after one repair round, with no router marker and no antenna violation. Its
clock skew over the flops and SRAM clock pins is 0.582 ns at the slow
corner, 0.389 ns at typ and 0.272 ns at fast. The final netlist of R7 is
proved equal to the RTL (exit 0), and the scan shift passes on every chain.
The slew miss of R7 is a tied BIST byte mask pin of
``g_group[1].u_group.u_sram0``, whose tie cell stands outside the macro's
40 um halo, and the capacitance miss is one repair buffer. Both stand in
``signoff/pending``.

Not checked
===========

R6 and R7 had no whole sign-off: their drc, lvs, power, ir, gatesim and rtl
figures are those of W1 on R5, whose layout differs from theirs by the
repair stage.
