# ==============================================================================
#  flow.sdc  layout flow, test controls left free
# ==============================================================================

set sdc_mode flow
source [file join [file dirname [info script]] msp.sdc]

# The tree builder aims at this slew on the clock pins, to keep them within
# the 150 ps that sign-off allows at the typical corner. Built to the
# library's limit, the tree left three pins at 152 ps there.
set_max_transition 0.12 -clock_path [all_clocks]
