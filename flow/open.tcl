# ==============================================================================
#  open.tcl  reads a saved stage with its timing views
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $flow_dir/$stage_input.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
