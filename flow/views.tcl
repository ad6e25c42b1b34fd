# ============================================================================
# views.tcl
# Timing views, wire values and cell choices
# ============================================================================

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- libraries
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# ---------------------------------------------------------------- wire values
source $::env(RC_TCL)

# The kit gives M8 and M9 no resistance, which stops the power grid
# analysis later. Values from the extraction rules are set here.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

# Clock wires are estimated on M5, where the tree is built, and not at the
# kit's average over the lower layers.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- cell choices
set_dont_use $::env(DONT_USE)
