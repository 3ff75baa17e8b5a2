# Metal-only fix on a spare-cell base

source flow/settings.tcl
set base $::env(METAL_BASE)
set out $::env(METAL_OUT)
file mkdir [file dirname $out]

# Load the routed database, views and constraints
read_db $base.odb
source flow/libraries.tcl
set PERIOD $::env(PERIOD)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source flow/parasitics.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
puts "eco: metal-only fix on $base.odb, period $PERIOD ps, patch $::env(METAL_PATCH)"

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
        dict set figures $corner hold_wns [worst_slack -min -corner $corner]
        puts "eco: $label $corner setup [format %.1f [dict get $figures $corner setup_wns]] ps,\
              hold [format %.1f [dict get $figures $corner hold_wns]] ps"
    }
    return $figures
}

# Worst setup slack at SS and hold slack at FF through a pin
proc slack_through {pin} {
    set figures {}
    foreach {kind corner} {max ss min ff} {
        set paths [find_timing_paths -through [get_pins $pin] -path_delay $kind -corner $corner]
        lappend figures [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    return $figures
}

# Read the patch
# A patch line names a new net, moves one pin onto a net, or takes an output of the base design off its net.
# Text after '#' is a comment.
set handle [open $::env(METAL_PATCH)]
set new_nets {}
set moves {}
set groups {}
set group ""
while {[gets $handle line] >= 0} {
    if {[regexp {^# (lane \d+|PARAMS\[\d+\]):} $line -> group]} { dict set groups $group {} }
    set words [regsub {\s*#.*$} $line ""]
    if {$words eq ""} continue
    switch -- [lindex $words 0] {
        net { lappend new_nets [lindex $words 1] }
        connect {
            lappend moves [lrange $words 1 3]
            dict lappend groups $group [lrange $words 1 3]
        }
        disconnect {
            lappend moves [list {*}[lrange $words 1 2] ""]
            dict lappend groups $group [list {*}[lrange $words 1 2] ""]
        }
        default { error "eco: unparsed patch line: $line" }
    }
}
close $handle
puts "eco: patch of [llength $new_nets] nets and [llength $moves] connections in [dict size $groups] groups"

# Pins to read slack at
# Before the fix these are the loads that the patch moves and the drivers of the nets that the new gates read.
# After it they are the new gates' outputs and the same loads.
proc probe_pins {moves after} {
    set block [ord::get_db_block]
    set pins {}
    foreach move $moves {
        lassign $move name pin net
        set inst [$block findInst $name]
        set iterm [$inst findITerm $pin]
        if {[string match spare_* $name]} {
            if {$after && [$iterm isOutputSignal]} { lappend pins $name/$pin }
            if {!$after && [$iterm isInputSignal]} {
                set driven [$block findNet $net]
                if {$driven eq "NULL"} continue
                foreach driver [$driven getITerms] {
                    if {[$driver isOutputSignal]} { lappend pins [[$driver getInst] getName]/[[$driver getMTerm] getName] }
                }
            }
        } elseif {$net ne ""} {
            lappend pins $name/$pin
        }
    }
    lsort -unique $pins
}

set before [time_corners before $out.before.spef]
set slack_before {}
dict for {name entries} $groups {
    foreach pin [probe_pins $entries 0] { dict set slack_before $pin [list $name {*}[slack_through $pin]] }
}

# Snapshot every cell
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}

# Make the connections
# Only spare cells take new outputs, and a spare input must come off its cluster's tie net. A pin of the base
# design may move only if it is an input, and an output of the base design may only be taken off its net.
global_route -start_incremental
foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    odb::dbNet_create $block $name
}
set touched {}
set spares_used {}
set unloaded {}
foreach move $moves {
    lassign $move name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
    set old [$iterm getNet]
    if {$net_name eq ""} {
        if {[string match spare_* $name] || ![$iterm isOutputSignal] || $old eq "NULL"} {
            error "eco: $name/$pin is not a connected output of the base design"
        }
        dict set touched [$old getName] $old
        $iterm disconnect
        lappend unloaded $name
        continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "eco: no net $net_name" }
    if {[regexp {^(spare_\d+)_} $name -> cluster]} {
        dict set spares_used $name [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && ($old eq "NULL" || [$old getName] ne "${cluster}_low")} {
            error "eco: $name/$pin is not on its tie net"
        }
        if {[$iterm isOutputSignal] && $old ne "NULL"} { error "eco: $name/$pin is connected already" }
    } elseif {![$iterm isInputSignal]} {
        error "eco: $name/$pin of the base design is not an input"
    }
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net_name $net
}
puts "eco: [llength $moves] pins moved, [dict size $spares_used] spare cells used, [dict size $touched] nets touched,\
      outputs taken off [join $unloaded {, }]"

# Stop if a net lost its driver or all its loads
foreach {name net} $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || $loads == 0} { error "eco: net $name has $drivers drivers and $loads loads" }
}

# Route the touched nets again
foreach {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $out.drc.rpt
set handle [open $out.drc.rpt]
set faults [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "eco: the fix routed with $faults faults"

# Stop if a cell changed
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set entry [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $start $name] || [dict get $start $name] ne $entry} { lappend changed $name }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $start]} {
    error "eco: [llength $changed] cells changed or added, the first [lrange $changed 0 4]"
}

# Check wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "eco: $unrouted nets without wires"

# Time the result
set after [time_corners after $out.spef]
set slack_after {}
dict for {name entries} $groups {
    foreach pin [probe_pins $entries 1] { dict set slack_after $pin [list $name {*}[slack_through $pin]] }
}

# Write the database, DEF and netlist
write_db $out.odb
write_def $out.def
write_verilog $out.v

# Measure the touched nets' wires by layer in the DEF
# A via from M1 is written as an M1 point with the via's name, and a wire as two points.
set handle [open $out.def]
set in_nets 0
set net ""
set wire_length {}
set vias {}
set on_m1 0
while {[gets $handle line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1; continue }
    if {[string match "END NETS*" $line]} break
    if {!$in_nets} continue
    regexp {^\s*- (\S+)} $line -> net
    if {![dict exists $touched $net]} continue
    if {[regexp {(M\d) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)} $line -> layer x0 y0 x1 y1]} {
        if {$x1 eq "*"} { set x1 $x0 }
        if {$y1 eq "*"} { set y1 $y0 }
        dict incr wire_length $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$layer eq "M1"} { incr on_m1 }
    }
    foreach via [regexp -all -inline {VIA\d+\w*} $line] { dict incr vias [string range $via 0 4] }
}
close $handle

