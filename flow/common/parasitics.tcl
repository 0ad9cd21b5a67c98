# Parasitics of routed wires

# Extraction drops the router's patches from the session, so a stage writes
# its database before it extracts.
proc extract_routed {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $spef
    read_routed $spef
}

# The kit has one set of extraction rules, so every corner reads the same file.
proc read_routed {spef} {
    if {[llength $::corners] > 1} {
        foreach corner $::corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}
