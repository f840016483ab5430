=====================================================
Record 011: release run of 2.0 and the route overflow
=====================================================

Release run REL3
================

REL3 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
0ee6f64, checked out beside the locked limits, with ``build/`` linked to an
empty folder. It rebuilt the base layout from the RTL, its GDS, hand-off
views and pictures, ran the own checks and then both configurations with the
release bars, one after the other. It took 75 minutes and ended with exit 0,
and left the clone's checkout as it was (no change that git reports).

- The flow rebuilt B5: the final DEF equals B5's byte for byte (MD5
  3e38ba1d...), and all twelve hand-off checksums equal the list of the
  integration notes (section Checksums).
- Own checks: floorplan check passed; reset check passed; the synthesized
  and the final netlist were each proved EQUIVALENT to the RTL; the scan
  shift passed on all 32 chains, and failed on the cut chain, as it must;
  the clock skew check passed at the slow, typical and fast corners; the
  pending check passed, with ``routed_overflow`` (33) listed.
- ``signoff/msp.toml`` (workload): SIGNOFF PASS, 31 checks, the ``record``
  check among them (20 of 20 figures within 2% of ``runs/signoff.csv``).
- ``signoff/msp_eco.toml`` (power virus, IR ECO limits): SIGNOFF PASS, 30
  checks, ``record`` 20 of 20, goal ``ir_drop_pct`` 0.611 (at most 0.84).

The release bars pass, and the sign-off command has nothing open. The
project's own pending row ``routed_overflow`` stays open, so release 2.0 is
not signed off (section Global route overflow).

The figures equal those of W7 and W8 (record 010), since the layout is the
same:

=================================  =============================  =============================
Figure                             msp (workload)                 msp_eco (virus)
=================================  =============================  =============================
Setup slack, worst                 +0.135 ns                      +0.135 ns
Hold slack, worst                  +0.098 ns                      +0.098 ns
Clock skew                         0.455 ns                       0.455 ns
Drop, VDD                          4.93 mV (0.411%)               7.33 mV (0.611%)
Power                              175.24 mW                      273.12 mW
Clock / sequential /               52.55 / 57.04 / 30.00 /        57.60 / 88.47 / 64.63 /
combinational / macro (mW)         35.64                          62.43
Placed cells, fill apart           155,804                        155,804
Wire                               11.81 m                        11.81 m
=================================  =============================  =============================

Lines of the reports
--------------------

From REL3 (``build/signoff/msp`` and ``build/signoff/msp_eco`` of the
clone)::

  PASS  slack        63 of 63 items passed, 550 s
  PASS  ir           2 of 2 items passed, 1254 s
  PASS  lvs          10 of 10 items passed, 1563 s
  PASS  drc          3 of 3 items passed, 1662 s
  PASS  rtl          7 of 7 items passed, 1662 s
        note: not a full proof: 503 of 53066 compare points rest on 20000 random cycles
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS msp: 31 passed; not applicable: frozen, rebuilt, levels

  PASS  ir           2 of 2 items passed, 1143 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS msp_eco: 30 passed; not applicable: frozen, rebuilt, levels, faults

From the pending check of REL3::

  PASS   routed_antenna 0
  PASS   routed_drc 0
  PASS   routed_hold 0.084 ns
  LISTED routed_overflow 33
  PASS   routed_setup 0.000 ns
  PASS   routed_spares 1103
  PASS   routed_ties 0
  PENDING CHECK PASSED

Extra DRC rules and density
===========================

X1 is ``make drc-extra`` in REL3's clone after that run, that is ``signoff
run signoff/msp_extra.toml --only drc`` on the release GDS with the kit's
extra rules. It ran 862 rules in 78 minutes and found no violation, and the
GDS holds every shape and cell of the database::

  gds/wires pass 0 shapes of the database are missing from the GDS
  gds/cells pass 0 cells differ between the GDS and the database
  deck pass ran 862 KLayout rules
  PASS  drc          3 of 3 items passed, 4701 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
        note: density was not checked

No run of the project had checked the kit's density rules, which the
configurations leave out. Run D1 ran them once on the release GDS, from a
copy of ``signoff/msp_extra.toml`` with ``density = true`` in place of the
extra rules (not committed; it took 26 minutes). The block carries no fill,
and its density, with the SRAMs counted as black boxes, is below the kit's
global minimum on six layers:

==========  ========  ====================
Layer       Density   Kit's bounds
==========  ========  ====================
Activ       33.62%    35% to 55%
GatPoly     17.45%    15% or more
Metal1      31.06%    35% to 60%
Metal2      15.87%    35% to 60%
Metal3      24.32%    35% to 60%
Metal4      18.33%    35% to 60%
Metal5      19.25%    35% to 60%
TopMetal1   27.81%    25% to 70%
TopMetal2   42.85%    25% to 70%
==========  ========  ====================

The rules that fail are the global minima of Activ and Metal1 to Metal5
(AFil.g, M1.j to M5.j) and the 800 x 800 um window minima of Metal2 to
Metal5 (M2Fil.h to M5Fil.h, 10 to 24 windows each). The SRAMs' own metal
is not counted, so the block's true density is higher, by how much was not
measured. Fill is thus left to the chip's fill step, which must fill the
block's area in the merged GDS; this stays open, and the integration notes
say so.

Clock skew
==========

