# design
set top l1d_top
set kind top
set rtl_lists {rtl/common.f rtl/top.f rtl/slice.f rtl/release.f}
set hard_modules {l1d_slice l1d_release}
set macros {}
set clock_period 1000

# abstracts and timing models of the partitions
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]

# cell flavours, the first one for flops; only setup repairs may use SLVT
set synth_vts {LVT RVT}
set flow_vts {LVT RVT SLVT}

# floorplan
# the die is two slice bands and the channel high and about 3:2; its utilization counts the
# partitions, so the figure below is what that outline gives, not a target
set core_margin 2.16
set channel_height 120.0
set aspect_ratio 1.5
set slice_gap 10.368
set utilization 55.7
set utilization_tolerance 1.0
set macro_halo 1.5
set max_channel 12.0
# rows between the release partition and the north edge for the port buffers of its 1,253 L2
# nets, each a short vertical wire from its pin down to the partition's pin: 16 rows of about
# 120 um take the buffers at about a quarter of their sites
set release_port_band 4.32
set tap_distance 25

# regions of top logic, in um: the input queues and the return registers take the ends of the
# south band, and each slice's command multiplexers stand against its pin row, those of the east
# slices just west of the cut east of the release partition
set queue_region_width 60.0
set queue_region_height 60.0
set return_region_width 60.0
set mux_region_width 21.6
# each mux region spans half the channel, because at 30 um the global route overflowed around the
# regions of slices 1 and 3, where both queue heads and the release command meet each select
set mux_region_height 60.48

# requests enter on the west edge, returns leave on the east edge and the L2 channels on the
# north edge; the clock, reset and scan pins are on the south edge
set pin_edge bottom
set pin_sides {req* left ret* right l2_* top}
set pin_layers {M3 M5 M4 M6}
set pin_slot 0.144
set side_pin_slot 0.192

# partitions keep one netlist and one abstract, so a slice may only be mirrored about the x axis
set macro_orientations {
  l1d_slice {R0 MX}
  l1d_release {R0}
}

# power: signals stay on M1 to M7, and M8 and M9 carry only the grid
set supply_layer M9

# placement
set place_density 0.60
set placed_utilization_max 62
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set slvt_max_share 32

# the SDC is read once a stage has parasitics, so that the port budgets count from a register
# that is nearest the mean clock arrival with its wires
set constraints_after_parasitics 1

# the register tree is clocked this much earlier than the partitions' flops, in ps at SS, for the
# command paths that it launches into the slices (flow/l1d_top/clock.tcl)
set register_tree_advance 100

# repair margins after the tree, in ps
set setup_margin 5
set hold_margin 5
# slew and capacitance margins of repair_design, in percent: long wires that met the 320 ps slew
# limit on the global route's estimate reached 400 to 500 ps once routed and extracted
set design_slew_margin 30
set design_cap_margin 20
set design_scan_enable 1
# setup repair works on the worst fifth of the violating endpoints: after the tree 2,703 endpoints
# missed, most of them behind the clock gate enables and the command multiplexers, whose misses
# come from the tree and the logic depth, and the repair of all of them at global route took 53
# minutes for -273.3 to -167.7 ps
set repair_tns 20

# routing
set min_layer M2
set max_layer M7
set clock_min_layer M4
# the top's global route takes about 30% of the tracks, and with a quarter of every layer held
# back the global router was still clearing the crowding around the cut after 16 iterations; with
# a fifth held back a route of the same tree came down to one overflow in 10
set routing_adjustment 0.2
# a tenth of the nets, those with the least slack, are routed with -resistance_aware
# (flow/lib/grt_options.tcl). Without it the global route laid the long crossbar wires on M2 and M3,
# whose resistance is two to four times that of M6 and M7, and left M7 at 7% of its tracks; on the
# tree stage database of run log-path the route's own parasitics read -256.7 ps of setup (TNS
# -272.8 ns) and -63.9 ps of hold at FF without it and -59.1 ps (TNS -1.8 ns) and +0.2 ps with it,
# with M6 and M7 at 36% and 12%, against -58.0 ps on the placement estimate; the route took 40
# minutes on 3 threads against 13
set grt_critical_nets 10
# detailed routing waits for setup within 50 ps and hold met at global route
set route_wns_floor -50
set route_hold_floor 0
# The full repair in the global route's own session took an hour for setup (-228.4 to -124.1 ps)
# and had not finished hold after 75 minutes, because every change was routed and estimated again.
# The top repairs slew and capacitance there, and setup and hold in a session of its own on the
# global route's parasitics written as SPEF, where a trial took 370 s for setup and 70 s for hold.
set grt_repair spef
# the top is routed with the misses that remain, so that every other check can measure the layout
set route_gate 0

# scan
# chains 0 to 11 pass through the slices' three chains each and 12 to 15 through the release
# partition's four; the partition chain lengths are those of the partitions' own stitching
set scan_chains 16
set scan_partitions {u_slice0 3 u_slice1 3 u_slice2 3 u_slice3 3 u_release 4}
set partition_chain_length {l1d_slice 2694 l1d_release 2852}
set scan_last_excluded {rst_n_q1*}
