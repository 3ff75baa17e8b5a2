# Failing paths by unit and cause

source flow/settings.tcl
set base $::env(PATHS_DB)
set out $::env(PATHS_OUT)

# Load the routed database at the period
read_db $base.odb
source flow/libraries.tcl
set PERIOD $::env(PERIOD)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source flow/parasitics.tcl
read_spef $base.spef
set limit $::env(PATHS_SLACK)
puts "paths: $base.odb at $PERIOD ps, ends below $limit ps at SS"

# Name the unit of a pin
# The unit is the chain of instance names (u_*) and generate blocks (g_*) in front of the cell's own name.
proc unit_of {name} {
    set parts {}
    foreach part [split [regsub {/[^/]*$} $name ""] .] {
        if {![regexp {^(u_|g_)} $part]} break
        lappend parts $part
    }
    expr {[llength $parts] ? [join $parts .] : ([string match */* $name] ? "top" : "ports")}
}

# Sort each path by cause
# A port at either end puts the path on its port budget. Otherwise a stage whose net fans out to many pins and
# takes more than a long stage's delay names fanout, a large share of wire delay names the wires, and the rest
# is cell delay along the logic.
set fanout_pins 12
set fanout_stage_ps 55.0
set wire_share 0.15
set report [open $out w]
puts $report "slack_ps start end unit cause stages cell_ps wire_ps worst_fanout worst_stage_ps"
set ends [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $limit]
foreach path $ends {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set cell 0.0
    set wire 0.0
    set stages 0
    set worst_fanout 0
    set worst_stage 0.0
    set driver {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set name [get_full_name $pin]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {![string match */* $name] || [get_property $pin direction] eq "input"} {
                set wire [expr {$wire + $step}]
                lassign $driver fanout cell_start
                if {[llength $driver] && $fanout >= $fanout_pins && $arrival - $cell_start > $worst_stage} {
                    set worst_fanout $fanout
                    set worst_stage [expr {$arrival - $cell_start}]
                }
                set driver {}
            } else {
                set cell [expr {$cell + $step}]
                incr stages
                set net [get_nets -quiet -of_objects $pin]
                set fanout [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
                set driver [list $fanout $previous]
            }
        }
        set previous $arrival
    }
    if {![string match */* $start] || ![string match */* $end]} {
        set cause port
    } elseif {$worst_stage > $fanout_stage_ps} {
        set cause fanout
    } elseif {$wire > $wire_share * ($cell + $wire)} {
        set cause wire
    } else {
        set cause cell
    }
    puts $report [format "%.1f %s %s %s %s %d %.1f %.1f %d %.1f" [get_property $path slack] $start $end \
        [unit_of $end] $cause $stages $cell $wire $worst_fanout $worst_stage]
}
close $report
puts "paths: [llength $ends] ends written to $out"