The sign-off's clock skew of B5 is 0.455 ns (limit 0.6 ns), against 0.383
ns in release 1.1's E2. Run K1 read the clock arrival of every register on
``clk`` and ``clk_axi`` at the slow corner, midway between early and late,
on the sign-off's slow parasitics of REL3 (a copy of
``scripts/clock_skew.tcl`` that splits the sinks), and split the registers
into the SRAM read registers (``dout_q``) and the rest:

======================  =======  ========  ========  ========  ========
Registers               Count    Earliest  Latest    Mean      Spread
======================  =======  ========  ========  ========  ========
SRAM read registers     480      2.801     3.054     2.914     0.254
All other registers     15,496   2.600     2.932     2.752     0.333
All                     15,976   2.600     3.054     2.756     0.455
======================  =======  ========  ========  ========  ========

The spread of 0.455 ns runs from ``g_unit[3].u_unit.target_eta_q[0][3][0]``
(2.600 ns) to the read register ``g_group[1].u_group.u_sram0.dout_q[2]``
(3.054 ns), and equals the sign-off's figure. The read registers come late
on purpose: the tree stage gives the read registers of a leaf that leads
its macro a clock buffer of their own (143 in B5; record 010, layout B2),
because the SRAM read path binds setup. Without them the registers spread
over 0.333 ns, less than in release 1.1. The rise of the skew is therefore
the read registers' added delay, which the slack of their onward paths
covers (setup +0.135 ns, hold +0.098 ns at sign-off).

Global route overflow
=====================

B5's global route ends 33 tracks over the adjusted capacity on 31 edges.
Every such edge still had free tracks under the unadjusted capacity, and the
detailed route ends with no marker. The trials O1 to O19 looked for the
cause and for a layout without overflow. They ran working-tree copies of
the flow after 0ee6f64 to the global route of the route stage, after its
repair round (``make groute``), from the stage that each change touches;
none of their changes was committed. Their tracks are given in the
following table.

=====  ======  ===================================================================
Trial  Tracks  Change against B5
=====  ======  ===================================================================
O1     33      three more incremental routes with nothing changed
O2     32, 23  a full route after the repair round, 100 and 300 rounds
O3     41      placement aimed at 90% of the routing capacity
O4     46      placement aimed at 80%
O5     17      stacks from Metal1 to TopMetal1 at most 4 cuts wide (14 in B5)
O6     12      stacks at most 6 cuts wide
O7     19      O6, middle row channels 72.00 um
O8     11, 9   O5, middle row channels 72.00 um; then a full route of 300 rounds
O9     28      O6, middle row pitch of 67 router cells (channels 65.76 um), each
               channel wall half a router cell from the cell edge
O10    25      O9 with O5's stacks
O11    9       O9, middle row one cell row (3.78 um) north
O12    9       O6, middle row one cell row north
O13    19      O6, second TopMetal1 straps left out over the middle row (19 with
               O5's stacks too)
O14    4,520   O6, no Metal2 and Metal4 reserve in the SRAM rows' channels, by
               region adjustments on both layers
O15    27, 14  O6, a full route after the repair round, 300 and 600 rounds
O16    8       O6, O13, channels 72.00 um and the middle row one cell row north
O17    12      O6, middle row channels 88.32 um
O18    21, 15  O6, the first route without timing weights; then full routes of
               300 and 600 rounds (15 both)
O19    9       O11, with 200 rounds asked of the incremental route, which kept
               its 50
=====  ======  ===================================================================

What the trials showed:

- In B5, 21 of the 31 edges lay in router columns under a TopMetal1 strap
  with stacks down to the rails (every 50.16 um), 6 at the east edge strap
  and 3 at the middle row's channel mouths. A stack of 14 cuts closes 12
  tracks of Metal2 and of Metal4 at every rail. Narrower stacks (O5, O6)
  took all of these away.
- What was left sat at the mouths of the middle row's channels, at the
  router columns along the channel walls. A count of the route guides of
  O11 at the channel's mouth gave 13 to 14 wires on Metal2 and 16 on Metal4
  in each of the channel's router columns, about each layer's adjusted
  capacity: the channel was full across its width, and its walls, where a
  macro leaves part of a router column, took the last wires. Wider channels
  (O7, O17), walls moved to half a router column (O9 to O11) and more
  TopMetal1 over the row (O13) moved the excess without removing it.
- More rounds of the router (O2, O8, O15, O18) changed the count both ways.
- O14 overflowed at the SRAM rows' pin edges and halos and in the zones
  beside the rows, on edges of 2 to 5 tracks. Its cause was not traced, and
  it shows nothing about the channels.

No trial reached zero. Each layout change would also have needed new
whole runs with ``--record`` and a new release run, so B5 stays the layout
of release 2.0, and ``routed_overflow`` stays open. The next layout would
start from O6's stacks, which add routing room under every stacked strap,
and has to take load off the middle row's crossings: fewer nets that cross
the row, or the SRAMs of the middle row moved into the north and south
rows.

Not run or open
===============

- The kit's density rules fail on the block without fill (D1); no fill is
  drawn in the block.

- ``routed_overflow``: 33 tracks in the release layout (B5); the best trial
  reached 8.
- REL3 ran with the session's home folder, not an empty one. CI, which runs
  with an empty home folder, rebuilt the same layout (C11, C12, and C13 on
  the tree of these records before the extra DRC lines were added: 552 s,
  final DEF equal to B5's).
