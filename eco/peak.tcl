# Functional ECO: peak residual in the tile record

source flow/settings.tcl
set base $::env(ECO_BASE)
set out $::env(ECO_DIR)
file mkdir $out

# Load the routed database, views and constraints
read_db $base.odb
source flow/libraries.tcl
set PERIOD $::env(PERIOD)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source flow/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set touched_limit_pct 3.0
puts "eco: functional change on $base.odb, period $PERIOD ps, patch $::env(ECO_PATCH)"

# Cells without function
proc physical {master} { regexp {^(DECAP|FILLER|TAPCELL)} [$master getName] }

# Time the extracted wires at both corners
proc time_corners {label spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set figures {}
    foreach corner {ss ff} {
        dict set figures $corner setup_wns [worst_slack -max -corner $corner]
        dict set figures $corner setup_tns [total_negative_slack -max -corner $corner]
        dict set figures $corner hold_wns [worst_slack -min -corner $corner]
        dict set figures $corner hold_tns [total_negative_slack -min -corner $corner]
        set shown [lmap key {setup_wns setup_tns hold_wns hold_tns} { format %.1f [dict get $figures $corner $key] }]
        puts "eco: $label $corner setup [lindex $shown 0] ps (TNS [lindex $shown 1]),\
              hold [lindex $shown 2] ps (TNS [lindex $shown 3])"
    }
    return $figures
}

# Count logic cells and the fast threshold share
proc vt_count {} {
    global fast_vt
    set cells 0
    set fast 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical $master]} continue
        incr cells
        if {[string match *_ASAP7_75t_$fast_vt [$master getName]]} { incr fast }
    }
    list $cells $fast
}

# Centre of an instance in database units
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set before [time_corners before $out/8_peak_before.spef]
lassign [vt_count] cells_before fast_before

# Snapshot every cell
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Find the clock networks from the clock ports
# The trace passes buffers, inverters and the clock pins of the gates. What it reaches beyond them, flops and
# macros, are the sinks. For each clock gate the leaf nets below it and their sinks are kept, since the new flops
# join the nearest of them.
set clock_nets {}
set tree_cells {}
set sinks {}
set gate_of_net {}
set gate_sinks {}
set queue {}
foreach port {clk clk_reg} {
    lappend queue [list [[$block findBTerm $port] getNet] $port]
}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gate
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
            dict set tree_cells [$inst getName] $inst
            set below [expr {[string match ICG* $master] ? [$inst getName] : $gate}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $below]
                }
            }
        } else {
            dict set sinks [$inst getName] $inst
            if {[string match SDF* $master]} { dict lappend gate_sinks $gate $inst }
        }
    }
}
puts "eco: [dict size $clock_nets] clock nets, [dict size $tree_cells] tree cells and [dict size $sinks] sinks"

# Read the patch
# The patch names the new flops and gates, their connections, and the flops of the routed design whose data input
# takes new logic. Nets of the routed design are found from the flop pins and ports that the patch names.
set patch [open $::env(ECO_PATCH)]
set lines [split [read $patch] \n]
close $patch
set registers {}
set gates {}
set clocks {}
set connections {}
set reconnections {}
foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [split $line " "]
    switch -- [lindex $words 0] {
        register { dict set registers [lindex $words 1] [lindex $words 2] }
        gate { dict set gates [lindex $words 1] [lindex $words 2] }
        clock { dict set clocks [lindex $words 1] [lrange $words 2 end] }
        connect { lappend connections [lrange $words 1 end] }
        reconnect { lappend reconnections [lrange $words 1 end] }
        default { error "eco: unparsed patch line: $line" }
    }
}
puts "eco: patch of [dict size $registers] flops, [dict size $gates] gates, [llength $reconnections] flops rewired"

# Lift the holds that the database carries while the change is made
# The timing round leaves its clock cells and sinks held. They are held again, with the clock networks, before
# the repair.
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { lappend held_insts [$inst getName]; $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { lappend held_nets [$net getName]; $net setDoNotTouch 0 }
}
puts "eco: holds lifted from [llength $held_insts] cells and [llength $held_nets] nets"

