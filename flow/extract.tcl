# Parasitics of a routed layout

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(EXTRACT_DEF)

# Extract with the kit's rules and via resistances
foreach {layer resistance} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $resistance
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(EXTRACT_SPEF)
