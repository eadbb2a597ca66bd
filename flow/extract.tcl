# ==============================================================================
# extract.tcl : parasitics of the routed design for each corner
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

set_thread_count $thread_count
read_libraries
read_db $build_dir/final.odb

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef

dict for {corner factor} $corner_capacitance {
    scaled_spef $build_dir/final.spef $build_dir/final_$corner.spef $factor
}
file delete $build_dir/final.spef
