# Global routing and timing repair on its wires

source flow/settings.tcl
source flow/read_corners.tcl
read_db $::env(RESULTS_DIR)/8_cts.odb
set sdc $layout_sdc
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/report.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Route
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/congestion_first.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_before_repair

# Repair on the routed wires
repair_design
repair_timing -setup -setup_margin $setup_margin

# Downsize where setup has room
source flow/downsize.tcl
repair_design
repair_timing -setup -setup_margin $setup_margin

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement

# Route the repaired design afresh
# An incremental route left single gcell edges over capacity at the SRAM
# corners, where a full route finds room.
file delete $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Stop on overflow
# The congestion report lists every gcell edge over its adjusted capacity,
# and is written only when there is one.
set overflow 0
if {[file exists $reports/congestion.rpt]} {
    set report [open $reports/congestion.rpt]
    set overflow [regexp -all -line {^violation type} [read $report]]
    close $report
}
puts "global route overflow: $overflow gcell edges"
if {$overflow} {
    error "global route left $overflow gcell edges over capacity"
}

check_placement -verbose
estimate_parasitics -global_routing
report_stage global_route

save_stage 9_global_route
