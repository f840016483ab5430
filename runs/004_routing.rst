==================================
Record 004: scan, tree and routing
==================================

Scan chains
===========

The chains are stitched after the first global placement by
``flow/stitch.tcl``. The flops of each clock are split into compact regions
of equal count by recursive bisection, and each region is walked in 30 um
lanes back and forth. The AXI registers (117 flops on ``clk_axi``) take one
chain of their own, so that no chain needs a lockup latch. The other 31
chains hold 508 or 509 flops each, 15,878 flops in all. The second stage of
each of the three core synchronizers rides directly behind its first stage.

The shift test (``make scan-shift``) runs the final netlist in the simulator
with ``test_mode`` and ``scan_en`` high and a random stream with a leading
marker on every chain. All 32 chains showed the marker after exactly the
length of the chain report and passed the following bits. On a copy with
chain 21 cut at its middle flop (``make scan-shift-broken``) the run failed on
chain 21 alone.

Clock tree
==========

The first tree, with no skew bound, had 7,439 buffers and a latency of 1.36 to
2.10 ns, a skew of 732 ps by the tree builder's own count. With a bound of
0.4 ns it took about 3,700 buffers and reported 440 to 471 ps. The tree
builder counts the clock gates' pins too. Over the flops and the SRAM clock
pins alone, ``make clock-skew`` measured the final layout (R5) as follows.

======  ===============  ===============  ===============  =======
Corner  Flops (ns)       SRAM pins (ns)   Skew, flops      Skew,
        min to max       min to max       and SRAMs (ns)   target
======  ===============  ===============  ===============  =======
slow    1.903 to 2.166   1.579 to 1.835   0.587            0.6
typ     1.236 to 1.412   1.017 to 1.185   0.395            0.6
fast    0.840 to 0.963   0.691 to 0.807   0.271            0.6
======  ===============  ===============  ===============  =======

The SRAMs are clocked about 0.3 ns before the flops, which the read paths
into the capture registers use. That offset is most of the skew at the slow
corner, so it leaves 13 ps of the target.

Routing runs
============

R1 read the guides back from a file into a session of its own. The guides
differed from the repaired routes in 7,711 places, and the
detailed route made long detours. Extracted, setup missed by 4.59 ns on
nets such as ``_019232_``, routed 2,480 um between pins 320 um apart, round
the east end of the middle SRAM row. The route stage now repairs and routes
in one session.

R2 routed in one session, and one repair round on extracted wires took setup
from -3.84 ns to 0.000. Five markers stayed, all TopMetal1 spacing over the
middle SRAM row between two wires of the same net on adjacent tracks:

::

  violation type: Metal Spacing
    srcs: net:_006629_
    bbox = (1021.4400, 690.4600) - (1022.0800, 691.3400) on Layer TopMetal1

The kit's TopMetal1 pitch is 2.28 um, but a wire of the least width needs
3.28 um from centre to centre. With tracks at 3.28 um (R3) the markers were
gone. ``check_antennas`` found 634 nets over the cumulative ratio of 200 on
the detailed routes, where the global routes had shown none, so the repair
stage now checks and cures antennas after the detailed route. R3 ended with
no marker and no antenna violation, setup at -0.077 ns.

The misses of R3 were recovery checks of the core reset into
``g_unit[9..11].u_unit.m_addr``:

::

  u_clk_rst.u_core_rst_sync.stage_q[1]/CLK          2.319
  ... 29 buffers across the core ...
  g_unit[11].u_unit.m_addr[5]/RESET_B               8.009
  library recovery time                            -0.314
  slack                                            -0.077 (VIOLATED)

R4 repeated the repair round up to three times, and slack went -0.069,
-0.018, then -0.128 ns, so more rounds did not close it. The reset root stood
in the west zone beside ``rst_n``, and its release crossed the whole core. In
R5 the synchronizer and its bypass mux are placed at the centre of the core
before the repair, and the first round met setup.

The runs are given in the following table. Slack is the worst over the slow
and fast corners on extracted wires, after the repair stage. Overflow is
counted against the adjusted capacity (30% off Metal2, 20% off Metal3 and 10%
off the layers above). The global router reported free tracks on every one
of those edges, so none is over the layers' full capacity.

===  ======================================  ========  =======  =====  ========  ===  ========
Run  Change                                  WNS (ns)  TNS      Hold   Overflow  DRC  Antenna
===  ======================================  ========  =======  =====  ========  ===  ========
R1   guides read back from a file            -4.587    -99.4    0.072  1,567     8    n/a
R2   one session, repair round               0.000     0.000    0.097  1,280     5    634
R3   TopMetal1 tracks at 3.28 um, antennas   -0.077    -0.626   0.096  643       0    0
R4   three repair rounds                     -0.128    -3.877   0.096  643       0    0
R5   reset root at the centre                0.000     0.000    0.092  1,238     0    0
===  ======================================  ========  =======  =====  ========  ===  ========

R1 gives slack before any repair on the routed layout. R5 is commit 826c6db:
the worst setup slack is +0.016 ns and hold +0.092 ns, 1,519 hold buffers
were added over the stages, and the cells fill 67% of the core. The whole
flow from synthesis took 9 to 10 minutes on 8 threads.

The congestion map of R5 (``doc/images/congestion.png``) shows the overflow
along the middle SRAM row, in its channels and at both ends, where the nets
between bands 1 and 2 cross, and in the west zone near the link receivers.

Not checked
===========

The repair rounds keep the last round, not the best one. The global route
overflow against the adjusted capacity was not brought to zero; the
detailed route closed with no marker in every run from R3 on.
