=====================================================
Record 009: minimum-quality ECO E2 and release 1.1
=====================================================

Change
======

Version 2 adds the register ``QUAL_MIN`` at 0x2C, a hole of version 1 that
answered DECERR: RW, reset 0, field [3:0]. A candidate is sent only when its
quality is at least ``QUAL_MIN``, and one below it removes no other
candidate. ``ID`` reads 0x4D53020C and the TAP's IDCODE 0x24D53001, so that
software and the tester can tell the two layouts apart. With ``QUAL_MIN`` at
0 or 1 every output is that of version 1. The change is made as an ECO on
the IR ECO's routed layout E1, which the chip integrates, so that its cells,
places, clock tree and pins stay as signed off.

The RTL, specification, port document, model, cases and bench changes are
the patches of ``eco/qual_min/``, in the order of their numbers. ``make
qual-min-src`` applies them without fuzz to a copy of the released sources
in ``build/qual_min_src/``, and the sign-off configuration
``signoff/msp_qmin.toml`` takes the design and the bench from that copy.
``rtl/``, ``tb/`` apart from the two sweeps below, the flow and
``flow/ir_eco.tcl`` are those of release 1.0, so make still builds R17 and
E1 from them.

Review
======

Before the RTL patch and the netlist script were written, the patched
specification and the ECO plan went to a review of their own, which found
eight faults (``doc/design_review.rst``, QM-1 to QM-8). They changed the
plan in four places: word 11 is decoded in the core cycle and gets no hit
flop, the response and ID patches hold whatever the hit flops hold, the new
flops go to four different chains of 508 flops, and IDCODE takes the new
version too.

Where the compare sits
======================

The compare sits at the sort's candidate registers ``u_sort.valid_q[i]``,
which take ``cand[i].valid`` in cycle 21 of a crossing through a clock gate.
On E1 (extracted, slow corner, flow constraints) their D pins are driven by
the track units' ``cand_valid_q`` through a wire and at most one buffer, and
the worst setup slack among them is 3.95 ns. The track units, the other
place where the compare could sit, hold the block's worst endpoints
(``pair_distance_q``, ``m_addr``, +0.055 to +0.09 ns in the flow), and each
unit registers its candidate in its own cycle 17 + k, so that a write could
reach one part of a crossing and not the rest. At the sort every candidate
of a crossing meets one value of ``QUAL_MIN`` in one cycle. A write that
takes effect at the end of cycle 20 of a crossing or earlier applies to it,
a later one from the next crossing on.

Netlist change
==============

``flow/qual_min_eco.tcl`` reads E1's database, finds every object by
instance, pin or net name, and edits the netlist. The cells of the change
are given in the following table.

=================================  =====  ===================================================
Part                               Cells  Function
=================================  =====  ===================================================
Decode of word 11                  7      zero bits gathered where the address flops lie
                                          (west end, middle, beside the CSR), then one AND
Access of this core cycle          3      ``axi_new`` from the named CSR registers
Response                           5      OKAY in place of DECERR for word 11
QUAL_MIN register                  9      4 scan flops, 4 muxes, write enable
Read data                          12     ``QUAL_MIN`` into bits 3:0, ID's version byte
Route to the sort                  12     a buffer at the register and one at each of the
                                          sort's two candidate groups, for each bit
Compare                            96     8 cells a unit: a bit-serial ``>=`` and the AND
                                          in front of ``valid_q[i]``
IDCODE version                     7      Capture-DR of IDCODE, bits 28 and 29
Scan links                         4      buffers at both ends of the two far chain links
Repair                             2      antenna diodes
=================================  =====  ===================================================

In all 157 cells are added (goal 250), none of E1 is moved, removed or
resized, and 277 nets are new or have new pins. The four flops stand
beside ``COEF_S1``, on its clock leaf, which had room for them. Each joins a
different chain of 508 flops ahead of a named flop (chains 12, 15, 17 and
21), so the longest chain stays at 509 flops. The new cells are placed at
their neighbour and legalized with every E1 cell locked, fillers give way
and come back, only the new and changed nets are routed, and the repair
rounds and antenna repair run with E1's cells locked. The picture shows
where the cells went.

