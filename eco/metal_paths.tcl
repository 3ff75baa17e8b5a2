# Slack of the nets that a metal-only fix joins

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
set block [ord::get_db_block]
puts "paths: $base.odb at $PERIOD ps"

# Worst setup slack and arrival at SS, and hold slack at FF, of the paths from a driver pin
proc timing_of {pin} {
    set setup [find_timing_paths -through [get_pins $pin] -path_delay max -corner ss]
    set hold [find_timing_paths -through [get_pins $pin] -path_delay min -corner ff]
    if {![llength $setup] || ![llength $hold]} { error "paths: no path through $pin" }
    set arrival ""
    set name [get_full_name [get_pins $pin]]
    foreach point [get_property [lindex $setup 0] points] {
        if {[get_full_name [get_property $point pin]] eq $name} { set arrival [get_property $point arrival] }
    }
    if {$arrival eq ""} { error "paths: the worst path through $pin does not list it" }
    list [format %.1f [get_property [lindex $setup 0] slack]] [format %.1f $arrival] \
        [format %.1f [get_property [lindex $hold 0] slack]]
}

# Write a line for a net at its driver
proc write_net {handle role iterm} {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [timing_of $pin] setup arrival hold
    set loads [expr {[[$iterm getNet] getITermCount] - 1}]
    puts $handle "$role [[$iterm getNet] getName] $pin setup $setup arrival $arrival hold $hold loads $loads"
}

# Each lane's flag, clip and sign flops, and the inverters on the sign
set handle [open $out w]
puts $handle "# role net driver setup_ss_ps arrival_ss_ps hold_ff_ps loads, at $PERIOD ps"
for {set lane 0} {$lane < 2} {incr lane} {
    foreach {role bit} {flag out_flag_pos clip out_clipped sign {out_residual[10]}} {
        set inst [$block findInst "u_synth.g_lane\[$lane\].u_lane.$bit\$_DFF_P_"]
        if {$inst eq "NULL"} { error "paths: no $bit flop in lane $lane" }
        set output [$inst findITerm QN]
        write_net $handle lane$lane.$role $output
        if {$role ne "sign"} continue
        foreach iterm [[$output getNet] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![string match INV* [$master getName]]} continue
            foreach driven [[$iterm getInst] getITerms] {
                if {[$driven isOutputSignal]} { write_net $handle lane$lane.sign_inverter $driven }
            }
        }
    }
}

# The register read data bit that PARAMS[8] joins
set inst [$block findInst "u_regs.s_axi_rdata\[8\]\$_DFFE_PP_"]
if {$inst eq "NULL"} { error "paths: no read data flop of bit 8" }
set data [[$inst findITerm D] getNet]
foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal]} { write_net $handle params8.data $iterm }
}
close $handle
puts "paths: written $out"
