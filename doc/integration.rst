==================================
Vierzon-MSP integration notes
==================================

.. sectnum::

Block
=====

Vierzon-MSP is delivered to the chip as a hardened flat block in IHP SG13G2.
It sits between the link receivers on its west and the output serializer on
its east, runs its core at 160 MHz and holds fifteen 256x32 SRAMs. Signals
use Metal1 to TopMetal1. TopMetal2 carries only the block's own supply
straps and its ten supply taps. The abstract blocks every layer that the
block uses over the whole die, so the chip routes nothing over the block and
meets its supply at the taps alone.

The layout to integrate is E3, release 2.0's base layout B7 with one
metal-only ECO that takes GROUP_SELECT held in the TAP off ``trst_n``
(section Versions). The figures in these notes come from E3 at commit
bc1ffb3 and its two whole sign-off runs, W16 at the workload's activity and
W17 at the power virus's, unless a table names an earlier run. E3 is not
signed off: its global route is B7's, which ends 1 track over the adjusted
capacity on one edge and stays open, while its detailed route, DRC and LVS
are clean. E3 keeps every cell, place and clock tree cell of B7 and its
abstract (``msp.lef``) is the same file, byte for byte. B7 is built from
the RTL of release 2.0, and it keeps the outline, pins, pin order and taps
of the layouts of releases 1.0 and 1.1 (R17, E1 and E2), so nothing in the
chip's frame changed: the abstract of B7 and that of release 1.1, built from
its commit, agree in outline and in the layer and rectangle of every pin and
tap (run F3, ``make frame-check``). B7 itself (release 2.0, commit e2e0d1a)
and the first cut of release 2.0 (commit 0ee6f64, layout B5) are not to be
integrated.

The outline is given in the following table.

=============================  ================================================
Item                           Value
=============================  ================================================
Die                            2,706.72 x 1,701.00 um, origin at the south-west
                               corner
Core                           2,686.56 x 1,678.32 um, 10.08 um in from the west
                               and east edges, 11.34 um from the north and south
Signal pins                    482, 0.20 x 0.72 um, at the die edge
=============================  ================================================

Ports
=====

Pin placement
-------------

The pins lie by interface on three edges, as in the following table. The
north edge holds supply taps only. Within each group the order of the bits is
given exactly by the abstract and by the routed DEF
(``build/flow/final.def``). From release 2.0 every pin is fixed from a plan
generated from release 1.1's abstract, so the places are those of release
1.1. Positions are pin centres in um.

=====  ======  ==========================================  =====  ======================
Edge   Layer   Group, in order along the edge              Pins   Span
=====  ======  ==========================================  =====  ======================
West   Metal3  ``st1_data[63:0]``, ``st1_frame``            65     y 1,351.14 to 1,270.50
West   Metal3  ``st2_data[63:0]``, ``st2_frame``            65     y 931.56 to 850.92
West   Metal3  ``st3_data[63:0]``                           64     y 849.66 to 629.16
West   Metal3  ``st3_frame``                                1      y 514.50
West   Metal3  ``st4_data[63:0]``, ``st4_frame``            65     y 430.08 to 329.28
East   Metal3  ``mu_data[31:0]``, ``mu_valid``,             34     y 1,193.64 to 1,014.72
               ``mu_first``
South  Metal2  AXI, clock, reset, TAP and test controls     124    x 20.16 to 190.08
South  Metal2  ``scan_out[31:0]``                           32     x 2,516.16 to 2,546.88
South  Metal2  ``scan_in[31:0]``                            32     x 2,652.48 to 2,686.08
=====  ======  ==========================================  =====  ======================

West and east groups are listed north to south, and south groups west to
east. Each station link occupies its own quarter of the west edge, station 1
at the north. The pins stand on a grid of 1.26 um on the west and east
edges and 0.96 um on the south edge. The single control pins of the
south-west group lie at the x positions given in the following table.

==================  ==========  ==================  ==========
Pin                 x (um)      Pin                 x (um)
==================  ==========  ==================  ==========
``scan_en``         75.84       ``trst_n``          180.48
``clk``             76.80       ``tms``             181.44
``s_axi_phase``     79.68       ``tdo``             182.40
``test_mode``       86.40       ``tdi``             183.36
``rst_n``           128.64      ``tck``             184.32
==================  ==========  ==================  ==========

Clocks
------

The chip drives two clocks into the block. The AXI clock is made inside the
block, as in the following table.

=================  =========  ====================================================
Clock              Frequency  Source and use
=================  =========  ====================================================
``clk``            160 MHz    Chip clock, in the functional and MBIST modes. In
                              shift mode the tester drives 20 MHz into it.
