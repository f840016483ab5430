===========================================================
Record 013: layout B7, stacks at every rail through Metal4
===========================================================

Layout B6 (record 012) ended its global route with no edge over capacity,
but dropped 1.22% at the power virus against release 2.0's goal of 0.84%,
because its stacks, 4 cuts wide in a checkerboard, fed half of the rails
only through the next strap of their net. Trial I2, stacks 6 cuts wide at
every rail on B6's flow, dropped 0.708% (VDD) and 0.765% (VSS), within the
goal, but ended its global route 4 tracks over the adjusted capacity. The
trials J1 to J27 below start from I2 and lead to layout B7,
commit 6dbaa90.

Where I2 overflowed
===================

I2's four edges over capacity were all horizontal, one track over each, in
the band of logic north of the middle row (x = 1,324 to 1,786 um, y = 785
to 1,123 um), three of them with a capacity of 24 tracks where the edges
around have 29: at the router columns of the first TopMetal1 straps, whose
stacks stand at every rail. The router cell use there (``getUsage`` over
``getCapacity`` of the router's cell grid, read from ``groute.odb``) at
and beside the edge at (1,324.8, 1,101.6) um was 17 of 17 on Metal3, 13 to
17 of 17 on Metal5 and 8 to 13 of 15 on Metal2, so the band lacked
horizontal tracks while the vertical ones were half free. The IR
drop of I2 at the power virus was worst in the rows just north of the
middle row's halo (y = 771 to 775 um), where the TopMetal1 straps over the
row are cut, and not in this band.

The grid builder's stack of 6 cuts has these pads, read from the via
definitions of ``pdn.odb``:

==============  ================================  ================================
Layer           Pad (x by y)                      Tracks closed at its rail
==============  ================================  ================================
Metal2, Metal4  2.25 x 0.29 um                    about 5 vertical under the strap
Metal3          2.34 x 0.20 um                    1 with the tracks on the rails,
                                                  2 half a pitch off them
Metal5          4.82 x 0.62 um (under TopVia1)    2 half a pitch off the rails,
                                                  3 on them
TopMetal1       6.00 x 1.26 um                    (the strap itself)
==============  ================================  ================================

The specification had given 0.29 um on Metal3 and 1.26 um on Metal5, the
heights of the Metal2 and TopMetal1 pads, and B6 had moved both Metal3 and
Metal5 half a pitch off the rails. For Metal3 that closes two tracks a
stack instead of one. How the router itself counts a pad against its
capacity was not read.

Trials J1 to J27
==================

Each J trial ran a working-tree copy of the flow at 951ae56 with I2's
stacks (6 cuts, every rail) from the stage that its change touches to the
global route after the repair round, as ``make groute`` does, on 4 to 7
threads; J26 and J27 ran the flow of 6dbaa90 from the floorplan on 8 threads,
as ``make`` does. "Over" is the overflow in tracks after the repair round,
with the edges' direction (H or V).

=====  ==============  ======================================================================
Trial  Over            Change
=====  ==============  ======================================================================
J1     3 (3 H)         I2; Metal3 tracks on the rails, Metal5 half a pitch off them
J2     1 (1 V)         J1; stacks 8 cuts wide
J3     stopped         J1; TopMetal1 straps at a pitch of 100.8 um (14 router cells), each
                       strap inside one router cell: the last VSS strap left the core, the
                       east VDD edge strap moved 83 um west, and the middle row's channel
                       strips lost their TopMetal1 pieces; the grid was wrong, J3 and J4
                       (its 8-cut twin) were stopped
J5     1 (1 H)         J1; placement aiming at 90% use of the routes (routability target
                       0.9); setup -0.120 ns at global route
J6     2               J2 with J5's target; setup -0.094 ns
J7     2 (2 H)         J1; straps at 100.8 um from x = 25.2 um, each inside a router cell;
                       setup -0.243 ns. The edges moved into the strap columns
J8     6               J7 with stacks 8 cuts wide
J9     5 (2 H, 2 V)    J1; the stacks of every other rail moved to the rail's second strap,
                       so each strap column has half the stacks (as O32 of record 012)
J10    3               J1 with 400 router rounds in the first route
J11    2 (2 V)         J1; a Metal4 strap under each first TopMetal1 strap joins the stacks
                       of consecutive rails, and the vias from Metal4 to TopMetal1 stand on
                       every other rail; none within 80 um of the middle row
J13    1               J11; after the repair round, the cells around each overflowing edge
                       spread by two free sites and routed again, three rounds (2, 1, 1, 1)
J14    1               J13 with the rows of the middle row's channel strips removed; the
                       rounds went 1, 4, 2, 4, 1; setup -0.275 ns
J15    4 (4 H)         J14 without the spreading rounds
J16    3               J15, placement seed 11
J17    0               J15, placement seed 12
J18    2 (1 H, 1 V)    J15; Metal4 straps up to the halo inside the middle row's span (the
                       zones beside it keep whole stacks); hold -0.101 ns at global route
