# ==============================================================================
# final.tcl : final database, DEF and netlist
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

set_thread_count $thread_count
load_corner_stage eco

global_connect

save_stage final 1
write_verilog -remove_cells [get_lib_cells $filler_cells] $build_dir/final.v
