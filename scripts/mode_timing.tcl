# =============================================================================
# mode_timing.tcl  placed setup and hold of one mode
# =============================================================================

# Run once a mode, with MODE, CORNER (slow or fast) and ODB in the environment:
# the SDC files of the modes set different clocks on one port.
set mode   $::env(MODE)
set corner $::env(CORNER)
set odb    $::env(ODB)

set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix   [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner_suffix}.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
               RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_${sram_suffix}.lib
}
read_db $odb
read_sdc constraints/htd_${mode}.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

puts "mode $mode corner $corner"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 1 -digits 3
