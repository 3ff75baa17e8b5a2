# Power estimate of a layout

source flow/settings.tcl
set out $::env(ESTIMATE_DIR)

proc say {text} {
    puts "power estimate: $text"
    flush stdout
}

# Read the typical corner of every threshold voltage and the SRAM
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                   SIMPLE_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $lib_dir/$macro_master.lib
read_db $::env(ESTIMATE_ODB)
set block [ord::get_db_block]
say "read $::env(ESTIMATE_ODB)"

# Time the clocks as propagated once a tree drives them
# Before the tree is built the clock port drives every register itself.
set root_pins [llength [[[$block findBTerm clk] getNet] getITerms]]
set ::clock_tree_built [expr {$root_pins < 100}]
set PERIOD $::env(PERIOD)
read_sdc constraints/cre_func.sdc
say "clock port drives $root_pins pins, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"

# Extract the routed wires, or estimate them from the placement
source flow/parasitics.tcl
set parasitics $::env(ESTIMATE_PARASITICS)
if {$parasitics eq "auto"} {
    set routed 0
    set signals 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        incr signals
        if {[$net getWire] ne "NULL"} { incr routed }
    }
    set parasitics [expr {$routed > $signals / 2 ? "extract" : "placement"}]
    say "$routed of $signals signal nets routed"
}
if {$parasitics eq "extract"} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}
say "parasitics: $parasitics"

# Annotate the simulated activity
# Every pin on a net must take its activity from the simulation, or from its clock where the clock reaches it without
# a gate. A pin left to the default activity would make the figure a guess, so the estimate stops.
read_saif -scope cre_tb/dut $out/activity.saif
set unannotated {}
set annotated {saif 0 clock 0}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "internal" || [get_nets -quiet -of_objects $pin] eq ""} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set origin [lindex [get_property $pin activity] 2]
    if {$origin in {saif clock}} {
        dict incr annotated $origin
    } else {
        lappend unannotated [get_full_name $pin]
    }
}
say "[dict get $annotated saif] pins take the simulated activity, [dict get $annotated clock] their clock's, [llength $unannotated] neither"
if {[llength $unannotated]} {
    say "FAIL pins without simulated activity, the first [lindex $unannotated 0]"
    exit 1
}

# Report the groups
report_power -digits 6
report_power -digits 6 -format json > $out/power_groups.json

# Write every instance's power
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set flops {}
foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [get_full_name $inst] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    if {[regexp {^(SDF|DFF)} $cell]} { lappend flops $inst }
}
close $table
say "instance power in $out/instances.tsv"

# Write each flop's internal power with its clock pin alone switching
# Data, scan and output pins keep their duty, which selects the clock pin's state-dependent energy, and lose their
# transitions. Power of the clock net itself belongs to its driver in the clock tree. Every duty is read before any
# is set, because a read after a change makes the timer propagate the activities again.
set by_duty {}
foreach inst $flops {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq "CLK" || [get_nets -quiet -of_objects $pin] eq ""} continue
        dict lappend by_duty [format %.3f [lindex [get_property $pin activity] 1]] $pin
    }
}
dict for {duty pins} $by_duty {
    set_power_activity -pins $pins -density 0 -duty $duty
}
set table [open $out/clock_pins.tsv w]
puts $table "instance\tcell\tclock_internal_w"
foreach inst $flops {
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] \
        [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]] \t]
}
close $table
say "clock pin power of [llength $flops] flops in $out/clock_pins.tsv"
