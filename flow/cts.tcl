# Engine clock tree

source flow/settings.tcl
set out $::env(LAYOUT_DIR)

# Load the placement, views and constraints
read_db $out/2_place.odb
source flow/libraries.tcl
set PERIOD $::env(PERIOD)
read_sdc $::env(LAYOUT_SDC)
source flow/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the macros off the clock net
# The tree builder would give the macros a tree of their own, clocked well ahead of the flops, so they are hung on
# the register tree after it is built.
# A macro behind a clock gate of its own stays on it.
set macros {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL"} continue
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        lappend macros $inst
        $pin disconnect
    } else {
        dict set macro_gates [$inst getName] $gate
    }
}
puts "cts: [llength $macros] macro clock pins taken off"
if {[dict size $macro_gates]} { puts "cts: [dict size $macro_gates] macros stay behind a gate of their own" }

# Size up the gates of the macros and put each beside its macro's clock pin
# Each is a node of the tree like the fine-grain gates, so the tree builder balances it.
dict for {name gate} $macro_gates {
    set macro_gate_master [[ord::get_db] findMaster $clock_macro_gate]
    $gate swapMaster $macro_gate_master
    set inst [$block findInst $name]
    set box [[$inst findITerm clk] getBBox]
    set offset [expr {[$inst getOrient] eq "MY" ? $dbu : -$dbu - [$macro_gate_master getWidth]}]
    $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2 + $offset}] \
        [expr {([$box yMin] + [$box yMax]) / 2 - [$macro_gate_master getHeight]}]
}

# Size the fine-grain gates by their load
# A gate stands in the place of a leaf buffer, so it is given the drive of one for the flops that it clocks. The
# unit gates, which drive a tree of their own, and the macros' gates keep their size. The derivative's settings
# give no sizes, since it has no fine-grain gates.
set sized_gates 0
foreach inst [expr {[info exists clock_fine_gate_sizes] ? [$block getInsts] : {}}] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in [dict values $macro_gates]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sinks [expr {[llength [$net getITerms]] - 1}]
    foreach {limit cell} $clock_fine_gate_sizes {
        if {$sinks <= $limit} {
            if {[[$inst getMaster] getName] ne $cell} {
                $inst swapMaster [[ord::get_db] findMaster $cell]
                incr sized_gates
            }
            break
        }
    }
}
if {$sized_gates} { puts "cts: $sized_gates fine-grain gates sized for their load" }

# Build both trees
# CTS_ARGS carries the tree builder's own options, such as a bound on skew, from the tool settings.
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options

# Find the flop clock nets that no gate stops
# A macro may only be hung on a leaf that runs with its own clock, behind buffers and pairs of inverters alone.
proc free_clock {net port} {
    set inverted 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq $port && !$inverted}]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}
set leaves {}
set checked {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {[dict exists $checked $name]} continue
    dict set checked $name 1
    if {![free_clock $net clk]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend leaves [list $x $y $net]
        }
    }
}
puts "cts: [llength $leaves] ungated clk leaves"

# Hang each macro on the register tree
# Each macro gets a buffer of its own beside its clock pin, driven from the net that feeds the nearest ungated leaf
# buffer, so that it stands level with that leaf. A wire from the leaf itself would run up to 60 um in the field.
set db [ord::get_db]
set macro_buffer [$db findMaster $clock_macro_buffer]
set index 0
foreach inst $macros {
    set box [[$inst findITerm clk] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set nearest 1e18
    foreach leaf $leaves {
        lassign $leaf x y net
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $nearest} { set nearest $distance; set best $net }
    }
    if {$best eq ""} { error "cts: no ungated leaf for [$inst getName]" }
    set leaf_buffer ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
    }
    set feed [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    set offset [expr {[$inst getOrient] eq "MY" ? $dbu : -$dbu - [$macro_buffer getWidth]}]
    $buffer setLocation [expr {$px + $offset}] [expr {$py - [$macro_buffer getHeight]}]
    $buffer setPlacementStatus PLACED
    global_connect
    puts "cts: [$inst getName] on [$buffer getName], fed beside [$leaf_buffer getName] [format %.1f [expr {$nearest / double($dbu)}]] um away"
    incr index
}

detailed_placement

# Time against the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement

# Size the buffer behind each macro's gate
# The tree builder clocks the macros behind their own gates well ahead of the flops.
source flow/macro_clocks.tcl
if {[balance_gated_macros cts]} {
    detailed_placement
    estimate_parasitics -placement
}

# Delay clk_reg to the mean insertion of clk
# Paths between the two clocks are single-cycle paths of clk, so the register tree must arrive with clk's flops.
for {set step 0} {$step < 12} {incr step} {
    set gap [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival clk_reg ss]}]
    puts "cts: clk_reg arrives [format %.1f $gap] ps before clk at the slow corner"
    if {$gap < $clock_reg_alignment_ps} break
    set root [[$block findBTerm clk_reg] getNet]
    insert_buffer -buffer_cell $clock_delay_buffer -net [get_nets [$root getName]] \
        -buffer_name clk_reg_delay_$step -net_name clk_reg_delay_$step
    detailed_placement
    estimate_parasitics -placement
}

# Repair setup, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement
estimate_parasitics -placement

# Report the trees at each corner
set report [open $out/cts_report.txt w]
set both {}
foreach clock {clk clk_reg} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times [dict values $pins]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $report "clock $clock corner $corner sinks [llength $times] insertion_ps [format %.1f $high] mean_ps [format %.1f [::clock_arrival::mean $pins]] spread_ps [format %.1f [expr {$high - $low}]]"
        dict lappend both $corner {*}$times
    }
}

# Report the spread over both clocks
# Paths between clk and clk_reg are ordinary one-cycle paths, so the skew limit holds over the sinks of both.
dict for {corner times} $both {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report "clocks corner $corner sinks [llength $times] insertion_ps [format %.1f $high] spread_ps [format %.1f [expr {$high - $low}]]"
}
report_clock_skew
puts $report "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $report "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
close $report
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

# Save the tree
write_db $out/3_cts.odb
write_def $out/3_cts.def
puts "cts: written $out/3_cts.odb"
