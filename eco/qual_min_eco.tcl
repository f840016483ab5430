# ==============================================================================
#  qual_min_eco.tcl  minimum output quality added to the IR ECO layout
# ==============================================================================

set stage_input   final
set stage_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

# The IR ECO's layout is only read. Everything that this ECO writes goes to its
# own folder.
set start_dir $flow_dir
set flow_dir  [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/qual_min_eco"}]
set scan_dir  [expr {[info exists ::env(SCAN_REPORT_START)] ? $::env(SCAN_REPORT_START) : "build/flow/reports"}]
if {[file normalize $flow_dir] eq [file normalize $start_dir]} {
    error "qual_min_eco: the ECO would write into the start layout's folder $start_dir"
}
set report_dir $flow_dir/reports
file mkdir $report_dir

source [file join [file dirname [info script]] layers.tcl]
source [file join [file dirname [info script]] extract.tcl]

set block [ord::get_db_block]

proc timing_summary {file} {
    report_wns -digits 3                > $file
    report_tns -digits 3               >> $file
    report_worst_slack -min -digits 3  >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

proc corner_slacks {} {
    set slacks {}
    foreach corner {slow fast} {
        lappend slacks $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
    }
    return $slacks
}

# ------------------------------------------------------------------------------
#  Timing of the start layout
# ------------------------------------------------------------------------------

read_spef -corner slow $start_dir/final_slow.spef
read_spef -corner fast $start_dir/final_fast.spef
timing_summary $report_dir/qual_min_before.rpt
set slacks_before [corner_slacks]

# The repair margin is the flow's. A repair runs only where the change takes a
# slack below both that margin and the start layout's own.
set repair_margin 0.05
set setup_floor [expr {min($repair_margin, [worst_slack -max])}]
set hold_floor  [expr {min($repair_margin, [worst_slack -min])}]
set cap_before  [sta::max_capacitance_violation_count]

set start_status {}
set start_places {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}

proc lock_start_cells {lock} {
    global block start_status
    dict for {name status} $start_status {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && $status ni {FIRM LOCKED COVER}} {
            $inst setPlacementStatus [expr {$lock ? "LOCKED" : $status}]
        }
    }
}

# ------------------------------------------------------------------------------
#  Netlist edits
# ------------------------------------------------------------------------------

# Names are given as the RTL has them and escaped as the database keeps them.
# Every lookup must find exactly one object.
proc escaped {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
    global block
    set inst [$block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        error "qual_min_eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "qual_min_eco: $inst_name/$pin has no net"
    }
    return [$iterm getNet]
}

set touched_nets {}
set added_cells  {}

# The flow marks the reset and clock tree nets dont_touch against repairs. A
# new sink is joined to such a net with the mark lifted for the connection.
proc join_net {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

proc touch {net} {
    global touched_nets
    dict set touched_nets [$net getName] 1
}

# The ECO's own nets take the name of the cell that drives them with _net, as
# a netlist reader refuses a cell and a net of one name.
proc new_net {name} {
    global block
    if {[string match *.qual_min_eco.* $name]} {
        append name _net
    }
    set escaped_name [escaped $name]
    if {[$block findNet $escaped_name] ne "NULL"} {
        error "qual_min_eco: net $name exists already"
    }
    set net [odb::dbNet_create $block $escaped_name]
    touch $net
    return $net
}

# A new cell beside an existing one, with its pins on the given nets. The
# placer later moves it to the nearest free sites.
proc add_cell {master_name name beside pins} {
    global block added_cells
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "qual_min_eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master [escaped $name]]
    if {$inst eq "NULL"} {
        error "qual_min_eco: instance $name exists already"
    }
    $inst setLocation {*}[[find_inst $beside] getLocation]
    $inst setPlacementStatus PLACED
    dict for {pin net} $pins {
        join_net [$inst findITerm $pin] $net
        touch $net
    }
    lappend added_cells $name
    return $inst
}

# Move an input pin to a new net, returning the net that it left.
proc move_pin {inst_name pin net} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    touch $old
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
    join_net $iterm $net
    touch $net
    return $old
}

# A gate put in front of an input pin. The pin's old net feeds the gate's pin
# old_pin, and the other pins take the nets given.
proc gate_in_front {inst_name pin master name old_pin others} {
    set out [new_net $name]
    set old [move_pin $inst_name $pin $out]
    set output [expr {[string match *nor2b* $master] || [string match *nand* $master] ? "Y" : "X"}]
    add_cell $master $name $inst_name [dict merge [list $old_pin $old $output $out] $others]
    return $out
}

proc q_net {inst_name} {
    return [pin_net $inst_name Q]
}

# Of the nets on one pin of the flops named, the one with the fewest loads
# and room for one more under the library's fanout limit of 8. The clock,
# reset and scan enable trees are built to that limit.
proc spare_net {pin names} {
    set best ""
    set best_loads 8
    foreach name $names {
        set net   [pin_net $name $pin]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
                incr loads
            }
        }
        if {$loads < $best_loads} {
            set best $net
            set best_loads $loads
        }
    }
    if {$best eq ""} {
        error "qual_min_eco: no net on $pin of [lindex $names 0] and its neighbours has room for a load"
    }
    return $best
}

