# Port timing of the engine, flat or from its timing view

source flow/settings.tcl
source scripts/read_cell_libraries.tcl
set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)
set views $::env(PORT_VIEWS)
set report_file $::env(PORT_REPORT)
set PERIOD $::env(PORT_PERIOD)
set tag [string toupper $corner]

proc say {text} {
    puts "port timing: $text"
    flush stdout
}

# Read this corner's cell views
read_cell_libraries $tag

# Read the block, flat with its extraction or as one cell of its view
if {$mode eq "flat"} {
    read_verilog $views/cre_top.v
    link_design cre_top
    read_spef $views/cre_top.spef
    say "read $views/cre_top.v and $views/cre_top.spef at $tag"
} else {
    read_liberty $::env(PORT_VIEW_LIB)
    read_verilog $::env(PORT_WRAPPER)
    link_design cre_top_wrapper
    say "read $::env(PORT_VIEW_LIB) in $::env(PORT_WRAPPER) at $tag"
}

# Note each clock's reference register in flat timing
# The SDC counts port delays from the clock arrival at the register nearest the tree's mean.
proc noted_delay {args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at >= 0} {
        dict set ::references [lindex $args [lsearch -exact $args -clock]+1] [lindex $args $at+1]
    }
    uplevel 1 [list sdc_set_input_delay {*}$args]
}

# Move each port delay by the reference register's arrival in the view
# The view holds no register, and the SDC takes its clock pin for one, so a port delay would count from the clock
# edge at the block's pin. Each delay counts from the edge at the port instead, plus the reference register's flat
# arrival, late for -max and early for -min as a reference pin gives it.
proc read_arrivals {path} {
    set arrivals {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[regexp {^reference (\S+) early (\S+) late (\S+)} $line -> clock early late]} {
            dict set arrivals $clock min $early
            dict set arrivals $clock max $late
        }
    }
    close $handle
    return $arrivals
}

proc moved_delay {command sign args} {
    set clock ""
    set sides {}
    set options {}
    set values {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -clock { set clock [lindex $args [incr index]] }
            -reference_pin {
                set pin [lindex $args [incr index]]
                if {![string match u_block/* [get_full_name $pin]]} {
                    error "$command: reference pin [get_full_name $pin] outside the view"
                }
            }
            -max - -min { lappend sides [string range $word 1 end] }
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    lappend options $word
                } else {
                    lappend values $word
                }
            }
        }
    }
    if {![dict exists $::arrivals $clock]} { error "$command: no flat arrival of clock '$clock'" }
    if {[llength $values] != 2} { error "$command: unexpected arguments $args" }
    lassign $values delay ports
    if {![llength $sides]} { set sides {min max} }
    foreach side $sides {
        set moved [expr {$delay + $sign * [dict get $::arrivals $clock $side]}]
        uplevel 1 [list sdc_$command -clock $clock -$side {*}$options $moved $ports]
    }
}

# Hook the port delay commands while the SDC is read
set references {}
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
if {$mode eq "flat"} {
    proc set_input_delay {args} { uplevel 1 [list noted_delay {*}$args] }
    proc set_output_delay {args} { uplevel 1 [list sdc_set_output_delay {*}$args] }
} else {
    set arrivals [read_arrivals $::env(PORT_REFERENCE)]
    proc set_input_delay {args} { uplevel 1 [list moved_delay set_input_delay 1 {*}$args] }
    proc set_output_delay {args} { uplevel 1 [list moved_delay set_output_delay -1 {*}$args] }
}

# Read the constraints with the built tree
# The SDC's derates also reach the view's cell, whose clock-to-output arcs carry none of their own.
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename sdc_$command $command
}
say "read $::env(PORT_SDC) at $PERIOD ps"

# Write the reference arrivals
set report [open $report_file w]
puts $report "mode $mode corner $corner period $PERIOD"
if {$mode eq "flat"} {
    foreach clock {clk clk_reg} {
        if {![dict exists $references $clock]} { error "the SDC gave $clock no reference register" }
        set pin [dict get $references $clock]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        puts $report "reference $clock early $early late $late [get_full_name $pin]"
        say "reference of $clock: [get_full_name $pin], early $early ps, late $late ps"
    }
}

# Find the worst setup and hold slack of each port group
set port_groups {
    px_in          input   {px_valid px_data[*] px_sot px_eol}
    px_ready       output  {px_ready}
    stream_out     output  {res_tvalid res_tdata[*] res_tlast rec_tvalid rec_tdata[*] rec_tlast}
    stream_tready  input   {res_tready rec_tready}
    s_axi_in       input   {s_axi_*}
    s_axi_out      output  {s_axi_*}
    rst_n          input   {rst_n}
}
foreach {group direction patterns} $port_groups {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {![llength $ports]} {
        puts $report "slack $group setup none"
        puts $report "slack $group hold none"
        say "$group: no $direction port"
        continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
        set worst ""
        foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path startpoint]] \
                               [get_full_name [get_property $path endpoint]]]
            }
        }
        if {$worst eq ""} {
            puts $report "slack $group $check none"
            say "$group $check: no constrained path"
            continue
        }
        lassign $worst slack from to
        puts $report [format "slack %s %s %.2f %s %s" $group $check $slack $from $to]
        say [format "%s %s %.2f ps, %s to %s" $group $check $slack $from $to]
    }
}
# Find the worst setup and hold slack over every path, where asked for
if {[info exists ::env(PORT_ALL)] && $::env(PORT_ALL)} {
    foreach {check delay} {setup max hold min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path startpoint]] \
                               [get_full_name [get_property $path endpoint]]]
            }
        }
        if {$worst eq ""} {
            puts $report "slack all $check none"
            continue
        }
        lassign $worst slack from to
        puts $report [format "slack all %s %.2f %s %s" $check $slack $from $to]
        say [format "all %s %.2f ps, %s to %s" $check $slack $from $to]
    }
}
puts $report "end"
close $report
