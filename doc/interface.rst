====================================
Vierzon-MSP ports and registers
====================================

.. sectnum::

This document gives what is seen at the ports and registers of Vierzon-MSP,
fully enough to verify the block from outside. Field formats, the register
table and the frame phase rules are in the specification (Vierzon-MSP muon
sector processor core, sections 3 and 7) and are not repeated here.

Station links
=============

A link presents one beat a core cycle, sampled at the rising edge of ``clk``
that ends the cycle. Beat 0 carries ``stN_frame`` high. The receivers accept
crossings by the rule of the specification's Checks section, and the links
are never stalled.

The checks of an accepted crossing reach the registers at the sixth ``clk``
edge after the edge that samples its beat 0. At that edge every link that
failed a check sets its bit in ``LINK_ERR`` and counts one in its
``ERR_CNTn``. ``CROSSINGS`` counts an accepted crossing at the second ``clk``
edge after the one that samples its beat 0. ``LINK_ERR.PHASE_MOVED`` is set
at the second edge after the one that samples the markers that end a
realignment.

Before ``CTRL.RUN`` is set, a link stream that is already running aligns the
frame phase at its first marker. A user starts traffic by sending frames,
then setting RUN, and the first crossing accepted is the first whose beat 0
is at the pins in a cycle in which RUN holds 1.

Muon output
===========

Each accepted crossing gives four words on four consecutive cycles, 25 to 28
cycles after its beat 0, with ``mu_valid`` high on all four and ``mu_first``
on the first. At one crossing every four cycles ``mu_valid`` stays high. The
output has no ready signal and cannot be stalled.

AXI4-Lite port
==============

Transfers
---------

The port is timed on ``clk_axi``. A neighbour on the core clock finds the
``clk_axi`` rising edges as the ``clk`` edges that end a cycle with
``s_axi_phase`` high, and presents and samples the AXI signals at those edges
only.

The slave handles one transaction at a time. A write is taken when AWVALID
and WVALID are both high: AWREADY and WREADY are then high together for one
``clk_axi`` cycle. A read is taken by ARREADY high for one cycle. The response
(BVALID or RVALID) follows within 8 ``clk_axi`` cycles and is held until BREADY
or RREADY. No new address is taken until the response has been accepted.
RDATA is 0 whenever RRESP is not OKAY.

A register access acts one core cycle after the ``clk_axi`` edge that raises
its ready signals. A write takes effect at the ``clk`` edge that ends the
first core cycle with AWREADY and WREADY high. A read returns the value that
the register holds in the first core cycle with ARREADY high, so an update at
the edge that ends that cycle is not seen.

Responses
---------

The response codes are given in the following table.

===========  ========================================================
Response     Given for
===========  ========================================================
OKAY (0)     every access that the register table and access rules allow
SLVERR (2)   a write to a read-only register, a refused RUN or
             TBL_LOADED write, a table access while not idle or during
             MBIST, a read of the broadcast alias
DECERR (3)   an address that holds no register or table
===========  ========================================================

TAP
===

With IDCODE in the instruction register, as after Test-Logic-Reset, a data
register scan reads the IDCODE 0x34D53001. Parts of release 1.1 read
0x24D53001 and parts of release 2.0 read 0x34D53001, while ``ID`` reads
0x4D53020C on both.

Collisions
==========

Where two requests can meet on one address or resource, the outcome is given
in the following table. An order marked free is not promised, and software
must not depend on it.

======================================================  =====================================================================
Case                                                    Outcome
======================================================  =====================================================================
AXI write and read offered in one ``clk_axi`` cycle,    The write is taken first and the read follows it, so the read
to the same register                                    returns the written value.
AWVALID without WVALID, or the reverse                  Nothing is taken until both are high.
AXI table access, MBIST and slot reads on one SRAM      They never meet. Slot reads happen only for accepted crossings,
                                                        which make the block busy. A table access is refused (SLVERR)
                                                        unless the block is idle and no MBIST runs. An MBIST start is
                                                        refused unless the block is idle and no table access is in
                                                        progress.
``CTRL.RUN`` cleared with crossings in flight           The crossings accepted before the next phase 0 complete with all
                                                        their words. None is accepted after it. STATUS.IDLE rises once
                                                        the last word has left. A table access before that returns
                                                        SLVERR.
``CTRL.RUN`` set again before the block is idle         The write is taken when TBL_VALID is set and no MBIST runs, and
                                                        crossings are accepted again from the next phase 0.
MBIST start while running, or while crossings are       Refused. The start is acknowledged, STATUS.MBIST_REFUSED and
in flight                                               MBIST_STATUS.REFUSED set, and the tables are untouched.
MBIST start while MBIST runs                            Refused in the same way. The running MBIST continues and sets
                                                        DONE at its end, while REFUSED stays set until the next accepted
                                                        start.
