====================================================================
Record 015: make signoff on a machine whose python3 lacks matplotlib
====================================================================

Up to commit 2efcef6, ``make prereqs`` checked that the machine's
``python3`` could import matplotlib, which the spare-cell picture and the
IR maps use, and stopped ``make signoff`` at once when it could not
(``make signoff needs: python3-module:matplotlib``, exit 2). A clean
checkout on such a machine ran no stage and signed nothing off.

Change
======

Commit 3df57d1 draws the pictures and maps in a virtual environment,
``build/python`` (``make plot-env``). It sees ``python3``'s own modules,
NumPy among them, and takes matplotlib at the version that
``requirements.txt`` pins (3.10.8), from the package index unless
``python3`` already has that version. ``make picture``, ``make ir-map`` and
``make prereqs`` make it first, and ``make prereqs`` still checks every
module, in ``python3`` and in the environment. Nothing outside ``build/``
changes. ``make ci`` draws no picture and does not use it.

Seen to fail on bad input, in the working tree of 3df57d1:

- an environment with no matplotlib in it: ``make prereqs`` printed
  ``make signoff needs: build/python-nomp-module:matplotlib`` and exited 2;
- a pin that the package index lacks (``matplotlib==0.0.0``): ``make
  plot-env`` printed the index's error and exited 2.

Runs
====

W18 and W19 are ``make signoff`` (with its default ``--record``) in a
clean clone of 3df57d1, with an empty home folder, on a machine whose
``python3`` has NumPy 2.4.6 but no matplotlib. The environment took
matplotlib 3.10.8 from the index, with the six modules that it needs and
``python3`` lacked (contourpy, cycler, fonttools, kiwisolver, packaging,
pillow).
The whole command exited 0 after 79.5 minutes.

==========================  ==================  ==================
Figure                      W16, W17            W18, W19
                            (bc1ffb3)           (3df57d1)
==========================  ==================  ==================
Result, signoff/msp.toml    SIGNOFF PASS, 31    SIGNOFF PASS, 31
Result, signoff/msp_eco     SIGNOFF PASS, 30    SIGNOFF PASS, 30
Setup slack                 +0.169 ns           +0.169 ns
Hold slack                  +0.093 ns           +0.093 ns
Power, workload / virus     174.27 / 273.14 mW  174.27 / 273.14 mW
Drop, workload VDD / VSS    5.60 / 6.19 mV      5.60 / 6.19 mV
Drop, virus VDD / VSS       8.01 / 9.17 mV      8.01 / 9.17 mV
Excepted endpoints          4,228               4,228
Final DEF                   E3's                E3's, byte for byte
==========================  ==================  ==================

``runs/signoff.csv`` came out of both runs unchanged, and the clone stayed
clean. The pending check listed the 1 track of global route overflow, as
in W16 and W17; E3 stays not signed off for it. The IR maps and the
spare-cell picture were drawn in the environment.

CI
==

``.ci/run`` in a clean clone of 61023a1, with an empty home folder (run
C21), passed in 518 seconds and rebuilt E3's final DEF byte for byte; the
clone stayed clean. It made no picture environment.
