======================================================
Record 012: layout B6, a global route without overflow
======================================================

B5, the layout of release 2.0's first cut (commit 0ee6f64), ended its global
route 33 tracks over the adjusted capacity (record 011), and the trials O1 to
O19 had reached 8 at best. The trials O20 to O57 below looked again, with
the route crossings of the middle SRAM row measured at each step, and O53
and O57 reached none. O57's changes, with its power grid mended after a
failed sign-off, make layout B6. B6 closes the overflow, but its drop at
the power virus misses release 2.0's goal, so it is not released, and
release 2.0 stays 0ee6f64 with B5.

Route crossings of the middle row
=================================

``make route-crossings`` (``scripts/route_crossings.tcl``) reads a global
route and reports the nets with pins on both sides of the middle row's
halos, by the module of their driver (a buffer is followed back to the cell
that drives it), the route guides that cross the row's middle line by layer
and zone, and the use of each channel's Metal2 and Metal4 in the router's
cells. Use counts the layer reserve and obstructions with the wires, so
100% is a full layer. On B5 (``build/flow`` of 0ee6f64):

============  ========  ========  ========  =========  ======  ==============
Zone          Width     Metal2    Metal4    TopMetal1  Total   Channel use
============  ========  ========  ========  =========  ======  ==============
west zone     172.80    296       318       10         624
macro 1       416.64    2         6         71         79
channel 1     64.32     152       166       10         328     94% / 95%
macro 2       416.64    1         2         74         77
channel 2     64.32     157       184       10         351     93% / 94%
macro 3       416.64    1         1         70         72
channel 3     64.32     147       188       11         346     93% / 94%
macro 4       416.64    3         7         70         80
channel 4     64.32     136       167       9          312     91% / 92%
macro 5       416.64    0         0         71         71
east zone     173.28    388       421       16         825
============  ========  ========  ========  =========  ======  ==============

1,894 signal nets have pins on both sides: 744 driven by synthesized logic
of no named register, 286 by the CSR, 233 by the broadcast stages, 176 by
the track units, 157 by the table groups, 135 by the clock tree and clock
gates, 83 by the sort, 57 by ports and 23 by the rest. The four channels
were full over their whole length, and TopMetal1 over the macros, cut into
lanes by a strap every 25.08 um, carried about 72 routes a macro.

Trials O20 to O57
=================

Each trial ran a working-tree copy of the flow after 0ee6f64 from the stage
that its change touches to the global route after the repair round, as
``make groute`` does, on four threads. O20 starts from O12 of record 011
(stacks at most 6 cuts wide, the middle row one cell row north, where its
south edge lies on a router cell boundary). Router cells are 7.2 um square.
"Over" is the overflow in tracks after the repair round.

=====  ========  ========================================================================
Trial  Over      Change
=====  ========  ========================================================================
O20    7         O12; TopMetal1 straps over each middle-row macro cut from the TopMetal2
                 strap south of the row to the one north of it (567.06 to 759.30 um),
                 keeping the outermost strap of each rail and the one nearest the middle
O21    6         O20 keeping only the outermost straps
O22    10        O20; middle row at a pitch of 67 router cells (channels 65.76 um), the
                 first macro's east edge on a router cell boundary
O23    13        O22 at 68 router cells (72.96 um)
O24    7         O20; every strap between the row's west and east ends cut, channels
                 too, but one strap of each rail nearest a quarter and three quarters of
                 each macro's width
O25    7         O24 on O22's row
O26    7         O24; TopMetal1 closed to signals in the channels and halos by region
                 adjustments
O27    8         O26 in the channels alone
O28    9         O24; pitch 67, each macro 0.6 of a router cell into its first column
O29    7         O28 at pitch 68 (72.96 um); all 7 edges horizontal, in the bands
O30    6, 6      O29; a full route after the repair round, 300 and 1,000 rounds (setup
                 -0.049 ns at global route)
O31    4         O29; the first route without timing weights
O32    7         O29; the stacks of every other rail moved to the rail's second strap
O33    6         O32 and O31
O34    70        O31; a further reserve of 15% on the router cells over capacity and a
                 full route, three rounds: it grew each round, as region adjustments
                 did in O14
O35    7         O31; the stacks in a checkerboard (each strap keeps every other rail of
                 its net)
