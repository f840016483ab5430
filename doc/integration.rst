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

The figures in these notes come from four runs, and those of version 2
from a fifth, W6, the whole sign-off of E2. R17 is the routed layout
that the flow at commit a552b6a builds. W3 is the whole sign-off of R17 at
that commit, with the activity of the sustained workload. E0, the ECO's
before-run, is the IR ECO's own sign-off configuration applied to R17
itself, power and IR checks only, with the power virus's activity. W5 is the
whole sign-off of the IR ECO's layout E1 (``make ir-eco`` on R17) with the
same configuration.

Version 2 of the block, the layout E2, adds the register ``QUAL_MIN`` as an
ECO on E1 (section Version 2). Its ports, pins, outline, taps and clock
tree are those of E1, so every figure of these notes that is not given for
E2 holds for it too.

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
the pin placer's and is given exactly by the abstract and by the routed DEF
(``build/flow/final.def``). Positions are pin centres in um.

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
the 15,878 flops of ``clk`` and ``clk_axi``, is given in the following table
(``make clock-skew`` on R17).

=========================  ===========  ===========  ===========
Corner                     Minimum      Mean         Maximum
=========================  ===========  ===========  ===========
slow, 1.08 V, 125 C        2.715 ns     2.870 ns     3.077 ns
typical, 1.20 V, 25 C      1.798 ns     1.898 ns     2.037 ns
fast, 1.32 V, -40 C        1.272 ns     1.342 ns     1.457 ns
=========================  ===========  ===========  ===========

Resets
------

Both resets are active low and asserted asynchronously. ``rst_n`` is
released through a synchronizer in each clock domain, so the chip may drive
it from any clock. ``trst_n`` clears the TAP directly and its release is not
synchronized. The block's crossing analysis takes it as released while
``tms`` is high, which holds the TAP in Test-Logic-Reset, so the chip must
keep ``tms`` high while ``trst_n`` rises. The minimum lengths are those of
the specification (Vierzon-MSP muon sector processor core, section Minimum
lengths), as in the following table.

============  ==============================  ==========================================
Reset         Minimum low time                Clears
============  ==============================  ==========================================
``rst_n``     4 ``clk`` cycles (25 ns), with  core and AXI logic. The core leaves reset
              ``clk`` running                 at the second ``clk`` edge after the
                                              release, the AXI logic two ``clk_axi``
                                              edges later.
``trst_n``    2 ``tck`` cycles (100 ns)       the TAP alone. A running MBIST completes.
============  ==============================  ==========================================

With ``test_mode`` high the synchronizers are bypassed and the tester
controls the reset directly.

TAP and MBIST
-------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the IDCODE
0x14D53001. The memory BIST runs March C- at 160 MHz on the SRAMs of the
selected groups and is started from the TAP as follows.

1. Clear ``CTRL.RUN`` and wait for ``STATUS.IDLE``. No AXI table access may be
   in progress, and ``rst_n`` must have been high for two ``tck`` edges.
2. Load MBIST_CTRL (0b1000) with START set and GROUP_SELECT (0 selects every
   group). Update-DR raises the start request.
3. Select MBIST_STATUS (0b1001) and scan it until DONE or REFUSED reads 1.
   The run takes 2,566 ``clk`` cycles from its acceptance.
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
modes the chip must hold ``test_mode`` and ``scan_en`` low. The chain lengths
of R17 (``build/flow/reports/scan_chains.rpt``) are given in the following
table.

============  =====  =====  ====================================================
Clock         Flops  Count  Chains
============  =====  =====  ====================================================
``clk``       509    13     0, 2, 3, 8, 11, 13, 16, 19, 20, 23, 24, 25, 27
``clk``       508    18     1, 4, 6, 7, 9, 10, 12, 14, 15, 17, 18, 21, 22, 26,
                            28, 29, 30, 31
``clk_axi``   117    1      5
============  =====  =====  ====================================================

The 15,878 flops take 509 shift cycles to load, or 25.45 us at 20 MHz. The
order of every chain, one flop a line, is written by the stitch stage to
``build/flow/reports/scan_order.txt``. It is not among the hand-off files.
In E2 the four flops of ``QUAL_MIN`` lengthen chains 12, 15, 17 and 21 to
509 flops, so 17 chains hold 509 and 14 hold 508. The 15,882 flops still
load in 509 shift cycles. E2's chain report and order are
``build/qual_min_eco/reports/scan_chains.rpt`` and ``scan_order.txt``.

Supply
======

Taps
----

