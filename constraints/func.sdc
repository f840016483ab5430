# ==============================================================================
#  func.sdc  functional mode at 160 MHz
# ==============================================================================

set sdc_mode func
source [file join [file dirname [info script]] msp.sdc]