``clk_axi``        80 MHz     Internal, ``clk`` divided by 2 in a clock gate,
                              synchronous to ``clk``. It is not a port.
``tck``            20 MHz     TAP clock, asynchronous to ``clk``.
=================  =========  ====================================================

The chip's AXI4-Lite master runs on ``clk`` and follows ``s_axi_phase``. It
presents the AXI inputs and samples the AXI outputs only at the ``clk`` edges
that end a cycle with ``s_axi_phase`` high, which are the rising edges of
``clk_axi``. ``s_axi_phase`` is low during reset and in the first core cycle
after it, and toggles every cycle from then on (Vierzon-MSP ports and
registers, section Transfers).

The insertion delay of the ``clk`` tree, from the port to the clock pins of
the 15,975 flops of ``clk`` and ``clk_axi``, spare flops included, is given
in the following table (``make clock-skew`` on E3, which keeps B7's tree).

=========================  ===========  ===========  ===========
Corner                     Minimum      Mean         Maximum
=========================  ===========  ===========  ===========
slow, 1.08 V, 125 C        2.570 ns     2.748 ns     3.031 ns
typical, 1.20 V, 25 C      1.703 ns     1.810 ns     1.981 ns
fast, 1.32 V, -40 C        1.200 ns     1.275 ns     1.382 ns
=========================  ===========  ===========  ===========

Resets
------

Both resets are active low and asserted asynchronously. ``rst_n`` is
released through a synchronizer in each clock domain, so the chip may drive
it from any clock. ``trst_n`` clears the TAP directly and its release is not
synchronized. The block's crossing analysis takes it as released while
``tms`` is high, which holds the TAP in Test-Logic-Reset, so the chip must
keep ``tms`` high while ``trst_n`` rises. The minimum low time of each
reset and what it clears are given in the specification (Vierzon-MSP muon
sector processor core, section Resets).

With ``test_mode`` high the synchronizers are bypassed and the tester
controls the reset directly.

TAP and MBIST
-------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the IDCODE
0x34D53001 (section Versions). The memory BIST runs March C- at 160 MHz on the SRAMs of the
selected groups and is started from the TAP as follows.

1. Clear ``CTRL.RUN`` and wait for ``STATUS.IDLE``. No AXI table access may be
   in progress, and ``rst_n`` must have been high for two ``tck`` edges.
2. Load MBIST_CTRL (0b1000) with START set and GROUP_SELECT (0 selects every
   group). Update-DR raises the start request.
3. Select MBIST_STATUS (0b1001) and scan it until DONE or REFUSED reads 1.
   The specification (section MBIST) gives the run's length.
4. Read FAIL_MAP, one bit per SRAM. The tables are lost, so they must be
   loaded again over AXI and ``CTRL.TBL_LOADED`` written before RUN is set.

``clk`` must run at 160 MHz with ``test_mode`` and ``scan_en`` low. The
registers are described in the specification (section TAP and MBIST), and
what happens when a start meets traffic, a table access or a reset is given
in the port document (Vierzon-MSP ports and registers, sections Collisions
and Resets at the ports).

Scan
----

The flow stitches 32 chains from ``scan_in[i]`` to ``scan_out[i]``. Each chain
holds flops of one clock only, so none needs a lockup latch. For shift the
tester drives ``clk`` at 20 MHz and holds ``test_mode`` and ``scan_en`` high.
``scan_en`` then opens the AXI clock gate, so chain 5 shifts on ``clk`` too,
and holds both memory enables of every SRAM low. In the functional and MBIST
modes the chip must hold ``test_mode`` and ``scan_en`` low. The later stages
of each synchronizer follow its first stage in the same chain, so no chain
ends on a first stage. The chain lengths of E3, which are B7's
(``build/flow/reports/scan_chains.rpt``), are given in the following table.

============  =====  =====  ====================================================
Clock         Flops  Count  Chains
============  =====  =====  ====================================================
``clk``       510    1      0
``clk``       509    15     2, 3, 8, 9, 10, 11, 12, 17, 19, 20, 21, 24, 25, 26,
                            27
``clk``       508    15     1, 4, 6, 7, 13, 14, 15, 16, 18, 22, 23, 28, 29, 30,
                            31
``clk_axi``   117    1      5
============  =====  =====  ====================================================

The 15,882 flops take 510 shift cycles to load, or 25.50 us at 20 MHz. The
order of every chain, one flop a line, is written by the stitch stage to
``build/flow/reports/scan_order.txt``. It is not among the hand-off files.
The spare flops are outside the chains (section Spare cells).

Spare cells
-----------

B7 holds 90 clusters of spare cells for metal-only ECOs, 1,086 cells whose
names begin with ``spare_``. E3 takes one of them, the buffer
``spare_tap89_buf`` of a TAP cluster, for the GROUP_SELECT resets, and
leaves 1,085 free. A cluster holds a scan flop
(``sg13g2_sdfrbpq_1``) on ``clk``, a 2:1 mux, two 2-input NANDs, two 2-input
NORs, an inverter, a ``sg13g2_buf_4``, three tie-low cells and one open
tie-high. The three clusters in the CSR add a flop on ``clk_axi`` and the
three in the TAP a flop on ``tck``. Every input is tied low, the flops'
``RESET_B`` included, so a spare flop holds 0, and every output is open. The
spare flops are sinks of their clock trees, so an ECO that takes one changes
no tree, and they are outside the scan chains, so such a flop is not
scan-tested.

A metal-only ECO takes cells of the nearest cluster. It cuts the tie wire
of each input that it uses and wires the input to its new net, and wires
the output to its loads. A flop with a load enable is the spare flop alone:
its scan enable (``SCE``) takes the enable, its scan input (``SCD``) the
data and its ``D`` its own ``Q``; its ``RESET_B`` goes to the reset net of
its neighbours. The open tie-high gives a constant 1.

The clusters are given in the following table, with the centre of their
cells in um. The table is generated by ``scripts/spare_cells_picture.py``
(``--rst``, ``build/flow/reports/spare_clusters.rst``) from the final DEF
and is not edited by hand. It counts the cells by name, the taken buffer
among them.

================  =========  =========  =====  ================  =========  =========  =====
Cluster           x          y          Cells  Cluster           x          y          Cells
================  =========  =========  =====  ================  =========  =========  =====
spare_grid00         140.64     110.56     12  spare_grid45         770.20   1,110.38     12
spare_grid01       2,660.44     110.25     12  spare_grid46         981.00   1,111.95     12
spare_grid02         140.96     309.33     12  spare_grid47       1,189.76   1,109.43     12
spare_grid03         349.84     309.01     12  spare_grid48       1,400.52   1,111.32     12
spare_grid04         560.36     310.59     12  spare_grid49       1,610.76   1,108.48     12
spare_grid05         771.28     309.33     12  spare_grid50       1,820.16   1,111.32     12
spare_grid06         980.64     310.28     12  spare_grid51       2,031.00   1,114.16     12
spare_grid07       1,191.24     311.22     12  spare_grid52       2,240.04   1,111.00     12
spare_grid08       1,400.00     311.54     12  spare_grid53       2,449.76   1,111.63     12
spare_grid09       1,609.48     310.59     12  spare_grid54       2,661.72   1,111.32     12
spare_grid10       1,820.12     309.65     12  spare_grid55         140.16   1,309.14     12
spare_grid11       2,031.92     310.28     12  spare_grid56         350.72   1,308.82     12
spare_grid12       2,240.08     309.01     12  spare_grid57         560.96   1,309.77     12
spare_grid13       2,450.48     309.64     12  spare_grid58         771.60   1,304.73     12
spare_grid14       2,660.60     310.27     12  spare_grid59         981.44   1,306.62     12
spare_grid15         140.32     510.93     12  spare_grid60       1,191.64   1,310.71     12
spare_grid16         347.20     507.78     12  spare_grid61       1,400.00   1,306.94     12
spare_grid17         559.96     508.10     12  spare_grid62       1,610.56   1,307.25     12
spare_grid18         770.16     510.62     12  spare_grid63       1,820.08   1,307.57     12
spare_grid19         979.80     510.62     12  spare_grid64       2,029.84   1,309.77     12
spare_grid20       1,190.72     509.36     12  spare_grid65       2,240.08   1,308.19     12
spare_grid21       1,400.76     509.67     12  spare_grid66       2,450.56   1,307.25     12
spare_grid22       1,609.88     507.15     12  spare_grid67       2,660.56   1,307.88     12
spare_grid23       1,821.28     510.30     12  spare_grid68         139.20   1,508.85     12
spare_grid24       2,030.40     509.67     12  spare_grid69         351.56   1,509.80     12
spare_grid25       2,240.72     510.93     12  spare_grid70         561.04   1,506.33     12
spare_grid26       2,449.16     509.04     12  spare_grid71         770.60   1,508.53     12
spare_grid27       2,660.72     508.10     12  spare_grid72         979.76   1,506.64     12
spare_grid28       2,659.92     710.64     12  spare_grid73       1,190.64   1,507.90     12
spare_grid29         140.00     911.61     12  spare_grid74       1,400.80   1,506.02     12
spare_grid30         349.96     910.04     12  spare_grid75       1,610.76   1,508.22     12
spare_grid31         559.84     910.98     12  spare_grid76       1,820.60   1,507.27     12
spare_grid32         770.56     910.98     12  spare_grid77       2,031.12   1,507.59     12
spare_grid33         980.88     911.92     12  spare_grid78       2,240.72   1,506.01     12
spare_grid34       1,189.84     909.41     12  spare_grid79       2,451.20   1,506.02     12
spare_grid35       1,400.04     913.82     12  spare_grid80       2,660.36   1,506.96     12
spare_grid36       1,610.68     909.09     12  spare_csr81          519.84     532.69     13
spare_grid37       1,820.16     908.14     12  spare_csr82          817.26     533.27     13
spare_grid38       2,028.88     907.83     12  spare_csr83          689.35     924.65     13
spare_grid39       2,240.20     909.72     12  spare_sort84       1,631.00     915.71     12
spare_grid40       2,449.96     912.24     12  spare_sort85       1,961.56     914.13     12
spare_grid41       2,659.92     907.83     12  spare_sort86       1,815.04   1,076.98     12
spare_grid42         140.24   1,111.00     12  spare_tap87          263.00     382.94     13
spare_grid43         350.20   1,113.53     12  spare_tap88          614.99     382.36     13
spare_grid44         560.16   1,112.58     12  spare_tap89          377.02     507.97     13
================  =========  =========  =====  ================  =========  =========  =====

Supply
======

Taps
----

Five VDD and five VSS taps sit on TopMetal2, at x = W/10, 3W/10, 5W/10,
7W/10 and 9W/10 of the die width. Each is a 10 x 10 um pin on the outermost
TopMetal2 strap of its net at the north or south edge, at the same places
as in releases 1.0 and 1.1. The chip must connect every tap. The taps are
given in the following table, west to east along each edge, with the current
that enters the block at each in W16 (workload) and W17 (power virus), at the
typical corner and averaged over the run's traffic window.

=====  =====  ==========  ==========  =============  =============
Net    Edge   x (um)      y (um)      Workload (mA)  Virus (mA)
=====  =====  ==========  ==========  =============  =============
VDD    north  270.670     1,655.500   30.38          43.77
VSS    north  812.015     1,675.500   36.18          51.80
VDD    north  1,353.360   1,655.500   34.76          50.63
VSS    north  1,894.705   1,675.500   34.87          52.21
VDD    north  2,436.050   1,655.500   27.88          44.12
VSS    south  270.670     35.340      24.83          39.69
VDD    south  812.015     15.340      27.32          45.71
VSS    south  1,353.360   35.340      27.63          46.26
VDD    south  1,894.705   15.340      24.88          43.40
VSS    south  2,436.050   35.340      21.71          37.66
=====  =====  ==========  ==========  =============  =============

The five taps of a rail carry 145.2 mA at the workload (174.28 mW of
instance power in W16's solve) and 227.6 mA at the virus (273.14 mW
in W17). These are averages and give no peak current. The sign-off's static
solve makes each tap's box an ideal source at the supply voltage, and
``scripts/tap_currents.py`` sums the current of the grid segments that leave
each box (``build/signoff/msp/ir`` and ``build/signoff/msp_eco/ir``). The
script fails unless the five taps of a rail add up, within 1%, to the
instance power over 1.2 V. The sign-off places the middle taps of each edge
at x = 812.01 and 1,894.70 um, 5 nm west of the pins.

Drop inside the block
---------------------

The specification allows a static drop of 2% (24 mV) on each rail at the
workload's power, and the same 2% at 1.25 times the virus's power, which is
1.6% (19.2 mV) at the virus power. The block is solved with ideal supplies
at its taps, so the chip's grid up to the taps must stay within what the
block leaves. The worst drops inside the block are given in the following
table, with those of the earlier releases' layouts.

=====================  =====  ================  ==========  ===================
Run and activity       Rail   Worst drop        Limit       Left for the chip
=====================  =====  ================  ==========  ===================
W16, E3, workload      VDD    5.60 mV (0.47%)   24 mV       18.40 mV
W16, E3, workload      VSS    6.19 mV (0.52%)   24 mV       17.81 mV
W17, E3, virus         VDD    8.01 mV (0.67%)   19.2 mV     11.19 mV
W17, E3, virus         VSS    9.17 mV (0.76%)   19.2 mV     10.03 mV
W7, B5, workload       VDD    4.93 mV (0.41%)   24 mV       19.07 mV
W7, B5, workload       VSS    4.70 mV (0.39%)   24 mV       19.30 mV
W8, B5, virus          VDD    7.33 mV (0.61%)   19.2 mV     11.87 mV
W8, B5, virus          VSS    7.11 mV (0.59%)   19.2 mV     12.09 mV
W3, R17, workload      VDD    8.19 mV (0.68%)   24 mV       15.81 mV
W3, R17, workload      VSS    9.21 mV (0.77%)   24 mV       14.79 mV
W6, E2, virus          VDD    8.13 mV (0.68%)   19.2 mV     11.07 mV
W6, E2, virus          VSS    8.29 mV (0.69%)   19.2 mV     10.91 mV
=====================  =====  ================  ==========  ===================

At the virus E3, like B7 in W14, takes at most 9.17 mV of the 19.2 mV and
leaves the chip's grid 10.03 mV up to the taps, against 10.91 mV for E2 and 11.87 mV for B5,
with no ECO. Its worst pins lie in the rows just north of the middle SRAM
row, where the TopMetal1 straps over the row are cut to free their tracks
for the routes that cross it. The west pin buffers, where E1's worst VSS
pin lay, have a VSS strap with stacks along the core edge.

Timing views
============

Modes
-----

The block is timed in three modes, and ``make handoff`` writes the
constraints of each as the block was timed, as in the following table.

=========  ===================  =========  ========================  =====================
Mode       File                 ``clk``    ``clk_axi``               ``test_mode``,
                                                                     ``scan_en``
=========  ===================  =========  ========================  =====================
func       ``msp_func.sdc``     6.25 ns    generated, 12.5 ns        0, 0
shift      ``msp_shift.sdc``    50 ns      not created               1, 1
mbist      ``msp_mbist.sdc``    6.25 ns    generated, 12.5 ns        0, 0
=========  ===================  =========  ========================  =====================

The MBIST constraints equal the functional ones, since the two modes differ
only in what drives the block. ``tck`` has a period of 50 ns in every mode.
The port delays in these files refer to the clock pin of the register nearest
the mean clock arrival, so they apply with the block's netlist and
parasitics loaded. The Liberty views ``msp_slow.lib``, ``msp_typ.lib`` and
``msp_fast.lib`` carry the functional mode alone. Shift and MBIST timing at
the chip level therefore uses the netlist, the parasitics and the mode's
constraints.

Port budgets
------------

The budgets count from the mean arrival of the clock at the block's registers
and give the time that the chip may take outside the block. Those of the
functional and MBIST modes are given in the following table. Every minimum
delay is 0.

=============================  ========  ===========  ===============================
Ports                          Clock     Budget       Note
=============================  ========  ===========  ===============================
``st*_data``, ``st*_frame``    clk       2.8 ns in
``mu_*``                       clk       2.5 ns out
other ``s_axi_*``              clk_axi   6.0 ns       of the 12.5 ns period, in and
                                                      out
``s_axi_phase``                clk       2.5 ns out
``tms``, ``tdi``, ``tdo``      tck       20 ns        ``tdo`` changes on the falling
                                                      edge
``scan_in``, ``scan_out``      clk       2.0 ns       no data outside shift
``rst_n``, ``trst_n``          none      none         6.25 ns maximum delay inside
=============================  ========  ===========  ===============================

In shift mode every port other than the clocks and resets has a budget of
20 ns, on the 50 ns ``clk`` or on ``tck``. The block was timed with an ``sg13g2_buf_4``
driving each input and 10 fF on each port.

How the views were written
--------------------------

Each Liberty view is written in a session with only its own corner and
that corner's parasitics loaded, because with several corners loaded the
fast view took the slow corner's clock-to-output. Each mode's constraints
come from a session of their own, so that two modes never add up. The timing
views give every input an ideal driver, so that the chip counts its own
driver once.

Versions
========

Version 2 adds a minimum quality for the muons that the block sends. The
register and the two identity values that tell the parts apart are given in
the following table.

============  ========  ====  =====  ==============================================
Register      Offset    Type  Reset  Fields
============  ========  ====  =====  ==============================================
``QUAL_MIN``  0x2C      RW    0      [3:0] lowest quality that is sent; version 1
                                     answers DECERR here
``ID``        0x00      RO           0x4D53020C in releases 1.1 and 2.0,
                                     0x4D53010C in release 1.0
IDCODE        TAP 0001               0x34D53001 in release 2.0, 0x24D53001 in
                                     release 1.1, 0x14D53001 in release 1.0
============  ========  ====  =====  ==============================================

A candidate whose quality is below ``QUAL_MIN`` is not sent, and its word
is a null word. At 0 or 1 the block sends what version 1 sends, so software
of version 1 runs unchanged, and it may set the register at any time. A
write applies to every crossing whose beat 0 is sampled at most 20 ``clk``
edges before the edge at which the write takes effect, or after it, and to
no earlier crossing, so no crossing sees two values. The latency stays 28
cycles. Software sees the same function in releases 1.1 and 2.0, so ``ID``
is the same, and a tester tells the parts apart by the IDCODE.

Release 1.1 made version 2 as an ECO (E2) on release 1.0's IR ECO layout E1.
Release 2.0 builds version 2 from its RTL as the base layout B7 in the same
frame, with the IR ECO's straps in its grid from the start. E3 is B7 with
GROUP_SELECT held cleared by the core reset alone, so that a start request
that ``trst_n`` clears on its way into the core runs only on the groups that
it selected, or not at all (Vierzon-MSP muon sector processor core, section
Start handshake). E3 keeps release 2.0's ``ID`` and IDCODE, so neither tells
it from B7.

Databases and hand-off
======================

Base layout
-----------

The database is the flow's final layout in ``build/flow`` (E3), which
``make final`` rebuilds from synthesis, B7's flow and the ECO stage
``select_eco``, and ``make gds`` merges into ``final.gds``. It is signed off with ``signoff/msp.toml`` at the workload's
activity and ``signoff/msp_eco.toml`` at the virus's, against the IR ECO
limits of release 1.0. ``make signoff`` rebuilds it from a clean checkout,
with its hand-off views, and runs both.

Hand-off files
--------------

``make handoff`` writes the views into ``build/flow/handoff/``: the merged
layout (``msp.gds``), the abstract (``msp.lef``), the netlist without fill
cells (``msp.v``), a Liberty view and parasitics for each corner
(``msp_slow.lib``, ``msp_slow.spef`` and the same for ``typ`` and
``fast``), the constraints of each mode and the checksum list
``SHA256SUMS``, as the specification describes them (Vierzon-MSP muon sector
processor core, section Hand-off views). The virus's activity is not among
the views of release 2.0.

Fill and density
----------------

The block's GDS carries no metal or active fill, only the filler cells of
its rows. Its density is below the kit's minima, checked once on the GDS
of the first cut's layout B5 with the SRAMs as black boxes (run D1; the
GDS of B7 and E3 was not checked): Activ 33.62% (35% to 55%), Metal1 31.06%, Metal2 15.87%, Metal3 24.32%, Metal4 18.33% and
Metal5 19.25% (35% to 60% each); GatPoly 17.45%, TopMetal1 27.81% and
TopMetal2 42.85% meet theirs. The chip's fill step must fill the block's
area in the merged GDS, on Activ, GatPoly and Metal1 to Metal5, keeping the
kit's spacing to the block's shapes. The abstract blocks every layer over
the die, so a fill step that reads the abstract in place of the GDS leaves
the block's area empty.

