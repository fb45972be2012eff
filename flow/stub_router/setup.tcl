set design stub_router
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_names {fakeram7_128x64 fakeregfile_128x64}
set macro_lefs [lmap name $macro_names {file join $platform lef $name.lef}]
set macro_libs [lmap name $macro_names {file join $libraries $name.lib}]

proc corner_libs {corner flavours} {
  set files {}
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $::libraries/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib.gz]
    }
    lappend files {*}[glob $::libraries/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
  }
  return $files
}

# synthesis
set synth_corner SS
set synth_flavours {LVT SLVT}
set flop_library $libraries/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set abc_delay_target 800
# flops without a scan twin, latches and the asynchronous flop stay out of the netlist
set synth_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DFFLQN*_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# timing views for placement and repair
set place_corner SS
set place_libs [concat [corner_libs SS {LVT SLVT RVT}] $macro_libs]
set place_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* *_ASAP7_75t_R DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDFL*_ASAP7_75t_*}
set func_sdc constraints/func.sdc

# floorplan
set site asap7sc7p5t
set core_utilization 0.52
set aspect_ratio 1.5
set core_margin 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.08
# pin-side channels keep room for about five delay cells on every macro input
set pin_channel 4.32
set pin_channel_density 40
set link_column 14.0
set port_channel 14.04

# pins
set link_layers {M4 M6}
set south_layer M5
set pin_length 0.24

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set macro_m5_pitch 2.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 0.64
set m7_pitch 10.8
set m6_m7_cut_pitch {0.34 0.08}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# placement
set place_density 0.62
set setup_margin 0
set max_displacement {100 20}
set report_slack 50
# In run r05 a repair buffer drove 85 pins, and once extracted its net was 4 to 22 ps over the
# 320 ps slew limit, which the placement and global-route estimates had not shown.
set max_fanout 32

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_macro_buffer BUFx12_ASAP7_75t_L
set macro_clock_advance 80
set macro_buffer_delay 40
set gate_delay_buffer BUFx2_ASAP7_75t_L
set gate_balance_step 20
set gate_balance_rounds 4
set hold_margin 5
set hold_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}
set hold_buffer_percent 40

# routed timing
set shift_sdc constraints/shift.sdc
set extraction_rules $platform/rcx_patterns.rules

# global route
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set congestion_iterations 50

# detailed route
set route_iterations 64

# routed vt swaps
# Flat chip timing has read hold inside an ASAP7 block 4 to 6 ps worse than the block alone (the sign-off
# tool's closing notes, ASAP7 at 20,000 cells and more), so the block keeps 6 ps of hold where a swap to RVT
# can give it. Setup paths under 15 ps at SS take SLVT cells where the cell keeps 20 ps of hold, which leaves
# the leakage recovery its 10 ps floor. Drivers of nets whose slew reads over 290 ps, 10% under the 320 ps
# limit, take SLVT under the same hold floor.
set setup_swap_margin 15
set setup_swap_hold_floor 20
set setup_swap_max_cells 1000
set setup_swap_rounds 4
set slew_swap_threshold 290
set hold_swap_margin 6
set hold_swap_setup_floor 100
set hold_swap_rounds 4

# fill
# the placer fills each gap with fill cells of its neighbours' Vt implant, so every flavour in the rows is listed
set fill_cells [concat {*}[lmap flavour {L SL R} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]

# scan
set scan_chains 8
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
