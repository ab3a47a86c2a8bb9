# expect: read_spef -path u_release
# the first partition's parasitics, or the level's own when it has none, are read against u_release
lset parasitics 0 0 u_release