J19    8               J18; vias up to TopMetal1 on every fourth rail
J20    1 (1 V)         J18; on every third rail
J21    390             J18; around each overflowing edge a further reserve of 10% on the
                       layers of its direction and a full route again, four rounds: it grew
                       every round (as O34 of record 012)
J22    diverged        J15, J18 and J20; the same reserve with the spreading rounds and an
                       incremental route: 47,072 tracks after four rounds on J15
J23    4               J18, placement seed 11
J24    1               J18, placement seed 12
J25    0               J18, placement seed 13; hold +0.070 ns at global route
J26    2               flow of 6dbaa90 without a seed, 8 threads (equal to J18)
J27    0               flow of 6dbaa90, seed 13, 8 threads (equal to J25)
=====  ==============  ======================================================================

What the trials showed:

- Every change left one to four edges over capacity, each one track over,
  each time at another place: a strap column in the band north of the
  middle row, a mouth of a channel, the row of read registers along a halo.
  More router rounds, spreading the cells around the edges, or a further
  reserve around them did not take the last edges away; a further reserve
  with a new route made them grow, as in record 012.
- The Metal4 straps (J11) took the horizontal edges away at the strap
  columns for that draw, and the vertical ones came instead at the mouths of
  the channels and at a strap column.
- The draws of the placer with the same settings (J15 to J17, J18 and J23 to
  J25) ended 0 to 4 tracks over. The margin of B7's global route is one
  track or two in a few places, as B6's was (record 012: O52 to O57).
- Results did not depend on the thread count: J26 on 8 threads equalled J18
  on 5, and J27 equalled J25.

Drop with the Metal4 straps (trial J11)
=======================================

J11's flow was built to GDS in a clean clone (``make final gds``, six
threads) and ``signoff run signoff/msp_eco.toml --only power,ir`` ran on it.
At the power virus (271.95 mW) it dropped 8.41 mV on VDD (0.70%) and
9.41 mV on VSS (0.78%), within the goal of 0.84%, against I2's 0.708% and
0.765%: leaving out the vias up to TopMetal1 on every other rail cost
0.24 mV on VSS, where B6's checkerboard had cost 5.4 mV.

Layout B7
=========

B7 (commit 6dbaa90) takes J18's changes with the draw of seed 13:

- ``flow/pdn.tcl``: stacks 6 cuts wide at every rail; a Metal4 strap as wide
  as the stack's Metal4 pad (2.25 um) under each first TopMetal1 strap joins
  the stacks of consecutive rails of its net; the vias from Metal4 up to
  TopMetal1 stand on every other rail of each run and on its last. The zones
  west and east of the middle row, within 80 um of it, keep whole stacks.
  108 Metal4 straps; 4,189 rails reach TopMetal1 only through them.
- ``flow/floorplan.tcl``: Metal3 tracks on the rails, Metal5 tracks half a
  pitch off them.
- ``flow/taps.tcl``: the rows of the strips that the halos left in the
  middle of the middle row's channels are removed (216 rows); with them go
  the grid builder's short TopMetal1 pieces and their stacks in the
  channels, and the few buffers that repairs had put there.
- ``flow/pdn.tcl`` ends with ``check_power_grid`` on VDD and VSS and stops
  the flow unless both are connected. On B7's grid with VDD's TopVia1 vias
  removed (2,964 of them) it reported VDD not connected and VSS
  connected, as it should.
- ``flow/place.tcl``: the placer's seed 13.

The build of 6dbaa90 in ``build/`` (run L5, ``make final gds handoff``, 8
threads) ended its global route with no edge over capacity, its detailed
route with no marker, and its final timing at 0 ns of setup misses and
+0.099 ns of hold slack in the flow's own view, with 1,088 spare cells. Its
own checks passed, and ``signoff run signoff/msp_eco.toml --only power,ir``
on it gave 8.08 mV (0.67%) on VDD and 9.47 mV (0.79%) on VSS at the power
virus (271.06 mW).

