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
