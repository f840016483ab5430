=========================
Vierzon-MSP design review
=========================

.. sectnum::

Findings
========

The block plan was reviewed against the requirements before design work, and
later cases were added from a second reading of the plan. Each finding below
was shown with a failing case. The following table gives the case, its
severity, the fix in the design and the bench run or script that covers it.
Bench runs are named as ``test=NAME`` of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Five SRAMs of 416.64 x 118.78 um need 2,243 um a row with 40 um
       channels, more than the first plan left between full-height west and
       east zones, and three bands with three rows and their halos were taller
       than the core.
     - high
     - The rows span the core between the zones, the band height is derived
       from the core height less rows and halos, and the zones shrink to the
       band ends when the outline is too narrow.
     - The placed floorplan at full size, the floorplan check script in CI,
       and the committed layout picture.
   * - DR-2
     - The group copy holds crossing n only in cycles 8 to 11, so units 1 to
       3 of a group compared their seed against the next crossing's segments.
     - high
     - Each unit captures its seed and the fields of its 18 compared segments
       in its own registers in cycle 8 + k.
     - ``test=back2back`` (every crossing differs, tables differ by group,
       every unit checked against its own crossing). A copy of the track unit
       that captures one cycle late failed it (runs, record 003).
   * - DR-3
     - The area estimate was taken before the scan swap and without the
       capture registers, so the first outline reached 70 to 77% before the
       clock tree and repair.
     - high
     - The outline is fixed at RTL freeze from the cell area at the start of
       placement with scan flops in, at 62% with the macros.
     - The floorplan check script's utilization figure on the placed,
       scan-swapped database.
   * - DR-4
     - ``s_axi_phase`` timed as an AXI output could reach the pin after the
       neighbour's next core edge, which then locked one core cycle off.
     - high
     - ``s_axi_phase`` is a ``clk`` register in step with the divider's
       enable, high in the cycle that ends at a ``clk_axi`` rising edge, with
       a 2.5 ns output budget on ``clk``.
     - ``test=phase`` (repeated resets at different phases, AXI master aligned
       only by ``s_axi_phase`` in every run), and sign-off timing of the port
       in func and mbist.
   * - DR-5
     - A link one cycle late was checked before its last beat arrived, and a
       skew of a whole crossing mixed crossings, because crossing numbers were
       never compared.
     - high
     - Every crossing checks marker, header, trailer and the crossing number
       against the lowest-numbered unmasked link that passes the other
       checks. A failing link is empty for that crossing, with its counter and
       sticky cause set.
     - ``test=link_errors`` (late, missing and dead links, crossing-number
       mismatch, malformed header and trailer, masks, counters and causes
       against the model).
   * - DR-6
     - Clearing RUN with crossings in flight let an AXI table write meet a slot
       read, and an MBIST start with RUN set raised ``A_BIST_EN`` while
       ``A_MEN`` was high.
     - high
     - RUN clears at a crossing boundary and IDLE follows the drain. Table
       access and MBIST start are taken only while idle, with SLVERR and a
       refusal bit otherwise, and the memory enables are low in the cycle
       before and after every ``A_BIST_EN`` change.
     - ``test=run_clear`` (RUN cleared in each cycle of a crossing, table
       access and MBIST start around it, table access during MBIST).
   * - DR-7
     - With ``rst_n`` low and ``trst_n`` high, the TAP took an MBIST_CTRL
       update that the held core lost, and could read a cleared fail map as a
       pass.
     - medium
     - ``rst_n`` sets a ``tck`` domain flag at once, released two ``tck``
       edges after ``rst_n`` rises. While it is set, MBIST_CTRL ignores
       Update-DR and the status reads 0 with CORE_RESET.
     - ``test=resets`` (``rst_n`` alone during scans of MBIST_CTRL and
       MBIST_STATUS and in each cycle of the start handshake, ``trst_n`` alone
       during MBIST).
   * - DR-8
     - The seed enable was read from the window table after the seeds had been
       assigned, so a disabled seed idled its unit while lower-ranked seeds
       were dropped.
     - medium
     - A seed enable map of 3 x 64 bits, indexed as the window table, removes
       disabled segments before the ranking.
     - ``test=seed_map`` (more seeds than units, some bins disabled, against
       the model's assignment).
   * - DR-9
     - With the rule that a candidate is a duplicate of any higher-ranked one
       that shares a segment, a candidate already removed as a duplicate still
       removed a real muon. Two close muons gave A, a mixed B and C, and only
       A was sent although C shares nothing with A.
     - high
     - The sort takes the best remaining candidate, removes only those that
       share a segment with it, and repeats four times. A removed candidate
       removes nothing. The model follows the same rule.
     - ``test=occupancy`` (the A, B, C case built from real segments), and the
       model's own hand-worked cases.
   * - DR-10
     - Nothing refused a write of RUN while MBIST owned the SRAMs, so crossings
       read March data as windows and momentum entries, and a RUN write in the
       cycle of an MBIST start had no defined winner.
     - high
     - A write of 1 to RUN returns SLVERR while MBIST runs and until software
       declares the tables loaded again (TBL_LOADED). One core-clock arbiter
       decides AXI accesses before an MBIST start in the same cycle.
     - ``test=run_clear`` and ``test=mbist``.
   * - DR-11
     - A core reset alone cleared the core's synchronizer of the TAP's start
       request, which then saw the old request as a new start after the reset.
     - high
     - The start is a four-phase request and acknowledge. Either reset clears
       the request, and after a reset the core must see the request low before
       it takes a new one.
     - ``test=resets`` (``rst_n`` alone in each cycle of the handshake and
       after a finished MBIST).
   * - DR-12
     - The frame phase had no defined reference. After the receivers moved
       their markers to a new phase, every frame was rejected for ever, or a
       unit captured the next crossing and its SRAM slot met another unit's.
     - high
     - One shared phase counter. Four majorities of off-phase markers at one
       phase stop the input, the pipeline drains, and the counter restarts at
       the new phase. While idle the counter follows the markers at once.
     - ``test=realign``.

Minimum-quality ECO
===================

The minimum-quality change of version 2 (register ``QUAL_MIN``, made as an
ECO on the IR ECO's routed layout) was reviewed from its patched
specification and its ECO plan before the RTL patch and the netlist script
were written. The reviewer worked the write against crossings in flight, each
reset, scan shift with the new flops, the address hole that becomes a
register, and the timing of the new paths on the start layout. The findings
and their fixes are given in the following table. The proof named is the
equivalence checker's proof of the ECO's netlist against the patched RTL
(``make qual-min-equiv``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - QM-1
     - The plan took the D pins of the address flops for the address alone,
       but the flops hold by a mux on an ungated clock leaf. A new hit flop
       for word 11 fed from them would have reloaded on every ``clk_axi``
       edge while the RTL holds it.
     - medium
     - No hit flop is added: every ``clk_axi`` leaf of the start layout drives
       its full fanout of 8. Word 11 is decoded from the held address in the
       core cycle, in the RTL and in the netlist.
     - The proof.
   * - QM-2
     - The response and ID patches relied on one-hot hit bits, which the
       hit flops need not hold from any start state: a write with the hit
       bits of words 11 and 0 set answered SLVERR in the RTL and OKAY in the
       netlist, and bit 8 of a read with words 0 and 3 hit differed.
     - medium
     - The response patch clears DECERR only (the one code with bit 0 set),
       which with word 11 decoded means that no other hit bit is set. The RTL
       selects ID's version byte instead of merging it, and the netlist
       patches bits 15:8 to match.
     - The proof.
   * - QM-3
     - Release 1.0's bench and model expected DECERR at 0x2C and ID version 1,
       and the model had no ``QUAL_MIN`` from which a swept test could take
       its expected words.
     - medium
     - The undefined-address checks use 0x58 and 0x5C. The model has the
       register, the filter and the compare cycle, and a generated case
       gives the words at ``QUAL_MIN`` 0 and 9.
     - ``test=axi`` of the patched bench, and the model's self-checks.
   * - QM-4
     - Four flops added to the chain of ``LINK_MASK`` made it 513 flops long,
       while the specification and the integration notes give 509.
     - medium
     - Each flop joins a different chain of 508 flops near the register, so
       the longest chain stays at 509. The chain report of the ECO's layout
       gives the new lengths.
     - The scan shift test on the ECO's netlist (``make qual-min-scan``).
   * - QM-5
     - ``ID`` said version 2 while the TAP's IDCODE still said version 1, so a
       tester could not tell the two layouts apart.
     - medium
     - IDCODE goes to 0x24D53001 in the same ECO.
     - ``test=mbist`` and ``test=resets`` of the patched bench, and the
       proof.
   * - QM-6
     - A write takes effect only at an edge that ends a core cycle with
       ``s_axi_phase`` low, so a sweep in ``clk_axi`` steps reaches every
       other offset and can miss the edge of the compare.
     - low
     - The sweep runs twice, the second time with the stream one core cycle
       later, and covers effective edges 16 to 26 after beat 0 both ways.
     - ``test=axi`` of the patched bench.
   * - QM-7
     - A write of 0x10, meant as "above 15", keeps 0 and sends every
       candidate.
     - low
     - The specification states that only bits 3:0 are kept, that 0 and 1
       drop nothing and that 15 keeps only quality 15.
     - ``test=axi`` of the patched bench (0xA0 with byte 0 strobed keeps 0).
   * - QM-8
     - The specification listed one change since the RTL freeze, placed the
       compare in the track unit's step, and did not say from which RTL the
       ECO's layout is built.
     - low
     - The freeze section records version 2 and how it is built, and the
       compare is described at the sort.
     - The patched specification.

Base layout of release 2.0
==========================

Release 2.0 builds one base layout from the RTL in the frame of release 1.1
(outline, pins, pin order and the ten TopMetal2 taps kept). Compared with
release 1.0's layout R17, its plan adds a designed power grid (second
TopMetal1 straps, edge straps and widened TopMetal2), a tie cell for every
tied input before global placement, clusters of spare cells, and a bound of
zero global route overflow before detailed routing. The plan was reviewed
from the specification's Floorplan, Power grid, DFT, Resets, Clocks and TAP
and MBIST sections, the flow and constraint scripts, the sign-off settings
and the own checks. Figures come from R17 and from the trial layout of the
plan in the flow folder (``build/flow``), which reached detailed placement
and kept no clock tree database. The findings are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BL-1
     - Spare cells break the tie bounds that the final stage checks. Each
       cluster ties the inputs of its ``sg13g2_buf_4`` and ``sg13g2_inv_1``,
       which the check counts as buffered, and its tie cells stand at the
       east end of a row of cells 40 to 57 um long. In the trial all 273
       spare tie nets are over the bounds: 182 hold a buffer or inverter
       input and 130 reach farther than 20 um, up to 59.3 um
       (``spare_tap88_tie0_net``). The pending check then fails on
       ``routed_ties``.
     - high
     - Done. Each tie of a cluster stands before the cells that it ties,
       at most eight pins, and each cluster has a tie-high left open. The
       final check lets the inputs of spare buffers and inverters and an
       open spare tie pass.
     - Tie report of the final stage: 0 over the bounds in run B5
       (farthest pin 33.93 um). The check failed on B0 with 9 tie nets
       over the bounds, the reset root's at 1,705.76 um.
   * - BL-2
     - The tied SRAM inputs cannot meet the 20 um bound. At the start of
       placement each SRAM has 33 tied pins (``A_DLY`` and 32 bits of
       ``A_BIST_BM``), 495 in all, on the macro's edge, and the 40 um halo
       keeps every cell at least 40 um away. R17 put 165 tie cells a group
       on these pins, all beyond the halo.
     - high
     - Done. An SRAM pin may lie 40 um beyond the halo, its tie just
       beyond the halo beside a run of pins at most 20 um long
       (specification, Tie cells).
     - Tie report of the final stage, run B5.
   * - BL-3
     - ``repair_tie_fanout -separation 1`` gives each load its own cell. At
       the start of placement the tie-high net has 14,517 loads (the
       ``RESET_B`` pins of 14,017 flops without reset, 495 SRAM pins, 5 data
       pins) and the tie-low net 33, so about 14,550 tie cells are added
       (105,600 um2, 2.3% of the core). The specification counts 1,200
       spare cells and says nothing of these. R17 ended with 152,288 cells
       besides fillers, and the base layout would have about 166,000.
     - medium
     - Done. Pins share a tie cell, at most eight within a bin of 24 by
       11.34 um, so 14,550 tied pins take 6,692 tie cells in B5, and the
       bound is 40 um.
     - Tie report and cell counts of the final stage, run B5.
   * - BL-4
     - The 32 ``sg13g2_buf_1`` that drive ``scan_out`` from the RTL's tie
       get their own tie net, kept from repairs, before the chains are
       stitched. The stitch stage moves each port onto its chain's last
       flop and cuts only tie outputs, so every buffer is left driving
       nothing from a kept tie net. The trial's repair removed these
       buffers, but with the input net kept it may not, and the final check
       then counts 32 buffered tie nets.
     - medium
     - Done. The stitch stage cuts the port's old driver, the buffers
       behind it and its tie once the port moves to its chain.
     - Tie report of B5 (no tie net holds a buffer), scan shift of B5.
   * - BL-5
     - The second-strap loop of the grid script takes the new east VDD edge
       strap as a neighbour, so a second VSS strap is drawn at
       2,678.81 to 2,684.81 um in the 13.5 um gap between that strap
       (2,672.06 to 2,678.06 um) and the last VSS strap (2,685.56 to
       2,691.56 um). Both gaps are 0.75 um, under the 1.64 um minimum
       spacing of TopMetal1, and one is to the other rail. The trial's grid
       holds it (53 second straps, 27 of them VSS).
     - high
     - Done. The second straps are placed between the straps that the grid
       generator drew, before the edge straps exist, so none lands beside
       an edge strap.
     - Grid log of B5 (53 second straps), sign-off DRC of the whole runs.
   * - BL-6
     - An edge strap runs on TopMetal1 only between the first and last
       TopMetal2 straps of its rail (VSS 30.34 to 1,680.50 um, VDD 10.34 to
       1,660.50 um), but it takes every via stack of its neighbour, which
       reaches every rail. In the trial five VSS stacks at x = 14.08 um
       (y = 11.34, 18.90, 26.46, 1,682.10 and 1,689.66 um) and four VDD
       stacks at x = 2,675.06 um (y = 1,663.20 to 1,685.88 um) end in a
       TopMetal1 pad of 6.00 x 1.26 um that no strap covers, under the
       1.64 um minimum width.
     - high
     - Done. An edge strap spans the strap whose stacks it copies.
     - Sign-off DRC of the whole runs.
   * - BL-7
     - The pins do not keep release 1.1's places. The pin script places
       them with ``place_pins`` in the floorplan stage and again after the
       first global placement, beside the cells. In the trial 408 of the
       484 ports differ from R17, whose pins release 1.1's layouts keep
       (none differ), and the order differs on the west, east and south
       edges.
     - high
     - Done. Every pin is placed in the floorplan from a pin plan
       generated from release 1.1's hand-off abstract and stays fixed, and
       the second pin placement is gone.
     - make frame-check against release 1.1's abstract (run F1); a check
       of the floorplan DEF found all 482 signal pins at their planned
       place and layer.
   * - BL-8
     - The bound of zero overflow fails on the reference itself. R17 ended
       its incremental global route with 1,370 tracks over the adjusted
       capacity on 1,283 edges (runs table, R17), and routed without a
       router violation. The new grid doubles the TopMetal1 taken by
       straps, from 54 straps (12.1% of the core width) to 109 (24.3%,
       grid log of the trial), and nothing in the plan lowers congestion.
     - high
     - Open. The global route keeps no reserve on TopMetal1, 5% on
       Metal4 and Metal5 and 5% of Metal2 over the SRAM rows, halos and
       channels, which hold no cell pin. The overflow fell from 3,170
       tracks (trial G1) to 33 (B5), to none in B6, whose drop at the
       power virus missed its goal, and to 1 track in B7, which meets it:
       the middle row's channels are 87.36 um wide on a pitch of 70 router
       cells and hold no rows, its TopMetal1 straps are cut between its
       ends but for two of each rail over each macro, the stacks reach
       every rail and rise to TopMetal1 from every other rail through
       Metal4 straps, and the first route has no timing weights (records
       012 and 013). The margin is about one track: the placer's draws of
       B7's flow ended 1 to 14 tracks over, each at other places.
       ``signoff/pending`` lists ``routed_overflow``.
     - Route stage summary and pending check of B7 (``routed_overflow``
       1, listed); trials O20 to O57 and J1 to J46.
   * - BL-9
     - The route stage reads the overflow from the congestion report, which
       it never removes. A route that ends clean may leave the first
       route's report or an earlier run's, and one with no report stops the
       stage. A report whose lines no longer match the pattern gives 0,
       a silent pass.
     - medium
     - Done. The report is deleted before each global route, the stage
       stops when a report names no edge or an entry carries no figure,
       and a route that leaves no report counts as one without overflow,
       since the router writes it only when an edge ends over capacity
       (trial O53, whose verbose route gave a total of 0 and no report).
     - Route stage of B0 to B5, whose figure equals the router's own count
       in its log (134 tracks in B0); route stage of B6.
   * - BL-10
     - The code widens 36 of the 38 TopMetal2 straps, including the south
       VSS strap (30.34 to 40.34 um, widened to 50.34 um) and the north VDD
       strap (1,650.50 to 1,660.50 um, widened from 1,640.50 um), which
       hold taps. The specification says that the four outermost keep
       their width. The tap boxes and the LEF are unchanged.
     - low
     - Done. The specification now says that the two straps at the die
       edges keep their width and that the taps keep their boxes.
     - Specification, Power grid.
   * - BL-11
     - A cluster holds only ``sg13g2_tielo`` cells. An ECO that needs a
       constant 1, or a spare flop without reset, must take the cluster's
       inverter behind a tie, which the tie bounds forbid.
     - low
     - Done. Every cluster has a tie-high left open, which the final check
       passes.
     - Tie report of B5.

Spare flops in scan shift are clean. Their scan enable and scan input are
tied low, the stitch stage skips them by name, the trial stitched the same
32 chains over 15,882 flops, the floorplan check traces chains from
``scan_in`` only, and the scan shift test works from the chain report with
``tck`` held. The four-state reset check runs on the RTL, which has no spare
cells, and in every netlist simulation the tied ``RESET_B`` clears the spare
flops at time zero while their inputs are constant and their outputs load
nothing, so no unknown reaches an output. No tied pin needs a value that
depends on the mode: the ``RESET_B`` of a flop without reset, ``A_DLY`` and
``A_BIST_BM`` are 1 in every mode by the SRAM wrapper, the clock gates' test
enables move to ``scan_en`` in the scan stage, and the mode controls are
ports held by case analysis in the test constraints. The tie cells have no
timing arc in the slow Liberty, so the flow and sign-off agree once no
buffer stands behind a tie. The second straps cross the SRAMs on TopMetal1,
which the SRAM LEF does not obstruct (its obstructions reach Metal4), and
stay clear of the Metal5 grid's vias, which lie under the first straps. No
spare cell of the trial lies within 44 um of a macro. The widened and
extended TopMetal2 straps keep 41.12 um between pairs and stay within their
own rows. The outline and the ten taps of the trial are those of R17, and
the hand-off LEF carries the taps' boxes and obstructs every layer over the
die, so the grid does not change it. On the west and east edges 47 and 6 of
the frame's pins lie level with a stack of the new edge straps, so their
Metal3 wires must step aside in the die margin. No rule is broken, and the
first detailed route shows whether they reach their buffers.

Three cases could not be settled on the trial, which stopped before the
clock tree, and were settled on the base layout B5 by its whole sign-off
W7. The sign-off's equivalence, structure and rtl checks passed with the
spare flops and the open outputs of the spare gates in the netlist, and the
equivalence checker proved B5's netlist equal to the RTL. The skew of the
core tree rose with the spare flops and the read registers' clock buffers,
to 0.455 ns at sign-off against 0.383 ns in release 1.1 (limit 0.6 ns), and
was not traced further. The buffers of BL-4 go in the stitch stage, and no
tie net of B5 holds one.
