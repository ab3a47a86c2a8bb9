# The inputs into R2 leave the final layout within a few ps of setup at SS, behind port buffers
# that drive long wires to their flops, and sign-off reads them about 5 ps worse than the flow's
# own extraction, so every path keeps 12 ps. Hold keeps the 5 ps that flat timing of the top can
# read worse inside a block.
set swaps [swap_to_slvt 12.0 5.0]

# scan links and port inputs that the route left under hold at FF
incr swaps [swap_for_hold 2.0 12.0]