Whole sign-off W12 and the scan stitching
=========================================

W12, ``signoff run signoff/msp.toml --record`` on L5,
ended SIGNOFF FAIL on one item, 29 passing, among them DRC (main rules),
LVS, grid, slack in every mode and corner, and the drop at the workload::

  FAIL  crossings    9 of 10 items passed, 294 s
        fail synchroniser/u_tap.req_q: u_tap.req_q to u_csr.u_start_sync.stage_q[0]: stage 1 of 2 (u_csr.u_start_sync.stage_q[0]) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[0], u_csr.u_start_sync.stage_q[1]
  SIGNOFF FAIL msp (not signed off): 29 passed; failed: crossings; not applicable: frozen, rebuilt, levels, record

Chain 0 ended on the first stage of the CSR's start synchronizer, whose
second stage stood in chain 8. The stitch stage is meant to put the later
stages of a synchronizer right behind its first, but it matched them by
name with a pattern that expects ``stage_q[1]``, while the database gives
``stage_q\[1\]``: it found no synchronizer. In the stitch orders of B5
(release 2.0's first cut) and of release 1.1's layout the stages of the
start and core reset synchronizers stand apart or the wrong way round too;
those chains had only happened not to end on a first stage. 993edf8
matches the names without the backslashes; chain 0 then ends on the second
stage (510 flops), and the core reset synchronizer's
stages, which stood the wrong way round in chain 8, follow each other too.
W12 wrote its figures into ``runs/signoff.csv``; they were not kept.

The mended stitching changes the nets of a few scan inputs, and the layout
after them: with seed 13 the global route ended one track over the adjusted
capacity (trial J28, on one vertical edge at (878.4, 763.2) um, a VSS strap
column in the first cell row north of the middle row's halo). The draws of
the flow of 993edf8 with other seeds (J29 to J46, make groute, three to five
threads) ended as in the following table.

=====  ====  ======  =====  ====  ======  =====  ====  ======
Trial  Seed  Over    Trial  Seed  Over    Trial  Seed  Over
=====  ====  ======  =====  ====  ======  =====  ====  ======
J28    13    1       J35    20    4       J41    26    4
J29    14    3       J36    21    1       J42    27    1
J30    15    14      J37    22    1       J43    28    11
J31    16    10      J38    23    2       J44    29    5
J32    17    4       J39    24    2       J45    30    11
J33    18    1       J40    25    3       J46    31    1
J34    19    7
=====  ====  ======  =====  ====  ======  =====  ====  ======

None ended without overflow. The single edges of J28, J33, J36 and J37 lay
at four kinds of place: a strap column just north of the middle row's halo,
the east zone beside the middle row, a channel's mouth and the band north
of the middle row. The flow keeps seed 13, and ``signoff/pending`` lists
``routed_overflow`` with the edge of B7 (8bfc3e1).

Layout B7 and its whole sign-off runs W13 and W14
=================================================

B7 is the flow of 8bfc3e1 (seed 13, the stitching mended), built in
``build/`` with ``make final gds handoff`` on 8 threads. Its own checks
passed: floorplan, reset, both equivalence proofs EQUIVALENT, scan shift
through 32 chains and the cut chain found, clock skew at three corners
(flops 0.461 ns slow, 0.279 ns typical, 0.182 ns fast; with the SRAM clock
pins 0.563 ns slow) and the pending check, with ``routed_overflow`` 1
listed. ``make frame-check`` against release 1.1's abstract (sha256
be349e5…, rebuilt from 1626237 in run F1) passed (run F3): the outline and
all 484 pins and taps agree. CI run C17, ``.ci/run`` in a clean clone of
1c0c68e with an empty home folder beside W13, passed in 647 s and rebuilt
B7's final DEF byte for byte.

Its cells are given by kind in the following table (``scripts/cell_kinds.py``
on the final DEF), beside B5's (record 010).

=========================  ========  ========
Kind                       B7        B5
=========================  ========  ========
Logic                      97,540    96,592
Flops                      15,942    15,942
Clock buffers              5,887     6,010
Clock gates                1,710     1,710
Reset tree buffers         293       293
Repair and port buffers    25,306    26,616
Hold cells                 2,108     837
Tie cells                  6,703     6,693
Spare cells                1,086     1,103
Antenna diodes             6         8
SRAM macros                15        15
Placed, fill apart         156,596   155,819
=========================  ========  ========

The spare cells are 90 clusters (81 on the grid, three each in the CSR, the
sort and the TAP), against the goal of 1,200; one grid point of B5 now falls
within the keep-out round an SRAM. The tie nets number 7,063 with the
spares' ties, each with at most 8 loads, the farthest load 34.6 um from its
tie (``spare_grid66_tie0``), and the flow's final report counts none over
its bounds. On W13's slow parasitics (``make slew-compare``) the worst of
the 16,072 tie pins reads 0.0044 ns at ``spare_grid08_nor1/B``.

W13, ``signoff run signoff/msp.toml --record`` at 8bfc3e1 (workload), ended
SIGNOFF PASS with 30 checks in about 31 minutes::

  PASS  crossings    10 of 10 items passed, 278 s
  PASS  slack        63 of 63 items passed, 580 s
  PASS  ir           2 of 2 items passed, 1064 s
  PASS  lvs          10 of 10 items passed, 1372 s
  PASS  drc          3 of 3 items passed, 1435 s
  drop/VDD 0.46633 % (at most 2), 5.6 mV at rebuffer15772 (92.231, 657.442)
  drop/VSS 0.51583 % (at most 2), 6.19 mV at clkbuf_leaf_17__000690_ (726.96, 782.07)
  SIGNOFF PASS msp: 30 passed; not applicable: frozen, rebuilt, levels, record

W14, ``signoff run signoff/msp_eco.toml --record`` at 8bfc3e1 (power virus,
on the IR ECO limits of release 1.0), ended SIGNOFF PASS with 29 checks in
about 23 minutes, with the drop goal of 0.84% met without an ECO::

  PASS  ir           2 of 2 items passed, 898 s
  PASS  lvs          10 of 10 items passed, 1254 s
  PASS  drc          3 of 3 items passed, 1345 s
  PASS  goals        6 of 6 items passed, 0 s
  drop/VDD 0.66733 % (at most 1.6), 8.01 mV at _146802_ (1478.45, 779.046)
  drop/VSS 0.7645 % (at most 1.6), 9.17 mV at g_group[1].u_group.u_sram0.dout_q[28]$_DFF_P_ (1526.82, 774.597)
  SIGNOFF PASS msp_eco: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures of W13 and W14 beside those of B5 (W7, W8) and B6 (W10, W11)
are given in the following table. Slack, skew and the cell counts are the
same in both runs of a layout, which read the same layout.

=================================  ==================  ==================  ==================
Figure                             B7 (W13, W14)       B6 (W10, W11)       B5 (W7, W8)
=================================  ==================  ==================  ==================
Setup slack, worst                 +0.169 ns (func     +0.124 ns (func     +0.135 ns (func
                                   and mbist, slow)    and mbist, slow)    and mbist, slow)
Hold slack, worst                  +0.093 ns (func     +0.054 ns (shift,   +0.098 ns (func
                                   and mbist, fast)    fast)               and mbist, fast)
Clock skew                         0.499 ns            0.445 ns            0.455 ns
Port skew                          0.260 ns            0.200 ns            0.253 ns
Drop at the workload, VDD          5.60 mV (0.466%)    7.72 mV (0.644%)    4.93 mV (0.411%)
Drop at the workload, VSS          6.19 mV (0.516%)    8.09 mV (0.674%)    4.70 mV (0.391%)
Drop at the power virus, VDD       8.01 mV (0.667%)    12.4 mV (1.035%)    7.33 mV (0.611%)
Drop at the power virus, VSS       9.17 mV (0.765%)    14.6 mV (1.220%)    7.11 mV (0.593%)
Power at the workload              174.28 mW           172.78 mW           175.24 mW
Power at the power virus           273.14 mW           268.77 mW           273.12 mW
Clock / sequential /               51.41 / 57.06 /     51.25 / 56.90 /     52.55 / 57.04 /
combinational / macro,             30.16 / 35.64       28.99 / 35.64       30.00 / 35.64
workload (mW)
Clock / sequential /               56.22 / 88.76 /     not in record 012   57.60 / 88.47 /
combinational / macro,             65.74 / 62.42                           64.63 / 62.43
virus (mW)
Placed cells, fill apart           156,581             154,424             155,804
Wire                               11.69 m             11.63 m             11.81 m
Global route overflow              1 (listed)          0                   33 (listed)
DRC (main rules), LVS, routing     clean               clean               clean
Mutants, all and control           100% and 95%        100% and 95%        100% and 95%
RTL points on random cycles        501 of 53,066       not in record 012   503 of 53,066
=================================  ==================  ==================  ==================

Against release 1.1's E2 (W6, record 009; figures as record 010 gives
them), B7 has +0.169 ns of setup slack against +0.104 ns, +0.093 ns of hold
against +0.081 ns, a clock skew of 0.499 ns against 0.383 ns and a port
skew of 0.260 ns against 0.148 ns, drops 9.17 mV (0.765%) at the virus with
no ECO against E2's 8.29 mV (0.69%) with the IR ECO, and takes 273.14 mW
there against 278.26 mW; its global route ends 1 track over against the
1,370 of R17's route, which E2 kept. B7's worst clock slew is 102.5 ps; it
has 1,216,763 vias, and LVS compared 276,649 instances, 157,430 nets and
484 ports; DRC ran the 590 main rules with no marker.

