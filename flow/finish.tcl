# Fill, final database and drop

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

save_stage final
write_verilog $results/final.v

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