O36    7         O35 with timing weights
O37    6         O35; SRAM read registers 51 um beyond their macro instead of 44
O38    6         O35; stacks at most 4 cuts wide
O39    5         O35; during global placement, regions north of the middle row for the
                 registers of groups 0 and 1 and south of it for group 2, every other
                 cell given the side of most of its neighbours (the placer closes a
                 region to cells of no region). Setup -1.147 ns at global route, and
                 1,880 nets still crossed the row
O40    5         O31 at pitch 70 (87.36 um); all 5 edges horizontal, in the bands
O41    3         O31 at pitch 69 (80.16 um)
O42    6         O31; read registers at 51 um
O43    1         O40 and O35 (pitch 70, checkerboard, no timing weights)
O44    1         O43; read registers at 51 um
O45    2         O44; stacks at most 4 cuts wide
O46    1         O43; stacks at most 4 cuts wide
O47    4         O44; macros 0.467 of a router cell into their first column
O48    1         O44; placement density 0.70 instead of 0.72
O49    2         O44 with the middle row at B5's height
O50    2         O49; the nets that the congestion report names marked for the
                 incremental route again, three rounds: no change (on O44 and O45 the
                 marking stopped with a database error)
O51    1, 1, 1   O44, O46 and O43 with 300 rounds in the first route
O52    1         O44; Metal3 and Metal5 tracks half a pitch off the rails
O53    0         O43; Metal3 and Metal5 tracks half a pitch off the rails
O54    2         O53 with the grid builder's short TopMetal1 pieces removed (see below)
O55    1         O54; read registers at 51 um
O56    1         O54; stacks at most 4 cuts wide
O57    0         O54; read registers at 51 um and stacks at most 4 cuts wide
=====  ========  ========================================================================

What the trials showed:

- Cutting the TopMetal1 straps over the middle row took TopMetal1 routes over
  the macros from about 72 a macro (B5) to 74 to 109 (O44). It did not by
  itself empty the channels: the placement puts connected cells at both
  mouths of a channel, and their nets keep to it.
- Wider channels took the vertical overflow away: at 87.36 um (O40 and
  later) the channels' use fell to 67 to 89%, but for the westmost at 97%
  (O44). What remained was horizontal, in the bands between rows 0 and 1,
  at the router columns of the stacked straps. A stack on a rail is 0.29 um
  tall on Metal3 and Metal5; with the tracks on the rails, 0.42 um apart, it
  closed the track on the rail and its two neighbours, three on each layer,
  at every rail of the strap's net. The checkerboard (O35, O43) halved the
  stacks in each column, and tracks half a pitch off the rails (O52, O53)
  leave two tracks closed a stack instead of three.
- The last edges of O43 to O56 lay each at another place (a stacked column in
  a band, the row of read registers and SRAM ties north of the middle row, a
  channel wall), one or two tracks over, and more router rounds did not move
  them (O51). Most of the band edges lay in stacked columns at y = 1,087
  to 1,109 um; a stack's TopVia1 landing, 1.26 um tall on Metal5, closes
  four Metal5 tracks besides the two of Metal3. O53 and O57 ended without any. The
  margin is thin: O52, O53's change on O44, kept one edge, and O55 and O56,
  each with half of O57's change, one each.
- The nets that cross the middle row stayed at about 1,900 whatever the
  placement (1,894 in B5, 1,880 in O39, 1,991 in O44): they join the groups
  on both sides to the CSR, the broadcast stages and the sort, and the side
  regions of O39 only moved them from named registers to synthesized logic.
- Region adjustments on the signal layers made the overflow grow (O34), as in
  O14; their cause was not traced.

O44's flow changes rebuilt through make in a clean clone of 0ee6f64 (run
M1: ``make groute``, four threads): the tree stage's DEF equalled the
trial's byte for byte, and the route ended with the same one edge.

Layout B6
=========

O53 was written into the flow and built through detailed routing (run L1).
Its route ended with 44 router markers, all TopMetal1 spacing at four
second straps. Where the middle row of O53 cuts rails short in its
channels, the grid builder adds short pieces of TopMetal1 that feed those
rail stubs (under the TopMetal2 straps beside the row), and the second
straps, placed midway between their neighbours, took the pieces for straps
and stood 0.74 um from the next strap. Counting only straps over half the
core's height left one second strap over the vias of a piece (run L2: 8
markers, TopVia2 cut spacing; global route 1 track over). Removing the
pieces cleared the markers (run L3: none; global route 2 tracks over, O54),
and O57 added the two changes that brought the route back to none. That
layout, L4, was committed as 630c9f6, and its own checks passed, but its
whole sign-off W9 (``signoff run signoff/msp.toml --record`` at 85f9218,
stopped in its faults check once the cause was known) failed on the grid:

