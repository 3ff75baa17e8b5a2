# Scan chain stitching

# Find the clock port behind each scan flop
# The trace passes clock gates and buffers back to a port, so no chain takes flops of two clocks.
set block [ord::get_db_block]
proc clock_port {net} {
    global clock_of_net
    set start $net
    set seen 0
    while {$net ne "NULL" && [incr seen] < 64} {
        set key [$net getName]
        if {[info exists clock_of_net($key)]} { return [set clock_of_net([$start getName]) $clock_of_net($key)] }
        set ports [$net getBTerms]
        if {[llength $ports]} { return [set clock_of_net([$start getName]) [[lindex $ports 0] getName]] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [set clock_of_net([$start getName]) none]
}

# Collect the scan flops by clock
set flops(clk) {}
set flops(clk_reg) {}
set unclocked {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![info exists flops($clock)]} {
        lappend unclocked "[$inst getName] ($clock)"
        continue
    }
    set bbox [$inst getBBox]
    lappend flops($clock) [list $inst [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
}
if {[llength $unclocked]} {
    error "scan stitch: [llength $unclocked] scan flops are on no known clock, the first [lrange $unclocked 0 4]"
}

# Order a slice of flops into a loop
# The chain runs south in the west half of its slice and back north in the east half, so that both ends lie near
# the north edge, where the scan ports are.
proc loop_order {slice} {
    set by_x [lsort -integer -index 1 $slice]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
    concat $down $up
}

# Split each clock's flops into slices of equal count from west to east
set plan {}
set next_chain 0
foreach {clock count} [list clk $scan_chains_core clk_reg $scan_chains_register] {
    set sorted [lsort -integer -index 1 $flops($clock)]
    set total [llength $sorted]
    set start 0
    for {set slice 0} {$slice < $count} {incr slice} {
        set end [expr {($slice + 1) * $total / $count}]
        lappend plan [list $next_chain $clock [loop_order [lrange $sorted $start [expr {$end - 1}]]]]
        set start $end
        incr next_chain
    }
}

# Give a pin its net, making one if it has none
proc net_of {iterm label} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $label]
        $iterm connect $net
    }
    return $net
}

# Stitch scan_in[i] through chain i to scan_out[i]
# SDFH has only QN, so each stage inverts and a chain of odd length inverts the shifted data. Position 0 of the
# order table is the flop next to scan_in[i].
set report [open $::env(LAYOUT_DIR)/scan_chains.txt w]
puts $report "chain clock length first last inverted"
set order [open $::env(LAYOUT_DIR)/scan_order.txt w]
puts $order "chain position instance"
foreach entry $plan {
    lassign $entry chain clock members
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan stitch: no ports for chain $chain" }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set position 0
    foreach member $members {
        set inst [lindex $member 0]
        puts $order "$chain $position [$inst getName]"
        incr position
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [net_of [$inst findITerm QN] "scan_chain_${chain}_[llength [$previous getITerms]]_[$inst getId]"]
    }

    # Free scan_out from its tie cell
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        set loads 0
        set ties {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr loads }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach tie $ties {
                if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
            }
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $previous
    set length [llength $members]
    puts $report "$chain $clock $length [[lindex $members 0 0] getName] [[lindex $members end 0] getName] [expr {$length % 2}]"
    puts "scan stitch: chain $chain on $clock, $length flops"
}
close $report
close $order
