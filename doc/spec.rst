======================================
Vierzon-MSP muon sector processor core
======================================

.. sectnum::

Overview
========

Vierzon-MSP is the processing core of the muon sector processor for one
30-degree endcap sector of the Level-1 muon trigger. It receives one frame per
bunch crossing on each of four station links, builds up to ``N_UNITS`` track
candidates per crossing, removes duplicates, and sends the four best muons to
the output serializer. A crossing arrives every four core cycles and every one
is accepted, with no back-pressure. The latency from the first station word of
a crossing to its last muon word is fixed at 28 core cycles.

The block is implemented in IHP SG13G2 and placed flat. It contains
``N_UNITS`` track units in groups of four, each group sharing five 256x32
SRAMs (RM_IHPSG13_1P_256x32_c2_bm_bist). ``N_UNITS`` is 12 in this design,
so the block holds three groups and fifteen SRAMs.

The main figures are given in the following table.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Core clock ``clk``             160 MHz (6.25 ns)
AXI clock ``clk_axi``          80 MHz, ``clk`` divided by 2, synchronous
Test clock ``tck``             20 MHz (50 ns), asynchronous
Crossing rate                  one every 4 core cycles
Latency                        28 core cycles (limit 40)
Track units                    ``N_UNITS`` = 12, ``N_GROUPS`` = 3
SRAMs                          15 x 256x32, five per group
Muon output                    four 32-bit words per crossing
=============================  ==============================================

Ports
=====

The ports are listed by interface in the following table. Budgets count from
the mean clock arrival at the block's registers.

=================  ======================================  =====  ===========  ======================
Interface          Ports                                   Edge   Clock        Budget
=================  ======================================  =====  ===========  ======================
Station links      ``stN_data[63:0]``, ``stN_frame``,      west   ``clk``      input 2.8 ns
                   N = 1 to 4
Muon output        ``mu_data[31:0]``, ``mu_valid``,        east   ``clk``      output 2.5 ns
                   ``mu_first``
AXI4-Lite slave    ``s_axi_*`` (see below)                 south  ``clk_axi``  6.0 ns in and out
AXI clock phase    ``s_axi_phase``                         south  ``clk``      output 2.5 ns
Clock and reset    ``clk``, ``rst_n``                      south  none         ``rst_n`` asynchronous
JTAG TAP           ``tck``, ``tms``, ``tdi``, ``trst_n``,  south  ``tck``      20 ns in and out
                   ``tdo``
Scan               ``test_mode``, ``scan_en``,             south  ``clk``      20 ns in and out
                   ``scan_in[31:0]``, ``scan_out[31:0]``
=================  ======================================  =====  ===========  ======================

The AXI4-Lite ports are given in the following table. Addresses are 16-bit
byte addresses and there are no AxPROT ports. Every register and table word
is 32 bits wide and word aligned, so address bits 1 and 0 are not decoded.

=====================  ====  ==========  =====================================
Port                   Dir   Width       Use
=====================  ====  ==========  =====================================
``s_axi_awaddr``       in    16          write address
``s_axi_awvalid``      in    1
``s_axi_awready``      out   1
``s_axi_wdata``        in    32
``s_axi_wstrb``        in    4           byte enables
``s_axi_wvalid``       in    1
``s_axi_wready``       out   1
``s_axi_bresp``        out   2           OKAY 0, SLVERR 2, DECERR 3
``s_axi_bvalid``       out   1
``s_axi_bready``       in    1
``s_axi_araddr``       in    16          read address
``s_axi_arvalid``      in    1
``s_axi_arready``      out   1
``s_axi_rdata``        out   32          0 unless RRESP is OKAY
``s_axi_rresp``        out   2
``s_axi_rvalid``       out   1
``s_axi_rready``       in    1
=====================  ====  ==========  =====================================

``scan_out`` is held low in the RTL. The flow stitches 32 scan chains from
``scan_in[i]`` to ``scan_out[i]`` (section 12).

Station link frames
===================

Beats
-----

Each link carries one 256-bit frame per crossing as four 64-bit beats on four
consecutive core cycles. ``stN_frame`` is high with beat 0 and low with beats
1 to 3. Beat b carries word 2b in bits 31:0 and word 2b+1 in bits 63:32. Word 0
is the header, words 1 to 6 are segments 0 to 5, and word 7 is the trailer.

Words
-----

The word formats are given in the following table.

=========  =========  =======================================================
Word       Bits       Field
=========  =========  =======================================================
Header     31:28      code, 0xC
           27:26      station number minus 1 (link N carries N - 1)
           25:23      segment count, 0 to 6
           22:12      reserved, 0
           11:0       crossing number
Segment    31         valid
           30:27      quality, unsigned
           26:20      eta, unsigned 7 bits
           19:12      bend, signed 8 bits
           11:0       phi, unsigned 12 bits
Trailer    31:28      code, 0xE
           27:26      station number minus 1
           25:12      reserved, 0
           11:0       crossing number, equal to the header's
=========  =========  =======================================================

Segment i (0 to 5) of a link is valid when i is below the segment count and
its valid bit is set. Other segments are ignored.

Frame phase
-----------

A two-bit frame phase counter, shared by the four link receivers, counts every
core cycle. A crossing starts in a cycle of phase 0, and its beat b is at the
pins in the cycle of phase b. A marker is a cycle in which ``stN_frame`` is
high. A marker in a cycle of phase other than 0 is off-phase. After a reset,
the frame phase is free until the first majority of markers.

In any cycle, the off-phase markers form a majority when more than half of the
unmasked links show a marker in that cycle and its phase is not 0. Markers are
counted against ``LINK_MASK`` as it holds in the cycle after the edge that
samples them. The phase counter moves by the following rules.

1. While no crossing is accepted and none is in flight, a majority of
   off-phase markers restarts the counter at once: that cycle becomes phase
   0. This holds while ``CTRL.RUN`` is clear, so a link stream that is
   running when RUN is set is already in phase.
2. From the beat 0 of the first crossing accepted after RUN is set to the
   beat 0 of the first crossing not accepted, the receivers count majorities
   of off-phase markers at one phase p. Before that span, rule 1 applies. A
   majority at another off phase restarts the count at 1 with that phase, and
   a majority of markers at phase 0 clears it. The count clears when
   crossings are no longer accepted. When the count reaches 4, the receivers
   stop accepting crossings and set ``STATUS.REALIGN``. Once no crossing is in
   flight (from cycle 29 of the last accepted crossing), the next majority of
   markers ends the realignment. A majority at an off phase restarts the
   counter so that its cycle is phase 0 and sets ``LINK_ERR.PHASE_MOVED``,
   while a majority at phase 0 leaves the counter as it is. ``STATUS.REALIGN`` then clears, and crossings are
   accepted again from that cycle if ``CTRL.RUN`` is set. The new phase is
   thus the one that the links show after the drain, even if they moved
   again while it lasted.