# Take out the fill and open an incremental route
remove_fillers
global_route -start_incremental

# Find the net of a pin or port of the routed design
# An input port's net goes to its port buffer, whose output is taken, so that the port's load stays as it was.
proc routed_net {kind args} {
    set block [ord::get_db_block]
    if {$kind eq "port"} {
        set net [[$block findBTerm [lindex $args 0]] getNet]
        set iterms [$net getITerms]
        if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            set net [[[[lindex $iterms 0] getInst] findITerm Y] getNet]
        }
        return $net
    }
    lassign $args name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name in the routed design" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: pin $pin of $name has no net" }
    return $net
}

# Create the new cells
# Plain flops of the patched netlist become their scan twins, as in the flow.
set created {}
dict for {name master} $registers {
    if {![regexp {^(DFF\w+)_(ASAP7_75t_\w+)$} $master -> flop suffix]} { error "eco: $name is a $master" }
    set twin [$db findMaster [dict get $scan_flop_map $flop]_$suffix]
    if {$twin eq "NULL"} { error "eco: no scan twin for $master" }
    dict set created $name [odb::dbInst_create $block $twin [string map {[ \\[ ] \\]} $name]]
}
dict for {name master} $gates {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "eco: no cell $master" }
    dict set created $name [odb::dbInst_create $block $cell $name]
}

# Connect them
set new_nets {}
foreach entry $connections {
    set refs [lassign $entry name pin kind]
    set iterm [[dict get $created $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
    if {$kind eq "net"} {
        set net_name [lindex $refs 0]
        if {![dict exists $new_nets $net_name]} { dict set new_nets $net_name [odb::dbNet_create $block $net_name] }
        $iterm connect [dict get $new_nets $net_name]
    } else {
        $iterm connect [routed_net $kind {*}$refs]
    }
}

# Rewire the data inputs of the changed flops
set old_data_nets {}
foreach entry $reconnections {
    set refs [lassign $entry name pin kind]
    set iterm [[$block findInst $name] findITerm $pin]
    lappend old_data_nets [$iterm getNet]
    $iterm disconnect
    if {$kind ne "net"} { error "eco: $name takes an old net" }
    $iterm connect [dict get $new_nets [lindex $refs 0]]
}
puts "eco: [dict size $created] cells and [dict size $new_nets] nets created"

# Take out the logic that the rewired flops no longer read
# A gate goes once none of its outputs drives anything, and its inputs are looked at again. Flops, macros, ports
# and clock cells are never taken.
set removed {}
set pending [lmap net $old_data_nets { $net getName }]
while {[llength $pending]} {
    set pending [lassign $pending net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[string match SDF* [$master getName]] || [$master isBlock] || [dict exists $tree_cells [$inst getName]]} {
            error "eco: [$inst getName] ([$master getName]) would be left without loads"
        }
        set used 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial]} continue
            if {[$iterm isOutputSignal]} {
                foreach load [$other getITerms] { if {![$load isOutputSignal]} { incr used } }
                incr used [llength [$other getBTerms]]
            } else {
                lappend inputs [$other getName]
            }
        }
        if {$used} continue
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach dead $outputs { odb::dbNet_destroy $dead }
        lappend pending {*}$inputs
    }
}
puts "eco: [llength $removed] gates of the old logic taken out"