# The net behind an input port's buffer, so that the port's own load stays
# as signed off.
proc input_net {port} {
    global block
    set net    [[$block findBTerm $port] getNet]
    set loads  [$net getITerms]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        error "qual_min_eco: input $port does not drive one buffer"
    }
    return [[$buffer findITerm X] getNet]
}

# A new flop joins a chain ahead of a neighbour: it takes the neighbour's scan
# input, and its output becomes the neighbour's. Where the neighbour stands
# far from the new flop, a buffer at each end carries the scan data, so that
# the functional nets on the chain see only one pin more.
proc scan_link {neighbour q new_beside name} {
    global scan_far
    if {$neighbour ni $scan_far} {
        return [move_pin $neighbour SCD $q]
    }
    set to_new  [new_net ${name}_in]
    set to_next [new_net ${name}_out]
    set from [move_pin $neighbour SCD $to_next]
    add_cell sg13g2_buf_1 ${name}_in  $neighbour  [list A $from X $to_new]
    add_cell sg13g2_buf_1 ${name}_out $new_beside [list A $q X $to_next]
    return $to_new
}

# ------------------------------------------------------------------------------
#  Address decode of word 11
# ------------------------------------------------------------------------------

# Word 11 is decoded in the core cycle from the held address, as the hit flops
# of the other words would need a clk_axi leaf with room, and none has. The
# address flops lie in three places, so the zero bits are gathered where they
# lie: bits 6, 7, 9 and 11 to 15 at the west end, 8 and 10 in the middle,
# and 2 to 5 beside the register block.
set global_route_open 0
global_route -start_incremental
set global_route_open 1
remove_fillers

proc address_q {bit} {
    return [q_net "u_csr.axi_addr_q\[$bit\]\$_DFFE_PP_"]
}

set west_beside   {u_csr.axi_addr_q[15]$_DFFE_PP_}
set middle_beside {u_csr.axi_addr_q[8]$_DFFE_PP_}
set low_beside    {u_csr.axi_addr_q[2]$_DFFE_PP_}
set west_a  [new_net u_csr.qual_min_eco.addr_zero_west_a]
set west_b  [new_net u_csr.qual_min_eco.addr_zero_west_b]
set west    [new_net u_csr.qual_min_eco.addr_zero_west]
set middle  [new_net u_csr.qual_min_eco.addr_zero_middle]
set ones    [new_net u_csr.qual_min_eco.addr_ones]
set low     [new_net u_csr.qual_min_eco.addr_word_low]
set hit11   [new_net u_csr.qual_min_eco.hit_word11]
add_cell sg13g2_nor4_1 u_csr.qual_min_eco.addr_zero_west_a $west_beside \
    [list A [address_q 6] B [address_q 7] C [address_q 9] D [address_q 11] Y $west_a]
add_cell sg13g2_nor4_1 u_csr.qual_min_eco.addr_zero_west_b $west_beside \
    [list A [address_q 12] B [address_q 13] C [address_q 14] D [address_q 15] Y $west_b]
