# ----------------------------------------------------------------------------
# tree_constraints.tcl : functional and shift modes behind the clock tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean register arrival, which exists only once
# the tree is built, so the constraints are read again from here on.
set_mode func
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

# Shift mode gets scenes of its own at both corners. The scan clock reaches
# both trees there, so hold between them is repaired in this mode alone.
set_mode shift
foreach corner {slow fast} {
    define_scene ${corner}_shift -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
read_sdc -mode shift $::env(LEVEL_SHIFT_SDC)
set_mode func
