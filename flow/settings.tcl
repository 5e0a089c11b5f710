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
# Utilization counts cells, taps and macros over the core, as sign-off does.
set core_utilization 0.54
set core_aspect 2.0
set core_margin 4.32
# Macro origins sit on this grid so that their M4 pins fall on M4 tracks and
# their edges on the placement sites.
set macro_grid_x 0.432
set macro_grid_y 0.048
set macro_halo 1.08
# A pin channel keeps at least 14 um of rows beside the halos, since shorter
# rows get no taps.
set channel_min 16.848
set tap_distance 25

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# CONSTRAINTS
# Inputs under a false path in the flow's mode, and inputs bounded only by
# set_max_delay.
set released_inputs {scan_in*}
set asynchronous_inputs {rst_n trst_n}

# PLACEMENT
set place_density 0.62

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