Slack by mode and corner is given in the following table, in ns, from W13.

======  ======  ========  ========
Mode    Corner  Setup     Hold
======  ======  ========  ========
func    slow    +0.169    +0.272
func    typ     +1.961    +0.165
func    fast    +2.418    +0.093
mbist   slow    +0.169    +0.272
mbist   typ     +1.961    +0.165
mbist   fast    +2.418    +0.093
shift   slow    +0.962    +0.314
shift   typ     +2.981    +0.177
shift   fast    +4.094    +0.096
======  ======  ========  ========

The power by group at the workload and at the virus is the baseline of the
next revision's power work. The drop at the workload is 0.7 to 1.5 mV above
B5's and 1.9 to 2.1 mV below B6's; at the virus B7 is 0.7 to 2.1 mV above
B5 and 4.4 to 5.4 mV below B6. Its worst pins at both activities lie in the
rows just north of the middle row's halo (y = 775 to 782 um), where the
TopMetal1 straps over the row are cut, but for the workload's worst VDD pin
at the west edge of the core beside the middle row (92.2, 657.4 um). The
maps on release 1.0's scale of 0 to 14 mV are ``doc/images/ir_workload_vdd.png``,
``ir_workload_vss.png``, ``ir_virus_vdd.png`` and ``ir_virus_vss.png``; the
layout picture with the spare clusters is ``doc/images/spare_cells.png``
and the congestion map ``doc/images/congestion.png``, on which B7's one
edge over capacity shows at (878, 763) um.