Five VDD and five VSS taps sit on TopMetal2, at x = W/10, 3W/10, 5W/10,
7W/10 and 9W/10 of the die width. Each is a 10 x 10 um pin on the outermost
TopMetal2 strap of its net at the north or south edge. The chip must connect
every tap. The taps are given in the following table, west to east along
each edge, with the current that enters the block at each. The workload
column is from W3, and the virus columns from E0 (the frozen layout) and W5
(the ECO), all at the typical corner and averaged over the run's traffic
window.

=====  =====  ==========  ==========  =============  ===========  ===========
Net    Edge   x (um)      y (um)      Workload (mA)  Virus,       Virus,
                                                     frozen (mA)  ECO (mA)
=====  =====  ==========  ==========  =============  ===========  ===========
VDD    north  270.670     1,655.500   29.16          42.25        44.60
VSS    north  812.015     1,675.500   38.52          54.77        48.56
VDD    north  1,353.360   1,655.500   32.96          46.85        52.30
VSS    north  1,894.705   1,675.500   38.67          55.25        49.57
VDD    north  2,436.050   1,655.500   28.31          41.29        44.08
VSS    south  270.670     35.340      23.59          38.83        42.95
VDD    south  812.015     15.340      30.53          51.32        46.48
VSS    south  1,353.360   35.340      26.83          44.68        50.10
VDD    south  1,894.705   15.340      28.91          49.78        44.27
VSS    south  2,436.050   35.340      22.26          37.95        40.56
=====  =====  ==========  ==========  =============  ===========  ===========