.. image:: ../doc/images/qual_min_cells.png
   :width: 640
   :alt: cells of the ECO on the die, near the CSR and the sort

Trials
======

The ECO took six runs of the stage (Q1 to Q6, about 5 minutes each).

- Q1 gave word 11 a hit flop, as the plan had it. Each new flop sat on a
  clock or reset net that already drove 8 loads, the library's fanout
  limit, and the unbuffered ``QUAL_MIN`` nets had 3.3 ns of slew at the
  sort. Setup after the first route was -0.735 ns, and repair added 215
  buffers (356 cells in all).
- Q2 stopped at once: no ``clk_axi`` leaf near the CSR had room for the hit
  flop. Word 11 has since been decoded in the core cycle (QM-1).
- Q3 had the core-cycle decode and the route buffers. Its first route missed
  setup by 0.270 ns at ``u_csr.resp_q[1]``, because the write data and
  strobe flops, which feed the refusal check, now also drove muxes 400 um
  away (a net of 0.161 pF and 1.02 ns of slew), and by 0.044 ns at
  ``u_sort.mu_data[16]``, whose logic had gained a 400 um scan branch to a
  new flop. Repair added 244 buffers (397 cells).
- Q4 put the muxes and the write enable beside the flops that they read,
  and gave the two far chain links a buffer at each end. The first route
  missed by up to 1.217 ns on the new paths alone (x1 gates on long nets),
  which one repair round mended by sizing 7 of the ECO's cells, with no
  buffer. The equivalence checker then found bits 28 and 29 of the TAP's
  data register different: the flop of ``ir_q[0]``, which resets to 1,
  holds its complement.
- Q5 read ``ir_q[0]`` inverted and was proved equal to the patched RTL. The
  sign-off's netlist reader refused it, as a new cell and a new net had one
  name.
- Q6 names the ECO's nets after their driving cell with ``_net``. It is E2.

Checks of E2
============

The own checks of E2 are given in the following table.

=============================  ================================================
Check                          Result (Q6)
=============================  ================================================
Flow timing, slow              setup +0.055 ns (E1 +0.058), hold +0.290 ns
Flow timing, fast              setup +2.588 ns, hold +0.085 ns (E1 +0.085)
Router markers, antennas       0 and 0
Equivalence with the patched   EQUIVALENT (``make qual-min-equiv``)
RTL
Scan shift                     PASS, 32 chains of 117 to 509 flops, 15,882 in
                               all; the cut chain 21 fails alone
Clock skew                     0.445 ns slow, 0.301 typ, 0.230 fast (own check)
Cells added, moved, removed    157, 0, 0
=============================  ================================================

The patched bench passes all twelve runs (``signoff run
signoff/msp_qmin.toml --only lock,design,bench``: 16 of 16). In ``test=axi``
the sweep writes ``QUAL_MIN`` so that it takes effect 16 to 26 edges after
the edge that samples beat 0 of a crossing, from a low value to 9 and back,
twice with the stream shifted by one core cycle, and checks every crossing
against the words of the value that the rule gives it. It failed with the
compare edge set to 20 or to 22 in the bench's rule.

Bench gaps of release 1.0
=========================

On the released RTL, ``test=link_errors`` now sweeps an ``ERR_CNTn`` write
with one byte strobed against an error of its own link, and a
``LINK_ERR`` read at the edge of its update, each over 21 offsets. Both
agree with the port document, so no fault joins the ECO. They failed on an
inverted rule and on three RTL mutations (count before clear, a read that
sees the update, no carry into byte 1). The port document now states how a
one-byte clear meets the count.

Sign-off of E2
==============

