# Figures of the final layout

source flow/settings.tcl
source flow/read_corners.tcl
read_db $::env(RESULTS_DIR)/final.odb
set sdc $layout_sdc
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/report.tcl
set_propagated_clock [all_clocks]

# Time on extracted wires
foreach corner {slow fast} {
    read_spef -corner $corner $results/final.spef
}
report_stage final
