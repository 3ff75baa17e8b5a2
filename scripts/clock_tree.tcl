# Clock tree check

source flow/settings.tcl
source scripts/read_cell_libraries.tcl

set def_file $::env(CLOCK_DEF)
set out $::env(CLOCK_OUT)
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT_PS)] ? $::env(CLOCK_INSERTION_LIMIT_PS) : 380.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT_PS)] ? $::env(CLOCK_SKEW_LIMIT_PS) : 60.0}]
set threads [expr {[info exists ::env(CLOCK_THREADS)] ? $::env(CLOCK_THREADS) : 4}]
set modes {func constraints/cre_func.sdc shift constraints/cre_shift.sdc}
set corners {ss SS ff FF}
set clocks {clk clk_reg}
file mkdir $out

proc say {text} {
    puts "clock tree: $text"
    flush stdout
}

# Run every mode and corner in a session of its own
# Each session reads one corner's Liberty and one SDC, so no figure mixes corners or modes. The first session extracts
# the parasitics, and the others read its SPEF.
if {![info exists ::env(CLOCK_MODE)]} {
    set start [clock seconds]
    set spef $out/clock_tree.spef
    file delete -force $spef
    set failed {}
    set summary {}
    foreach {mode sdc} $modes {
        foreach {corner tag} $corners {
            set log $out/clock_tree_${mode}_${corner}.log
            say "$mode at $corner, log in $log"
            set status [catch {
                exec env CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_SPEF=$spef \
                    openroad -no_splash -exit -threads $threads [info script] >$log 2>@1
            } message]
            set lines {}
            if {[file exists $log]} {
                set handle [open $log]
                foreach line [split [read $handle] \n] {
                    if {[string match "clock tree: *" $line]} { lappend lines [string range $line 12 end] }
                }
                close $handle
            }
            foreach line $lines { puts "    $line" }
            if {$status || [lindex $lines end] ne "verdict PASS"} {
                lappend failed "$mode/$corner"
                if {$status} { say "$mode at $corner ended with an error: [lindex [split $message \n] end]" }
            }
            lappend summary "# $mode $corner" {*}$lines
        }
    }
    set report [open $out/clock_tree.txt w]
    puts $report [join $summary \n]
    puts $report "runtime_s [expr {[clock seconds] - $start}]"
    close $report
    if {[llength $failed]} {
        puts "FAIL clock tree: [join $failed {, }] over a limit or not measured, report in $out/clock_tree.txt"
        exit 1
    }
    puts "PASS clock tree: insertion, skew and clock slew within limits in every mode and corner, report in $out/clock_tree.txt"
    exit 0
}

# One mode and corner from here on
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set sdc [dict get $modes $mode]
set tag [dict get $corners $corner]

# Read the layout
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_${base_vt}_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_${fast_vt}_1x_220121a.lef
read_lef $lef_dir/$macro_master.lef
read_def $def_file
say "read $def_file"

# Read this corner's views
read_cell_libraries $tag

# Record any clock-path slew limit while the SDC is read
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
        lappend ::clock_slew_limits [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

# Read the constraints with the built tree
set clock_tree_built 1
set PERIOD [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 1000}]
read_sdc $sdc
say "read $sdc"

# Take scan_en off case analysis
# A clock gate whose SE is held at 1 passes no rising edge in OpenSTA, which would leave every gated register of the
# shift mode without a clock arrival. The gate's clock arc and load are the same either way.
unset_case_analysis [get_ports scan_en]
if {[info exists ::env(CLOCK_EXTRA_SDC)] && $::env(CLOCK_EXTRA_SDC) ne ""} {
    read_sdc $::env(CLOCK_EXTRA_SDC)
    say "read $::env(CLOCK_EXTRA_SDC)"
}

# Extract the wires, or read the first session's extraction
if {[file exists $::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
    say "read $::env(CLOCK_SPEF)"
} else {
    # Read back the written SPEF, because the timer did not use the extraction of the same session
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(CLOCK_SPEF).part
    file rename -force $::env(CLOCK_SPEF).part $::env(CLOCK_SPEF)
    say "extracted with $platform_dir/rcx_patterns.rules"
    read_spef $::env(CLOCK_SPEF)
}

# Collect the clock arrival at every register and macro clock pin
# Arrivals are the late rising ones with the SDC's derates, which the limits are judged on.
proc clock_arrivals {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend ::unclocked [get_full_name $pin]
            continue
        }
        lappend times $arrival
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::macro_master} { incr ::macro_pins }
    }
    return $times
}

