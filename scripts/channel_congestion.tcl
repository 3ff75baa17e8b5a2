# Routing congestion over the read channels

source flow/settings.tcl
set out $::env(CHANNEL_OUT)
file mkdir $out

proc say {text} {
    puts "channel congestion: $text"
    flush stdout
}

# Route a copy of the tree database globally
# Nothing is written back, so the database on disk stays as it was.
read_db $::env(CHANNEL_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_route -congestion_report_file $out/congestion.rpt -verbose
say "routed $::env(CHANNEL_DB) globally"

# Find the channels and bands
# The macro halo is taken off both sides of each channel, because the gcells along a macro edge are blocked by the
# macro on M2 to M4.
source scripts/channel_boxes.tcl
set boxes [channel_boxes $block $macro_halo]
foreach {name box} $boxes { say "$name box [join [lmap value $box { format %.3f $value }]]" }

# Read the gcell grid
# Usage counts the global routes and the blockages of each gcell and layer, as the congestion map of the GUI shows.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "channel congestion: the global route left no gcell grid" }
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set layers {}
for {set level [[$tech findLayer $min_routing_layer] getRoutingLevel]} \
    {$level <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
}
say "[expr {[llength $grid_x] - 1}] x [expr {[llength $grid_y] - 1}] gcells, layers [lmap layer $layers { $layer getName }]"

# Sum usage and capacity by box and layer, and write the map
set map [open $out/congestion_map.csv w]
puts $map "x0_um,y0_um,x1_um,y1_um,[join [lmap layer $layers { set name [$layer getName]; string cat ${name}_usage , ${name}_capacity }] ,]"
array set usage {}
array set capacity {}
array set peak {}
array set full {}
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set x0 [expr {[lindex $grid_x $i] / double($dbu)}]
    set x1 [expr {[lindex $grid_x $i+1] / double($dbu)}]
    set x [expr {($x0 + $x1) / 2}]
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
        set y0 [expr {[lindex $grid_y $j] / double($dbu)}]
        set y1 [expr {[lindex $grid_y $j+1] / double($dbu)}]
        set y [expr {($y0 + $y1) / 2}]
        set inside {}
        foreach {name box} $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} { lappend inside $name }
        }
        set fields [list [format %.3f $x0] [format %.3f $y0] [format %.3f $x1] [format %.3f $y1]]
        foreach layer $layers {
            set name [$layer getName]
            set used [$grid getUsage $layer $i $j]
            set offered [$grid getCapacity $layer $i $j]
            lappend fields [format %g $used] [format %g $offered]
            foreach box $inside {
                set key $box,$name
                set usage($key) [expr {[info exists usage($key)] ? $usage($key) + $used : $used}]
                set capacity($key) [expr {[info exists capacity($key)] ? $capacity($key) + $offered : $offered}]
                set share [expr {$offered > 0 ? $used / $offered : ($used > 0 ? 9.99 : 0.0)}]
                if {![info exists peak($key)] || $share > $peak($key)} { set peak($key) $share }
                if {$share >= 1.0} { set full($key) [expr {[info exists full($key)] ? $full($key) + 1 : 1}] }
            }
        }
        puts $map [join $fields ,]
    }
}
close $map

# Write usage by box and layer
set report [open $out/congestion.txt w]
puts $report "db $::env(CHANNEL_DB)"
foreach {box extent} $boxes {
    puts $report "box $box [join [lmap value $extent { format %.3f $value }]]"
    foreach layer $layers {
        set key $box,[$layer getName]
        if {![info exists capacity($key)]} { error "channel congestion: no gcell in $box" }
        set line [format "usage %s %s pct %.1f peak_pct %.1f full_gcells %d" $box [$layer getName] \
                      [expr {$capacity($key) > 0 ? 100.0 * $usage($key) / $capacity($key) : 0}] \
                      [expr {100.0 * $peak($key)}] [expr {[info exists full($key)] ? $full($key) : 0}]]
        puts $report $line
        say $line
    }
}
puts $report "end"
close $report
say "written $out/congestion.txt and $out/congestion_map.csv"
