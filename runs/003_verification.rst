==================================
003 Testbench, mutants and coverage
==================================

Bench
=====

The twelve runs of the testbench pass in the sign-off's Verilator build
(``--only lock,design,bench``, 16 of 16 items). Together they take about
17 s, and every run that sends crossings prints ``FIGURE latency_cycles 28``
and ``FIGURE cycles_per_crossing 4.00``. A scratch copy of the track unit in
which unit 3 captures one cycle late (DR-2) failed back2back with 149
errors, and virus and workload with it. That copy was not kept.

The mbist run first failed on the group select. A select of 0b1000 names
only group 3, which a 12-unit block does not have, and the MBIST ran on no
SRAM, so the read of 0x2000 after it gave 0x01203c0c instead of 0. The port
document gives such a select every group, and the RTL was changed to match
(commit 548f504).

Mutants
=======

The first mutation run passed its bars with five survivors, as in the
following table. Each got a directed test (commit a0e7cfd).

====  ==================================================  =========  ==================
No.   Mutant                                              Before     After
====  ==================================================  =========  ==================
0     unit 3 always prefers the odd segment of a pair     survived   caught, occupancy
2     group 2 seed bend bit 2 inverted (unit 10)          survived   caught, occupancy
9     TAP captures in Select-DR instead of Capture-DR     survived   caught, resets
28    unit 11 takes a station 3 seed as station 1         survived   caught, occupancy
103   sort loads ``flip_q`` in every cycle                survived   survived
====  ==================================================  =========  ==================

The occupancy case gained five crossings in which a single unit's choice
decides the output words: two segments of one pair in the window at
distances 0 and 10, a window edge against a bend bit, and a station 3 seed
on unit 11 whose track reads M3 alone. The resets run asserts ``rst_n``
inside Capture-DR of MBIST_STATUS, which must then read CORE_RESET alone.

Mutant 103 stays. ``flip_q`` is read only in cycles 24 and 25 of a crossing,
and its source changes only at the sort's strobe, at least four cycles
apart, so the mutant reloads the value that the register already holds. The
sign-off's proof starts from zeros and does not reach that argument within
its minute, so it counts the mutant as a survivor.

The figures of the two runs are given in the following table.

===============  ==============  ==============
Draw             First run       At a0e7cfd
===============  ==============  ==============
All modules      86.7% (26/30)   100% (30/30)
Control logic    95% (19/20)     95% (19/20)
===============  ==============  ==============

Coverage
========

At a0e7cfd all runs cover 99.4% of the lines (968 of 974) and 95.0% of the
branches (384 of 404). What is not reached: the TAP's Pause and Exit2 states,
the ``test_mode`` reset bypass, and the saturation of the error counters and
of the low half of CROSSINGS. Coverage runs in CI from this commit on.

Equivalence
===========

CI proves the synthesized netlist equal to the RTL (``make equiv``, about a
minute, exit 0, with the 15 SRAMs compared at their pins). The netlist of
detailed placement, with scan flops, port buffers and repair, was tried twice
against the same reference with ``scan_en`` held at 0. The first attempt
ended after 18 minutes without an answer, asking for the reset to be named.
The second, with ``rst_n`` and ``trst_n`` named as resets for 4 cycles, used
up its 1,500 s budget without an answer (exit 2), with 1,852 registers
unpaired, the inferred clock gates among them. Neither is a pass, and the
placed netlist stays unproved. The next attempt should compare the clock
gates as enables and pair the scan flops by name.
