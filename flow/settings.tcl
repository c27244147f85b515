# Flow settings by stage

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set site asap7sc7p5t
set thread_count 8

# Macros that the RTL can instantiate
# ENTRIES above 32 takes the 64x64 descriptor macro in place of the 32x46 one. Every stage reads all
# three and finds the ones in use by query.
set macro_masters {fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64}

# Cells that no step may add
# Thin cells are barred as in the kit's flow, and flops without a scan twin or with a set or reset.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}

# Build folders
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/tmu"}]
set synth_netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$build_dir/synth/tmu.v"}]

# Constraints by mode
# The layout is closed at the 1 GHz grade. Hold does not depend on the period, and every setup path has
# 176 ps more at 850 MHz, so the 1 GHz constraints cover the 850 MHz grade as well.
set mode_constraints {func constraints/func_1ghz.sdc bist constraints/bist_1ghz.sdc shift constraints/shift_layout.sdc}
set func_sdc [dict get $mode_constraints func]
set bist_sdc [dict get $mode_constraints bist]

# Floorplan
# The outline is release 1.0's, sized at its RTL freeze for 52% starting utilization at 48,128 cells: 2.2
# times as wide as tall, in whole rows and sites.
set utilization 0.52
set die_aspect 2.2
set die_size {318.384 144.720}
set core_margin 2.7
set row_height 0.27
set site_width 0.054
set macro_halo {3.0 1.08}

# Payload channel, wide enough for the wires of four banks at its south mouth
# At 16.2 um the mouth of each bottom channel had 8 to 12 gcell edges one track over in a trial route.
# 19.116 um also puts the second pin edge of a pair 0.306 um further into its gcell than the first.
set payload_channel 19.116

# Global router's gcell on this kit, as its congestion reports give it, and where a pin edge goes in it
set gcell_pitch 0.57
set pin_edge_in_gcell 0.15

# Gap between the payload rows, kept free of cells as a routing corridor
# With the rows 2.16 um apart, the wires of the top row's banks crossed the array over the macros, and
# a trial route had 110 gcell edges over; with this corridor 76.
set payload_row_gap 10.8
set descriptor_gap 8.1

# Size the descriptor channel for the pin density of the payload channel
# A payload pair puts 22 pins on each um of a 16.2 um channel, and a 64x64 descriptor pair 15.
set descriptor_channel 10.8

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_order constraints/pin_order.txt
set south_pin_layer M5
set west_pin_layer M4
set pin_corner_space 5.0
set signal_layers M1-M7

# Power grid
set grid_pin_layer M9

# Scan
set scan_chain_count 16

# Placement
set place_density 0.62

# Clock tree
# Port registers may stand at most 5% of the 1 GHz period from the mean clock arrival, so the tree's
# skew is held to that.
set clock_skew_limit 50

# Clock cells, smallest first
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_gate_cells {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}

# Clock gates fed from higher in the tree where their registers stand late against the ungated ones:
# 0 leaves each gate where the tree put it. A gate later than the tolerance (ps) at SS moves up to a
# buffer within reach (um).
set balance_clock_gates 0
set gate_balance_tolerance 8
set gate_feed_reach 60

# Input port registers on branches of their own, ahead of the mean (ahead), or left on the register
# tree at the mean (mean)
set port_clock_offset ahead

# Leaf buffers are sized against the sign-off limit of 60 ps at TT, applied at SS, where slews run
# about a third above TT. A smaller cell may delay its leaf by the margin (ps) at SS. 0 keeps the
# tree builder's cells.
set size_clock_leaves 1
set leaf_slew_limit 60
set leaf_delay_margin 5

# A clock gate further (um) from the centre of its gated loads is moved there
set gate_move_limit 3

# Input port registers are grouped by place under leaf and branch buffers of their own: at most this
# many registers or leaves, and this span (um), to a buffer.
set port_group_size 8
set port_group_span 12
set port_branch_size 8
set port_branch_span 40
set port_leaf_cell BUFx12_ASAP7_75t_R
set port_branch_cell BUFx12_ASAP7_75t_R

# Each branch is then moved to another feed within reach (um), or its buffer sized, until its
# registers stand within the window ahead of the mean at SS (late) and FF (early), nearest the aim.
set port_clock_aim_late -28
set port_clock_aim_early -14
set port_clock_window_early -40
set port_clock_window_late -8
set port_feed_reach 80

# Spare cells for metal-only changes, about 1% of the cells
# The kit has no multiplexer cell, so AO22 stands in for one, with the inverter for its second select.
set spare_masters {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R AO22x1_ASAP7_75t_R}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_grid {20 8}

# Routing
# Global routing keeps a share of each layer's tracks for the detailed router. M6 keeps less, since over
# the payload macros it is the only layer that runs east and west and has no pins to reach there. At
# 0.15 the inner pin edges of the two middle banks had 62 to 76 gcell edges one track over in trial
# routes, and at 0.10 twelve.
set routing_adjustments {M2-M3 0.25 M4-M5 0.15 M6 0.10 M7 0.15}

# Hold repair
# 1 mends only the ends that miss the hold margin; 0 lets the repair lengthen ends that meet it as
# well. A router whose repair does the latter unless told gets its option from its own hook.
set hold_repair_missed_only 0
proc hold_repair_options {} { return {} }
if {[info exists ::env(FLOW_TOOL_HOOKS)] && $::env(FLOW_TOOL_HOOKS) ne ""} {
    source $::env(FLOW_TOOL_HOOKS)
}

# ECO
# Hold buffers that the routed design no longer needs are taken out before the ECO's repair (1), with
# the guard (ps) kept over the hold margin for the wire that then joins driver and load.
set recover_hold_buffers 0
set hold_recovery_guard 2

# Derivative
# A product other than tmu reads its own settings over these, and a trial run its own over both.
if {[info exists ::env(FLOW_DESIGN)] && $::env(FLOW_DESIGN) ne "tmu"} {
    source flow/settings_$::env(FLOW_DESIGN).tcl
}
if {[info exists ::env(FLOW_TRIAL_SETTINGS)] && $::env(FLOW_TRIAL_SETTINGS) ne ""} {
    source $::env(FLOW_TRIAL_SETTINGS)
}
