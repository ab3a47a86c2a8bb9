# slew and capacitance first, because extracted wires load some nets more than the estimates did
repair_design

# then setup at both corners and hold in both modes; on extracted parasitics hold keeps only the
# 5 ps that flat timing of the top can read worse inside a block
repair_modes $setup_margin 5