MBIST start and an AXI access decided in the same core  The AXI access is decided first. A RUN write that it takes makes
cycle                                                   the start see a busy block and be refused.
Table access during MBIST                               SLVERR, read data 0.
Write of 1 to ``CTRL.RUN`` during MBIST, or after it    SLVERR, RUN stays clear.
before TBL_LOADED
``LINK_ERR`` write of 1 and a new error of the same     Each takes effect at its own ``clk`` edge (see Station links and
cause, ``PHASE_MOVED`` included                         Transfers). A write at the edge of the error, or earlier, leaves
                                                        the bit set. A later write clears it, and it stays clear until
                                                        the cause occurs again.
``QUAL_MIN`` write while crossings are accepted         Taken at once. The compare is made at the ``clk`` edge 21 edges after
                                                        the one that samples a crossing's beat 0. A write that takes effect
                                                        (see Transfers) at least one edge before that edge applies to the
                                                        crossing, a write at that edge or later applies from the next
                                                        crossing on. No crossing uses both values.
``ERR_CNTn`` write and an error counted on link n       At the same edge the write clears first and the error counts
                                                        after it, so a write that clears both bytes leaves the counter
                                                        at 1, as an earlier write does. After a later write the cleared
                                                        bytes read 0. A write that strobes one byte keeps the other, and
                                                        the error then adds one to the whole 16-bit value (0x01FF with
                                                        byte 1 cleared at the edge of the error reads 0x0100).
Register read at the edge of a hardware update          The read returns the value from before the update.
``CTRL.TBL_LOADED`` write and an accepted MBIST start   TBL_VALID ends clear in either order. A write decided first is
                                                        undone by the start, and a later one is refused (SLVERR).
Configuration write (COEF, ETA_WIN, SEED_EN,            Taken at once. A crossing in flight may use the old or the new
LINK_MASK) while crossings are accepted                 value for any of its steps (free).
MBIST_CTRL Update-DR while a start request or its       Ignored.
acknowledge is pending
GROUP_SELECT bits above ``N_GROUPS``                    Ignored. A select with no existing group set runs on every group.
``rst_n`` during a TAP scan of MBIST_CTRL               Update-DR while CORE_RESET is set is ignored. An update after the
                                                        flag has cleared is taken normally.
``rst_n`` during a TAP scan of MBIST_STATUS             Capture-DR while CORE_RESET is set loads zeros with CORE_RESET
                                                        (bit 3) set.
``rst_n`` while a start request is pending              The request clears. After the reset the core needs the request
                                                        low before it takes a new one, so the old request never starts
                                                        MBIST.
``rst_n`` during an AXI transaction                     The transaction is dropped without a response. The master starts
                                                        again after the reset.
``rst_n`` during a table write                          The word may or may not be written (free). TBL_VALID clears
                                                        anyway.
``rst_n`` during MBIST                                  MBIST stops, DONE and BUSY read 0, and the tables must be loaded
                                                        again.
``trst_n`` during a TAP scan                            The scan is lost and the TAP is in Test-Logic-Reset.
``trst_n`` while a start request is pending             The request clears in the TAP. The core takes or drops it by the
                                                        third ``clk`` edge after the one that first samples it, by the
                                                        rule of the specification's Start handshake. A request that it takes runs on the groups that it
                                                        selected, or is refused; no other group is touched.
``trst_n`` during MBIST                                 MBIST runs to its end. DONE and the fail map can be read from
                                                        the TAP after the reset and over AXI.
Off-phase markers on a minority of unmasked links       The links concerned fail the marker check. The phase does not
                                                        move.
======================================================  =====================================================================

Resets at the ports
===================

The behaviour of each port around a reset is given in the following table.

================  ==================================================================================
Port              While in reset and after
================  ==================================================================================
Station links     Ignored while the core is in reset. After it, RUN is clear until software sets it.
Muon output       ``mu_valid``, ``mu_first`` and ``mu_data`` are low from the assertion of ``rst_n``.
AXI               Every ready and valid output is low from the assertion of ``rst_n`` until the AXI
                  logic leaves reset, two ``clk`` edges and then two ``clk_axi`` edges after ``rst_n``
                  rises. An access offered in the first ``clk_axi`` cycle after that is taken.
``s_axi_phase``   Low in reset and in the first core cycle after the core reset ends, then toggling.
TAP               ``tdo`` is low while ``trst_n`` is low. An instruction scan in the first ``tck``
                  cycle after ``trst_n`` rises is taken.
================  ==================================================================================
