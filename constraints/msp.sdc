# ==============================================================================
#  msp.sdc  block constraints assembled by sdc_mode
# ==============================================================================

set sdc_parts [file dirname [info script]]

source [file join $sdc_parts clocks.sdc]
source [file join $sdc_parts test.sdc]
source [file join $sdc_parts boundary.sdc]

# ------------------------------------------------------------------------------
#  Clock references for port budgets
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers. Each reference is
# measured once, because the measurement walks every register after the tree.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set tap_reference  [at_mean_arrival tck]
if {$sdc_mode ne "shift"} {
    set axi_reference [at_mean_arrival clk_axi]
}

source [file join $sdc_parts links.sdc]
source [file join $sdc_parts axi.sdc]
source [file join $sdc_parts jtag.sdc]
source [file join $sdc_parts scan.sdc]

source [file join $sdc_parts crossings.sdc]
