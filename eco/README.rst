=========================  ================================  =====================================
File here                  Path at 1626237                   Use
=========================  ================================  =====================================
``ir_eco.tcl``             ``flow/ir_eco.tcl``               supply straps where the power virus
                                                             drops most, on the routed R17 (E1)
``qual_min_eco.tcl``       ``flow/qual_min_eco.tcl``         functional ECO of ``QUAL_MIN`` on
                                                             E1 (E2)
``qual_min/*.patch``       ``eco/qual_min/*.patch``          RTL, documents, model, cases and
                                                             testbench of ``QUAL_MIN``
``eco_copy.py``            ``scripts/eco_copy.py``           patched copy of the sources for E2
``eco_cells_picture.py``   ``scripts/eco_cells_picture.py``  cells that E2 added, on the die
``msp_qmin.toml``          ``signoff/msp_qmin.toml``         sign-off of E2 at the minimum quality
=========================  ================================  =====================================

The IR ECO script also ran at commit 05b4d20 (release 1.0) under
``flow/ir_eco.tcl``.
