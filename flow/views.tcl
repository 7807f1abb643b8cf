# Pauridia-SPC hand-off views of one corner

set top $::env(TOP)
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Load one corner alone, so that no view takes another corner's delays
set cell_lib [dict get {
    slow sg13g2_stdcell_slow_1p08V_125C
    typ sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $macro_masters { read_lef $kit/sg13g2_sram/lef/$master.lef }
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
foreach master $macro_masters { read_liberty $kit/sg13g2_sram/lib/${master}_$macro_suffix.lib }
read_db $flow_dir/7_finish.odb

# Read the constraints without the port drivers, which would count into every arc
set clock_tree_built 1
read_sdc $views_dir/$top.views.sdc
read_spef $flow_dir/7_finish.spef

# Write the timing model of this corner
write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib

# Write the corner-free views once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
    write_verilog $views_dir/$top.v
}
puts "views of corner $corner written"
