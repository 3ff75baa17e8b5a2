# Macro clock balancing

# Size the buffer behind each gated macro's clock gate
# The tree builder puts a buffer behind each gate that clocks a macro. Each such buffer is given the size, from the
# list, that brings its macro closest to the mean late arrival of clk's sinks, on the parasitics that the stage has. Macros whose clock is not behind a gate of their own are left alone.
proc balance_gated_macros {stage} {
    global clock_macro_gate_buffers
    set block [ord::get_db_block]

    # Take the mean of the same late, derated arrival that each macro is judged by
    set total 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set target [expr {$total / $count}]
    set balanced 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [$inst findITerm clk]
        if {[$pin getNet] eq "NULL"} continue
        set driver ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set gate ""
        foreach iterm [[[$driver findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq ""} continue
        set best ""
        set best_gap 1e9
        foreach cell $clock_macro_gate_buffers {
            $driver swapMaster [[ord::get_db] findMaster $cell]
            set gap [expr {abs([get_property [sta::db_to_sta_pin $pin] arrival_max_rise] - $target)}]
            if {$gap < $best_gap} {
                set best $cell
                set best_gap $gap
            }
        }
        $driver swapMaster [[ord::get_db] findMaster $best]
        puts "$stage: [$inst getName] behind $best, [format %.1f $best_gap] ps from the mean arrival of clk"
        incr balanced
    }
    return $balanced
}