While the receivers realign, no crossing is accepted, so none is checked. The
crossings in flight when it starts are checked and counted as usual. Before
the fourth majority, every link whose marker is off-phase fails the marker
check, as below.

Checks
------

A crossing is accepted when ``CTRL.RUN`` holds 1 in the cycle in which its
beat 0 is at the pins and the receivers are not realigning. A clear of RUN
acts by the same rule. Every accepted crossing produces four muon words,
whatever its links hold.

For each accepted crossing, every unmasked link is checked in the order of the
following table. The first check that fails makes the link empty for that
crossing (no valid segments), sets its sticky bit in ``LINK_ERR`` and adds one
to its error counter. Later checks are not made for that link. A masked link
(``LINK_MASK``) is empty and is neither checked nor counted.

======  =========  ===========================================================
Order   Check      Fails when
======  =========  ===========================================================
1       marker     ``stN_frame`` is low at phase 0, or high at phase 1, 2 or 3
                   of the crossing
2       header     code is not 0xC, the station field is not N - 1, the count
                   is above 6, or a reserved bit is set
3       trailer    code is not 0xE, the station field is not N - 1, a reserved
                   bit is set, or the crossing number differs from the header's
4       crossing   the crossing number differs from the reference
======  =========  ===========================================================

The reference is the crossing number of the lowest-numbered unmasked link that
passes checks 1 to 3. A link never mixes data of two crossings.

Data flow
=========

Units
-----

The units are listed in data-flow order in the following table.

=====================  =========  =============================================
Unit                   Copies     Function
=====================  =========  =============================================
``msp_link_rx``        4          pin registers, frame assembly and checks
``msp_seed_sel``       1          seed enable map, ranking of the 18 segments
                                  of stations 1 to 3, one seed a unit
``msp_bcast``          N_GROUPS   register copy of the 24 segments and the
                                  group's four seeds
``msp_track_unit``     N_UNITS    seed and segment capture, window request,
                                  extrapolation, 18 window compares, best
                                  match per station, angle differences,
                                  momentum requests, candidate
``msp_table_group``    N_GROUPS   five SRAM wrappers, slot address muxes,
                                  read-data capture, AXI and BIST access
``msp_sort``           1          duplicate removal, ranking, best four,
                                  output words
``msp_axi_csr``        1          AXI4-Lite slave, registers, table access,
                                  access arbiter
``msp_tap``            1          IEEE 1149.1 TAP
``msp_mbist``          1          March C- sequencer
``msp_clk_rst``        1          ``clk_axi`` gate, reset synchronizers, test
                                  controls
=====================  =========  =============================================

SRAMs, clock gates and synchronizers stand behind the wrappers
``msp_sram_256x32``, ``msp_clock_gate`` (``sg13g2_slgcp_1``) and ``msp_sync``.

Seed selection
--------------

The seed candidates are the valid segments of stations 1 to 3 (18 at most)
whose bit in the seed enable map is set. The map holds 64 bits for each seed
station, indexed by the bin {bend[7:5], eta[6:4]}, which is also the low six
bits of the window table address.

The candidates are ranked by quality (higher first), then by station (lower
first), then by segment index (lower first). Unit u (0 to N_UNITS - 1) takes
the candidate of rank u as its seed. A unit without a seed makes no candidate
for the crossing. Unit u belongs to group u / 4 and is unit k = u mod 4 of its
group.

Window match
------------

A seed from station s reads the window table of its group at address
{s - 1, bend[7:5], eta[6:4]}. The window word is given in the following table.
The other stations of s are the three of stations 1 to 4 other than s, in
ascending order.

======  ===========  ==========================================================
Bits    Field        Use
======  ===========  ==========================================================
9:0     HW0          phi half-width for the first other station
19:10   HW1          phi half-width for the second other station
29:20   HW2          phi half-width for the third other station
30      ETA_SEL      0 uses ``ETA_WIN.WIN0``, 1 uses ``ETA_WIN.WIN1``
31      NEED3        the track needs matches in all three other stations
======  ===========  ==========================================================

For each other station t, the unit predicts phi as

    pred = phi_s + ((bend x c(s,t)) >>> 4)

where c(s,t) is the signed 8-bit coefficient of the pair from ``COEF_Ss``,
the product is signed 16 bits, ``>>>`` is an arithmetic shift, and the sum is
taken without wrap as a signed value. A segment of station t matches when it
is valid, abs(phi - pred) is at most the half-width for t, and
abs(eta - eta_s) is at most the selected eta window. Among the matching segments
of station t, the unit keeps the one with the smallest abs(phi - pred), and the
lower index on a tie.

A track is made when at least two of the other stations match (all three
when NEED3 is set). Its stations are the seed's and the matched ones.

Momentum assignment
-------------------

The four momentum tables M0 to M3 belong to the patterns in the following
table.

=======  ========  ==========
Table    Pattern   Stations
=======  ========  ==========
M0       p0        1, 2, 3
M1       p1        1, 2, 4
M2       p2        1, 3, 4
M3       p3        2, 3, 4
=======  ========  ==========

The unit reads every table whose three stations the track has, so a track with
all four stations reads all four. For pattern (a, b, c) the phi of each
station is the seed's phi for the seed station and the matched segment's phi
for the others, and

    d1 = phi_b - phi_a,  d2 = phi_c - phi_b  (signed 13 bits)
    q1 = d1 >>> 3 saturated to -16..15 (5 bits)
    q2 = d2 >>> 4 saturated to -8..7 (4 bits)
    index = {q1, q2} (9 bits), address = index[8:1], half = index[0]

Half 0 is word bits 15:0 and half 1 is bits 31:16. An entry holds pT in bits
15:7, charge in bit 6 and quality in bits 5:2. Bits 1:0 are ignored. Of the
entries read, the unit keeps the one of highest quality, the lower pattern on
a tie. The candidate is valid when a track was made and that quality is above
0.

A candidate carries pT, charge, quality, phi (seed phi[11:2]), eta (seed eta)
and, for each station 1 to 4, the index of the segment that it uses (the seed
for the seed station), or none.

Duplicate removal and output
----------------------------

Two candidates share a segment when they use the same segment index in the
same station. The rank key of a candidate is {quality, pT, lower unit index}:
candidate i beats j when its quality is higher, or equal with higher pT, or
both equal and i < j.

