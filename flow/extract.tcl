# ==============================================================================
#  extract.tcl  extracted parasitics at the slow and fast corners
# ==============================================================================

# The extraction rules give nominal wires. The slow corner takes their
# capacitance 12% higher and the fast corner 12% lower, as the sign-off
# corners do, by the capacitance unit of each corner's copy of the SPEF.
set wire_cap_scale {slow 1.12 fast 0.88}

# setRC.tcl gives every via 2 ohms for the wire estimates, and the database
# keeps that value, which the extractor would take for the routed cuts. Each
# cut layer gets back the resistance of the technology LEF, ten times higher
# on Via1 to Via4, as sign-off extracts with it.
set cut_resistance {}
set layer_name ""
set layer_type ""
set lef_file [open $tech_lef]
foreach line [split [read $lef_file] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
        set layer_type ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)} $line -> layer_type]} {
    } elseif {$layer_type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        dict set cut_resistance $layer_name $ohms
    }
}
close $lef_file
if {[dict size $cut_resistance] == 0} {
    error "extract: no cut layer resistance found in $tech_lef"
}

proc use_cut_resistance {} {
    global cut_resistance
    dict for {layer ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

proc read_extracted {name} {
    global flow_dir platform_dir wire_cap_scale
    use_cut_resistance
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $flow_dir/$name.spef
    dict for {corner scale} $wire_cap_scale {
        exec sed -e "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $flow_dir/$name.spef \
            > $flow_dir/${name}_$corner.spef
        set header [exec head -40 $flow_dir/${name}_$corner.spef]
        if {![string match "*\n\*C_UNIT $scale PF\n*" $header]} {
            error "$name: the capacitance unit of the $corner copy was not set to $scale PF"
        }
        read_spef -corner $corner $flow_dir/${name}_$corner.spef
    }
}