Checksums
---------

``make handoff`` lists the SHA-256 checksum of every view in
``SHA256SUMS``. The views of E3, as W16 and W17 read them at bc1ffb3, are:

::

  d788b522432d9794ba7df42b36f68d265bdc65e637cd80a42746a69e262d621b  msp.gds
  1944972be605451f801f46a49e7207c1a8aa48ca063a975460de800cdd81c671  msp.lef
  d3694d77c764ce1c8bb42489f6ece6723155fc4d38871c252024edfac095c2ed  msp.v
  9eba623d69b16285a4314dc2b1879733a2a7cbd0a681b0eaba508f252d7e71b7  msp_slow.lib
  f397d4cc5fbc2a9ac922075a3efef45ab01b13efa07df49aed71fc2d6091cfd5  msp_slow.spef
  c1bf6177f4ab9c42315b8fddc078b2089f74944f91b135a50410da170e7cf724  msp_typ.lib
  efc5e8896564ed3289899b3f7facbcfda2ab81291db3f6f14a51114fa228cb82  msp_typ.spef
  839f8e34251f94189c78a8d5c739e16dc1fb46db5ff0c1543c279d83033e3f2a  msp_fast.lib
  dee5e70413b4d8265ea30b962287bfcdd5803ff0b1e2fc19c04012f8f802ea94  msp_fast.spef
  901f296afc71e9c0fd284219b106a46a996cccc1313178962b624cdbbba7861f  msp_func.sdc
  5acaedd2b87b83345fa9ada67c4fad1dacc670873c4a734584897adefe259387  msp_shift.sdc
  901f296afc71e9c0fd284219b106a46a996cccc1313178962b624cdbbba7861f  msp_mbist.sdc

