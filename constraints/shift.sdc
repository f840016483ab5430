# ==============================================================================
#  shift.sdc  scan shift mode at 20 MHz
# ==============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] msp.sdc]