A candidate whose quality is below ``QUAL_MIN`` is dropped where the sort
registers the candidates, in cycle 21. It is not sent and removes no other
candidate. Only bits 3:0 of the register are kept, so ``QUAL_MIN`` at 0 or 1
drops nothing and at 15 keeps only quality 15.

The sort chooses the output words in four rounds. In each round it takes the
best remaining valid candidate, sends it, and removes it and every remaining
candidate that shares a segment with it. A candidate that is removed never
removes another. When no candidate remains, the round sends a null word.

A muon word is given in the following table.

======  ==========================================
Bits    Field
======  ==========================================
31:23   pT
22      charge
21:18   quality
17:8    phi
7:1     eta
0       odd parity over bits 31:1
======  ==========================================

Parity makes the number of ones in the word odd. The null word is
0x0000_0001. The four words of a crossing leave on four consecutive cycles,
best first, with ``mu_valid`` high on all four and ``mu_first`` high on the
first. ``mu_data`` is 0 and ``mu_first`` is low whenever ``mu_valid`` is low.

Pipeline and latency
====================

Unit k of a group runs k cycles behind unit 0, so each unit owns one slot of
every SRAM in its group. The schedule is given in the following table, counted
from the cycle in which beat 0 is at the pins.

================  ===========================================================
Cycle             Step
================  ===========================================================
0 to 3            beats 0 to 3 at the pins, each registered at the pin
4, 5              frame complete, checked and registered
6, 7              seed rank and selection, copy into each group's
                  ``msp_bcast``
8 + k             unit k captures its seed and the fields of the 18 segments
                  that it compares, and presents the window address
9 + k, 10 + k     window word captured beside the SRAM, delivered to the unit
11 + k to 14 + k  extrapolation, compares, best match, differences and
                  addresses
15 + k            momentum addresses presented in slot k
16 + k, 17 + k    entries captured beside the SRAMs, delivered, entry chosen
18 to 24          candidates registered and aligned at the sort, pairwise
                  keys and shares, four rounds
25 to 28          the four muon words at the pins
================  ===========================================================

``msp_bcast`` holds a crossing only in cycles 8 to 11, so each unit captures
what it compares in its own cycle 8 + k. The window SRAM is read in cycles
8 + k and the momentum SRAMs in cycles 15 + k, which are distinct modulo 4 for
the four units of a group, so slot reads never collide.

The latency is therefore 28 cycles on every crossing, against the limit of
40. The spare cycles are kept for register stages on long wires.

Memories
========

Each group holds five SRAMs: the window table W (``u_sram0``) and the momentum
tables M0 to M3 (``u_sram1`` to ``u_sram4``). Each SRAM serves the four units
of its group in fixed slots. ``A_MEN`` rises only in a used slot: the window
table when unit k has a seed, and a momentum table when unit k's track has the
table's pattern. ``A_DLY`` is tied to 1. ``A_BM`` follows WSTRB on AXI writes
and is all ones for MBIST. In shift mode (``scan_en`` high) both memory
enables are held low. ``A_CLK`` and ``A_BIST_CLK`` share the core clock net.

Every ``A_DOUT`` bit goes straight to a register beside the macro, because the
clock-to-output at the slow corner is 5.13 to 5.30 ns of the 6.25 ns period.

Table contents are lost after MBIST. ``STATUS.TBL_VALID`` is cleared by
reset and by an accepted MBIST start, and is set by writing
``CTRL.TBL_LOADED`` once the tables hold valid data. ``CTRL.RUN`` can be set
only while ``STATUS.TBL_VALID`` is set and no MBIST runs.

Registers
=========

Address map
-----------

The AXI address space is divided as in the following table. Bits 1:0 of the
address are ignored.

===============  ===========  ================================================
Address          Bits 15:13   Target
===============  ===========  ================================================
0x0000-0x1FFF    0            registers (undefined addresses: DECERR)
0x2000-0x3FFF    1            group 0 tables
0x4000-0x5FFF    2            group 1 tables
0x6000-0x7FFF    3            group 2 tables
0x8000-0x9FFF    4            group 3 tables (N_UNITS 16 only, else DECERR)
0xA000-0xDFFF    5, 6         DECERR
0xE000-0xFFFF    7            broadcast alias: writes every group
===============  ===========  ================================================

Within a group, bits 12:10 select the table (0 W, 1 to 4 M0 to M3, 5 to 7
DECERR) and bits 9:2 the word.

Register table
--------------

The registers are given in the following table. Writes honour WSTRB by byte.
A write to a read-only register returns SLVERR and changes nothing. Bits not
listed read 0 and ignore writes.

=======  ===============  ====  ===========  =================================
Offset   Name             Type  Reset        Fields
=======  ===============  ====  ===========  =================================
0x00     ID               RO    0x4D53020C   [31:16] 0x4D53, [15:8] version 2,
                                             [7:0] N_UNITS
0x04     CTRL             RW    0            [0] RUN, [8] TBL_LOADED (write 1;
                                             reads 0)
0x08     STATUS           RO    0x1          [0] IDLE, [1] ACCEPTING,
                                             [2] REALIGN, [3] TBL_VALID,
                                             [4] MBIST_BUSY, [5] MBIST_DONE,
                                             [6] MBIST_REFUSED, [7] MBIST_FAIL
0x0C     LINK_ERR         W1C   0            [4n+3:4n] link n+1 sticky
                                             causes (bit 4n marker, 4n+1
                                             header, 4n+2 trailer, 4n+3
                                             crossing), [16] PHASE_MOVED
0x10     LINK_MASK        RW    0            [3:0] link N masked when bit
                                             N - 1 is set
0x14     ETA_WIN          RW    0x7F7F       [6:0] WIN0, [14:8] WIN1
0x18     COEF_S1          RW    0            [7:0] c(1,2), [15:8] c(1,3),
                                             [23:16] c(1,4)
0x1C     COEF_S2          RW    0            c(2,1), c(2,3), c(2,4)
0x20     COEF_S3          RW    0            c(3,1), c(3,2), c(3,4)
0x24     MBIST_FAIL_MAP   RO    0            bit 5g + n: group g SRAM n
                                             (n = 0 W, 1 to 4 M0 to M3)
0x28     CROSSINGS        RO    0            accepted crossings, wraps
0x2C     QUAL_MIN         RW    0            [3:0] lowest quality of a
                                             candidate that is sent
0x30     ERR_CNT1         WC    0            [15:0] link 1 errors,
                                             saturating; a write clears
                                             the bytes that WSTRB selects
