# Tuba-TLC layout settings

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeram_256x64
set macro_lef $platform/lef/$macro_master.lef
set corner_libs {}
foreach corner {SS FF} {
    set files {}
    foreach vt {LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            lappend files $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    lappend files $platform/lib/NLDM/$macro_master.lib
    dict set corner_libs $corner $files
}
set slow_libs [dict get $corner_libs SS]
set fast_libs [dict get $corner_libs FF]
set top tuba_tlc
set sdc constraints/tuba_tlc_func.sdc
set threads 8

# Parasitics
# The kit gives M8 and M9 no resistance, which stops drop analysis on the mesh,
# so they take the values of its extraction rules.
set rc_script $platform/setRC.tcl
set mesh_resistance {M8 8.4e-3 M9 8.9e-3}

# Floorplan
# Starting utilization counts the synthesized cells with their scan twins,
# the tap cells and the four macros.
set target_utilization 0.52
set aspect_width 4
set aspect_height 3
set site asap7sc7p5t
set core_margin_x 2.16
set core_margin_y 1.62

# The outline was fixed at the RTL freeze of release 1.0, a core of 151 units
# of 1.08 x 0.81 um (163.08 x 122.31 um), and every later release keeps it.
set frozen_core_units 151

# Macros
# Two facing pairs flush with the north core edge, each pair centred on a
# quarter of the core width, left macro MY and right macro R0 so that both
# pin edges face the channel between them.
set macro_channel 10.0
set macro_halo 1.0
set macro_pair_centres {0.25 0.75}

# Pins
# Each group runs along its share of the edge, from west to east or from
# north to south, in the order given and bit 0 first.
set pin_layer_north_south M5
set pin_layer_east_west M4
set pin_groups {
    {north 0.05 0.95 {tx_tdata tx_tuser tx_tvalid}}
    {west  0.35 0.92 {rx_tdata rx_tuser rx_tvalid clean_tdata clean_tuser clean_tvalid}}
    {south 0.08 0.22 {clk_core rst_core_n}}
    {south 0.35 0.95 {pclk presetn apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_pstrb apb_pprot
                      apb_prdata apb_pready apb_pslverr alarm}}
    {east  0.30 0.70 {test_mode scan_en scan_in scan_out}}
}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
# The rails reach an M5 strap within 0.68 um and the M5 straps reach the mesh
# within 5.4 um. Each stack from M5 to M8 has only eight rows of cuts (see
# flow/power.tcl), so the M5 straps come twice as close as the rails need,
# for twice the stacks. Stacks cut to eight rows at an M5 pitch of 2.7 um
# dropped 3.2%, and twice the M8 straps instead left the M6 rows at the
# lower SRAM edges over capacity.
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3}
set mesh_m8 {-width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.25}
set mesh_m9 {-width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.7}
set cut_pitch_m5_m8 0.078
set stack_rows_m5_m8 8
set cut_pitch_m8_m9 0.114

# Scan
# Seven chains on clk_core and one on pclk; the pclk chain takes the last
# scan port.
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains {clk_core 7 pclk 1}
set scan_out_gate AND2x2_ASAP7_75t_L

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62

# Spare cells
# Each tile of the core whose logic covers at least a quarter of it gets one
# group, laid at the centre of that logic, so that a fix finds spares within
# a tile of the cells it touches. The kit has no MUX2, so an AO22 with one of
# the group's inverters on its select stands in for one. NAND inputs are
# tied high and all others low, so that both tie cells carry a load and a
# fix finds either level in the group.
set spare_prefix spare
set spare_group {INVx2 2 BUFx2 2 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 AO22x1 1}
set spare_flavour _ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tied_high {NAND2x1}
set spare_tile 15.0
set spare_least_logic 0.25
set spare_most_share 0.01

# Clock tree
# Clock wires are estimated on M5, where the tree is routed, instead of the
# kit's mean clock wire. The skew bound keeps every port register close to
# the mean arrival that the port budgets count from. With most registers
# behind gates, each branch has a gate and a tree of its own below it, which
# raised the latency by about 20 ps, so the trunk from the south-west clock
# pin may use BUFx16f and BUFx24, whose stages cost less on its long wires.
set layout_sdc constraints/tuba_tlc_layout.sdc
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set port_buffer BUFx2_ASAP7_75t_L
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 25
set clock_root_delay BUFx12f_ASAP7_75t_L
# Mean clk_core arrival at the slow corner (ps), as the tree stage estimates
# it, that lands at release 1.2's 233.5 ps at sign-off's SS on the routed
# layout; the estimate reads about 12 ps later than sign-off.
set clock_arrival_target 245.5
# A clock gate further than this (um) from the centre of its registers is
# moved there before the tree is built.
set clock_gate_offset 5
set sram_clock_pin clk
set sram_gate_levels_up 2
# The SRAM gate drives 45 to 95 um of wire from its tap to the buffer at the
# pin, and the tree stage takes the pair of sizes that puts the macro
# nearest its channel flip-flops.
set sram_gate_cells {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set sram_clock_drivers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# A leaf is resized when its registers arrive more than the tolerance (ps)
# from the mean, to a size that keeps their slew within the aim (ps).
set clock_leaf_tolerance 5
set clock_leaf_slew 40

# Timing repair
# The hold margins are derived in the specification from the difference
# between the flow's and sign-off's hold slack on the routed layouts. Hold
# repair alone may use the kit's hold buffers, which the pattern for weak
# cells bars from every other step.
set setup_margin 10
set hold_margin 3
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Downsizing on global routes
# A logic cell with more setup slack than the first figure (ps) at the slow
# corner takes the smallest size that keeps the slack through it above the
# second and its output slew under the third.
set downsize_slack 60
set downsize_floor 40
set downsize_slew 120

# Global routing
# M3 keeps a fifth of its tracks for the detailed router, which routed it
# without a violation. M2 keeps 15%: with the gated registers of release 1.2
# a fifth left one M2 edge 13 over 12 beside the lower corner of an SRAM,
# where nets from the gap between the pairs turn under the macro. A quarter left single gcell
# edges over capacity at the lower corners of the SRAMs. M6 and M7 keep a
# tenth, because the via stacks from M5 to the mesh already take a third of
# their tracks under the M8 straps, and over the SRAMs they are the only
# layers left. A quarter overflowed those M6 rows. M4 keeps 15%, because
# the denser M5 straps take more of its tracks with their vias from M2, and
# a fifth left one edge over capacity at a lower SRAM corner.
set route_adjustments {M2 0.15 M3 0.20 M4 0.15 M5 0.20 M6-M7 0.10}

# ECO on the routed layout
set eco_hold_margin 2

# Finishing
# Each threshold voltage has its own implant, so gaps beside SLVT cells take
# SLVT fillers.
set fill_cells {}
foreach vt {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
set rc_rules $platform/rcx_patterns.rules
# The kit's technology LEF gives its vias no resistance, so extraction takes
# the values of its wire settings (ohms a cut), as sign-off does.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set sram_power 1.5e-3
