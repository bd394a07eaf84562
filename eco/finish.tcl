# Final database of the ECO, parasitics and drop

source flow/settings.tcl
source flow/read_corners.tcl
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Apply the edited nets
# Each edited net takes its connections and its whole wire from the spliced
# layout. Every other net, cell and shape stays as the start database has it.
source $::env(ECO_EDITS)
set encoder [odb::dbWireEncoder]
foreach {name connections paths} $eco_edits {
    set net [$block findNet $name]
    foreach connection $connections {
        lassign $connection instance pin
        set iterm [[$block findInst $instance] findITerm $pin]
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    foreach path $paths {
        lassign $path layer points via rect
        $encoder newPath [$tech findLayer $layer] ROUTED
        foreach point $points {
            $encoder addPoint {*}$point
        }
        if {$via ne ""} {
            set tech_via [$tech findVia $via]
            if {$tech_via ne "NULL"} {
                $encoder addTechVia $tech_via
            } else {
                $encoder addVia [$block findVia $via]
            }
        }
        if {$rect ne ""} {
            $encoder addRect {*}$rect
        }
    }
    $encoder end
}
puts "edited [expr {[llength $eco_edits] / 3}] nets"
set sdc $layout_sdc
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/report.tcl
set_propagated_clock [all_clocks]

# Check that no cell moved
# The start was filled, so every row is already full and no fill is added.
check_placement -verbose

# Save before extraction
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