W6 is the whole ``signoff run signoff/msp_qmin.toml --record`` on E2, at
94afffe. It ran from 15:57 to 17:27 UTC (90 minutes), beside the CI test C9
for its first 40 minutes, and ended SIGNOFF PASS with 30 checks; rebuilt,
levels, faults and record had nothing to judge (the record was written).
Its DRC ran the 862 rules of the kit with the extra rules, since W6 is not a
release run. Some lines of its report:

::

  PASS  bench        16 of 16 items passed, 62 s
  PASS  equiv        6 of 6 items passed, 449 s
  PASS  mutants      2 of 2 items passed, 614 s
  PASS  slack        63 of 63 items passed, 687 s
  PASS  gatesim      24 of 24 items passed, 888 s
  PASS  frozen       6 of 6 items passed, 899 s
          note: clock_tree: frozen.except allows 4 changes
  PASS  ir           2 of 2 items passed, 1334 s
  PASS  lvs          10 of 10 items passed, 1683 s
  PASS  rtl          7 of 7 items passed, 1809 s
  PASS  drc          3 of 3 items passed, 5237 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS msp_qmin: 30 passed; not applicable: rebuilt, levels, faults, record

The goals of the ECO, set in ``signoff/msp_qmin.toml`` before the first
trial ran, read: cells added 155 (at most 250; the sign-off leaves the 2
antenna diodes out of its count), removed 0, moved 0, drop 0.69058% (at most
0.84). The rtl check compared 53,066 points, of which 503 rest on random
cycles, the same bend products and seed ranks as in W3. Mutant 103
survives, as before.

The figures of E1 (W5) and E2 (W6) are given in the following table, both
at the virus's activity.

=============================  ==============================  ==============================
Figure                         E1 (W5)                         E2 (W6)
=============================  ==============================  ==============================
Setup, func and mbist, slow    +0.117 ns                       +0.104 ns, SRAM read data into
                                                               ``resp_data_q[31]``
Setup, shift, slow             +1.504 ns, reset recovery       +1.477 ns
Hold, func and mbist, fast     +0.094 ns                       +0.094 ns
Hold, shift, fast              +0.080 ns                       +0.081 ns
Clock skew, port skew          0.383, 0.146 ns                 0.383, 0.148 ns
Power at the virus, typical    278.09 mW                       278.26 mW
Drop, VDD                      8.12 mV (0.68%)                 8.13 mV (0.68%), same pin
Drop, VSS                      8.28 mV (0.69%)                 8.29 mV (0.69%), same pin
Placed cells, utilization      152,402, 69.2%                  152,559, 69.2%
Synthesized cells, registers   115,990, 15,938                 116,386, 15,942 (patched RTL)
Wire                           12.27 m                         12.32 m
Nets rerouted against start    150 (823 by the sign-off)       277 (563 by the sign-off)
DRC (extra rules), LVS         clean                           clean
Router markers, antennas       0 and 0                         0 and 0
Mutants, coverage              100%, 95%; 99.4%, 95.0% (W3)    100%, 95%; 99.4%, 95.1%
=============================  ==============================  ==============================

The worst slack of each mode and corner, from the sign-off's figures of W5
and W6, is given in the following table, in ns. The func and mbist modes
read alike, as both time the same core paths.

======  ==========  ======  ==========  ==========  ==========  ===========
Check   Mode        Layout  Slow        Typical     Fast        Change
======  ==========  ======  ==========  ==========  ==========  ===========
Setup   func/mbist  E1      +0.117      +2.007      +2.593
Setup   func/mbist  E2      +0.104      +2.007      +2.592      -13 ps slow
Setup   shift       E1      +1.504      +3.096      +3.998
Setup   shift       E2      +1.477      +3.080      +3.988      -27 ps slow
Hold    func/mbist  E1      +0.282      +0.168      +0.094
Hold    func/mbist  E2      +0.282      +0.168      +0.094      none
Hold    shift       E1      +0.306      +0.173      +0.080
Hold    shift       E2      +0.305      +0.173      +0.081      1 ps
======  ==========  ======  ==========  ==========  ==========  ===========

