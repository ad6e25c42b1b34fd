# ============================================================================
# check_models.tcl
# Port slacks of the routed macro or of its model
# ============================================================================

set side $::env(SIDE)

# ---------------------------------------------------------------- design
# The macro is timed from its database with extracted wires at one corner
# (CORNER). The model stands in a wrapper that passes every port through.
if {$side eq "macro"} {
    set spef [file rootname $::env(OUT)].spef
    read_db $::env(INPUT_DB)
    source flow/views.tcl
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
} else {
    read_liberty $::env(MODEL)
    read_verilog $::env(WRAPPER)
    link_design $::env(WRAPPER_TOP)
}

# The same constraints that wrote the model. On the model's side, the SRAM
# derates match no cell and leave the model's arcs at 5%.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- port clocks
# Interface ports are timed against the clock of their interface. Both
# ports of a scan chain go with the clock that launches its scan_out, read
# from the macro or from the model, so that a model whose chain ends on
# another clock differs in the clock column.
set fabric_ports [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn
    hrdata[*] hreadyout hresp irq}]
set fabric_names [lmap port $fabric_ports { get_full_name $port }]

set ports [concat [all_inputs -no_clocks] [all_outputs]]
set clocks {}
foreach port $ports {
    set name [get_full_name $port]
    dict set clocks $name [expr {$name in $fabric_names ? "hclk" : "clk"}]
}

foreach port [get_ports {scan_out[*]}] {
    set name   [get_full_name $port]
    set chain  [string range $name [string first {[} $name] end]
    set launch [lmap clock [get_property [sta::get_port_pin $port] clock_domains] { get_name $clock }]
    if {[llength $launch] > 1} {
        error "$name is launched by more than one clock ($launch)"
    }
    if {[llength $launch] == 1} {
        dict set clocks scan_in$chain  $launch
        dict set clocks scan_out$chain $launch
    }
}

# ---------------------------------------------------------------- port delays
# Every port is timed at zero delay, so that the macro's slacks and the
# model's differ only by the model's error.
foreach port $ports {
    set clock [dict get $clocks [get_full_name $port]]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}

# ---------------------------------------------------------------- slacks
# A port that carries no path is marked constant (case analysis or a tied
# driver) or, on the macro's side, unread (an input on no cell), so that the
# comparison can tell it from a port that lost its arcs. A constant port is
# written without slacks, because the timer gives one under case analysis
# a slack of 0 in the model's wrapper.
set table [open $::env(OUT) w]
puts $table [format "%-20s %-9s %-5s %-9s %12s %12s %12s %12s" \
    port direction clock note max_rise max_fall min_rise min_fall]
foreach port $ports {
    set name      [get_full_name $port]
    set direction [get_property $port direction]
    set pin       [sta::get_port_pin $port]
    set note      -
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        set note constant
    } elseif {$side eq "macro" && $direction eq "input"
              && ![llength [get_pins -of_objects [get_nets -of_objects $port]]]} {
        set note unread
    }
    set slacks [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        expr {$note eq "constant" ? "INF" : [get_property $port $property]}
    }]
    puts $table [format "%-20s %-9s %-5s %-9s %12s %12s %12s %12s" \
        $name $direction [dict get $clocks $name] $note {*}$slacks]
}
close $table