The abstract and the constraints are B7's, and the other views differ from
B7's by the ECO's wires.

The views of release 2.0 (commit e2e0d1a, layout B7), which is not to be
integrated, as W13 and W14 read them at 8bfc3e1 and as the release run REL6
built them again from a clean checkout of e2e0d1a, are:

::

  30e78c8f4f8d4fe5b3005b53ac8dc7bc530cf4b968c55e2a68963a4b87303dc3  msp.gds
  1944972be605451f801f46a49e7207c1a8aa48ca063a975460de800cdd81c671  msp.lef
  9444236bc87e4463124e37e37219bba800c4b9676510a52c09d973e1f1d2460f  msp.v
  2a7a10c1d08d2b4e1afaac21c5786feda8dba79d023f3a7a6a907fc49100cc06  msp_slow.lib
  216d4ae51ef2f330bf976069979cc47e2890bf50311e46069c8bb2f63ccc067c  msp_slow.spef
  7228b6c2aa662d537d0eb54820e95519fc7012bdfbd07a5109a968377dacd24c  msp_typ.lib
  eb459a32afddb7b9167d6654376dde617a57a4316df1e94cf0f1fe21f15b3ecd  msp_typ.spef
  7975ead189e83fd23159d3e0c562affeaa83f37ae9084b4e89da6999d049c662  msp_fast.lib
  49bf28dc065df498faffe5d19d402922fcc8970098c3230dcaaf958c040769fe  msp_fast.spef
  901f296afc71e9c0fd284219b106a46a996cccc1313178962b624cdbbba7861f  msp_func.sdc
  5acaedd2b87b83345fa9ada67c4fad1dacc670873c4a734584897adefe259387  msp_shift.sdc
  901f296afc71e9c0fd284219b106a46a996cccc1313178962b624cdbbba7861f  msp_mbist.sdc

