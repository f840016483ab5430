================
Vierzon-MSP runs
================

.. sectnum::

Table of runs
=============

Each run that decided something is listed in the following table, with the
commit whose files it ran. Up to P4, timing is at the slow corner (1.08 V,
125 C) with ideal clocks. From R1 on it is the worst over the slow and fast
corners with the tree built, on extracted wires, as the flow reads it after
its repair stage. Scan flops, clock gates, 5% derates and the 190 ps setup
and 50 ps hold uncertainty are in throughout. Overflow counts tracks over the
adjusted capacity of the global route. Area is the standard-cell and macro
area over the core. W1 and W2 are whole sign-off runs, with the sign-off's own
figures.

.. list-table::
   :header-rows: 1
   :widths: 8 16 18 10 10 10 9 9 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - P1
     - working tree before 4d8ca2c, flow before setup repair
     - detailed placement, 2,990 x 1,870 um core
     - -1.306
     - -21.09
     - -0.498
     - not routed
     - not routed
     - 53%
   * - P2
     - working tree before 4d8ca2c, setup repair added
     - detailed placement, 2,990 x 1,870 um core
     - 0.000
     - 0.000
     - -0.498
     - not routed
     - not routed
     - 55%
   * - S1
     - 4d8ca2c and 56aabb9 with N_UNITS 8 in a copy of the package
     - synthesis only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.90 mm2
   * - S2
     - 56aabb9 (clock gates inferred)
     - synthesis, then detailed placement in the 2,990 x 1,870 um core
     - 0.000
     - 0.000
     - -0.429
     - not routed
     - not routed
     - 50% at start, 52% placed
   * - P3
     - 55466a7 (core sized to 62%)
     - detailed placement, 2,686.56 x 1,678.32 um core
     - -0.202
     - -0.915
     - -0.487
     - not routed
     - not routed
     - 62.0% at start, 64% placed

   * - P4
     - a0e7cfd, a clean clone in CI conditions (make ci)
     - detailed placement, 2,686.56 x 1,678.32 um core
     - -0.014
     - -0.014
     - -0.520
     - not routed
     - not routed
     - 61.7% at start, 64% placed
   * - R1
     - working tree after 2eccc39, guides read back from a file
     - detailed route, before repair
     - -4.587
     - -99.4
     - 0.072
     - 1,567
     - 8
     - 66%
   * - R2
     - working tree after 2eccc39, one routing session, one repair round
     - repair round on extracted wires
     - 0.000
     - 0.000
     - 0.097
     - 1,280
     - 5
     - 67%
   * - R3
     - working tree after 2eccc39, TopMetal1 tracks at 3.28 um
     - repair round, antenna cure
     - -0.077
     - -0.626
     - 0.096
     - 643
     - 0
     - 68%
   * - R4
     - R3 with three repair rounds
     - repair rounds
     - -0.128
     - -3.877
     - 0.096
     - 643
     - 0
     - 68%
   * - R5
     - 826c6db (reset root at the core centre)
     - final, GDS
     - 0.000
     - 0.000
     - 0.092
     - 1,238
     - 0
     - 61.7% at start, 67% routed
   * - W1
     - whole sign-off of R5, configuration of the working tree after 826c6db
     - sign-off, all modes and corners
     - -0.446
     - -19.55
     - met
     - n/a
     - 0 (router)
     - 67%
   * - R6
     - the last commit (wire capacitance of the corners in the repair, port buffers, clock slew aim)
     - final, GDS
     - 0.000
     - 0.000
     - 0.081
     - 1,255
     - 0
     - 68%
   * - R7
     - fd27737, built again in a clean clone of 99fe41e
     - final, GDS
     - 0.000
     - 0.000
     - 0.080
     - not recorded
     - 0
     - 68%
   * - R8
     - a70b4fc (via resistance, SRAM input buffers, load rounds, reset layers)
     - final, GDS
     - 0.000
     - 0.000
     - 0.086
     - 1,208
     - 0
     - 68%
   * - R9
     - 3ea0aef (tree builder skew bound 0.25 ns)
     - final, GDS
     - 0.000
     - 0.000
     - 0.083
     - 869
     - 0
     - 68%
   * - W2
     - whole sign-off of R9 (make signoff at 3ea0aef)
     - sign-off, all modes and corners, SIGNOFF PASS
     - +0.087
     - 0.000
     - +0.070
     - n/a
     - 0 (router and GDS)
     - 68.2%
   * - R10
     - 4c2a940 (pair registers packed)
     - final, GDS
     - -0.249
     - -2.727
     - 0.077
     - not kept
     - 0
     - 69%
   * - R10b
     - R10's placement, reset tree with kept nets (trial)
     - final, GDS
     - 0.000
     - 0.000
     - 0.079
     - 553
     - 0
     - 69%
   * - R11
     - d086079 (reset tree, every SRAM read register at its pin)
     - final, GDS
     - -0.008
     - -0.027
     - 0.074
     - 1,267
     - 0
     - 69%
   * - R12
     - R11 with a synthesis late derate of 1.10 (not kept)
     - final, GDS
     - 0.000
     - 0.000
     - 0.093
     - 5,990
     - 0
     - 69%
   * - R13
     - R12 with far-side SRAM read registers only (not kept)
     - final, GDS
     - -0.082
     - -1.396
     - 0.095
     - 5,891
     - 0
     - 69%
   * - R14
     - far-side SRAM read registers only, below the macro's edge
     - final, GDS
     - -0.052
     - -0.052
     - 0.075
     - 1,444
     - 0
     - 70%
   * - R15
     - a6270cf (far side counted from the macro's middle)
     - final, GDS
     - 0.000
     - 0.000
     - 0.084
     - 1,370
     - 0
     - 69%
   * - R16
     - R15 with tied SRAM inputs on tie cells and the 0.54 ns bound, one round
     - final, GDS
     - 0.000
     - 0.000
     - 0.084
     - 1,370
     - 0
     - 69%
   * - R17
     - a552b6a (tied SRAM inputs on tie cells, bound 0.54 ns, rounds to the 0.05 ns margin)
     - final, GDS
     - 0.000
     - 0.000
     - 0.084
     - 1,370
     - 0
     - 69%
   * - W3
     - whole sign-off of R17 (make signoff at a552b6a)
     - sign-off, all modes and corners, SIGNOFF PASS
     - +0.109
     - 0.000
     - +0.082
     - n/a
     - 0 (router and GDS)
     - 69.1%
   * - W4
     - make signoff at 4b78eb1 on R17 (stopped by lack of memory in its DRC)
     - own checks and 16 sign-off checks passed
     - +0.109
     - 0.000
     - +0.082
     - n/a
     - 0 (router)
     - 69.1%
   * - W4b
     - --only of the checks that W4 had not reported, DRC apart, at 4b78eb1
     - 15 checks, see record 007
     - met
     - 0.000
     - met
     - n/a
     - 0 (router)
     - 69.1%
   * - V1
     - d086079 layout R11, virus cases of f25fd0d and its parent
     - power only, each bench run as the workload (record 008)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - E0
     - R17, configuration of 1976cd2 (make ir-eco-before)
     - power and ir of the ECO's configuration on the frozen layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 69.1%
   * - E1
     - R17 and flow/ir_eco.tcl of 1976cd2 (make ir-eco, same DEF at cd7935b)
     - IR ECO, routed, GDS
     - +0.058
     - 0.000
     - +0.085
     - n/a
     - 0 (router)
     - 69.2%
   * - W5
     - whole sign-off of E1 with signoff/msp_eco.toml (d371958)
     - sign-off, all modes and corners, SIGNOFF PASS
     - +0.117
     - 0.000
     - +0.080
     - n/a
     - 0 (router and GDS)
     - 69.2%
   * - REL
     - 05b4d20, release 1.0 (make signoff SIGNOFF_FLAGS=--release, clean checkout)
     - both sign-offs, all modes and corners, SIGNOFF PASS for msp and msp_eco
     - +0.109 / +0.117
     - 0.000
     - +0.082 / +0.080
     - n/a
     - 0 (router and GDS)
     - 69.1% / 69.2%
   * - Q1
     - E1 and flow/qual_min_eco.tcl of the working tree before 94afffe (hit flop for word 11)
     - minimum-quality ECO, routed (trial)
     - +0.043
     - 0.000
     - +0.085
     - n/a
     - 0 (router)
     - 69.3%
   * - Q3
     - as Q1, word 11 decoded in the core cycle, route buffers (trial)
     - minimum-quality ECO, routed (trial)
     - +0.052
     - 0.000
     - +0.085
     - n/a
     - 0 (router)
     - 69.3%
   * - E2
     - E1 and flow/qual_min_eco.tcl of 94afffe (make qual-min-eco, run Q6)
     - minimum-quality ECO, routed, GDS
     - +0.055
     - 0.000
     - +0.085
     - n/a
     - 0 (router)
     - 69.2%
   * - W6
     - whole sign-off of E2 with signoff/msp_qmin.toml (94afffe)
     - sign-off, all modes and corners, SIGNOFF PASS
     - +0.104
     - 0.000
     - +0.081
     - n/a
     - 0 (router and GDS)
     - 69.2%
   * - REL2
     - 1626237, release 1.1 (make signoff SIGNOFF_FLAGS=--release, clean checkout)
     - three sign-offs, all modes and corners, SIGNOFF PASS for msp, msp_eco and msp_qmin
     - +0.109 / +0.117 / +0.104
     - 0.000
     - +0.082 / +0.080 / +0.081
     - n/a
     - 0 (router and GDS)
     - 69.1% / 69.2% / 69.2%
   * - G1
     - working tree after 45b8a24, first base plan (grid, ties, spares, pins of the frame), reserves 10% on Metal4 to TopMetal1
     - global route
     - n/a
     - n/a
     - n/a
     - 3,170
     - not routed
     - 70%
   * - G2
     - G1 with no TopMetal1 reserve
     - global route
     - n/a
     - n/a
     - n/a
     - 705
     - not routed
     - 70%
   * - G3
     - G2 with no stacks on the east edge strap beside the middle row
     - global route
     - n/a
     - n/a
     - n/a
     - 527
     - not routed
     - 70%
   * - G4
     - G3 with 5% on Metal4
     - global route
     - n/a
     - n/a
     - n/a
     - 178
     - not routed
     - 70%
   * - G5
     - G4 with 64.32 um channels in the middle SRAM row
     - global route
     - n/a
     - n/a
     - n/a
     - 59
     - not routed
     - 70%
   * - G6
     - G5 with 5% of Metal2 over the SRAM rows, halos and channels
     - global route
     - n/a
     - n/a
     - n/a
     - 35
     - not routed
     - 70%
   * - B0
     - working tree after 45b8a24, base plan as G4 with 5% on Metal5
     - repair rounds, routed
     - +0.007
     - 0.000
     - +0.077
     - 134
     - 0 (router), 9 tie nets over the bounds
     - 70%
   * - B1
     - B0 with far tie pins retied
     - repair rounds, routed
     - -0.047
     - -0.099
     - +0.076
     - 416
     - 0 (router)
     - 70%
   * - B2
     - B1 with clock buffers on SRAM read registers ahead of their macro
     - repair rounds, routed
     - +0.056
     - 0.000
     - +0.074
     - 389
     - 0 (router), 0 tie nets over
     - 70%
   * - B3
     - B2 with supply pins of the retied ties joined at once
     - repair rounds, routed; DEF equal to B2's
     - +0.056
     - 0.000
     - +0.074
     - 389
     - 0 (router)
     - 70%
   * - B4
     - B3 as G6
     - repair rounds, routed
     - +0.051
     - 0.000
     - +0.087
     - 35
     - 0 (router), 6 tie nets over
     - 70%
   * - B5
     - 81d83bd, B4 with spare pins and emptied ties in the retie step
     - repair rounds, routed, GDS; base layout of release 2.0
     - +0.065
     - 0.000
     - +0.084
     - 33
     - 0 (router), 0 tie nets over
     - 70%
   * - W7
     - whole sign-off of B5 with signoff/msp.toml, workload (008c057)
     - sign-off, all modes and corners, SIGNOFF PASS
     - +0.135
     - 0.000
     - +0.098
     - 33
     - 0 (router and GDS, main rules)
     - 69.7%
   * - W8
     - whole sign-off of B5 with signoff/msp_eco.toml, power virus (008c057)
     - sign-off, all modes and corners, SIGNOFF PASS, drop 0.611%
     - +0.135
     - 0.000
     - +0.098
     - 33
     - 0 (router and GDS, main rules)
     - 69.7%
   * - C11
     - 008c057, .ci/run in a clean clone (821 s)
     - CI, routed; final DEF equal to B5's
     - n/a
     - n/a
     - n/a
     - 33
     - 0 (router)
     - 70%
   * - C12
     - e36a0e5, .ci/run in a clean clone (547 s)
     - CI, routed; final DEF equal to B5's
     - n/a
     - n/a
     - n/a
     - 33
     - 0 (router)
     - 70%
   * - O1 to O19
     - working-tree copies of the flow after 0ee6f64: stacks, channels, middle row places, TopMetal1 over the row, reserves, router rounds (record 011)
     - global route after the repair round
     - n/a
     - n/a
     - n/a
     - 8 to 4,520 (best O16, 8)
     - not routed
     - 70%
   * - REL3
     - 0ee6f64, release 2.0 (make signoff SIGNOFF_FLAGS=--release, clean checkout)
     - two sign-offs, all modes and corners, SIGNOFF PASS for msp and msp_eco; final DEF equal to B5's
     - +0.135
     - 0.000
     - +0.098
     - 33
     - 0 (router and GDS, main rules)
     - 69.7%
   * - K1
     - 0ee6f64, clock arrivals of REL3's layout on the sign-off's slow parasitics, read registers apart (record 011)
     - analysis of the routed layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - X1
     - 0ee6f64, make drc-extra in REL3's clone (signoff/msp_extra.toml --only drc)
     - DRC of the release GDS with the kit's extra rules, 862 rules, 78 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (GDS, extra rules)
     - n/a
   * - D1
     - 0ee6f64, the kit's density rules once on the release GDS (a copy of signoff/msp_extra.toml with density on, not committed)
     - density rules, DRC FAIL: Activ and Metal1 to Metal5 under their minima, no fill in the block
     - n/a
     - n/a
     - n/a
     - n/a
     - 10 density rules fail
     - n/a
   * - C13
     - clean clone of the tree of record 011 before its extra DRC lines, .ci/run (552 s)
     - CI, routed; final DEF equal to B5's
     - n/a
     - n/a
     - n/a
     - 33
     - 0 (router)
     - 70%
   * - O20 to O57
     - working-tree copies of the flow after 0ee6f64: TopMetal1 cut over the middle row, channel pitch and phase, stack width and checkerboard, tracks off the rails, read register rows, timing weights, side regions (record 012)
     - global route after the repair round
     - n/a
     - n/a
     - n/a
     - 0 to 70 (O53 and O57: 0)
     - not routed
     - 70%
   * - M1
     - clean clone of 0ee6f64 with O44's flow changes, make groute (record 012)
     - global route; tree stage DEF equal to O44's
     - 0.000
     - 0.000
     - +0.066
     - 1
     - not routed
     - 70%
   * - L1
     - O53 written into the flow (working tree after ffb0185)
     - routed
     - n/a
     - n/a
     - n/a
     - 0
     - 44 (TopMetal1 spacing at four second straps)
     - 70%
   * - L2
     - L1 with only straps over half the core counted
     - routed
     - n/a
     - n/a
     - n/a
     - 1
     - 8 (TopVia2 cut spacing)
     - 70%
   * - L3
     - L1 with the grid builder's short TopMetal1 pieces removed
     - routed
     - n/a
     - n/a
     - n/a
     - 2
     - 0
     - 70%
   * - L4
     - 630c9f6, make final gds handoff (O57 in the flow)
     - final, GDS and hand-off views; own checks passed
     - 0.000
     - 0.000
     - +0.081
     - 0
     - 0 (router)
     - 70%
   * - W9
     - 85f9218, whole sign-off of L4 with signoff/msp.toml (stopped in its faults check)
     - sign-off FAIL: grid (VDD in 44 pieces, VSS in 6), macros (5 SRAMs' VSS!), ir not solved, lvs opens
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router)
     - 70%
   * - B6
     - a17be1a, make final gds handoff (L4 with the grid mended)
     - final, GDS and hand-off views; own checks passed
     - 0.000
     - 0.000
     - +0.076
     - 0
     - 0 (router)
     - 69%
   * - W10
     - a17be1a, whole sign-off of B6 with signoff/msp.toml --record
     - sign-off, all modes and corners, SIGNOFF PASS; drop 0.674% at the workload
     - +0.124
     - 0.000
     - +0.054
     - 0
     - 0 (router and GDS, main rules)
     - 69.4%
   * - W11
     - a17be1a, whole sign-off of B6 with signoff/msp_eco.toml --record
     - sign-off, SIGNOFF FAIL on the goal alone: drop 1.22% at the power virus (limit 1.6%, goal 0.84%)
     - +0.124
     - 0.000
     - +0.054
     - 0
     - 0 (router and GDS, main rules)
     - 69.4%
   * - C15
     - a17be1a, .ci/run in a clean clone beside W10 (1,124 s)
     - CI, routed; final DEF equal to B6's
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router)
     - 69%
   * - C16
     - b4a01bc, .ci/run in a clean clone (568 s)
     - CI, routed; final DEF equal to B6's
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router)
     - 69%
   * - I1
     - b4a01bc with B5's stacks (14 cuts, every rail), make final gds and signoff/msp_eco.toml --only power,ir
     - drop at the power virus 0.677% (VSS), 0.607% (VDD)
     - 0.000
     - 0.000
     - +0.074
     - 196
     - not counted
     - 69%
   * - I2
     - 8c8856e with stacks 6 cuts wide at every rail, make final gds and signoff/msp_eco.toml --only power,ir
     - drop at the power virus 0.765% (VSS), 0.708% (VDD)
     - n/a
     - n/a
     - n/a
     - 4
     - not counted
     - 69%
   * - I3
     - 8c8856e with stacks 14 cuts wide in the checkerboard, as I2
     - drop not solved: VSS in more than one piece
     - n/a
     - n/a
     - n/a
     - 10
     - not counted
     - 69%
   * - F2
     - a17be1a, make frame-check against release 1.1's abstract
     - frame comparison, FRAME PASS (outline, 484 pins and taps)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - REL4
     - 0ee6f64, make signoff SIGNOFF_FLAGS=--release with empty home and build folders; stopped in msp_eco
     - own checks passed, SIGNOFF PASS for msp; final DEF equal to B5's
     - +0.135
     - 0.000
     - +0.098
     - 33
     - 0 (router and GDS, main rules)
     - 69.7%
   * - J11
     - 951ae56 with I2's stacks, Metal3 on the rails and Metal4 straps (vias up to TopMetal1 on every other rail), make final gds and signoff/msp_eco.toml --only power,ir
     - drop at the power virus 0.78% (VSS), 0.70% (VDD)
     - 0.000
     - 0.000
     - +0.082
     - 2
     - 0 (router)
     - 70%
   * - J18
     - as J11, channel strips without rows, Metal4 straps up to the halo in the middle row's span (make groute)
     - global route
     - 0.000
     - 0.000
     - -0.101
     - 2
     - n/a
     - 70%
   * - J25
     - J18 with the placer's seed 13 (make groute)
     - global route
     - 0.000
     - 0.000
     - +0.070
     - 0
     - n/a
     - 70%
   * - L5
     - 6dbaa90, make final gds handoff (B7's first build)
     - final, GDS and hand-off views
     - 0.000
     - 0.000
     - +0.099
     - 0
     - 0 (router)
     - 70%
   * - W12
     - 6dbaa90, whole sign-off of L5 with signoff/msp.toml --record
     - sign-off, SIGNOFF FAIL on crossings alone: chain 0 ended on a synchronizer's first stage; figures not kept
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router and GDS, main rules)
     - n/a
   * - J28-J46
     - 993edf8, make groute with the placer's seeds 13 to 31
     - global route; none without overflow (1 to 14 tracks, record 013)
     - n/a
     - n/a
     - n/a
     - 1 to 14
     - n/a
     - 70%
   * - B7
     - 8bfc3e1, make final gds handoff (seed 13, stitching mended)
     - final, GDS and hand-off views; own checks passed
     - 0.000
     - 0.000
     - +0.092
     - 1
     - 0 (router)
     - 70%
   * - F3
     - 8bfc3e1, make frame-check against release 1.1's abstract
     - frame comparison, FRAME PASS (outline, 484 pins and taps)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - W13
     - 8bfc3e1, whole sign-off of B7 with signoff/msp.toml --record
     - sign-off, all modes and corners, SIGNOFF PASS; drop 0.516% at the workload
     - +0.169
     - 0.000
     - +0.093
     - 1
     - 0 (router and GDS, main rules)
     - 70.1%
   * - W14
     - 8bfc3e1, whole sign-off of B7 with signoff/msp_eco.toml --record
     - sign-off, all modes and corners, SIGNOFF PASS; drop 0.765% at the power virus, goal 0.84% met without an ECO
     - +0.169
     - 0.000
     - +0.093
     - 1
     - 0 (router and GDS, main rules)
     - 70.1%
   * - C17
     - 1c0c68e, .ci/run in a clean clone beside W13 (647 s)
     - CI, routed; final DEF equal to B7's
     - n/a
     - n/a
     - n/a
     - 1
     - 0 (router)
     - 70%
   * - REL5
     - e2e0d1a, make signoff SIGNOFF_FLAGS=--release with empty home and build folders
     - own checks passed, final DEF and checksums equal to B7's; stopped by the out-of-memory killer in signoff/msp.toml
     - n/a
     - n/a
     - n/a
     - 1
     - 0 (router)
     - 70%
   * - C18
     - e2e0d1a, .ci/run in a clean clone beside REL5 and X2 (736 s)
     - CI, routed; final DEF equal to B7's
     - n/a
     - n/a
     - n/a
     - 1
     - 0 (router)
     - 70%
   * - X2
     - 8bfc3e1, make drc-extra on B7's GDS (4,983 s)
     - DRC with the kit's extra rules, 862 rules, no violation
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (GDS, 862 rules)
     - n/a
   * - REL6
     - e2e0d1a, make signoff SIGNOFF_FLAGS=--release with empty home and build folders (63 min)
     - own checks passed, SIGNOFF PASS for msp and msp_eco, record 20/20 in each; final DEF and checksums equal to B7's
     - +0.169
     - 0.000
     - +0.093
     - 1
     - 0 (router and GDS, main rules)
     - 70.1%
   * - C19
     - 215e550, .ci/run in a clean clone with an empty home folder (416 s)
     - CI, routed; final DEF equal to B7's
     - n/a
     - n/a
     - n/a
     - 1
     - 0 (router)
     - 70%
   * - L6
     - 215e550, make final on a replaced machine (4 min)
     - final; DEF equal to B7's, byte for byte
     - 0.000
     - 0.000
     - +0.093
     - 1
     - 0 (router)
     - 70%
   * - L7
     - working tree of 738251f's RTL, make final (layout B8, laid out anew)
     - final; 121,967 synthesized cells, set aside for its overflow
     - 0.000
     - 0.000
     - +0.099
     - 23 (17 edges)
     - 0 (router)
     - 69%
   * - T1
     - bbd980c's testbench on release 2.0's RTL, resets run
     - BENCH FAIL, 378 errors: other groups' tables erased after trst_n 0.1 to 12.1 ns past e1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - T2
     - bbd980c, resets run
     - BENCH PASS: 13 steps started MBIST on the selected group, 7 did not
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - L8
     - 7fd283f, make final (B7 and the select ECO onto the core reset flag's net)
     - final; own checks passed, equiv-final inconclusive on B7's netlist
     - 0.000
     - 0.000
     - +0.093
     - 1
     - 0 (router)
     - 70%
   * - Q1
     - 7fd283f, signoff/msp.toml --only frozen,crossings,structure
     - SIGNOFF PARTIAL, 3 passed; frozen 6 of 6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - W15
     - 7fd283f, make signoff on L8 (stopped)
     - sign-off FAIL: electrical 19 of 28, fanout 9 on the core reset flag; figures not kept
     - slack passed
     - 0.000
     - slack passed
     - 1
     - n/a
     - 70.1%
   * - E3
     - bc1ffb3, make final (B7 and the select ECO through spare_tap89_buf)
     - final, GDS and hand-off views
     - 0.000
     - 0.000
     - +0.092
     - 1
     - 0 (router)
     - 70%
   * - Q2
     - bc1ffb3, signoff/msp.toml --only electrical,frozen,structure
     - SIGNOFF PARTIAL, 3 passed; electrical 28 of 28
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - W16
     - bc1ffb3, whole sign-off of E3 with signoff/msp.toml --record
     - sign-off, all modes and corners, SIGNOFF PASS (31); frozen 0 cells added or moved, 6 nets rerouted
     - +0.169
     - 0.000
     - +0.093
     - 1
     - 0 (router and GDS, main rules)
     - 70.1%
   * - W17
     - bc1ffb3, whole sign-off of E3 with signoff/msp_eco.toml --record
     - sign-off, all modes and corners, SIGNOFF PASS (30); drop 0.765% at the power virus
     - +0.169
     - 0.000
     - +0.093
     - 1
     - 0 (router and GDS, main rules)
     - 70.1%
   * - C20
     - b824ffa, .ci/run in a clean clone with an empty home folder (541 s)
     - CI, routed; final DEF equal to E3's
     - n/a
     - n/a
     - n/a
     - 1
     - 0 (router)
     - 70%
   * - W18
     - 3df57d1, make signoff in a clean clone with an empty home folder, python3 without matplotlib; signoff/msp.toml --record
     - sign-off, all modes and corners, SIGNOFF PASS (31); figures and final DEF equal to W16's
     - +0.169
     - 0.000
     - +0.093
     - 1
     - 0 (router and GDS, main rules)
     - 70.1%
   * - W19
     - 3df57d1, the same make signoff, signoff/msp_eco.toml --record
     - sign-off, all modes and corners, SIGNOFF PASS (30); drop 0.765% at the power virus, equal to W17's
     - +0.169
     - 0.000
     - +0.093
     - 1
     - 0 (router and GDS, main rules)
     - 70.1%
   * - C21
     - 61023a1, .ci/run in a clean clone with an empty home folder (518 s)
     - CI, routed; final DEF equal to E3's
     - n/a
     - n/a
     - n/a
     - 1
     - 0 (router)
     - 70%

Records
=======

The runs that decided something have a record each:

- ``001_first_synthesis.rst``: cells per unit and the choice of N_UNITS (S1, S2).
- ``002_placement.rst``: the first placements, setup repair and the 62% outline (P1 to P4).
- ``003_verification.rst``: the testbench, the mutants and their tests, and coverage.
- ``004_routing.rst``: scan chains, the clock tree and the routing runs (R1 to R5).
- ``005_signoff.rst``: the whole sign-off W1 and the layouts R6 and R7 that answer it.
- ``006_closure.rst``: the CI of the routed flow, the misses of R7, the layouts R8 and R9, and the whole sign-off W2.
- ``007_exceptions.rst``: the comparison with the RTL without an exception, the layouts R10 to R17, the slews of the flow against the sign-off's, the whole sign-off W3, and the sign-off at the head (W4, W4b).
- ``008_ir_eco.rst``: the power virus (V1), the drop before the IR ECO (E0), the ECO (E1), its whole sign-off W5, and the release run REL of release 1.0.
- ``009_qual_min_eco.rst``: the minimum-quality ECO (its review, trials Q1 to Q6 and layout E2), its whole sign-off W6, the bench sweeps added to release 1.0, and the release run of release 1.1.
- ``010_base_2_0.rst``: version 2 folded into the sources, the base layout of release 2.0 (its review, trials G1 to G6, layouts B0 to B5), its whole sign-off runs W7 and W8, the frame comparison F1 and the trials S3 and S4.
- ``011_release_2_0.rst``: the release run REL3 of release 2.0, the kit's extra DRC rules on its GDS (X1), its density (D1), the trace of its clock skew (K1), CI run C13 and the trials O1 to O19 on the global route overflow.
- ``012_layout_b6.rst``: the route crossings of the middle row, trials O20 to O57 on the global route overflow, the layout runs L1 to L4 and the failed sign-off W9, layout B6 and its whole sign-off runs W10 and W11, trials I1 to I3 (B6 with other stacks), the release run of release 2.0 on B6, and REL4 of the first cut with an empty home folder.
- ``013_layout_b7.rst``: where trial I2 overflowed, trials J1 to J27 on the stacks and the global route, the drop with Metal4 straps (J11), the failed sign-off W12 and the scan stitching, the draws J28 to J46, layout B7, its whole sign-off runs W13 and W14, and its release run.
- ``014_group_select_eco.rst``: GROUP_SELECT under ``trst_n``, the testbench sweep (T1, T2), B7 rebuilt (L6), the new layout B8 (L7), the ECO layouts L8 and E3, the failed sign-off W15 and the whole sign-off runs W16 and W17.
- ``015_plot_environment.rst``: ``make signoff`` on a machine whose ``python3`` lacks matplotlib, with the pictures' environment ``build/python``, and the whole sign-off runs W18 and W19 from a clean checkout.
