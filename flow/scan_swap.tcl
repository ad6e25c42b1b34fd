# ============================================================================
# scan_swap.tcl
# Scan flip-flops in place of the plain ones
# ============================================================================

# Each plain flip-flop with an inverted output becomes the scan flip-flop of
# the same drive and threshold, which has the same D, CLK and QN. Flip-flops
# with an asynchronous reset (the reset synchronizers) have no scan twin and
# stay as they are. SI is left open for the stitching after placement.

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
    if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|SL|R)$} $master -> edge size flavour]} {
        if {![regexp {^(SDF|ICG)} $master]} {
            lappend kept "[$inst getName] ($master)"
        }
        continue
    }

    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
    set name        [$inst getName]
    set nets        {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan flip-flops: $swapped"
puts "flip-flops without scan: [llength $kept]"
foreach entry $kept {
    puts "  $entry"
}