Release runs REL5 and REL6, CI run C18
======================================

REL5, ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of e2e0d1a
with empty home and build folders, started at 15:19 UTC. Its flow rebuilt
B7 byte for byte (final DEF and all twelve hand-off checksums equal to
those of W13 and W14), and its own checks passed (floorplan, reset, both
equivalence proofs, scan shift and the cut chain, clock skew, pending
check with ``routed_overflow`` listed). At 15:40, in ``signoff/msp.toml``
after 24 of its items had passed, the kernel's out-of-memory killer ended
the sign-off's process (13 GB), while CI run C18 and the extra DRC rules
(run X2) ran beside it, and make stopped::

  PASS  gatesim      24 of 24 items passed, 856 s
  make: *** [Makefile:375: signoff] Killed

CI run C18, ``.ci/run`` in a clean clone of e2e0d1a with an empty home
folder beside REL5 and X2, passed in 736 s and rebuilt B7's final DEF byte
for byte. REL6 is the same release run again from 16:04 UTC, with nothing
beside it but X2.

Extra DRC rules on B7 (run X2)
==============================

``make drc-extra`` (``signoff run signoff/msp_extra.toml --only drc``) ran
the kit's 862 rules, extra rules included, on B7's GDS of 8bfc3e1 from
15:19 UTC, beside REL5 and REL6, and found no violation in 4,983 s::

  PASS  drc          3 of 3 items passed, 4983 s
  deck ran 862 KLayout rules

The density rules were not run on B7 (D1 ran them once on B5).

REL6, from 16:04 to 17:07 UTC (63 minutes), ended with make's exit 0. It
rebuilt B7 byte for byte again (final DEF and the twelve checksums of the
integration notes), passed every own check, and ended SIGNOFF PASS for both
configurations, with the figures of W13 and W14 and the record check
passing in each::

  LISTED routed_overflow 1
  PENDING CHECK PASSED
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS msp: 31 passed; not applicable: frozen, rebuilt, levels
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS msp_eco: 30 passed; not applicable: frozen, rebuilt, levels, faults

The clone's checkout stayed clean. Release 2.0 is e2e0d1a with layout B7,
and it is not signed off while ``routed_overflow`` stays listed.