0x34     ERR_CNT2         WC    0            link 2
0x38     ERR_CNT3         WC    0            link 3
0x3C     ERR_CNT4         WC    0            link 4
0x40     SEED_EN_S1_LO    RW    0xFFFFFFFF   station 1 bins 31:0
0x44     SEED_EN_S1_HI    RW    0xFFFFFFFF   station 1 bins 63:32
0x48     SEED_EN_S2_LO    RW    0xFFFFFFFF   station 2 bins 31:0
0x4C     SEED_EN_S2_HI    RW    0xFFFFFFFF   station 2 bins 63:32
0x50     SEED_EN_S3_LO    RW    0xFFFFFFFF   station 3 bins 31:0
0x54     SEED_EN_S3_HI    RW    0xFFFFFFFF   station 3 bins 63:32
=======  ===============  ====  ===========  =================================

``QUAL_MIN`` is compared with each candidate's quality in cycle 21 of a
crossing, where the sort registers the candidates, and nowhere else. A write
is taken at once, also while crossings are accepted. A write that takes
effect at the end of cycle 20 of a crossing or earlier applies to that
crossing, and a later one applies from the next crossing on. Every crossing
therefore uses exactly one value of ``QUAL_MIN`` for all its candidates.

STATUS.IDLE is set when ``CTRL.RUN`` is clear and no accepted crossing is in
flight. A crossing is in flight from its phase 0 cycle up to and including
cycle 28, so IDLE can rise in cycle 29 of the last accepted crossing at the
earliest. STATUS.ACCEPTING is set while crossings are accepted. ACCEPTING and
REALIGN change at the ``clk`` edge after the one that samples the beat 0 or
the markers that change them. STATUS.MBIST_FAIL is the OR of
``MBIST_FAIL_MAP``. The port document gives the edge at which ``CROSSINGS``
counts (Station links).

Access rules
------------

Every AXI access is decided by one arbiter in the core clock domain, one
access at a time. The rules are as follows.

- A write of 1 to ``CTRL.RUN`` returns SLVERR and changes nothing while MBIST
  runs or ``STATUS.TBL_VALID`` is clear. A write of 0 is always taken.
  Setting and clearing RUN act on crossings by the rule of section Checks.
- A write of 1 to ``CTRL.TBL_LOADED`` returns SLVERR while MBIST runs.
- A table read or write returns SLVERR (read data 0) unless the block is idle
  and no MBIST runs. A read of the broadcast alias returns SLVERR.
- A write to ``COEF_S*``, ``ETA_WIN``, ``SEED_EN_*`` or ``LINK_MASK`` is taken
  at once, also while running. The crossings then in flight may use either
  value.
- An MBIST start (from the TAP) is accepted when the block is idle, no MBIST
  runs and no table access is in progress. Otherwise it is refused and
  ``STATUS.MBIST_REFUSED`` is set. A table access is in progress from the
  core cycle in which it is decided to the fourth cycle after it, whether or
  not its response has been taken.
- When an AXI access and an MBIST start are decided in the same core cycle,
  the AXI access is decided first and the MBIST start sees its result.

Clocks
======

``clk`` drives one tree to every register and to both clock pins of every
SRAM. ``clk_axi`` is the output of an ``msp_clock_gate`` on ``clk`` whose
enable toggles every core cycle and whose test enable is ``scan_en``. It is a
generated clock with edges 1, 2 and 5 of ``clk`` and belongs to the ``clk``
domain for crossings: every path between the two is timed as a single-cycle
path of 6.25 ns. ``tck`` clocks only the TAP.

``s_axi_phase`` is a ``clk`` register in step with the divider's enable. It is
high in the core cycle that ends at a rising edge of ``clk_axi``. In the first
core cycle after the core reset is released it is low, and it then toggles
every cycle. While the core is in reset it is low and ``clk_axi`` has no
edges. A neighbour on the core clock samples AXI outputs and presents AXI
inputs at the edges that follow cycles with ``s_axi_phase`` high.

Resets
======

Domains
-------

``rst_n`` resets the core and AXI logic. It is asserted asynchronously and
released through an ``msp_sync`` in each of the ``clk`` and ``clk_axi``
domains, so the core leaves reset at the second ``clk`` edge after ``rst_n``
rises, and the AXI logic at the second ``clk_axi`` edge after that. In
``test_mode`` both synchronizers are bypassed. ``trst_n`` resets the TAP
alone. What each reset does is given in the following table.

===========  ==================================================================
Reset        Effect
===========  ==================================================================
``rst_n``    Every core and AXI register returns to its reset value, including
             the configuration registers, error counters and ``CROSSINGS``.
             Crossings in flight are dropped without output words, MBIST
             stops, ``STATUS.TBL_VALID`` clears, and the AXI ports accept no
             transfer (all ready and valid outputs low). The SRAM contents
             stay. In the TAP, a flag (``MBIST_STATUS.CORE_RESET``) is set at
             once and released two ``tck`` edges after ``rst_n`` rises; while
             it is set, Update-DR of MBIST_CTRL is ignored, a pending start
             request and GROUP_SELECT held are cleared, and the TAP's copies of
             the MBIST status read 0.
``trst_n``   The TAP goes to Test-Logic-Reset with IDCODE in its instruction
             register, and its start request clears, while GROUP_SELECT held
             stays. A request that the core has already sampled may still be
             taken, and then runs only on the groups that it selected (section
             Start handshake gives when). The core is not affected otherwise:
             a running MBIST completes, and its result stays readable.
===========  ==================================================================

Minimum lengths
---------------

``rst_n`` must be held low for at least 4 ``clk`` cycles (25 ns) with ``clk``
running. The memory enables fall at the assertion, but ``A_BIST_EN`` is taken
low by a register at the second ``clk`` edge after it, so that no SRAM
operation falls in the cycle before or the cycle after its change, as the
SRAM datasheet requires. The third edge ends the quiet cycle after the
change, and the fourth covers an assertion that falls just after an edge.
Every other register, every pipeline valid bit and both handshakes between
``tck`` and ``clk`` are cleared asynchronously at the assertion. After the
release the core needs two ``clk`` edges and the AXI logic two more
``clk_axi`` edges before the first transfer is accepted.

``trst_n`` must be held low for at least 2 ``tck`` cycles (100 ns). The TAP's
registers but GROUP_SELECT held clear at the assertion, and the two-stage synchronizers that bring
the core's acknowledge, done, busy and refused flags into the ``tck`` domain
are cleared with them and refill within two ``tck`` edges of the release.

A port accepts no transfer while the logic behind it is in reset: the AXI
ready outputs are low, no crossing is accepted, and the TAP ignores TMS while
``trst_n`` is low.

