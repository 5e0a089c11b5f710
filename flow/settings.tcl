# RUN
set flow_threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set flow_seed 42
set top_module cim_matcher

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavours {RVT R LVT L SLVT SL}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x28}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* ICG*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# FLOORPLAN
# The outline is frozen, so the pins, bumps and supply sources stay where
# the neighbouring blocks expect them while the netlist changes in closure.
# The die is 324.432 x 166.320 um with a core 4.32 um inside it. The cells,
# taps and macros filled 54% of the core when it was frozen, and the
# floorplan checks hold the starting utilization within a point of that.
set die_width 324.432
set die_height 166.320
set core_margin 4.32
set core_utilization 0.54
set utilization_tolerance 0.01
# Macro origins sit on this grid so that their M4 pins fall on M4 tracks and
# their edges on the placement sites.
set macro_grid_x 0.432
set macro_grid_y 0.048
set macro_halo 1.08
# A pin channel keeps at least 14 um of rows beside the halos, since shorter
# rows get no taps. Every channel is channel_width wide.
set channel_min 16.848
set channel_width 21.6
set tap_distance 25

# SPARE CELLS
# One group on every grid point that clears the macros, and two in each
# macro channel. The tie cell holds every gate input low.
set spare_pitch {30.24 27.0}
set spare_tie TIELOx1
set spare_group {INVx2 INVx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1 DFFHQNx1}
set spare_clock clk

# POWER GRID
set bump_pitch 50.0
set bump_pad 16.0
# M8 and M9 carry supply only. Their straps run in VDD/VSS pairs at the
# layers' maximum width, this many pairs to a bump pitch.
set top_strap_width 2.0
set top_strap_pairs 6
set bump_feed_step 4.0
set core_m6_pitch 5.4
# A VSS and a VDD ring on M8 and M9 around the core edge. Wires of 1 um and
# wider need 1 um between them on these layers. The inner ring reaches
# 0.6 um into the core, so that it also crosses the macros that stand flush
# with the core's edge.
set supply_ring_width 1.4
set supply_ring_spacing 1.0
set supply_ring_offset -0.6

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
# Share of each layer's tracks that global routing leaves to the detailed
# router. Release 1.1 left a quarter. On the core of release 2.0 the routes
# with 0.2 and 0.15 reached detailed routing with no violation, and the last
# overflowing gcells of global routing all had free tracks beyond the
# adjusted capacity.
set route_adjustment 0.15

# CONSTRAINTS
# Inputs under a false path in the flow's mode, and inputs bounded only by
# set_max_delay.
set released_inputs {scan_in*}
set asynchronous_inputs {rst_n trst_n}

# PLACEMENT
set place_density 0.62
# Draw of global placement
set place_seed 2
# Ratio of routing demand to capacity above which routability-driven
# placement swells cells. At 0.9 release 3.1 left one M4 track over at one
# gcell, where reassembly's lane bus registers meet lane 0's staging, at 107%
# of what detailed routing can fill; at 0.85 the cells there are swollen
# before the peak forms.
set place_routability_target 0.85
# Height above the macro row up to which the logic of a macro may sit.
set macro_channel_depth 10.8
# Cells held in the channel of their macro, as patterns on flat names below
# the macro's owner (a bank, or the lane of a ring): a bank's input and
# read-data registers, and the BIST collar and clock gate of either kind of
# macro.
set macro_channel_cells {
  word_q* tag_q* read_tag* read_q* wdata_q* addr_q* ce_q* we_q* init_* reset_q*
  u_sram.u_collar.* u_ring_sram.u_collar.* u_sram.u_clock_gate.* u_ring_sram.u_clock_gate.*
}
# Band above the macro row that holds the crossbar, and the cell density to
# which global placement holds it, in percent.
set crossbar_band_height 27
set crossbar_band_density 25

# SCAN
set scan_chain_count 16
set scan_balance 8
set scan_lockup_master DLLx1_ASAP7_75t_R
set scan_enable_buffer BUFx12f_ASAP7_75t_R
# Height of the strips along which each clock branch is stitched.
set scan_strip 5.4
# Instances whose flops stay plain, as patterns on flat names.
set scan_exclude {u_tap.* u_reset.* u_scan_bypass.*}
# The functional reset stages in cim_reset are scanned so that capture can
# control the reset, which test mode otherwise holds asserted.
set scan_include {u_reset.reset_stage*}
set scan_exclude_modules {cim_sync}
