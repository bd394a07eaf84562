# Fill, final database, parasitics and drop

source flow/settings.tcl
source flow/read_corners.tcl
read_db $::env(RESULTS_DIR)/11_eco.odb
set sdc $layout_sdc
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/report.tcl
set_propagated_clock [all_clocks]

# Fill every row
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save before extraction
# Extraction drops the router's patches, so the final database and DEF are
# written first.
save_stage final
write_verilog $results/final.v

# Time on extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $results/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/final.spef
}
report_stage final

# Check the supply drop
# Each SRAM takes the power that the specification gives it in place of its
# Liberty figure. The grid is fed over its M9 pins, as sign-off feeds it.
foreach inst [get_cells -quiet -filter "ref_name == $macro_master" *] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $sram_power
}
set drop [open $reports/drop.txt w]
foreach net {VDD VSS} {
    with_output_to_variable text { analyze_power_grid -net $net -source_type FULL -voltage_file $reports/${net}_voltage.csv }
    puts $drop $text
}
close $drop
puts [read [open $reports/drop.txt]]