TAP and MBIST
=============

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``trst_n`` or
five ``tck`` cycles with ``tms`` high reset it. ``tdo`` changes on the falling
edge of ``tck`` and is low outside Shift-IR and Shift-DR. Capture-IR loads
0b0101. The instructions are given in the following table. Other codes select
BYPASS.

======  ==============  ======  ================================================
Code    Instruction     Length  Data register
======  ==============  ======  ================================================
0b0001  IDCODE          32      0x34D53001 (version 3, part 0x4D53, manufacturer
                                field 0 until the chip's identity is assigned)
0b1000  MBIST_CTRL      5       [0] START, [4:1] GROUP_SELECT
0b1001  MBIST_STATUS    24      [0] DONE, [1] REFUSED, [2] BUSY,
                                [3] CORE_RESET, [23:4] FAIL_MAP
0b1111  BYPASS          1       0
======  ==============  ======  ================================================

Capture-DR of MBIST_CTRL loads {GROUP_SELECT held, request pending}. Update-DR
of MBIST_CTRL with START set raises a start request at the rising ``tck`` edge
that ends Update-DR, with GROUP_SELECT held beside it, when CORE_RESET is
clear and no request or acknowledge is pending; otherwise the update is
ignored. With ``clk`` at 160 MHz, an Update-DR is ignored for five ``tck``
cycles after the one that raised a request. An Update-DR six or more cycles
later is taken. GROUP_SELECT bit g includes group g, and 0 includes every
group.

Capture-DR of MBIST_STATUS loads the TAP's synchronized copies of the core's
MBIST done, refused and busy flags and CORE_RESET. FAIL_MAP is loaded only
while the synchronized done is set, and is 0 otherwise. While CORE_RESET is
set, DONE, REFUSED, BUSY and FAIL_MAP read 0.

Start handshake
---------------

The start request is a four-phase handshake. A TAP reset by TMS alone clears
neither a pending request nor GROUP_SELECT held, and the request then
completes its handshake. The TAP holds its request until it sees the core's
acknowledge, then drops it, and the core drops its acknowledge once it sees
the request low. Either reset clears the request. After the core reset the
core must see the request low once (it is armed) before it takes a rising
request, so a request left over from before a core reset never starts MBIST.
The core acknowledges every request, accepted or refused. The group select is
held data, qualified by the synchronized request. The TAP changes
GROUP_SELECT held only when it raises a request, and only the core reset
clears it.

``trst_n`` clears the request in the TAP at once, but a request that the core
has already sampled is still on its way through the core's two-stage
synchronizer. Take e1 as the first ``clk`` edge that samples the raised
request and e2, e3 as the next two. A request that ``trst_n`` clears before
e1 never starts MBIST. One that it clears after e2 is taken as if its
handshake had completed. One that it clears between e1 and e2 is taken,
unless an AXI access is decided in the cycle that ends at e3, which drops it.
A request cleared within the synchronizer's sampling window at e1 or e2 may
end as on either side of that edge. A request that is taken is accepted or
refused by the access rules like any other, and an accepted one runs on the
groups that it selected, since ``trst_n`` leaves GROUP_SELECT held. No other
group is touched. After the release of ``trst_n`` the TAP needs an
instruction scan before it can raise a new request, which takes far longer
than the three ``clk`` cycles after e1 in which the core takes or drops the
old one.

MBIST
-----

An accepted start sets ``STATUS.MBIST_BUSY``, clears DONE, REFUSED, the fail
map and ``STATUS.TBL_VALID``, and runs March C- on every SRAM of the selected
groups in parallel through their BIST ports at 160 MHz:

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

with 0 as all zeros and 1 as all ones, one operation a cycle, 2,560 in all.
``A_MEN`` and ``A_BIST_MEN`` are low in the cycle before and the cycle after
each change of ``A_BIST_EN``. Every read is compared beside its SRAM, and a
mismatch sets the SRAM's bit in the fail map. At the end ``STATUS.MBIST_BUSY``
clears and ``STATUS.MBIST_DONE`` sets. The run takes 2,566 cycles from the
acceptance. STATUS.MBIST_BUSY sets at the edge that ends the cycle of
acceptance and reads 1 for 2,565 cycles. MBIST_DONE reads 1 from the next
cycle.

DFT
===

Scan uses 32 chains over every ``clk`` and ``clk_axi`` register. The TAP's
registers are not scanned, and the later stages of each synchronizer follow
its first stage in its chain, so that no chain ends on a first stage. The
117 ``clk_axi`` registers form one chain, and the 15,765 ``clk`` registers 31
chains of 508 to 510 (a chain takes a synchronizer whole), so that no chain
changes clock. The longest chain shifts in 510 ``clk`` cycles.
``scan_en`` is the test enable of every clock gate and holds both memory
enables low. ``test_mode`` bypasses the reset synchronizers so that the
tester controls the reset.

Floorplan
=========

Outline
-------

The core is a rectangle with a 1.6:1 aspect, its long axis west to east,
sized so that the cells placed at the start of placement (scan flops in,
before the clock tree and repair) and the macros fill 62% of it. The outline
was sized on run P3 and frozen with the RTL, on the area measured at the
freeze (run R5), which it holds at 61.7%. Its derivation is given in the
following table.

=========================================  ====================================
Quantity                                   Value
=========================================  ====================================
SRAM macro                                 416.64 x 118.78 um, 49,488.5 um2
Macro area, 15 SRAMs                       742,328 um2
Scan swap, ``sg13g2_dfrbpq_1`` to          +14.5 um2 a flop (48.99 to 63.50 um2)
``sg13g2_sdfrbpq_1``
Cells and macros at the start of           2,795,334 um2 (runs, P3), and
placement                                  2,783,671 um2 at freeze (R5), of
                                           which 2,041,343 um2 are cells
Core area                                  (cells and macros) / 0.62
                                           = 4,508,603 um2
Core height                                sqrt(area / 1.6) = 1,678.6 um,
                                           444 rows of 3.78 um = 1,678.32 um
Core width                                 area / height = 2,686.4 um,
                                           5,597 sites of 0.48 um = 2,686.56 um
Die margin                                 10.08 um across (21 sites) and
                                           11.34 um upward (3 rows), for the
                                           pins, so that the tracks meet the
                                           cell grid
=========================================  ====================================

Regions
-------

The SRAMs form three rows of five macros across the core, between a west
zone and an east zone, as in the following table (north to south).

==================  ====================================================
Region              Contents
==================  ====================================================
SRAM row 0          group 0 tables at the north core edge, R0, pins
                    facing south
Band 0              group 0 units, broadcast copy and table logic
Band 1              group 1 units
SRAM row 1          group 1 tables, MX, pins facing north
Band 2              group 2 units
SRAM row 2          group 2 tables at the south core edge, MX, pins facing
                    north
West zone           link receivers, seed selector, broadcast roots
East zone           sort and output registers
South-west corner   AXI, TAP, MBIST sequencer, clocks and resets
==================  ====================================================

A row of five macros with four 40 um channels is 5 x 416.64 + 4 x 40 =
2,243.2 um long, which leaves (2,686.56 - 2,243.2) / 2 = 221.7 um for each
of the west and east zones, 181.7 um of it beside the macros' halos. Every
route between the north and south halves crosses the middle row, about
1,900 nets with pins on both sides. From layout B6, which follows release
2.0's layout B5, its macros stand at a pitch of 70 router cells of 7.2 um,
with channels of 87.36 um (64.32 um in B5),
each macro 4.32 um into its first router column, so that no channel wall
leaves a router column mostly over a macro. The middle row is then
2,432.6 um long, from x = 133.92 um, and leaves 123.8 um on the west and
130.1 um on the east, 83.8 and 90.1 um of it beside the halos. It stands one
cell row above the even split of the height, at y = 604.80 um, where its
south edge lies on a router cell boundary. The window table sits in the
middle of its row. The three rows take
3 x 118.78 = 356.3 um of the height and their four 40 um halos facing the
bands take 160 um, so the three bands share 1,678.32 - 356.3 - 160 =
1,162 um, or 387 um each. The four units of a group sit side by side along
their row, about 560 um apart, each beside its slot of the five macros. Soft placement blockages keep the channels between the
macros free of logic, and from layout B7 the middle row's channels have no
cell rows: the strip of rows 6.72 um wide that the halos left in the middle
of each channel is removed, with its rail stubs and their stacks. The south pins lie outside the span of SRAM row 2.

Pins
----

From release 2.0 every pin is fixed from a pin plan generated from the
hand-off abstract of release 1.1, so its layer, place and order are those of
the chip's frame. The station links (260 pins) are placed on the west edge and the muon
output (34 pins) on the east edge. On the south edge, the AXI, clock, reset,
TAP and test control pins (124 pins) lie west of SRAM row 2's span and the 64
scan pins east of it. The chains are stitched by location, so their ends may
sit anywhere. Signals route on
Metal1 to TopMetal1, and TopMetal2 carries power only.

Tie cells
---------

Every tied input gets a tie cell near it once the loads have their places,
and the tie nets are kept from every later repair. Buffers and inverters that
synthesis or placement put between a tie and its pins are removed, and each
pin is tied to its value directly. The bounds of a tie net are given in the
following table.

=================================  ==========================================
Bound                              Value
=================================  ==========================================
Pins on one tie                    at most 8, the library's fanout limit
Distance from the tie's output     at most 40 um along x plus y, or 40 um
                                   beyond the 40 um halo for an SRAM pin
Loads                              no buffer, inverter or delay cell
=================================  ==========================================

The pins of cells are grouped in bins of 24 by 11.34 um. An SRAM's tied
pins (``A_DLY`` and ``A_BIST_BM``) are grouped in runs of at most 20 um along
the macro's pin edge, with the tie just beyond the halo. The flow's timer
gives a constant pin no slew, while sign-off times it as if it switched, so
these bounds stand in for a slew limit in the flow, and the final stage
reports every tie net against them. A tie net of eight pins within 40 um
carries about 40 fF. In release 1.0 the repairs had strung buffers behind
shared tie cells, and sign-off read up to 1.68 ns of slew on the pins behind
them.

Spare cells
-----------

Spare cells for metal-only ECOs stand in clusters on a grid of 210 um across
and 200 um upward over the standard-cell area, outside a 44 um keep-out
round each SRAM. Three more clusters stand inside each of the CSR, the sort
and the TAP, at the quartiles of the unit's placed cells, because late
changes of registers, compares and test logic land there. The cells of a
cluster are given in the following table.

=====================  ======  ===================================================
Cell                   Count   Use
=====================  ======  ===================================================
``sg13g2_sdfrbpq_1``   1       a flop, with its scan mux as a load enable, on
                               ``clk``
``sg13g2_mux2_1``      1       a load enable or a select
``sg13g2_nand2_1``     2       a 2-bit decode or compare, with the NORs
``sg13g2_nor2_1``      2
``sg13g2_inv_1``       1       a polarity
``sg13g2_buf_4``       1       a long net
``sg13g2_tielo``       3       ties of the inputs, each before the cells that
                               it ties, at most eight pins each
``sg13g2_tiehi``       1       left open, for an ECO that needs a 1
=====================  ======  ===================================================

The clusters in the CSR add a flop on ``clk_axi``, and those in the TAP a
flop on ``tck``. Every spare flop is a sink of its clock's tree, so that a
metal-only ECO needs no change of a tree. The inputs are tied low, the reset
included, so a spare flop holds 0 and its outputs stay open. The spare
flops are left out of the scan chains, so that an ECO that takes one leaves
the 32 chains, their lengths and the tester's patterns as they are. A spare
flop that an ECO takes is therefore not scan-tested. Every spare cell's name
begins with ``spare_``, followed by the cluster (``grid``, ``csr``, ``sort``
or ``tap`` and a number) and its role. The spares may add at most 1,200
cells, about 1% of the synthesized 121,608.

Global route
------------

The global route must end without overflow against the adjusted capacity of
every layer before detailed routing starts. The route stage writes the
overflow into its summary, and the pending check fails on any. Every route
between the north and south halves of the core crosses the middle SRAM row,
through its four channels, the zones beside it or TopMetal1 over its
macros, and release 1.0's overflow lay there. ``make route-crossings``
reports these routes. The first route weighs no net by its slack, and the
repair round that follows mends the timing on the routes. The router writes
its congestion report only when an edge ends over capacity, so the stage
removes the report before each route and counts a route that leaves none as
one without overflow. The reserves that the global route keeps on each layer
follow the pin access, as given in the following table.

==========  ========  ================================================
Layer       Reserve   Reason
==========  ========  ================================================
Metal2      30%       pin access of every cell row; 5% over the SRAM
                      rows, their halos and channels, which hold no
                      cell pin
Metal3      20%       pin access of every cell row
Metal4      5%        vias of the wires that pass to the layers above
Metal5      5%        vias of the wires that pass to the layers above
TopMetal1   0%        no pin; the straps are obstructions of their own
==========  ========  ================================================

The east edge strap carries no via stacks within 80 um of the middle row,
where the east zone carries crossing routes. A via stack on a rail has a
Metal3 pad 0.20 um tall and, under TopVia1, a Metal5 pad 0.62 um tall (the
0.29 and 1.26 um given here up to layout B6 were the heights of the Metal2
and TopMetal1 pads). Metal3 tracks run on the rails, where a pad closes
only the track on the rail, and Metal5 tracks half a pitch (0.21 um) off
them, where a pad closes the two beside the rail instead of three; the
other layers keep the tracks of the cell grid. The global route of B7 has
little margin in the bands north of the middle row: the placer's draws with
the same settings ended 0 to 4 tracks over the adjusted capacity, and the
flow takes the draw that ended with none (runs, record 013).

Power grid
==========

Structure
---------

Metal1 carries the follow-pin rails, TopMetal1 the vertical straps and
TopMetal2 the horizontal straps. Metal5 straps cross each SRAM's Metal4
supply pins (``VDD!`` and ``VDDARRAY!`` on VDD, ``VSS!`` on VSS). The grid of
release 2.0 is built with the straps that release 1.0's IR ECO added, and
reaches the cells at both ends of the rows. Its parts are given in the
following table.

=====================================  ==============================================
Part                                   Layout
=====================================  ==============================================
Rails                                  Metal1, 0.44 um, on every row edge
First TopMetal1 straps                 6 um wide, VDD and VSS alternating every
                                       50.16 um (100.32 um a rail), with via
                                       stacks 6 cuts wide down to every rail
                                       of their net
Metal4 straps                          under each first TopMetal1 strap, as
                                       wide as a stack (2.25 um), joining the
                                       stacks of consecutive rails of its net;
                                       the vias from Metal4 up to TopMetal1
                                       stand on every other rail of such a run
                                       and on its last, and the other rails
                                       reach TopMetal1 through the Metal4 strap;
                                       none in the zones beside the middle row
                                       within 80 um of it, where the stacks
                                       stay whole
Second TopMetal1 straps                6 um wide, one more a rail in every pitch,
                                       in the gap beside the rail's next strap
                                       to the east, with TopVia2 arrays to the
                                       rail's TopMetal2 straps and no stacks
Edge straps                            a VSS strap along the west core edge and a
                                       VDD strap inside the east VSS strap, 6 um
                                       wide, with via stacks down to the rails
TopMetal2 straps                       19 pairs of VDD and VSS, 10 um wide at a
                                       10 um gap, each drawn to its rail's
                                       outermost TopMetal1 strap at both ends
Wide TopMetal2                         every strap but the VDD strap at the south
                                       edge and the VSS strap at the north edge
                                       is doubled to 20 um on the side away from
                                       its partner, with a TopVia2 array on each
                                       TopMetal1 strap of its rail
SRAM grid                              Metal5 straps, 2 um wide at a 12 um pitch,
                                       over each macro, joined to TopMetal1
Middle SRAM row                        between the row's ends, every TopMetal1
                                       strap is cut from 567.06 to 759.30 um
                                       (the TopMetal2 straps south and north of
                                       the row), with its vias, but one strap
                                       of each rail near a quarter and one near
                                       three quarters of each macro, which feed
                                       the macro's Metal5 straps
=====================================  ==============================================

The second straps carry no stacks, because a stack closes the Metal2 to
Metal5 tracks under the strap at every rail, and in release 1.0's IR ECO the
stacks carried about 3% of the drop. The first straps' stacks went through
three forms (runs, records 012 and 013). B5's, 14 cuts wide at every rail,
closed 12 tracks of Metal2 and of Metal4 a rail and overflowed the global
route. B6's, 4 cuts wide at every other rail (a checkerboard), routed
without overflow but dropped 1.22% at the power virus against the goal of
0.84%, because half of the rails were fed only through the next strap of
their net. Stacks 6 cuts wide at every rail dropped 0.77%, but their Metal5
pads, 0.62 um tall under each TopVia1, closed two Metal5 tracks at every
rail under every strap, and the bands of logic north of the middle row ran
out of horizontal tracks there. From layout B7 every rail keeps its stack up
to Metal4, a Metal4 strap joins them under the TopMetal1 strap, where the
stacks' Metal4 pads had closed the tracks already, and only every other rail
carries the vias up to TopMetal1. The drop at the power virus was 0.78% in
the first trial of this grid. Over the middle row TopMetal1 alone
crosses the macros, so its straps there are cut to free their tracks for
the routes that cross the row. The straps of release 1.0 had ended
with the outermost strap of each rail, so the VSS rails of the west pin
buffers ran about 70 um to their first stack, and that was the worst VSS
pin of the IR ECO. TopMetal2 carries no signal. The two straps at the die edges keep their
width, since their second half would leave the core. The taps keep their
boxes on the original halves of the four outermost straps.

Five VDD and five VSS taps sit on TopMetal2 at x = W/10, 3W/10, 5W/10, 7W/10
and 9W/10 of the die width W. The north edge carries VDD, VSS, VDD, VSS, VDD
and the south edge VSS, VDD, VSS, VDD, VSS, and these points are the
sign-off sources. On the die of 2,706.72 x 1,701.00 um they lie as in the
following table, unchanged since release 1.0.

====  ===========================================  ===========================================
Net   North edge (x, y in um)                      South edge (x, y in um)
====  ===========================================  ===========================================
VDD   (270.67, 1,655.50), (1,353.36, 1,655.50),    (812.01, 15.34), (1,894.70, 15.34)
      (2,436.05, 1,655.50)
VSS   (812.01, 1,675.50), (1,894.70, 1,675.50)     (270.67, 35.34), (1,353.36, 35.34),
                                                   (2,436.05, 35.34)
====  ===========================================  ===========================================

IR budget
---------

The static drop must stay within 2% of 1.2 V (24 mV) on each rail at the
workload's power, and within 2% at 1.25 times the power virus's power, which
equals 1.6% (19.2 mV) at the virus power, because static drop scales with
current. Release 2.0 sets itself 0.84% a rail at the virus power, the goal
that release 1.0's IR ECO met, with no ECO on the base layout. The budget is shared along the path from a tap to
the farthest cell as in the following table. The figures are estimates to be
replaced by the measured drop.

=====================================  ==========  ===========================
Path                                   Budget      Reason
=====================================  ==========  ===========================
TopMetal2 strap from a tap             8 mV        five taps a rail share the
                                                   rail's current
TopMetal1 straps to the rows           8 mV        strap pitch over the bands
Vias and Metal1 rails to the cells     8 mV        short rails between straps
=====================================  ==========  ===========================

Timing budgets
==============

SRAM read path
--------------

At the slow corner the SRAM's clock-to-output is 5.13 to 5.30 ns. The budget
from the macro's clock pin to the capture register beside it is given in the
following table.

=====================================  ==========
Item                                   ns
=====================================  ==========
Period                                 6.25
Setup uncertainty                      -0.19
Clock-to-output, late derate 5%        -5.57
Wire to the capture register           -0.05
Capture register setup                 -0.15
Margin                                 0.29
=====================================  ==========

The margin is small, so the capture register sits beside the macro with
nothing in front of it, and the macro's clock may be scheduled early by up to
the margin that the paths launched from the SRAM's input registers leave.

SRAM input hold
---------------

The hold requirement on ``A_ADDR``, ``A_DIN`` and ``A_BM`` is up to 0.91 ns at
the slow corner for sharp input slews, and rises with slew. Launched from a
register on the same clock edge, each input needs about 0.6 to 1.0 ns of
delay beyond the register's clock-to-output. Hold repair budgets for it with
delay cells on the inputs, since the setup window of these pins is negative
and leaves the room.

Port budgets
------------

The port budgets count from the mean clock arrival at the registers, as in
the following table.

================  ===========  ===========  ====================================
Interface         Outside      Inside       Inside path
================  ===========  ===========  ====================================
Station links     2.8 ns       3.26 ns      pin to the pin register
Muon output       2.5 ns       3.56 ns      output register to the pin
AXI4-Lite         6.0 ns       6.31 ns      of the 12.5 ns ``clk_axi`` period
``s_axi_phase``   2.5 ns       3.56 ns      register to the pin
TAP               20 ns        4.81 ns      of the 25 ns half period (``tdo``
                                            on the falling edge)
================  ===========  ===========  ====================================

The inside figures are the period less the outside budget and the 190 ps
setup uncertainty. Every crossing between ``tck`` and ``clk`` and every
asynchronous input is bounded by a maximum delay of 6.25 ns.

RTL freeze and releases
=======================

Freeze
------

The RTL was frozen at the revision that the routed layout of run R5 was
built from. The layout runs up to R5 called for no change of the RTL: the
recovery miss of the core reset was closed by placing the reset
root at the centre of the core, and the byte offset bits of the AXI
addresses, which the sign-off's structure check found unread, are not
decoded by design (section Ports). From the freeze on, every RTL
change needs a reason from a report, a review or a failing test, and is
recorded with the run that gave it.

The first change after the freeze declares the pair registers of the track
unit (``pair_match_q``, ``pair_odd_q``, ``pair_below_q``,
``pair_distance_q``) with a packed inner dimension, because
the sign-off's reading of the RTL and synthesis named the elements of the
unpacked inner dimension in opposite orders, and its comparison with the
RTL then paired mirrored registers. The logic is unchanged. The report and
the runs that followed are recorded under run R10.

Releases
--------

The releases of the block are given in the following table.

=======  ==============  ==============  ==============================================
Release  ``ID``          IDCODE          Layouts
=======  ==============  ==============  ==============================================
1.0      0x4D53010C      0x14D53001      frozen layout R17 and its IR ECO E1
1.1      0x4D53020C      0x24D53001      R17, E1 and the minimum-quality ECO E2 on E1
2.0      0x4D53020C      0x34D53001      one base layout built from the RTL
=======  ==============  ==============  ==============================================

Version 2 adds the register ``QUAL_MIN`` and raises the version byte of
``ID`` to 2. Release 1.1 made it as an ECO on the routed layout of the IR
ECO, so that the integrated layout kept its cells, places and clock tree,
and left the released RTL as it was, with version 2 as a patch applied to a
copy. From release 2.0 the RTL holds version 2 itself. The layout is built
anew from it as one base layout in the chip frame of release 1.1, so the
outline, the pins, the pin order and the ten supply taps are unchanged.
R17, E1 and E2 are no longer built from these sources. Each is rebuilt from
the commit of its release, which the README names.

The version field of the IDCODE (bits 31:28) is 3 from release 2.0 and 2 in
release 1.1, so that a tester can tell a 2.0 part from a 1.1 part. ``ID``
reads 0x4D53020C in both, because software sees the same function.

After release 2.0 the sources clear GROUP_SELECT held by the core reset
alone (section Start handshake). The layout of the sources is E3, release
2.0's B7 with that change made as a metal-only ECO. The build makes B7 from
release 2.0's RTL, which it gets by taking ``eco/group_select/01_rtl.patch``
out of the sources, and the stage ``select_eco`` moves the reset pins of the
four GROUP_SELECT flops from the ``trst_n`` tree to the TAP's core reset
flag, through the spare buffer ``spare_tap89_buf``. No cell moves, and
``ID`` and the IDCODE are those of release 2.0, so they do not tell E3 from
B7.

Two parts of the RTL keep the form that the ECO gave them. Word 11
(``QUAL_MIN``) is decoded from the held AXI address in the core cycle,
whereas the other registers are decoded into hit flops on ``clk_axi``. The
version byte of ``ID`` is selected into the read data rather than merged
with the other registers' values. Both forms were proved by the equivalence
checker and swept by the testbench as released in 1.1, and the testbench's
sweeps and the equivalence proofs cover them in this form. Their paths have
slack, so a rewrite would gain nothing.

Hand-off views
==============

``make handoff`` writes the views that the chip takes from the base layout
into ``build/flow/handoff/``, with a list of their SHA-256 checksums. They
are listed in the following table.

==========================================  ==================================================
File                                        Content
==========================================  ==================================================
``msp.gds``                                 the merged layout
``msp.lef``                                 abstract, with every layer in use blocked over the die
``msp_slow.lib``, ``msp_typ.lib``,          timing view of the functional mode at the slow,
``msp_fast.lib``                            typical and fast corners
``msp.v``                                   final netlist, without fill cells
``msp_slow.spef``, ``msp_typ.spef``,        extracted parasitics of each corner
``msp_fast.spef``
``msp_func.sdc``, ``msp_shift.sdc``,        constraints of each mode as the block is timed
``msp_mbist.sdc``
``SHA256SUMS``                              checksums of the files above
==========================================  ==================================================

The power virus's activity is not part of the 2.0 views. Releases 1.0 and
1.1 handed it over with the frozen layout's views, from the netlist run of
that layout's IR before-run, which release 2.0 does not make.

Each timing view is written in a session with only its own corner loaded,
because with several corners loaded the fast view takes the slow corner's
clock-to-output. Each mode's constraints are written in a session of their
own, so that the constraints of two modes never add up. The inputs are given
ideal drivers for the views, so that the chip counts its own drivers once.
