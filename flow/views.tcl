# ============================================================================
# views.tcl
# Timing views, wire values and cell choices
# ============================================================================

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- libraries
# The stages after placement time the slow and the fast corner together, so
# that hold is repaired at both. The SRAMs' one view is read at each. A
# report or a timing model reads one corner alone (CORNER), as sign-off does.
if {[info exists ::env(CORNER)]} {
    switch -- $::env(CORNER) {
        fast    { set cell_libs $::env(FAST_LIBS) }
        typical { set cell_libs $::env(TYPICAL_LIBS) }
        default { set cell_libs $::env(SLOW_LIBS) }
    }
    foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
} elseif {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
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

# Hold repair takes the RVT buffers, which give the most delay for their
# area, and the stages free them around that repair alone.
set hold_buffers [get_lib_cells $::env(HOLD_BUFFERS)]
