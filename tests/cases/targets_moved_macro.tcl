# expect: plain channels over
# the slice's mask macro is moved 20 um east, which opens a plain channel beside the data macro
# whose edge without pins it abutted
set inst [[ord::get_db_block] findInst u_mask.u_ram]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 20000}] $y