# Write the report
set units [$block getDbUnitsPerMicron]
set report [open ${out}_report.txt w]
puts $report "period_ps $PERIOD"
puts $report "pins_moved [llength $moves]"
puts $report "outputs_unloaded [llength $unloaded] [join $unloaded]"
puts $report "spare_cells_used [dict size $spares_used]"
puts $report "nets_new [llength $new_nets]"
puts $report "nets_rerouted [dict size $touched]"
puts $report "route_faults $faults"
puts $report "unrouted_nets $unrouted"
puts $report "wires_on_m1 $on_m1"
foreach layer [lsort [dict keys $wire_length]] {
    puts $report "wire_um $layer [format %.1f [expr {double([dict get $wire_length $layer]) / $units}]]"
}
foreach via [lsort [dict keys $vias]] { puts $report "vias $via [dict get $vias $via]" }
foreach {label figures} [list before $before after $after] {
    foreach corner {ss ff} {
        foreach key {setup_wns hold_wns} {
            puts $report "${label}_${corner}_${key}_ps [format %.1f [dict get $figures $corner $key]]"
        }
    }
}
dict for {name master} $spares_used { puts $report "spare $name $master" }
dict for {pin entry} $slack_before { puts $report "slack before $pin [join $entry]" }
dict for {pin entry} $slack_after { puts $report "slack after $pin [join $entry]" }
foreach name [lsort [dict keys $touched]] { puts $report "net $name" }
close $report

# Hold the fix to its limits
set misses {}
if {$faults} { lappend misses "$faults routing faults" }
if {$unrouted} { lappend misses "$unrouted nets without wires" }
if {$on_m1} { lappend misses "$on_m1 M1 wires on the rerouted nets" }
foreach corner {ss ff} {
    if {[dict get $after $corner setup_wns] < 0} { lappend misses "setup at $corner" }
    if {[dict get $after $corner hold_wns] < 0} { lappend misses "hold at $corner" }
}
if {[llength $misses]} { error "eco: the metal-only fix misses: [join $misses {, }]" }
puts "eco: written $out.odb"
