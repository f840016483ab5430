# ==============================================================================
#  picture.tcl  image of a placed layout
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps are left out, as they would hide the cells.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