::

  FAIL  grid         5 of 7 items passed, 104 s
          fail connected/VDD: 2000 pins and shapes are cut off: FILLER_159_0/VDD, ...
          fail connected/VSS: 1789 pins and shapes are cut off: g_group[1].u_group.u_sram1.u_macro/VSS!, ...
  FAIL  macros       6 of 7 items passed, 148 s
          fail supply/RM_IHPSG13_1P_256x32_c2_bm_bist: 5 faults: g_group[1].u_group.u_sram0.u_macro/VSS! does not reach the grid of VSS, ...
  ERROR ir           0 of 2 items passed, 827 s
  FAIL  lvs          9 of 10 items passed, 1310 s
          fail opens: 2 opens: VDD is in 44 pieces, ... VSS is in 6 pieces, ...

Two causes, both in the grid stage, which the global-route trials had not
looked at:

- The rails beside the SRAM rows and their halos are pieces of about 84 um
  with one stack each, and the checkerboard took that stack from every
  other one of them, and with the short TopMetal1 pieces gone the rail
  stubs in the channels had none either.
- Of the straps kept over each middle-row macro, those of VSS were second
  straps, which have no vias down to the macro's Metal5 straps, so the five
  macros' ``VSS!`` pins reached no strap.

The grid stage now keeps the westmost and eastmost stack of every rail
piece out of the checkerboard, keeps the grid builder's short pieces and
leaves out the one second strap that would stand within 1.64 um of one
(in channel 4), and chooses the kept straps over the middle row among the
grid builder's own, which carry those vias. ``check_power_grid`` of the
grid stage then found no unconnected shape on either net, against 43 before,
and the global route of the rebuilt layout, B6, again ended with no edge
over capacity and its detailed route with no marker.

B6 is O57 with these fixes, written into the flow:

- ``flow/floorplan.tcl``: Metal3 and Metal5 tracks half a pitch off the
  rails (y offset 0.21 um at 0.42 um).
- ``flow/macros.tcl``: the middle row at a pitch of 70 router cells, 87.36 um
  channels, each macro 4.32 um into its first router column, and one cell
  row north of the even split, its south edge at 604.80 um.
- ``flow/pdn.tcl``: stacks from the rails to TopMetal1 at most 4 cuts
  wide, in a checkerboard that spares the end stacks of every rail piece;
  TopMetal1 straps cut between the row's ends from 567.06 to 759.30 um, but
  one of the grid builder's straps of each rail near a quarter and three
  quarters of each macro; no second strap beside the grid builder's short
  pieces.
- ``flow/place.tcl``: SRAM read registers that move to their pins stand
  51 um from the macro, a router row beyond the SRAM ties at 41 um.
- ``flow/route.tcl``: the first route without timing weights. The router
  writes no congestion report when no edge ends over capacity, so the stage
  removes the report before each route and counts a route that leaves none
  as one without overflow.

The outline, pins, pin order and taps do not move.

