# clock nets are estimated as M5 wires, where the tree is routed, instead of the platform's
# average of all layers
set_wire_rc -clock -layer M5

# tree
# About 6,400 SDFHx1 clock pins, most of them behind the clock gates of the queue entries, the
# release command register, R6, R7 and the event register, and the clock pins of the five
# partitions. The tree builder puts the partitions on a macro tree of its own and clocks each one
# earlier by the insertion delay of its view, so that a partition's port registers and the top's
# flops at the other end of a wire see the clock together. Leaves are BUFx8 driving at most 20 pins
# within 30 um, as in the partitions.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_buffer BUFx8_ASAP7_75t_L \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30

# clock arrival at each partition pin against the top's flops
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "top flops: mean clock arrival [dict get [clock_figures] insertion_slow_ps] ps at SS"
foreach inst [block_macros] {
  dict for {name corners} [macro_clock_arrival $inst] {
    puts "[$inst getName]/$name: [format %.1f [expr {[dict get $corners slow] * 1e12}]] ps at SS"
  }
}