The lists of the earlier releases follow. Release 1.0 is commit 05b4d20, and its
release run (REL, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout) wrote the first two lists below; these checksums identify the
delivered views. Release 1.1 is commit 1626237, and its release run REL2
wrote the same two lists again and the third, E2's, which was the layout to
integrate up to release 2.0. The abstract of all three is the one that run
F1 built again from release 1.1's commit and compared with B5's and, in run
F3, with B7's. The merged GDS carries no time stamps, so merging the same
DEF again gives the same bytes, as the ECO's GDS did when merged twice.

The first cut of release 2.0 (commit 0ee6f64, layout B5), which is not to
be integrated, as W7 and W8 read its views at 008c057 and REL3 built them
again:

::

  87f84a6e8ab08f8d47d5b879018fd7b02d6921ef76c7fc9ef89a1eae108f3a79  msp.gds
  9d241573a53e054fb77c99571e9d14c069c4be078fc3672fc0b91b6995a9b356  msp.lef
  3f8d8a80c3c2b3ebd81912b9dd2cd0ce344909337d7282970c9f090ca0bde072  msp.v
  fa877cbf15ef25c70ab4509155191e4863af8c041f0e4e874c02e8384b1f2c91  msp_slow.lib
  a0830701ade4c1ed6d444475a5f85577e0bd0bc38bd0d747d560178e3664f3b0  msp_slow.spef
  82f495454a1d8df61438ee181aa0088faadde9249a9b3b030965fcf1c6cb7cc1  msp_typ.lib
  8dd60c3f502665dec6a48c69c5421faad23260def795ae017d0dd9e796e3819d  msp_typ.spef
  0eb9f2fd210f81e18a408c0e6f8630a76975f3bc15e8290361f37becf6d8d8ae  msp_fast.lib
  e2d8f6ebe9d91b08a9bd19d175c7a561ad6f3f56839d393c230cd8a3020197ae  msp_fast.spef
  ea1b03468feb124c2bfa9d87cba1f5182bf0da13038c6ffa7ee967447be15be6  msp_func.sdc
  82a3c8cf46a2529885dfcb893b06f6800aaf48d472cc1b62988e3a8b47e8e33e  msp_shift.sdc
  ea1b03468feb124c2bfa9d87cba1f5182bf0da13038c6ffa7ee967447be15be6  msp_mbist.sdc