The worst setup path of E2 is a table read into ``resp_data_q[31]``, a
register that the ECO did not touch but whose neighbours' nets it
rerouted; it stands 13 ps below E1's worst and 0.104 ns above the limit.
The tap currents moved by 0.06 mA at most (``scripts/tap_currents.py`` on
W6's solve), so the chip's share of the drop stays as for E1.

Rebuild of R17 and E1
=====================

The CI test C9 (``.ci/run`` in a clean clone of 94afffe, empty HOME) built
R17, E1 and E2 from synthesis and passed in 1,885 seconds. Its DEFs of R17
and E1 are byte for byte those of the release run REL of release 1.0
(sha256 4b72ea6b... and bb895673...), and R17's GDS has REL's hand-off
checksum (477b5a49...), so the ECO's patches leave the released layouts as
they were. Its E2 DEF equals the one that W6 read.

Release 1.1
===========

Release 1.1 is commit 1626237. The release run REL2 cloned the repository
at that commit into an empty folder, with ``build/`` an empty folder of its
own, and ran ``make signoff SIGNOFF_FLAGS=--release``. It started at
17:29:43 and ended at 19:33:48 UTC on 2026-12-24 (124 minutes) with make's
exit status 0; the CI test C10 ran beside it for its first 28 minutes. It
checked the programs and modules first, built R17, E0, E1 and E2 with their
GDS and hand-off views, and passed the own checks: the floorplan check, the
four-state reset check, the three proofs of the equivalence checker
(synthesized and final netlist of R17, E2's netlist against the patched
RTL), the scan shift through all 32 chains of R17 and of E2 and the failure
of the cut chain 21 in each, the clock skew of R17 and E2 at every corner,
and the pending check of the three routed summaries. Then the three sign-off
runs, one after the other:

::

  PASS  rtl          7 of 7 items passed, 1522 s
  PASS  drc          3 of 3 items passed, 1525 s
  PASS  faults       1 of 1 items passed, 662 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS msp: 31 passed; not applicable: frozen, rebuilt, levels

  PASS  frozen       6 of 6 items passed, 778 s
  PASS  lvs          10 of 10 items passed, 1551 s
  PASS  drc          3 of 3 items passed, 1663 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS msp_eco: 31 passed; not applicable: rebuilt, levels, faults

  PASS  frozen       6 of 6 items passed, 807 s
  PASS  ir           2 of 2 items passed, 1295 s
  PASS  lvs          10 of 10 items passed, 1612 s
  PASS  drc          3 of 3 items passed, 1725 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS msp_qmin: 31 passed; not applicable: rebuilt, levels, faults

The ``record`` check of each found its figures within 2% of
``runs/signoff.csv`` (W3's, W5's and W6's). The DEFs of R17, E1 and E2 that
REL2 built are byte for byte those of REL (R17, E1) and W6 (E2), and every
hand-off checksum of release 1.0 in the integration notes came out again;
E2's are listed there. At a release the sign-off's DRC leaves out the kit's
extra rules (590 rules); W6 ran the 862 rules with them on the same E2.
The IR maps in ``doc/images`` are REL2's, each titled with its layout. The
CI test C10 (``.ci/run`` in a clean clone of 1626237, empty HOME) passed in
1,684 seconds.

Open
====

- The patched specification (``build/qual_min_src/doc/spec.rst``) still
  names only the hand-off folders of R17 and E1 in its hand-off section;
  the integration notes name E2's.
- Every ``clk_axi`` leaf of E1 and E2 drives the fanout limit, so a later
  ECO can add no ``clk_axi`` flop without a new clock buffer.
- The points left open by release 1.0 (worst drop pins, random rtl points,
  tie-pin slews in the flow's timer, global-route overflow, one placement
  seed, mutant 103) stand as they were.