# Place the new cells beside what they connect to
# Each net that reaches the routed design pulls its new cells toward the centre of those pins. Cells that connect
# only to new cells follow their neighbours, over a few passes. The legalizer then moves them into free sites.
set anchors {}
set neighbours {}
set positions {}
set sum_x 0.0
set sum_y 0.0
set count 0
dict for {name inst} $created {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set fixed {}
        set fresh {}
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $created [$other_inst getName]]} {
                lappend fresh [$other_inst getName]
            } elseif {[$other isOutputSignal] || [llength [$net getITerms]] < 12} {
                lappend fixed [centre $other_inst]
            }
        }
        if {[llength $fixed]} {
            set x 0.0
            set y 0.0
            foreach point $fixed { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
            dict lappend anchors $name [list [expr {$x / [llength $fixed]}] [expr {$y / [llength $fixed]}]]
            set sum_x [expr {$sum_x + $x / [llength $fixed]}]
            set sum_y [expr {$sum_y + $y / [llength $fixed]}]
            incr count
        }
        foreach other $fresh { dict lappend neighbours $name $other }
    }
}
if {!$count} { error "eco: the new cells connect to nothing of the routed design" }
dict for {name inst} $created { dict set positions $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
for {set pass 0} {$pass < 40} {incr pass} {
    set next {}
    dict for {name inst} $created {
        set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
        if {[dict exists $neighbours $name]} {
            foreach other [dict get $neighbours $name] { lappend points [dict get $positions $other] }
        }
        if {![llength $points]} { dict set next $name [dict get $positions $name]; continue }
        set x 0.0
        set y 0.0
        foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
        dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    set positions $next
}
dict for {name inst} $created {
    lassign [dict get $positions $name] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Legalize a set of cells with every other cell locked
proc legalize_alone {movers} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $movers [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_on_rows $movers
}

# Stop if a cell of the set stands off the rows or in another row's orientation
proc check_on_rows {cells} {
    set row_orient {}
    foreach row [[ord::get_db_block] getRows] {
        dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
    }
    dict for {name inst} $cells {
        if {[[ord::get_db_block] findInst [$inst getName]] eq "NULL"} continue
        lassign [$inst getLocation] x y
        if {![dict exists $row_orient $y] || [$inst getOrient] ne [dict get $row_orient $y]} {
            error "eco: [$inst getName] is not legal at $x $y ([$inst getOrient])"
        }
    }
}

# Put each new cell into the nearest free stretch of a row
# The rows around the record logic are nearly full, and the legalizer leaves a wide flop off the rows when no gap
# is near. Each cell, flops first and then the widest, takes the free stretch nearest to its wanted centre, within
# 60 um, and the stretch is split.
proc place_in_gaps {cells positions} {
    global site_width
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set site [expr {round($site_width * $units)}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set taken {}
    foreach inst [$block getInsts] {
        if {[dict exists $cells [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        dict for {y segments} $rows {
            if {$y >= [$box yMin] && $y < [$box yMax]} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
        }
    }
    set gaps {}
    dict for {y segments} $rows {
        set used [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
        foreach segment $segments {
            lassign $segment x0 x1 orient
            set cursor $x0
            foreach interval $used {
                lassign $interval a b
                if {$b <= $cursor || $a >= $x1} continue
                if {$a > $cursor} { lappend gaps [list $y $cursor [expr {min($a, $x1)}] $orient $x0] }
                set cursor [expr {max($cursor, $b)}]
            }
            if {$cursor < $x1} { lappend gaps [list $y $cursor $x1 $orient $x0] }
        }
    }
    set order [lsort -command {apply {{a b} {
        set flop_a [string match SDF* [lindex $a 1]]
        set flop_b [string match SDF* [lindex $b 1]]
        if {$flop_a != $flop_b} { return [expr {$flop_b - $flop_a}] }
        if {[lindex $a 2] != [lindex $b 2]} { return [expr {[lindex $b 2] - [lindex $a 2]}] }
        return [string compare [lindex $a 0] [lindex $b 0]]
    }}} [lmap {name inst} $cells { list $name [[$inst getMaster] getName] [[$inst getMaster] getWidth] }]]
    set by_row {}
    foreach gap $gaps { dict lappend by_row [lindex $gap 0] $gap }
    set row_ys [lsort -integer [dict keys $by_row]]
    foreach entry $order {
        lassign $entry name master width
        set inst [dict get $cells $name]
        lassign [dict get $positions $name] wx wy
        set height [[$inst getMaster] getHeight]
        set best ""
        foreach reach [list [expr {10 * $units}] [expr {60 * $units}]] {
            foreach y $row_ys {
                set dy [expr {abs($y + $height / 2 - $wy)}]
                if {$dy > $reach || ($best ne "" && $dy >= $best_cost)} continue
                set index 0
                foreach gap [dict get $by_row $y] {
                    lassign $gap y a b orient origin
                    if {$b - $a >= $width} {
                        set x [expr {min(max(int($wx - $width / 2), $a), $b - $width)}]
                        set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
                        if {$x + $width > $b} { set x [expr {$origin + (($b - $width - $origin) / $site) * $site}] }
                        if {$x >= $a} {
                            set cost [expr {abs($x + $width / 2 - $wx) + $dy}]
                            if {$best eq "" || $cost < $best_cost} {
                                set best [list $y $index]
                                set best_cost $cost
                                set best_x $x
                            }
                        }
                    }
                    incr index
                }
            }
            if {$best ne ""} break
        }
        if {$best eq ""} { error "eco: no free stretch within 60 um for $name" }
        lassign $best y index
        set row_gaps [dict get $by_row $y]
        lassign [lindex $row_gaps $index] y a b orient origin
        $inst setOrient $orient
        $inst setLocation $best_x $y
        $inst setPlacementStatus PLACED
        set pieces {}
        if {$best_x > $a} { lappend pieces [list $y $a $best_x $orient $origin] }
        if {$best_x + $width < $b} { lappend pieces [list $y [expr {$best_x + $width}] $b $orient $origin] }
        dict set by_row $y [lreplace $row_gaps $index $index {*}$pieces]
    }
}
place_in_gaps $created $positions
legalize_alone $created
set far 0.0
dict for {name inst} $created {
    lassign [dict get $positions $name] x y
    lassign [centre $inst] cx cy
    set far [expr {max($far, hypot($cx - $x, $cy - $y) / [$block getDbUnitsPerMicron])}]
}
puts "eco: new cells legalized, the farthest [format %.1f $far] um from its wanted place"

# Connect a pin to a net that the flow holds
# The scan enable tree and the clock leaves are held against repair. The hold is lifted for the connection alone.
proc connect_held {iterm net} {
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
}

# Clock each new flop from the leaf of its clock gate that feeds the nearest flop
# The scan enable is taken from that flop too.
set neighbour_flop {}
dict for {name inst} $registers {
    set flop [dict get $created $name]
    lassign [dict get $clocks $name] kind driver
    if {![dict exists $gate_sinks $driver]} { error "eco: no flop is clocked below $driver" }
    set candidates [dict get $gate_sinks $driver]
    lassign [centre $flop] x y
    set best ""
    set best_distance 0
    foreach sink $candidates {
        lassign [centre $sink] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best $sink; set best_distance $distance }
    }
    if {$best eq ""} { error "eco: no flop below $driver for $name" }
    connect_held [$flop findITerm CLK] [[$best findITerm CLK] getNet]
    connect_held [$flop findITerm SE] [[$best findITerm SE] getNet]
    dict set neighbour_flop $name [$best getName]
}
puts "eco: new flops on the clock leaves of their nearest flops"

# Stitch the new flops into the nearest chain
# The chain that holds the flop nearest to the new flops' centre takes them right after that flop, in an order
# that walks from each new flop to the nearest one left.
set chains_in [open $::env(ECO_CHAINS)]
set chain_lines [split [string trim [read $chains_in]] \n]
close $chains_in
set order_in [open $::env(ECO_ORDER)]
set order_lines [split [string trim [read $order_in]] \n]
close $order_in
if {[lindex $chain_lines 0] ne "chain clock length first last inverted" || [lindex $order_lines 0] ne "chain position instance"} {
    error "eco: the chain tables have no header"
}
set chain_of {}
set members {}
foreach line [lrange $order_lines 1 end] {
    lassign $line chain position name
    dict set chain_of $name $chain
    dict lappend members $chain $name
}
set cx 0.0
set cy 0.0
dict for {name master} $registers {
    lassign [centre [dict get $created $name]] x y
    set cx [expr {$cx + $x / [dict size $registers]}]
    set cy [expr {$cy + $y / [dict size $registers]}]
}
set clock_of_chain {}
foreach line [lrange $chain_lines 1 end] { dict set clock_of_chain [lindex $line 0] [lindex $line 1] }
set host ""
set host_distance 0
dict for {name chain} $chain_of {
    if {[dict get $clock_of_chain $chain] ne "clk"} continue
    lassign [centre [$block findInst $name]] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$host eq "" || $distance < $host_distance} { set host $name; set host_distance $distance }
}
set chain [dict get $chain_of $host]
set left [dict keys $registers]
set walk {}
set here [centre [$block findInst $host]]
while {[llength $left]} {
    set best ""
    foreach name $left {
        lassign [centre [dict get $created $name]] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best eq "" || $distance < $best_distance} { set best $name; set best_distance $distance }
    }
    lappend walk $best
    set left [lsearch -all -inline -not -exact $left $best]
    set here [centre [dict get $created $best]]
}

# Rewire the chain: host, new flops, then the host's old successor
set chain_members [dict get $members $chain]
set index [lsearch -exact $chain_members $host]
set successor [lindex $chain_members [expr {$index + 1}]]
if {$successor eq ""} {
    set next_pin [$block findBTerm "scan_out\[$chain\]"]
} else {
    set next_pin [[$block findInst $successor] findITerm SI]
}
set link [$next_pin getNet]
$next_pin disconnect
foreach name $walk {
    set flop [dict get $created $name]
    [$flop findITerm SI] connect $link
    set link [[$flop findITerm QN] getNet]
}
$next_pin connect $link
set chain_members [linsert $chain_members [expr {$index + 1}] {*}[lmap name $walk { [dict get $created $name] getName }]]
puts "eco: [llength $walk] new flops in chain $chain after $host"

# Write the chain tables of the changed layout
set chains_out [open $out/scan_chains.txt w]
puts $chains_out [lindex $chain_lines 0]
foreach line [lrange $chain_lines 1 end] {
    lassign $line number clock length first last inverted
    if {$number == $chain} {
        set length [llength $chain_members]
        set first [lindex $chain_members 0]
        set last [lindex $chain_members end]
        set inverted [expr {$length % 2}]
    }
    puts $chains_out "$number $clock $length $first $last $inverted"
}
close $chains_out
set order_out [open $out/scan_order.txt w]
puts $order_out [lindex $order_lines 0]
foreach line [lrange $order_lines 1 end] {
    if {[lindex $line 0] == $chain} continue
    puts $order_out $line
}
set position 0
foreach name $chain_members {
    puts $order_out "$chain $position $name"
    incr position
}
close $order_out

# Hold every clock cell and sink of the routed design from here on, and what the database held
foreach name $held_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}
foreach name $held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
}
dict for {name net} $clock_nets { $net setDoNotTouch 1 }
dict for {name inst} $tree_cells { $inst setDoNotTouch 1 }
dict for {name inst} $sinks { $inst setDoNotTouch 1 }

# Stop if a clock cell was changed or moved
proc check_clock_cells {step} {
    global tree_cells sinks start
    set block [ord::get_db_block]
    set changed {}
    foreach name [concat [dict keys $tree_cells] [dict keys $sinks]] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { lappend changed "$name (removed)"; continue }
        set entry [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {$entry ne [dict get $start $name]} { lappend changed "$name ([dict get $start $name] to $entry)" }
    }
    if {[llength $changed]} {
        error "eco: [llength $changed] clock cells changed by $step, the first [lrange $changed 0 2]"
    }
}
check_clock_cells "the change"

# Take the wires off every net that the change touched
proc unwire_touched {cells extra_nets} {
    set nets {}
    dict for {name inst} $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    foreach net $extra_nets { dict set nets [$net getName] $net }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    return [dict size $nets]
}
set rewired {}
foreach entry $reconnections { lappend rewired [[[$block findInst [lindex $entry 0]] findITerm D] getNet] }
if {$successor ne ""} { lappend rewired [[[$block findInst $successor] findITerm SI] getNet] }
set unwired [unwire_touched $created $rewired]
puts "eco: wires taken off $unwired nets"

# Route the change
proc route_changes {drc_file} {
    global min_routing_layer max_routing_layer
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $drc_file
    set handle [open $drc_file]
    set faults [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $faults
}
set faults [route_changes $out/8_peak_change_drc.rpt]
puts "eco: the change routed with $faults faults"
set changed_timing [time_corners change $out/8_peak_change.spef]
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1

# Repair timing by sizes, threshold swaps and buffers alone
set snapshot {}
foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -sequence {sizeup vt_swap buffer} \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
check_clock_cells "setup repair"
set hold_options [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : ""}]
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
check_clock_cells "hold repair"

# Sort the cells that the repair touched
set added {}
set resized {}
set vt_swapped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $snapshot $name]} {
        if {![physical [$inst getMaster]]} { dict set added $name $inst }
        continue
    }
    set old [lindex [dict get $snapshot $name] 0]
    if {$old eq $master} continue
    regexp {^(.*)_ASAP7_75t_\w+$} $old -> old_cell
    regexp {^(.*)_ASAP7_75t_\w+$} $master -> new_cell
    if {$old_cell eq $new_cell} { dict set vt_swapped $name $inst } else { dict set resized $name $inst }
}
puts "eco: the repair added [dict size $added] buffers, resized [dict size $resized] cells and swapped\
      [dict size $vt_swapped] thresholds"

