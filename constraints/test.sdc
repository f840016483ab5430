# ==============================================================================
#  test.sdc  test controls held by mode
# ==============================================================================

# ------------------------------------------------------------------------------
#  Case analysis
# ------------------------------------------------------------------------------

# The flow leaves both controls free, so that shift paths are timed and get
# hold repair together with the functional ones.
switch -- $sdc_mode {
    func -
    mbist {
        # Functional and MBIST modes run with the reset synchronizers in use.
        set_case_analysis 0 [get_ports test_mode]
        # Scan muxes select functional data and the AXI gate follows its enable.
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # The tester controls every reset directly while the chains shift.
        set_case_analysis 1 [get_ports test_mode]
        # Scan muxes select the chain and the AXI gate stays open.
        set_case_analysis 1 [get_ports scan_en]
    }
}
