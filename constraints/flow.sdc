# ==============================================================================
#  flow.sdc  layout flow, test controls left free
# ==============================================================================

set sdc_mode flow
source [file join [file dirname [info script]] msp.sdc]