# Legalize the repair
# Cells of the routed design go back to their places first, and only the new and resized cells are legalized. A
# resized cell of the routed design that no longer fits in its place takes the fast threshold of its old size there
# instead.
proc start_moved {} {
    global start
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name] || [physical [$inst getMaster]]} continue
        if {[lrange [dict get $start $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            dict set moved $name $inst
        }
    }
    return $moved
}
set reverted {}
set put_back [dict size [start_moved]]
for {set pass 0} {$pass < 4} {incr pass} {
    dict for {name inst} [start_moved] {
        $inst setOrient [lindex [dict get $start $name] 3]
        $inst setLocation {*}[lrange [dict get $start $name] 1 2]
    }
    legalize_alone [dict merge $added [dict remove $resized {*}$reverted] $created]
    set displaced [start_moved]
    if {![dict size $displaced] || $pass == 3} break
    dict for {name inst} $displaced {
        if {![dict exists $resized $name]} { error "eco: legalization moved $name, which the repair left alone" }
        set old [lindex [dict get $snapshot $name] 0]
        set fast [regsub {_ASAP7_75t_\w+$} $old _ASAP7_75t_$fast_vt]
        $inst swapMaster [$db findMaster $fast]
        dict unset resized $name
        if {$fast ne $old} { dict set vt_swapped $name $inst }
        lappend reverted $name
    }
}
puts "eco: $put_back cells that the repair moved put back, [llength $reverted] resized cells took a threshold swap instead"
check_placement
if {[dict size $displaced]} {
    error "eco: [dict size $displaced] cells of the routed design moved, the first [lrange [dict keys $displaced] 0 4]"
}
check_clock_cells legalization

