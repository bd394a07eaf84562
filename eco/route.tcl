# Router run on the held layout

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]
set_thread_count $threads

# Hold every existing wire
# Each wire becomes special wiring of its own net, which the router keeps as
# it is and routes around. Only the nets that gain pins stay routable, with
# their old wire held and their new pins and targets left to connect.
set routed_nets {}
foreach line [split [string trim [read [open $::env(ECO_SCRATCH_DEF).nets]]] "\n"] {
    lappend routed_nets [lindex $line 0]
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
        incr held
    }
    if {[$net getName] ni $routed_nets} {
        $net setSpecial
    }
}
puts "held the wires of $held nets; [llength $routed_nets] nets to route"

# Route below the held layers
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $::env(ECO_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(ECO_LAYERS) -] 1] \
    -output_drc $::env(ECO_REPORTS)/route_drc.rpt -verbose 1
write_def $::env(ECO_ROUTED_DEF)
