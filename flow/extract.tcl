# ==============================================================================
#  extract.tcl  extracted parasitics at the slow and fast corners
# ==============================================================================

# The extraction rules give nominal wires. The slow corner takes their
# capacitance 12% higher and the fast corner 12% lower, as the sign-off
# corners do, by the capacitance unit of each corner's copy of the SPEF.
set wire_cap_scale {slow 1.12 fast 0.88}

proc read_extracted {name} {
    global flow_dir platform_dir wire_cap_scale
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