# Route the repair
set moved_by_repair [dict merge $added $resized]
dict for {name inst} $created {
    if {[lrange [dict get $snapshot [$inst getName]] 1 2] ne [$inst getLocation]} { dict set moved_by_repair $name $inst }
}
set unwired_repair [unwire_touched $moved_by_repair {}]
set repair_faults [route_changes $out/8_peak_repair_drc.rpt]
puts "eco: the repair routed with $repair_faults faults, wires taken off $unwired_repair nets"

# Fill the rows again and connect the supplies
filler_placement $fill_cells
global_connect
check_placement

# Check wires and supplies
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set supplies {}
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} result] || $result != 1} { lappend supplies $supply }
}
puts "eco: $unrouted nets without wires, supplies not connected: [expr {[llength $supplies] ? $supplies : "none"}]"

# Time the result
set after [time_corners after $out/8_peak.spef]
lassign [vt_count] cells_after fast_after

# Count what the ECO touched
# As in the timing round, a touched cell is one added, resized, swapped or moved. Cells taken out count too.
set removed_count [llength $removed]
set touched [expr {[dict size $created] + [dict size $added] + [dict size $resized] + [dict size $vt_swapped] \
                   + $removed_count}]
set share [expr {100.0 * $touched / $cells_before}]
set fast_share [expr {100.0 * $fast_after / $cells_after}]

