# ==============================================================================
#  scan.tcl  scan flops and clock gate test enables
# ==============================================================================

set stage_input taps
source [file join [file dirname [info script]] open.tcl]

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# ------------------------------------------------------------------------------
#  Flop swap
# ------------------------------------------------------------------------------

# Every clk and clk_axi flop becomes a scan flop. The TAP keeps plain flops, as
# it is not scanned. Until the chains are stitched each scan input loops back to
# its own flop, which then holds its value while scan_en is high.
set scan_plain    [$db findMaster sg13g2_sdfrbpq_1]
set scan_inverted [$db findMaster sg13g2_sdfrbp_1]
set swapped 0
set kept    0

foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_dfrbpq?_[12]$} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string match u_tap.* $name]} {
        incr kept
        continue
    }

    set inverted_net [expr {[$inst findITerm Q_N] eq "NULL" ? "NULL" : [[$inst findITerm Q_N] getNet]}]
    set master [expr {$inverted_net eq "NULL" ? $scan_plain : $scan_inverted}]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block ${name}_scan_hold]
    }
    dict set nets SCD [dict get $nets Q]
    dict set nets SCE $scan_enable

    set scan_inst [odb::dbInst_create $block $master ${name}_scan]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
}
puts "scan flops: $swapped swapped, $kept TAP flops kept"

# ------------------------------------------------------------------------------
#  Clock gate test enables
# ------------------------------------------------------------------------------

# Inferred gates come with a tied test enable. scan_en must open every gate, so
# that the registers behind it shift.
set opened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
}
puts "clock gates: $opened test enables moved to scan_en"

# Tie cells whose last load went above are removed.
set removed 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    incr removed
}
puts "tie cells: $removed without loads removed"

write_db  $flow_dir/scan.odb
write_def $flow_dir/scan.def