add_cell sg13g2_and2_1 u_csr.qual_min_eco.addr_zero_west $west_beside \
    [list A $west_a B $west_b X $west]
add_cell sg13g2_nor2_1 u_csr.qual_min_eco.addr_zero_middle $middle_beside \
    [list A [address_q 8] B [address_q 10] Y $middle]
add_cell sg13g2_and3_1 u_csr.qual_min_eco.addr_ones $low_beside \
    [list A [address_q 2] B [address_q 3] C [address_q 5] X $ones]
add_cell sg13g2_nor2b_1 u_csr.qual_min_eco.addr_word_low $low_beside \
    [list A [address_q 4] B_N $ones Y $low]
add_cell sg13g2_and3_1 u_csr.qual_min_eco.hit_word11 $low_beside \
    [list A $west B $middle C $low X $hit11]

# ------------------------------------------------------------------------------
#  Access decided in this core cycle
# ------------------------------------------------------------------------------

# axi_new as the CSR forms it: a new request, settled front end, no table
# access under way.
set response_beside {u_csr.resp_q[0]$_DFFE_PP0P_}
set request_new [new_net u_csr.qual_min_eco.request_new]
set table_idle  [new_net u_csr.qual_min_eco.table_idle]
set axi_new     [new_net u_csr.qual_min_eco.axi_new]
add_cell sg13g2_xor2_1 u_csr.qual_min_eco.request_new $response_beside \
    [list A [q_net {u_csr.axi_req_q$_DFFE_PP0P_}] B [q_net {u_csr.done_q$_DFFE_PP0P_}] X $request_new]
add_cell sg13g2_nor4_1 u_csr.qual_min_eco.table_idle $response_beside \
    [list A [q_net {u_csr.tbl_req_q$_DFF_PP0_}] B [q_net {u_csr.tbl_wait_q[0]$_DFF_PP0_}] \
         C [q_net {u_csr.tbl_wait_q[1]$_DFF_PP0_}] D [q_net {u_csr.tbl_wait_q[2]$_DFF_PP0_}] Y $table_idle]
add_cell sg13g2_and3_1 u_csr.qual_min_eco.axi_new $response_beside \
    [list A [q_net {u_csr.axi_settle_q[1]$_DFF_PP0_}] B $request_new C $table_idle X $axi_new]

set access_word11 [new_net u_csr.qual_min_eco.access_word11]
set access_id     [new_net u_csr.qual_min_eco.access_id]
add_cell sg13g2_and2_1 u_csr.qual_min_eco.access_word11 $response_beside \
    [list A $axi_new B $hit11 X $access_word11]
add_cell sg13g2_and2_1 u_csr.qual_min_eco.access_id {u_csr.resp_data_q[8]$_DFFE_PP_} \
    [list A $axi_new B [q_net {u_csr.hit_low_q[0]$_DFFE_PP_}] X $access_id]

# ------------------------------------------------------------------------------
#  Response of word 11
# ------------------------------------------------------------------------------

# Word 11 was a hole, so an access to it ended in DECERR. It is now a
# writable register, which answers OKAY. DECERR is the only response with bit
# 0 set, and with word 11 decoded it means that no other hit bit was set, so
# the change holds whatever the hit flops hold.
set decerr_gone [new_net u_csr.qual_min_eco.decerr_gone]
gate_in_front {u_csr.resp_q[0]$_DFFE_PP0P_} D sg13g2_nor2b_1 \
    u_csr.qual_min_eco.resp_okay_0 B_N [list A $decerr_gone]
set old_decerr [[[find_inst u_csr.qual_min_eco.resp_okay_0] findITerm B_N] getNet]
add_cell sg13g2_and2_1 u_csr.qual_min_eco.decerr_gone $response_beside \
    [list A $access_word11 B $old_decerr X $decerr_gone]
gate_in_front {u_csr.resp_q[1]$_DFFE_PP0P_} D sg13g2_nor2b_1 \
    u_csr.qual_min_eco.resp_okay_1 B_N [list A $decerr_gone]

