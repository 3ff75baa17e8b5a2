# Clock and fanout tables of a layout

set tables_out $::env(POWER_TABLES_OUT)
file mkdir $tables_out

proc say {text} {
    puts "power tables: $text"
    flush stdout
}

# Read the layout unless the calling script has read it
if {[ord::get_db_block] eq "NULL"} {
    if {[info exists ::env(POWER_TABLES_DEF)]} {
        set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
        foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
                     asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef} {
            read_lef $lef_dir/$lef
        }
        read_def $::env(POWER_TABLES_DEF)
        say "read $::env(POWER_TABLES_DEF)"
    } else {
        read_db $::env(POWER_TABLES_ODB)
        say "read $::env(POWER_TABLES_ODB)"
    }
}
set block [ord::get_db_block]

# Trace both clocks from their ports
# Buffers and inverters pass the clock on, a clock gate passes it on under its own name, and any other pin that
# the clock reaches is a sink. A sink that is not a clock pin shows up in the table with its pin name.
set clocks [open $tables_out/clocks.tsv w]
puts $clocks "instance\tmaster\trole\tclock\tgate\tpin\tdepth"
set queue {}
foreach port {clk clk_reg} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net on clock port $port" }
    lappend queue [list [$bterm getNet] $port - 0]
}
set seen {}
set counts {}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net port gate depth
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $seen $name]} { error "$name is reached twice by the clock trees" }
        dict set seen $name 1
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set role buffer
        } elseif {[regexp {^ICG} $master]} {
            set role gate
        } else {
            set role sink
        }
        puts $clocks [join [list $name $master $role $port $gate $pin $depth] \t]
        dict incr counts "$port $role"
        if {$role eq "sink"} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend queue [list [$out getNet] $port [expr {$role eq "gate" ? $name : $gate}] [expr {$depth + 1}]]
            }
        }
    }
}
close $clocks
dict for {key count} $counts { say "clock $key $count" }

# Write each cell's fanout, and the ports that it drives or that drive it
set fanout [open $tables_out/fanout.tsv w]
puts $fanout "instance\tmaster\tsinks"
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} { lappend sinks [[$sink getInst] getName] }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks "port:[$bterm getName]" }
        }
    }
    puts $fanout [join [list [$inst getName] [$master getName] [join [lsort -unique $sinks] " "]] \t]
    incr cells
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set sinks {}
    foreach sink [[$bterm getNet] getITerms] {
        if {[$sink isInputSignal]} { lappend sinks [[$sink getInst] getName] }
    }
    puts $fanout [join [list "port:[$bterm getName]" port [join [lsort -unique $sinks] " "]] \t]
}
close $fanout
say "fanout of $cells cells written to $tables_out/fanout.tsv"