The flow of B6 at a17be1a (``make final gds handoff`` on eight threads)
ended with no router marker, no antenna violation, no tie net over its
bounds (farthest pin 34.89 um), 1,086 spare cells in 90 clusters (one grid
site of B5 falls into the middle row's keep-out) and a utilization of 69%.
The flow's timer gave no negative setup slack and a hold slack of +0.076 ns.
The power grid stage placed 52 second straps and left one out beside a
short piece, left 4,020 stacks out of the checkerboard and cut 76 straps
over the middle row; TopMetal1 straps take 24.1% of the core's width, cut or
not. ``check_power_grid`` on the final database finds every shape of VDD
and of VSS connected.

The route crossings of B6 (``make route-crossings``):

============  ========  ========  ========  =========  ======  ==============
Zone          Width     Metal2    Metal4    TopMetal1  Total   Channel use
============  ========  ========  ========  =========  ======  ==============
west zone     123.84    198       221       2          421
macro 1       416.64    0         0         74         74
channel 1     87.36     187       218       16         421     95% / 96%
macro 2       416.64    0         0         84         84
channel 2     87.36     143       152       15         310     81% / 75%
macro 3       416.64    0         0         84         84
channel 3     87.36     158       187       16         361     90% / 90%
macro 4       416.64    0         0         75         75
channel 4     87.36     124       140       9          273     71% / 71%
macro 5       416.64    0         0         109        109
east zone     130.08    245       252       10         507
============  ========  ========  ========  =========  ======  ==============

1,998 nets have pins on both sides. The congestion map
(``doc/images/congestion.png``) colours each router cell by its use over
capacity; the fullest cells lie in band 1 west of the middle and in
channel 1, which is full over its length but for 4 to 5%.

Own checks on B6 (``make check reset-x equiv equiv-final scan-shift
scan-shift-broken clock-skew`` and the pending check, at a17be1a):

- floorplan check passed; reset check passed;
- the synthesized and the final netlist each EQUIVALENT to the RTL;
- scan shift passed on all 32 chains (17 of 509 flops, 14 of 508 and the
  ``clk_axi`` chain of 117), and the cut chain failed, as it must;
- clock skew passed at the three corners: at the slow corner the 15,975
  flops of ``clk`` and ``clk_axi`` spread over 0.433 ns, and 0.518 ns with
  the SRAMs' clock pins (limit 0.6 ns);
- the pending check passed, with ``routed_overflow`` 0 and nothing listed.

Run F2, ``make frame-check`` against release 1.1's abstract (SHA-256
be349e5..., rebuilt from 1626237 in run F1), passed: the outline and all
484 pins and taps agree.

Release run of the first cut with an empty home folder
======================================================

REL4 ran ``make signoff SIGNOFF_FLAGS=--release`` of 0ee6f64 in a clean
clone beside the locked limits, with ``build/`` and the home folder empty,
from 08:59 UTC. It rebuilt B5's final DEF byte for byte (MD5 3e38ba1d...)
and the twelve checksums of its views, passed every own check (with
``routed_overflow`` 33 listed) and ended ``signoff/msp.toml`` with SIGNOFF
PASS, 31 checks, ``record`` 20 of 20, in 27 minutes. It was stopped during
``signoff/msp_eco.toml``, so that the whole runs of B6 could start, one
sign-off at a time; REL3 had passed that configuration on the same layout.

Whole sign-off of B6
====================

