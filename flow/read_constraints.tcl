# Constraints, wire values and stage files

read_sdc $sdc
source $rc_script
foreach {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
foreach {layer resistance} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $resistance
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Save a stage as database and DEF
proc save_stage {name} {
    write_def $::results/$name.def
    write_db $::results/$name.odb
}