The five taps of a rail carry 149.9 mA at the workload (179.84 mW of
instance power in W3's IR solve), 231.5 mA at the virus on the frozen layout
(277.78 mW in E0) and 231.7 mA on the ECO (278.09 mW in W5, with the ECO's
120 buffers). The ECO's wider TopMetal2 straps spread the current more
evenly: the largest tap carries 22.6% of its rail against 23.9% before.
These are averages and give no peak current.

The sign-off's static solve makes each tap's box an ideal source at the
supply voltage and writes the current of every grid segment. The current of
a tap is the sum over the segments that leave its box, and
``scripts/tap_currents.py`` computes it from the solve's output folder
(``build/signoff/msp/ir`` for W3, ``build/ir_eco_before/ir`` for E0 and
``build/signoff/msp_eco/ir`` for the ECO's sign-off). The script fails unless the five taps of a rail add up, within
1%, to the instance power over 1.2 V. The sign-off places the middle taps of
each edge at x = 812.01 and 1,894.70 um, 5 nm west of the pins.

Drop inside the block
---------------------

The specification allows a static drop of 2% (24 mV) on each rail at the
workload's power, and the IR ECO the same 2% at 1.25 times the virus's power,
which is 1.6% (19.2 mV) at the virus power. The block is solved with ideal
supplies at its taps, so the chip's grid up to the taps must stay within what
the block leaves. The worst drops inside the block, read from the voltage
tables of each solve, are given in the following table.

=====================  =====  ================  ==========  ===================
Run and activity       Rail   Worst drop        Limit       Left for the chip
=====================  =====  ================  ==========  ===================
W3, workload           VDD    8.19 mV (0.68%)   24 mV       15.81 mV
W3, workload           VSS    9.21 mV (0.77%)   24 mV       14.79 mV
E0, frozen, virus      VDD    13.06 mV (1.09%)  19.2 mV     6.14 mV
E0, frozen, virus      VSS    13.49 mV (1.12%)  19.2 mV     5.71 mV
W5, ECO, virus         VDD    8.12 mV (0.68%)   19.2 mV     11.08 mV
W5, ECO, virus         VSS    8.28 mV (0.69%)   19.2 mV     10.92 mV
W6, E2, virus          VDD    8.13 mV (0.68%)   19.2 mV     11.07 mV
W6, E2, virus          VSS    8.29 mV (0.69%)   19.2 mV     10.91 mV
=====================  =====  ================  ==========  ===================

E2 adds 157 cells to E1 and draws 278.26 mW at the virus (W6). Its tap
currents differ from E1's by 0.06 mA at most, so the ECO column of the
table above holds for E2, and it leaves the chip's grid 10.91 mV.

With the ECO the block takes at most 8.28 mV of the 19.2 mV that the virus
may drop at 1.25 times its power, and leaves the chip's grid 10.92 mV up to
the taps; the frozen layout leaves 5.71 mV. At the workload the frozen
layout leaves 14.79 mV of 24 mV; the ECO, whose metal lies in parallel with the frozen grid and so lowers the drop for any load,
was not solved at the workload.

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

Version 2
=========

Version 2 adds a minimum quality for the muons that the block sends. The
register is given in the following table, with the two identity values that
tell the versions apart.

============  ========  ====  =====  ==============================================
Register      Offset    Type  Reset  Fields
============  ========  ====  =====  ==============================================
``QUAL_MIN``  0x2C      RW    0      [3:0] lowest quality that is sent; version 1
                                     answers DECERR here
``ID``        0x00      RO           0x4D53020C (version 2), was 0x4D53010C
IDCODE        TAP 0001               0x24D53001 (version 2), was 0x14D53001
============  ========  ====  =====  ==============================================

A candidate whose quality is below ``QUAL_MIN`` is not sent, and its word
is a null word. At 0 or 1 the block sends what version 1 sends, so software
of version 1 runs unchanged, and it may set the register at any time. A
write applies to every crossing whose beat 0 is sampled at most 20 ``clk``
edges before the edge at which the write takes effect, or after it, and to
no earlier crossing, so no crossing sees two values. The latency stays 28 cycles. The four
``QUAL_MIN`` flops are scanned (section Scan).

E2 is built by ``make qual-min-eco`` from E1's routed database, with the
patches of ``eco/qual_min/`` applied to a copy of the sources by ``make
qual-min-src``. It keeps every cell of E1 in its place, E1's clock tree,
pins and outline, and adds 157 cells near the register block and the sort.

Databases and hand-off
======================

Frozen layout and ECO
---------------------

The frozen database is the flow's final layout in ``build/flow`` (R17),
which ``make final`` rebuilds from synthesis and ``make gds`` merges into
``final.gds``. The IR ECO (``make ir-eco``) is a script on that routed
database: it reads the frozen ``final.odb`` and the pin voltages of E0
(``make ir-eco-before``), adds supply straps and vias, reroutes the signal
nets that the new metal meets, repairs timing with new buffers, and writes
``build/ir_eco/final.*``; ``make ir-eco-gds`` merges its GDS. It keeps the
logic, placement, clock tree, pins, pin order and outline of the frozen
layout, which ``signoff/msp_eco.toml`` checks, so the pins and taps of these
notes hold for both databases. Each is signed off with its own
configuration: the frozen layout with ``signoff/msp.toml`` at the workload's
activity, the ECO with ``signoff/msp_eco.toml`` at the virus's.
The minimum-quality ECO (``make qual-min-eco``) is a script on the IR
ECO's routed database: it reads ``build/ir_eco/final.odb``, adds the cells
of version 2 by name, routes the new and changed nets, repairs timing and
antennas on its own cells, and writes ``build/qual_min_eco/final.*``; ``make
qual-min-gds`` merges its GDS. It is signed off with ``signoff/msp_qmin.toml``
at the virus's activity, against the IR ECO's limits, with its design and
bench taken from the patched copy. ``make signoff`` rebuilds all three
layouts from a clean checkout, with their hand-offs, and runs the three
sign-offs. E2 is the database to integrate.

Hand-off files
--------------

``make handoff`` writes the views of the frozen layout into
``build/flow/handoff/``, those of the IR ECO into ``build/ir_eco/handoff/``
and those of E2 into ``build/qual_min_eco/handoff/``. Each folder holds the merged layout
(``msp.gds``), the abstract (``msp.lef``), the netlist without fill cells
(``msp.v``), a Liberty view and parasitics for each corner
(``msp_slow.lib``, ``msp_slow.spef`` and the same for ``typ`` and
``fast``), the constraints of each mode and the checksum list
``SHA256SUMS``, as the specification describes them (Vierzon-MSP muon sector
processor core, section Hand-off views). The frozen folder also holds
``msp_virus_activity.tcl``, the switching activity of every net and pin in
the virus's traffic window as E0's netlist run counted it, for the chip's
own drop analysis; on the ECO's netlist it leaves only the 120 added buffers
without activity. The abstract is the same for both, since it blocks every
layer over the whole die.

Checksums
---------

``make handoff`` lists the SHA-256 checksum of every view in
``SHA256SUMS`` of each folder. Release 1.0 is commit 05b4d20, and its
release run (REL, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout) wrote the first two lists below; these checksums identify the
delivered views. Release 1.1 is commit 1626237, and its release run REL2
wrote the same two lists again and the third, E2's, which is the layout to
integrate. The merged GDS carries no time stamps, so merging the same DEF again
gives the same bytes, as the ECO's GDS did when merged twice.

Frozen layout, ``build/flow/handoff/SHA256SUMS``:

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

IR ECO, ``build/ir_eco/handoff/SHA256SUMS``:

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

E2, ``build/qual_min_eco/handoff/SHA256SUMS``, from the release run REL2 of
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