# ------------------------------------------------------------------------------
#  QUAL_MIN register
# ------------------------------------------------------------------------------

# Written like LINK_MASK: byte 0 of a write to the word. The write data and
# strobe also feed the response's refusal check, which has little slack, so
# the enable and the muxes stand beside those flops. The flops stand beside
# COEF_S1, whose clock leaf has room for them, between the register block and
# the sort. They take that leaf, and the reset and scan enable nets of
# COEF_S1's flops that have room. Each joins one of the four chains of 508
# flops that pass nearest, ahead of the flop named, so that the longest chain
# stays at 509 flops.
set register_beside {u_csr.coef_q[18]$_DFFE_PP0P_}
set write_enable    [new_net u_csr.qual_min_eco.write_enable]
add_cell sg13g2_and3_1 u_csr.qual_min_eco.write_enable {u_csr.axi_wstrb_q[0]$_DFFE_PP_} \
    [list A $access_word11 B [q_net {u_csr.axi_write_q$_DFFE_PP0P_}] \
         C [q_net {u_csr.axi_wstrb_q[0]$_DFFE_PP_}] X $write_enable]

set config_flops {}
for {set bit 16} {$bit < 24} {incr bit} {
    lappend config_flops "u_csr.coef_q\[$bit\]\$_DFFE_PP0P_"
}
set scan_neighbours [list {u_csr.coef_q[18]$_DFFE_PP0P_} {u_csr.resp_data_q[17]$_DFFE_PP_} \
                          {u_sort.muon_q[9][8]$_DFFE_PP_} {g_link[2].u_link_rx.seg_data_q[3][9]$_DFFE_PP_}]
set scan_far        [lrange $scan_neighbours 2 3]