Release 1.0 and 1.1, frozen layout R17, ``build/flow/handoff/SHA256SUMS``:

::

  477b5a49e9653c9fd7d14cf0f5448cd25c54e0280d4333ea21bf1d3b4f9e2ad2  msp.gds
  be349e5d302a7fbc896cbf02f8ae49256033bb925d6f06f819cab80b5088c345  msp.lef
  4a2b7320fd19ce6ddb85d63fe0bda5d7d9e1b5ec654513b8aaa39f94c87bb804  msp.v
  08e965d46c9d58d6d0cc082c5dbf76f94beac7ed09277296b7dfc36ad77ea7d6  msp_slow.lib
  a43007a83c98f01f4027b175f4142c0472de49f8cf9ed518d1dbdd38e3214c96  msp_slow.spef
  72fa67a804a4ea4010d23de79de46cc8db44f672eddfea7e7d4a7b81051f68ac  msp_typ.lib
  b4222ec79bd7c3988a14f8775dd852fa71cab3645cf28100c3c22523363d1b01  msp_typ.spef
  3f8e0165856d71160bc594c9da9292b8eebaad1f047caef8f11711a59bb2c7ac  msp_fast.lib
  c69db61e4eb95e36172ddb3f4b1bc73f708f96fa0577d1647f9f456aab98c0a5  msp_fast.spef
  91f77f9544f416fdca8ede75a96604d3282504876259421c6ffa1f6581713225  msp_func.sdc
  19b505efe15e4c16ccbb951bc86f432b1e0028489abe164dddd7e5f756bddeb1  msp_shift.sdc
  91f77f9544f416fdca8ede75a96604d3282504876259421c6ffa1f6581713225  msp_mbist.sdc
  6df675794d985584c5afef13d97e90da37b2af4df34b7e4a4332b8f626167603  msp_virus_activity.tcl

