# ==============================================================================
#  taps.tcl  rows cut around the SRAM halos
# ==============================================================================

set stage_input floorplan
source [file join [file dirname [info script]] open.tcl]

# The kit has no well-tap or end-cap cells, since its cells tie their own wells,
# so this stage only removes the rows that fall inside a macro halo.
cut_rows -halo_width_x 40.0 -halo_width_y 40.0

write_db  $flow_dir/taps.odb
write_def $flow_dir/taps.def
