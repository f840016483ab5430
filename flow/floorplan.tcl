# ==============================================================================
#  floorplan.tcl  outline, tracks, SRAM rows and pins
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $flow_dir/synth.v
link_design msp
read_sdc $sdc_file

set report_dir $flow_dir/reports
file mkdir $report_dir
set cell_count_file $report_dir/synth_cells_by_unit.rpt
source [file join [file dirname [info script]] cell_counts.tcl]

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------

# The core is 5,597 sites by 444 rows (2,686.56 by 1,678.32 um, 1.60:1), so
# that the 2.795 mm2 of cells and macros at the start of placement fill 62%.
# It stays provisional until RTL freeze. The margins are whole sites across
# and whole rows upward, so that the tracks below meet the cell grid.
set site_width    0.48
set row_height    3.78
set core_sites    5597
set core_rows     444
set core_margin_x 10.08
set core_margin_y 11.34

set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# ------------------------------------------------------------------------------
#  Tracks
# ------------------------------------------------------------------------------

# The kit's own tracks miss the cell grid. These follow the site width across
# and a ninth of the row height upward, which the cell pins sit on.
foreach layer {Metal1 Metal2 Metal4} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
# A via stack on a rail has a Metal3 pad 0.20 um tall and, under TopVia1, a
# Metal5 pad 0.62 um tall. Metal3 runs on the rails, where such a pad closes
# the track on the rail alone; Metal5 runs half a pitch off them, where it
# closes the two beside the rail instead of three. The bands of logic between
# the SRAM rows are short of horizontal tracks at the columns of stacked
# straps (records 012, 013).
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
# TopMetal1 wires of the least width need 3.28 um from centre to centre, which
# the kit's 2.28 um pitch does not give, so its tracks are set wider.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ------------------------------------------------------------------------------
#  SRAM rows and pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

write_db  $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