Release 1.0 and 1.1, IR ECO E1, ``build/ir_eco/handoff/SHA256SUMS``:

::

  c8a5bd5b0aa881ed9df14f875dd5c5a2a4bf4cb7b7574d5e56f02b304694a186  msp.gds
  be349e5d302a7fbc896cbf02f8ae49256033bb925d6f06f819cab80b5088c345  msp.lef
  f12c465ba99d6feb820c0370ec6808edd7c9e5393aaa5d64870c815ba7efd5f6  msp.v
  47579178033f5eefdf9798591953658a95a59c7010577c58589c8e13f43ae111  msp_slow.lib
  395ce1b5151236c90e994c3ec46eff25a471a175def1f6acfabb8dab67f8e38a  msp_slow.spef
  b38fb3b2a6e535ed82a292f3c30a79b231c56ce130ebaf6c3f84052b461c2895  msp_typ.lib
  144b279fb261b4d8889c53eb747c98a287dffb3d34e3dc1838e77a0df23f5d8e  msp_typ.spef
  e679eda202cca9de52be70a28dedb15f9510757eac1eed26bb6f2df59ff075c9  msp_fast.lib
  4f2436ffef5a1f41be921e4dd4163ecf1b94f251d625a25061ac5f9ad5865510  msp_fast.spef
  91f77f9544f416fdca8ede75a96604d3282504876259421c6ffa1f6581713225  msp_func.sdc
  19b505efe15e4c16ccbb951bc86f432b1e0028489abe164dddd7e5f756bddeb1  msp_shift.sdc
  91f77f9544f416fdca8ede75a96604d3282504876259421c6ffa1f6581713225  msp_mbist.sdc