W10 is ``signoff run signoff/msp.toml --record`` on B6 at a17be1a: SIGNOFF
PASS, 30 checks (record not compared, since it wrote the figures), in 40
minutes. W11 is ``signoff run signoff/msp_eco.toml --record`` after it, at
the power virus on release 1.0's IR ECO limits, in 27 minutes: SIGNOFF
FAIL, 28 checks passed and the goals failed. Its drop of 12.4 mV on VDD
(1.035%) and 14.6 mV on VSS (1.22%) keeps within the limit of 1.6% but
misses the goal of 0.84% that release 2.0 set itself before its runs (B5:
0.611%)::

  PASS  ir           2 of 2 items passed, 1158 s
  PASS  lvs          10 of 10 items passed, 1491 s
  PASS  drc          3 of 3 items passed, 1583 s
  FAIL  goals        5 of 6 items passed, 0 s
          fail ir_drop_pct: 1.2196 (at most 0.84)
  SIGNOFF FAIL msp_eco (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The figures of W10 and W11 beside those of B5 (W7, W8) are given in the
following table.

=================================  =====================  =====================
Figure                             B6 (W10, W11)          B5 (W7, W8)
=================================  =====================  =====================
Setup slack, worst                 +0.124 ns (func and    +0.135 ns (func and
                                   mbist, slow)           mbist, slow)
Hold slack, worst                  +0.054 ns (shift,      +0.098 ns (func and
                                   fast)                  mbist, fast)
Clock skew                         0.445 ns               0.455 ns
Port skew                          0.200 ns               0.253 ns
Drop at the workload, VDD          7.72 mV (0.644%)       4.93 mV (0.411%)
Drop at the workload, VSS          8.09 mV (0.674%)       4.70 mV (0.391%)
Drop at the power virus, VDD       12.4 mV (1.035%)       7.33 mV (0.611%)
Drop at the power virus, VSS       14.6 mV (1.220%)       7.11 mV (0.593%)
Power at the power virus           268.77 mW              273.12 mW
Power at the workload              172.78 mW              175.24 mW
Clock / sequential /               51.25 / 56.90 /        52.55 / 57.04 /
combinational / macro (mW)         28.99 / 35.64          30.00 / 35.64
Placed cells, fill apart           154,424                155,804
Wire                               11.63 m                11.81 m
Global route overflow              0                      33
DRC (main rules), LVS, routing     clean                  clean
Mutants, all and control           100% and 95%           100% and 95%
=================================  =====================  =====================

The drop at the workload rose by 2.8 to 3.4 mV, and at the virus by 5.1 to
7.5 mV. Its worst pins lie in the rows just north of the middle row's halo
(at the workload VDD at (667.2, 779.1) um and VSS at a read register at
(2392.3, 775.2) um; at the virus (1930.1, 778.3) um and the read register
at (1566.2, 775.2) um), where B5's worst VDD pin lay too, but
the pins' mean drop rose as much over the whole core: in every band of
25 um between y = 450 and 1,000 um the mean VDD drop is 4.5 to 5.6 mV,
above B5's worst. The cut TopMetal1 straps take the middle row's TopMetal2
straps out of the feed of the rows beside it, and the stacks are 4 cuts
wide instead of 14 and stand at every other rail; which of these carries
most of the rise was not measured.

Drop with B5's stacks on B6 (trial I1)
======================================

Trial I1 took B6's flow at b4a01bc in a clean clone with the stacks of B5:
as wide as the grid builder makes them (14 cuts) and at every rail, all
else as in B6, built it to GDS (``make final gds``, four threads) and ran
``signoff run signoff/msp_eco.toml --only power,ir`` on it. Its global
route ended 196 tracks over capacity, and at the power virus (271.31 mW)
its drop was 7.28 mV on VDD (0.607%) and 8.12 mV on VSS (0.677%), within
the goal of 0.84%::

  PASS  power        4 of 4 items passed, 492 s
  PASS  ir           2 of 2 items passed, 870 s
  drop/VDD 0.60683 % (at most 1.6), 7.28 mV at input29197 (12.196, 680.715)
  drop/VSS 0.67675 % (at most 1.6), 8.12 mV at rebuffer3040 (1351.86, 774.594)

So B6's narrower and sparser stacks carry nearly all of its rise in drop,
and they also carry the last tracks of its global route: with B5's stacks
the route overflows again, with B6's the drop misses the goal. The cut
TopMetal1 over the middle row costs about 1 mV on VSS just north of the row
(8.12 mV at (1351.9, 774.6) um against B5's 7.11 mV).

Two more trials on the same base, each built to GDS and run with
``--only power,ir`` on the virus:

=====  ===========================================  ========  ===============================
Trial  Stacks                                       Overflow  Drop at the virus, VDD / VSS
=====  ===========================================  ========  ===============================
I1     14 cuts, every rail (B5's)                   196       0.607% / 0.677%
I2     6 cuts, every rail                           4         0.708% / 0.765%
I3     14 cuts, checkerboard                        10        not solved: VSS in more than
                                                              one piece
B6     4 cuts, checkerboard                         0         1.035% / 1.220% (W11)
=====  ===========================================  ========  ===============================

I2 meets the goal of 0.84% with 4 tracks over; I3's grid fell apart where
the wide stacks meet the checkerboard, which was not traced. The stacks'
width and number thus trade the route's last tracks against the drop, and
I2 lies nearest to both bars.

Decision and what is open
=========================

B6 closes the global route overflow but misses the drop goal at the power
virus, which B5 met with room (0.611%). Release 2.0 therefore stays commit
0ee6f64 with layout B5, not signed off because of its 33 tracks of
overflow, and B6 is not released. The flow of the branch builds B6, whose
``make signoff`` passes ``signoff/msp.toml`` and fails the goal of
``signoff/msp_eco.toml``.

- The next layout keeps B6's middle row, its TopMetal1 cut and its tracks,
  and starts from I2's stacks (6 cuts at every rail: 4 tracks over, 0.765%
  at the virus), for example with narrower stacks only in the bands of
  logic where the route is fullest, or stacks on both straps of a rail. Each candidate is judged at the global route and by ``signoff run
  signoff/msp_eco.toml --only power,ir`` on its layout, as in I1 (about 25
  minutes with the flow), before a whole run.
- The extra DRC rules and the density rules were not run on B6.
- ``runs/signoff.csv`` holds the figures of W10 and W11, since a run with
  ``--record`` writes them whatever its verdict, so a release run of the
  branch would compare B6 with B6 and fail on the goal alone. Release 2.0's
  own commit keeps W7's and W8's.
