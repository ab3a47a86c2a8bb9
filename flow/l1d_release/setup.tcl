# design
set top l1d_release
set kind partition
set rtl_lists {rtl/common.f rtl/release.f}
set hard_modules {}
set macros {fakeregfile_64x64}
set clock_period 1000

# cell flavours, the first one for flops; only setup repairs and the ECO swaps may use SLVT
set synth_vts {LVT RVT}
set flow_vts {LVT RVT SLVT}

# floorplan
# the core width fills the north band between slices 0 and 1 of a 3:2 die, and the height
# follows from the utilization
set utilization 55
set utilization_tolerance 1.0
set core_margin 2.16
set core_width 146.88
set column_width 12.96
set macro_halo 1.5
set max_channel 12.0
set tap_distance 25

# the L2 channels leave on the north edge and every port of the top on the south edge
set pin_edge bottom
set pin_sides {l2_* top}
set pin_layers {M3 M5}
set pin_slot 0.144

# regfile orientations that put every pin edge on a logic column
set macro_orientations {
  fakeregfile_64x64 {R0 MY}
}

# power
set supply_layer M6

# placement
# packed tighter than the slice, which keeps the miss table, the walker and the command registers
# close; at 0.60 the command data select was left 97 ps short
set place_density 0.70
set placed_utilization_max 70
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set slvt_max_share 32

# repair margins after the tree, in ps
# The inputs from the top keep 190 ps, and the 5% derates on clock paths that share nothing with the
# reference register take 36 ps of it at SS and 24 ps of hold at FF. With a hold margin of 10 ps the
# hold buffers of those inputs needed more delay than setup left (-19.7 ps setup and -24.6 ps hold
# after the tree), so hold keeps 5 ps.
set setup_margin 5
set hold_margin 5

# routing
set min_layer M2
set max_layer M6
set clock_min_layer M4
set routing_adjustment 0.25
# one L2 input, l2_rsp_data[392], reads -67.0 and -76.6 ps in two global routes of one placement
# behind its four BUFx2 hold stages, whose wires run 27 um west and back, with 129.7 ps of hold at
# FF; every other end point keeps +3.8 ps or more. The route goes on to the ECO's swaps after it
set route_wns_floor -100
set route_hold_floor 0

# scan
set scan_chains 4