# Write the database, DEF and netlist
write_db $out/8_peak.odb
write_def $out/8_peak.def
write_verilog $out/8_peak.v

# Write the report
set report [open $out/peak_report.txt w]
puts $report "period_ps $PERIOD"
puts $report "setup_margin_ps $setup_margin"
puts $report "hold_margin_ps $hold_margin"
puts $report "cells_before $cells_before"
puts $report "cells_after $cells_after"
puts $report "flops_added [dict size $registers]"
puts $report "gates_added [dict size $gates]"
puts $report "gates_removed $removed_count"
puts $report "flops_rewired [llength $reconnections]"
puts $report "repair_buffers_added [dict size $added]"
puts $report "repair_cells_resized [dict size $resized]"
puts $report "repair_cells_vt_swapped [dict size $vt_swapped]"
puts $report "repair_resize_reverted [llength $reverted]"
puts $report "cells_touched $touched"
puts $report "touched_share_pct [format %.2f $share]"
puts $report "touched_limit_pct $touched_limit_pct"
puts $report "farthest_new_cell_um [format %.1f $far]"
puts $report "scan_chain $chain"
puts $report "scan_chain_length [llength $chain_members]"
puts $report "scan_host $host"
puts $report "nets_unwired_change $unwired"
puts $report "nets_unwired_repair $unwired_repair"
puts $report "route_faults_change $faults"
puts $report "route_faults_repair $repair_faults"
puts $report "unrouted_nets $unrouted"
puts $report "unconnected_supplies [llength $supplies]"
puts $report "fast_vt_share_pct_before [format %.2f [expr {100.0 * $fast_before / $cells_before}]]"
puts $report "fast_vt_share_pct_after [format %.2f $fast_share]"
foreach {label figures} [list before $before change $changed_timing after $after] {
    foreach corner {ss ff} {
        foreach key {setup_wns setup_tns hold_wns hold_tns} {
            puts $report "${label}_${corner}_${key}_ps [format %.1f [dict get $figures $corner $key]]"
        }
    }
}
foreach entry $removed { puts $report "cell removed [join $entry]" }
dict for {name inst} $created { puts $report "cell added $name [[$inst getMaster] getName]" }
foreach {kind cells} [list repair_added $added resized $resized vt_swapped $vt_swapped] {
    dict for {name inst} $cells {
        set old [expr {[dict exists $snapshot $name] ? [lindex [dict get $snapshot $name] 0] : "-"}]
        puts $report "cell $kind $name $old [[$inst getMaster] getName]"
    }
}
close $report

# Write the names of the removed cells for the sign-off configurations
set removed_out [open $out/removed.txt w]
foreach name [lsort [lmap entry $removed { lindex $entry 0 }]] { puts $removed_out $name }
close $removed_out

# Show the worst paths
report_checks -path_delay max -corner ss -format full_clock_expanded
report_checks -path_delay min -corner ff -format full_clock_expanded

# Hold the change to its limits
set misses {}
if {$share > $touched_limit_pct} { lappend misses "touched [format %.2f $share]% of cells" }
if {$fast_share > 100.0 * $max_fast_vt_share} { lappend misses "SLVT share [format %.1f $fast_share]%" }
if {$faults + $repair_faults} { lappend misses "[expr {$faults + $repair_faults}] routing faults" }
if {$unrouted} { lappend misses "$unrouted nets without wires" }
if {[llength $supplies]} { lappend misses "$supplies not connected" }
foreach corner {ss ff} {
    if {[dict get $after $corner setup_wns] < 0} { lappend misses "setup at $corner" }
    if {[dict get $after $corner hold_wns] < 0} { lappend misses "hold at $corner" }
}
if {[llength $misses]} { error "eco: the functional change misses: [join $misses {, }]" }
puts "eco: written $out/8_peak.odb"
