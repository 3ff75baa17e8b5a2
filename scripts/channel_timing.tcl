# Read path timing through the channels

source flow/settings.tcl
source scripts/channel_boxes.tcl
set report_file $::env(CHANNEL_REPORT)
set PERIOD $::env(CHANNEL_PERIOD)

proc say {text} {
    puts "channel timing: $text"
    flush stdout
}

# Read the routed layout with the slow corner's views
# The SRAM has a typical view only, read with the derate that the SDC sets.
read_db $::env(CHANNEL_DB)
set lib_dir $platform_dir/lib/NLDM
foreach vt [list $base_vt $fast_vt] {
    set vt_name [expr {$vt eq "L" ? "LVT" : "SLVT"}]
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt_name SS]
    }
}
read_liberty $lib_dir/$macro_master.lib
set ::clock_tree_built 1
read_sdc $::env(CHANNEL_SDC)
read_spef $::env(CHANNEL_SPEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
say "read $::env(CHANNEL_DB) and $::env(CHANNEL_SPEF) at SS, $::env(CHANNEL_SDC) at $PERIOD ps"

set report [open $report_file w]
puts $report "db $::env(CHANNEL_DB) spef $::env(CHANNEL_SPEF) corner ss period $PERIOD"
puts $report [format "design setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Write the worst setup path of a group of paths
# A group without a constrained path is written as none, which the record reads as no path.
proc worst_path {label args} {
    set worst ""
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    if {$worst eq ""} {
        puts $::report "$label none"
        say "$label: no path"
        return
    }
    set line [format "%s slack_ps %.1f from %s to %s" $label [get_property $worst slack] \
                  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    puts $::report $line
    say $line
}

# Find the macros by slot and word
array set word_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    regexp {g_slot\[(\d)\]\.g_bank\[(\d)\]\.g_word\[(\d)\]} $name -> slot bank word
    lappend word_macros($slot,$word) $inst
}
if {[array size word_macros] != 9} { error "channel timing: [array size word_macros] slot and word groups, 9 expected" }

# Time the read path stage by stage
# Macro read data to the channel's read-data register, that register through the slot mux to rd_data, and rd_data
# to the synthesis lanes.
foreach slot {0 1 2} {
    foreach word {0 1 2} {
        set pins {}
        foreach inst $word_macros($slot,$word) {
            lappend pins {*}[get_pins -of_objects [sta::db_inst_to_sta $inst] -filter {direction == output}]
        }
        worst_path "read macro slot $slot word $word" -through $pins
    }
}
foreach slot {0 1 2} {
    worst_path "read row slot $slot" -from [get_cells "u_buffer.channel_row\\\[$slot\\\]*"] \
        -to [get_cells {u_buffer.rd_data*}]
}
worst_path "read out" -from [get_cells {u_buffer.rd_data*}]

# Time the write side into the macros
foreach slot {0 1 2} {
    set pins {}
    foreach word {0 1 2} {
        foreach inst $word_macros($slot,$word) {
            lappend pins {*}[get_pins -of_objects [sta::db_inst_to_sta $inst] -filter {direction == input}]
        }
    }
    worst_path "write slot $slot" -to $pins
}

# Time the channel registers to the solver
# Only the data pins count, because the scan chains join registers of every unit through their scan inputs.
set solver_data_pins [get_pins -quiet -of_objects [get_cells {u_solver.*}] -filter {name == D}]
worst_path "channel to solver" -from [get_cells {u_buffer.g_slot* u_buffer.channel_row*}] -to $solver_data_pins

# Time the paths through the cells that stand in each channel half
# The tile buffer's own registers and the clock cells are left out, so these are the paths of the logic that the
# placer moved into the channel.
set boxes [channel_boxes $block 0.0]
foreach {name box} $boxes {
    if {![string match channel_* $name]} continue
    lassign $box x0 y0 x1 y1
    set pins {}
    set solver_pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        set cell_name [string map {\\ ""} [$inst getName]]
        if {[regexp {^(u_buffer\.|clkbuf|clk_reg_delay)} $cell_name] || [regexp {^(DECAP|FILLER)} [$master getName]]} continue
        set sta_inst [sta::db_inst_to_sta $inst]
        lappend pins {*}[get_pins -quiet -of_objects $sta_inst -filter {direction == output}]
        if {[string match u_solver.* $cell_name] && [$master isSequential]} {
            lappend solver_pins {*}[get_pins -quiet -of_objects $sta_inst -filter {name == D}]
        }
    }
    say "$name: [llength $pins] output pins of logic, [llength $solver_pins] solver registers"
    worst_path "through $name" -through $pins
    if {[llength $solver_pins]} { worst_path "solver register in $name" -to $solver_pins }
}
worst_path "solver" -to $solver_data_pins

# Measure the routed read data
# Each macro output net and each read-data register output net, routed length in um. The spare bits of word 2
# drive nothing and are left out.
proc net_lengths {nets} {
    set lengths {}
    foreach net $nets {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} { error "channel timing: net [$net getName] has no routed wire" }
        lappend lengths [expr {[$wire getLength] / $::dbu}]
    }
    return $lengths
}
proc write_lengths {label lengths} {
    set total [tcl::mathop::+ {*}$lengths]
    set line [format "%s nets %d mean_um %.1f max_um %.1f total_um %.0f" $label [llength $lengths] \
                  [expr {$total / [llength $lengths]}] [tcl::mathfunc::max {*}$lengths] $total]
    puts $::report $line
    say $line
}
foreach slot {0 1 2} {
    foreach word {0 1 2} {
        set nets {}
        foreach inst $word_macros($slot,$word) {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                lappend nets [$iterm getNet]
            }
        }
        write_lengths "wire macro slot $slot word $word" [net_lengths $nets]
    }
    set nets {}
    foreach inst [$block getInsts] {
        if {![string match "u_buffer.channel_row\\\[$slot\\\]*" [string map {\\ ""} [$inst getName]]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    write_lengths "wire row slot $slot" [net_lengths $nets]
}

# Show the worst path of each read stage in full
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter {ref_name == fakeram_256x64} *] \
    -filter {direction == output}] -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay max -from [get_cells {u_buffer.channel_row*}] -to [get_cells {u_buffer.rd_data*}] \
    -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay max -from [get_cells {u_buffer.rd_data*}] -format full_clock_expanded -fields {slew cap fanout}

puts $report "end"
close $report
say "written $report_file"