set qual_min {}
for {set bit 0} {$bit < 4} {incr bit} {
    dict set qual_min $bit [new_net "u_csr.qual_min_q\[$bit\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
    set next      [new_net "u_csr.qual_min_eco.next_$bit"]
    set q         [dict get $qual_min $bit]
    set neighbour [lindex $scan_neighbours $bit]
    add_cell sg13g2_mux2_1 "u_csr.qual_min_eco.next_$bit" "u_csr.axi_wdata_q\[$bit\]\$_DFFE_PP_" \
        [list A0 $q A1 [q_net "u_csr.axi_wdata_q\[$bit\]\$_DFFE_PP_"] S $write_enable X $next]
    set scan_from [scan_link $neighbour $q $register_beside "u_csr.qual_min_eco.scan_$bit"]
    add_cell sg13g2_sdfrbpq_1 "u_csr.qual_min_q\[$bit\]\$_DFFE_PP0P_" $register_beside \
        [list D $next Q $q SCD $scan_from CLK [pin_net $register_beside CLK] \
             RESET_B [spare_net RESET_B $config_flops] SCE [spare_net SCE $config_flops]]
}

# ------------------------------------------------------------------------------
#  Read data of ID and QUAL_MIN
# ------------------------------------------------------------------------------

# QUAL_MIN joins the read data as a term of its own. ID's version byte is
# selected in a read of ID, so bit 9 is set, and bit 8 and bits 15:10 give
# way to it; bit 8 held version 1's term, the others none.
for {set bit 0} {$bit < 4} {incr bit} {
    gate_in_front "u_csr.resp_data_q\[$bit\]\$_DFFE_PP_" D sg13g2_a21o_1 \
        "u_csr.qual_min_eco.read_$bit" B1 [list A1 $access_word11 A2 [dict get $qual_min $bit]]
}
gate_in_front {u_csr.resp_data_q[9]$_DFFE_PP_} D sg13g2_or2_1 \
    u_csr.qual_min_eco.version_9 A [list B $access_id]
foreach bit {8 10 11 12 13 14 15} {
    gate_in_front "u_csr.resp_data_q\[$bit\]\$_DFFE_PP_" D sg13g2_nor2b_1 \
        "u_csr.qual_min_eco.version_$bit" B_N [list A $access_id]
}

# ------------------------------------------------------------------------------
#  IDCODE version
# ------------------------------------------------------------------------------

# Capture-DR with IDCODE in the instruction register loads the IDCODE, whose
# version field goes from 1 to 2: bit 28 clears and bit 29 sets. The state
# register keeps its binary code, in which Capture-DR is 3, and IDCODE is
# 0b0001. The flop of ir_q[0] resets to 1 on a cell that resets to 0, so it
# holds the complement of the bit.
set tap_beside {u_tap.dr_q[28]$_DFFE_PN0P_}
set state_low  [new_net u_tap.qual_min_eco.state_low]
set state_high [new_net u_tap.qual_min_eco.state_high]
set ir_high    [new_net u_tap.qual_min_eco.ir_high]
set capture_dr [new_net u_tap.qual_min_eco.capture_dr]
set capture_id [new_net u_tap.qual_min_eco.capture_idcode]
add_cell sg13g2_and2_1 u_tap.qual_min_eco.state_low $tap_beside \
    [list A [q_net {u_tap.state_q[0]$_DFF_PN0_}] B [q_net {u_tap.state_q[1]$_DFF_PN0_}] X $state_low]
add_cell sg13g2_nor2_1 u_tap.qual_min_eco.state_high $tap_beside \
    [list A [q_net {u_tap.state_q[2]$_DFF_PN0_}] B [q_net {u_tap.state_q[3]$_DFF_PN0_}] Y $state_high]
add_cell sg13g2_nor3_1 u_tap.qual_min_eco.ir_high $tap_beside \
    [list A [q_net {u_tap.ir_q[1]$_DFFE_PN0P_}] B [q_net {u_tap.ir_q[2]$_DFFE_PN0P_}] \
         C [q_net {u_tap.ir_q[3]$_DFFE_PN0P_}] Y $ir_high]
add_cell sg13g2_and3_1 u_tap.qual_min_eco.capture_dr $tap_beside \
    [list A $state_low B $state_high C $ir_high X $capture_dr]
add_cell sg13g2_nor2b_1 u_tap.qual_min_eco.capture_idcode $tap_beside \
    [list A [q_net {u_tap.ir_q[0]$_DFFE_PN1P_}] B_N $capture_dr Y $capture_id]
gate_in_front {u_tap.dr_q[28]$_DFFE_PN0P_} D sg13g2_nor2b_1 \
    u_tap.qual_min_eco.idcode_28 B_N [list A $capture_id]
gate_in_front {u_tap.dr_q[29]$_DFFE_PN0P_} D sg13g2_or2_1 \
    u_tap.qual_min_eco.idcode_29 A [list B $capture_id]

# ------------------------------------------------------------------------------
#  Compare at the sort's candidate registers
# ------------------------------------------------------------------------------

# QUAL_MIN crosses about 1.4 mm from the CSR to the sort's two groups of
# candidate registers (units 0 to 3, units 4 to 11). Each bit gets a buffer
# beside the register for the long wire and one at each group.
set route_beside [list 0 {u_sort.valid_q[0]$_DFFE_PP0P_} 4 {u_sort.valid_q[8]$_DFFE_PP0P_}]
set qual_min_at  {}
for {set bit 0} {$bit < 4} {incr bit} {
    set long [new_net "u_csr.qual_min_eco.route_$bit"]
    add_cell sg13g2_buf_4 "u_csr.qual_min_eco.route_$bit" $register_beside \
        [list A [dict get $qual_min $bit] X $long]
    dict for {first beside} $route_beside {
        set local [new_net "u_sort.qual_min_eco.group_${first}_$bit"]
        add_cell sg13g2_buf_2 "u_sort.qual_min_eco.group_${first}_$bit" $beside [list A $long X $local]
        dict set qual_min_at $first $bit $local
    }
}

# valid_q[i] is loaded through a clock gate in cycle 21 of a crossing, so its D
# pin needs no enable. quality >= QUAL_MIN is formed from bit 0 up: where the
# bits differ the candidate's bit decides, else the lower bits do.
for {set unit 0} {$unit < 12} {incr unit} {
    set valid   "u_sort.valid_q\[$unit\]\$_DFFE_PP0P_"
    set prefix  "u_sort.qual_min_eco.unit_${unit}"
    set limit   [dict get $qual_min_at [expr {$unit < 4 ? 0 : 4}]]
    set quality {}
    for {set bit 0} {$bit < 4} {incr bit} {
        dict set quality $bit [q_net "g_unit\[$unit\].u_unit.cand_quality_q\[$bit\]\$_DFFE_PP_"]
    }

    set at_least [new_net ${prefix}_at_least_0]
    add_cell sg13g2_nand2b_1 ${prefix}_at_least_0 $valid \
        [list A_N [dict get $quality 0] B [dict get $limit 0] Y $at_least]
    for {set bit 1} {$bit < 4} {incr bit} {
        set differ [new_net ${prefix}_differ_$bit]
        set next   [new_net ${prefix}_at_least_$bit]
        add_cell sg13g2_xor2_1 ${prefix}_differ_$bit $valid \
            [list A [dict get $quality $bit] B [dict get $limit $bit] X $differ]
        add_cell sg13g2_mux2_1 ${prefix}_at_least_$bit $valid \
            [list A0 $at_least A1 [dict get $quality $bit] S $differ X $next]
        set at_least $next
    }
    gate_in_front $valid D sg13g2_and2_1 ${prefix}_valid A [list B $at_least]
}

puts "qual_min_eco: [llength $added_cells] cells added, [dict size $touched_nets] nets new or changed"

# ------------------------------------------------------------------------------
#  Placement of the new cells
# ------------------------------------------------------------------------------

# Every cell of the start is locked, so only the new cells move, into the free
# sites nearest their neighbour.
global_connect
lock_start_cells 1
detailed_placement
lock_start_cells 0
check_placement

set placed_file [open $report_dir/qual_min_cells.txt w]
foreach name $added_cells {
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    puts $placed_file [format "%-44s %-18s %9.2f %9.2f" $name [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $placed_file

# ------------------------------------------------------------------------------
#  Routing of the new and changed nets
# ------------------------------------------------------------------------------

set changed_file [open $report_dir/qual_min_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $changed_file $name
}
close $changed_file
global_route -end_incremental

detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -output_drc $report_dir/qual_min_drc.rpt -verbose 1

# ------------------------------------------------------------------------------
#  Timing repair
# ------------------------------------------------------------------------------

read_extracted qual_min_route
timing_summary $report_dir/qual_min_route.rpt
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end -digits 3 > $report_dir/qual_min_route_setup_ends.rpt
report_checks -path_delay min -group_path_count 30 -sort_by_slack -format end -digits 3 > $report_dir/qual_min_route_hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 3 -fields {slew capacitance fanout} \
    > $report_dir/qual_min_route_setup_paths.rpt

for {set round 1} {$round <= 3} {incr round} {
    set setup_slack [worst_slack -max]
    set hold_slack  [worst_slack -min]
    set cap_count   [sta::max_capacitance_violation_count]
    puts [format "repair check %d: setup %.3f ns, hold %.3f ns, %d load violations" \
        $round $setup_slack $hold_slack $cap_count]
    if {$setup_slack >= $setup_floor && $hold_slack >= $hold_floor && $cap_count <= $cap_before} {
        break
    }

    global_route -start_incremental
    lock_start_cells 1
    if {$cap_count > $cap_before} {
        repair_design -slew_margin 10 -cap_margin 10
    }
    if {$setup_slack < $setup_floor} {
        repair_timing -setup -setup_margin $repair_margin {*}[eco_repair_options]
    }
    if {$hold_slack < $hold_floor} {
        repair_timing -hold -hold_margin $repair_margin {*}[eco_repair_options]
    }
    detailed_placement
    lock_start_cells 0
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
        -output_drc $report_dir/qual_min_drc.rpt -verbose 1
    read_extracted qual_min_route
}

# ------------------------------------------------------------------------------
#  Antennas on the new routes
# ------------------------------------------------------------------------------

for {set round 1} {$round <= 3} {incr round} {
    set antenna_count [check_antennas]
    puts "antenna round $round: $antenna_count violations"
    if {$antenna_count == 0} {
        break
    }
    lock_start_cells 1
    repair_antennas sg13g2_antennanp -ratio_margin 10
    lock_start_cells 0
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
        -output_drc $report_dir/qual_min_drc.rpt -verbose 1
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set moved {}
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "qual_min_eco: [llength $moved] cells of the start layout moved or went, first [lindex $moved 0]"
}

# ------------------------------------------------------------------------------
#  Scan chains of the new layout
# ------------------------------------------------------------------------------

# The start's chain order with the new flops in their places: each ahead of
# the flop whose scan input it took.
set inserted {}
for {set bit 0} {$bit < 4} {incr bit} {
    dict set inserted [escaped [lindex $scan_neighbours $bit]] [list [escaped "u_csr.qual_min_q\[$bit\]\$_DFFE_PP0P_"]]
}
set order_in  [open $scan_dir/scan_order.txt]
set order_out [open $report_dir/scan_order.txt w]
set chain_members {}
set found 0
foreach line [split [string trimright [read $order_in] "\n"] "\n"] {
    if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
        error "qual_min_eco: unread line in $scan_dir/scan_order.txt: $line"
    }
    if {[dict exists $inserted $name]} {
        foreach new [dict get $inserted $name] {
            puts $order_out "$chain $new"
            dict lappend chain_members $chain $new
        }
        incr found
    }
    puts $order_out "$chain $name"
    dict lappend chain_members $chain $name
}
close $order_in
close $order_out
if {$found != [dict size $inserted]} {
    error "qual_min_eco: $found of [dict size $inserted] scan neighbours found in $scan_dir/scan_order.txt"
}

set report_in  [open $scan_dir/scan_chains.rpt]
set report_out [open $report_dir/scan_chains.rpt w]
set lines [split [string trimright [read $report_in] "\n"] "\n"]
close $report_in
puts $report_out [lindex $lines 0]
foreach line [lrange $lines 1 end] {
    if {![regexp {^(\d+)\s+(\S+)\s+\d+\s+\S+\s+\S+$} $line -> chain clock]} {
        error "qual_min_eco: unread line in $scan_dir/scan_chains.rpt: $line"
    }
    set members [dict get $chain_members $chain]
    puts $report_out [format "%-6s %-9s %5d  %-60s %s" $chain $clock [llength $members] \
        [lindex $members 0] [lindex $members end]]
}
close $report_out

# ------------------------------------------------------------------------------
#  Final views
# ------------------------------------------------------------------------------

write_db  $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_dir/final.v

read_extracted final
set slacks_after [corner_slacks]

set summary $report_dir/final_summary.rpt
timing_summary $summary
report_design_area >> $summary
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 20 -format end -digits 3 \
        > $report_dir/final_setup_ends_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -format end -digits 3 \
        > $report_dir/final_hold_ends_$corner.rpt
}
report_checks -through [get_nets -quiet u_csr.qual_min_q*] -path_delay max -digits 3 \
    -fields {slew capacitance fanout} > $report_dir/final_qual_min_path.rpt

set antenna_count [check_antennas -report_file $report_dir/final_antennas.rpt]
drt::check_drc -output_file $report_dir/final_drc.rpt
set drc_report [open $report_dir/final_drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $drc_report]]
close $drc_report

set added_total 0
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        incr added_total
    }
}

set summary_file [open $summary a]
foreach {corner setup hold} $slacks_before {
    puts $summary_file [format "before %-4s setup %7.3f hold %7.3f" $corner $setup $hold]
}
foreach {corner setup hold} $slacks_after {
    puts $summary_file [format "after  %-4s setup %7.3f hold %7.3f" $corner $setup $hold]
}
puts $summary_file "cells of the change [llength $added_cells]"
puts $summary_file "cells added in all $added_total"
puts $summary_file "nets new or changed [dict size $touched_nets]"
puts $summary_file "antenna violations $antenna_count"
puts $summary_file "router violations $drc_count"
close $summary_file

puts [exec cat $summary]