Release 1.1, E2, ``build/qual_min_eco/handoff/SHA256SUMS``, from the release run REL2 of
release 1.1, which also repeated every checksum above:

::

  6d9ffa395b97fbc0430b637e099eb260179622e052818502102ef6a549b150af  msp.gds
  be349e5d302a7fbc896cbf02f8ae49256033bb925d6f06f819cab80b5088c345  msp.lef
  1046abf519feddaf37fbe5aad31ebef8d286630141915ab17d41a21fea9d94a1  msp.v
  1649032f5217cff45fc4c7ecc73d0103ef49cf73de1b96ef533b5dd348b83281  msp_slow.lib
  98638bfe3a1121a07ddff486d069eca5809ac0073f0d5968f7a9dfbf440856a8  msp_slow.spef
  ce8baa281d3afbd3be738e36e18dd3a489beefe8b1720e28c224b358c5db98da  msp_typ.lib
  8660ba9a50476f14c4e74556226a3936baab3ec3277b641a575711a389a0922e  msp_typ.spef
  b3a28380bc7fa8807170c6e97e68545f4adeeda06ab39145dd18e5f3ef48a540  msp_fast.lib
  bd214f924d7de13d23f194d75db7f4bbcc40ab928a5b951e719bf6325dfa1513  msp_fast.spef
  91f77f9544f416fdca8ede75a96604d3282504876259421c6ffa1f6581713225  msp_func.sdc
  19b505efe15e4c16ccbb951bc86f432b1e0028489abe164dddd7e5f756bddeb1  msp_shift.sdc
  91f77f9544f416fdca8ede75a96604d3282504876259421c6ffa1f6581713225  msp_mbist.sdc