proc summary {clock corner times label} {
    set sum 0.0
    foreach time $times { set sum [expr {$sum + $time}] }
    set mean [expr {$sum / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    say [format "%s %s%s sinks %d insertion_ps %.1f mean_ps %.1f earliest_ps %.1f skew_ps %.1f" \
        $clock $corner $label [llength $times] $high $mean $low [expr {$high - $low}]]
    return $mean
}

set failures {}
set unclocked {}
set all_times {}
set macro_pins 0
foreach clock $clocks {
    set times($clock) [clock_arrivals $clock]
    if {![llength $times($clock)]} {
        lappend failures "no register is clocked by $clock"
        continue
    }
    set mean($clock) [summary $clock $corner $times($clock) ""]
    lappend all_times {*}$times($clock)
}

# Every register must be on one of the two clocks
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] clock pins without an arrival, the first [lindex $unclocked 0]"
}
# Spare flops have their clock tied low and are on no clock
set registers 0
set spares 0
set spare_pattern [expr {[info exists ::env(CLOCK_SPARE_FLOPS)] ? $::env(CLOCK_SPARE_FLOPS) : ""}]
foreach pin [all_registers -clock_pins] {
    if {$spare_pattern ne "" && [string match $spare_pattern [get_full_name [get_cells -of_objects $pin]]]} {
        incr spares
    } else {
        incr registers
    }
}
if {$spares} { say "$spares spare flops ($spare_pattern) on no clock, as built" }
if {$registers != [llength $all_times]} {
    lappend failures "$registers register clock pins, [llength $all_times] on clk and clk_reg"
}
set macros [llength [get_cells -hierarchical -filter "ref_name == $macro_master"]]
if {$macro_pins != $macros} {
    lappend failures "$macro_pins macro clock pins timed, $macros macros placed"
}

# Insertion, skew and the offset between the clocks
if {[llength $all_times]} {
    set insertion [tcl::mathfunc::max {*}$all_times]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_times]}]
    say [format "insertion_ps %.1f limit %.0f" $insertion $insertion_limit]
    say [format "skew_ps %.1f limit %.0f" $skew $skew_limit]
    if {$insertion > $insertion_limit} { lappend failures [format "insertion %.1f ps" $insertion] }
    if {$skew > $skew_limit} { lappend failures [format "skew %.1f ps" $skew] }
}
if {[info exists mean(clk)] && [info exists mean(clk_reg)]} {
    say [format "clk_to_clk_reg_mean_offset_ps %.1f" [expr {$mean(clk_reg) - $mean(clk)}]]
}

# Report the gated branches apart
# Each clock pin is traced back through buffers and inverters to the nearest clock gate. A gate with more than 64
# sinks is a unit gate and is reported by name, and the smaller ones are reported together, apart from those that
# clock a macro.
proc upstream_gate {net} {
    global gate_of_net
    set name [$net getName]
    if {[info exists gate_of_net($name)]} { return $gate_of_net($name) }
    set gate_of_net($name) none
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gate_of_net($name) [$inst getName]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set gate_of_net($name) [upstream_gate [$input getNet]]
                }
            }
        }
    }
    return $gate_of_net($name)
}
set branch_sinks {}
foreach clock $clocks {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set inst [$iterm getInst]
        set gate [upstream_gate [$iterm getNet]]
        set macro [expr {[[$inst getMaster] getName] eq $macro_master}]
        dict lappend branch_sinks $gate [list $arrival $macro]
    }
}
set groups {}
dict for {gate sinks} $branch_sinks {
    foreach sink $sinks {
        lassign $sink arrival macro
        if {$gate eq "none"} {
            set group ungated
        } elseif {$macro} {
            set group macro_gates
        } elseif {[llength $sinks] > 64} {
            set group unit_gate:$gate
        } else {
            set group fine_gates
        }
        dict lappend groups $group $arrival
    }
}
foreach group [lsort [dict keys $groups]] {
    summary branch $corner [dict get $groups $group] " $group"
}
set fine 0
dict for {gate sinks} $branch_sinks {
    if {$gate ne "none" && [llength $sinks] <= 64} { incr fine }
}
say "gates_with_64_sinks_or_fewer $fine"

# Report the arrivals without derates as well, for comparison only
unset_timing_derate
set macro_pins 0
foreach clock $clocks {
    set nominal [clock_arrivals $clock]
    if {[llength $nominal]} { summary $clock $corner $nominal " nominal" }
}

# Slew at every pin of the clock trees against the SDC's clock-path limit
# The trees are walked from the clock ports through buffers, inverters and clock gates down to the clock pins.
if {[llength $clock_slew_limits]} {
    set slew_limit [tcl::mathfunc::min {*}$clock_slew_limits]
    set block [ord::get_db_block]
    set pending {}
    foreach clock $clocks { lappend pending [[$block findBTerm $clock] getNet] }
    set seen {}
    set tree_pins 0
    set worst 0.0
    set worst_pin none
    set over 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set master [[$inst getMaster] getName]
            set pins [list $name]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pins "[$inst getName]/[[$output getMTerm] getName]"
                        lappend pending [$output getNet]
                    }
                }
            }
            foreach pin_name $pins {
                set pin [get_pins -quiet $pin_name]
                if {$pin eq ""} continue
                set slew [get_property $pin slew_max]
                incr tree_pins
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin $pin_name
                }
                if {$slew > $slew_limit} { incr over }
            }
        }
    }
    say [format "clock_tree_pins %d worst_clock_slew_ps %.1f at %s limit %.1f over %d" \
        $tree_pins $worst $worst_pin $slew_limit $over]
    if {$over} { lappend failures "$over clock pins over the slew limit" }
} else {
    say "no clock-path slew limit in $sdc"
}

foreach failure $failures { say "over: $failure" }
say "verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]"
