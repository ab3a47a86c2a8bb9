# design
set top l1d_slice
set kind partition
set rtl_lists {rtl/common.f rtl/slice.f}
set hard_modules {}
set macros {fakeram_256x128 fakeram_256x64 fakeram_32x46}
set clock_period 1000

# cell flavours, the first one for flops; only setup repairs and the ECO swaps may use SLVT
set synth_vts {LVT RVT}
set flow_vts {LVT RVT SLVT}

# floorplan
set utilization 54
set utilization_tolerance 1.0
set core_margin 2.16
set core_width 185.0
set pin_band_min 15.12
set column_width 28.08
set control_min_width 20.0
set macro_halo 1.5
set max_channel 12.0
set tap_distance 25

# one long edge carries every signal pin
set pin_edge bottom
set pin_layers {M3 M5}
set pin_slot 0.144

# macro orientations that keep every pin edge on a logic column
set macro_orientations {
  fakeram_256x128 {R0 MY}
  fakeram_256x64 {MY}
  fakeram_32x46 {R0 MY}
}

# power
set supply_layer M6

# placement
set place_density 0.60
set placed_utilization_max 70
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set slvt_max_share 32

# routing
set min_layer M2
set max_layer M6
set clock_min_layer M4
set routing_adjustment 0.25
# detailed routing waits for setup within 50 ps at global route, and for hold within 1 ps: the
# last hold repair at global route left 41 R2 inputs 0.2 ps short, less than routing and
# extraction move them, and the final layout is judged on extracted wires
set route_wns_floor -50
set route_hold_floor -1.0

# scan
set scan_chains 3

# repair margins after the tree, in ps; hold keeps 10 ps for the estimates and no more, because
# the hold stages that it adds on the inputs into R2 take setup from the 150 ps that they keep
set setup_margin 5
set hold_margin 10
# slew margin of repair_design, in percent: a buffer that met the 320 ps limit on the global
# route's estimate with 102 loads reached 356 ps once routed and extracted
set design_slew_margin 20
