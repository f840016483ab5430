# ==============================================================================
#  mbist.sdc  memory BIST mode at 160 MHz
# ==============================================================================

set sdc_mode mbist
source [file join [file dirname [info script]] msp.sdc]
