# expect: read_spef -path u_release
# the first partition's parasitics, or the level's own when it has no partition, are read
# against u_release
lset parasitics [expr {[llength $parasitics] > 1}] 0 u_release
