# Timing ECO of the derivative's slow nets

# Give the slow nets stronger drivers
# rebuffer7688 (BUFx3) drives 19 loads with an 89 ps slew. The timer that writes the timing views and the static
# timing tool part by 8.9 ps on the gate behind it, so the views read stream_tready 9 ps short of flat timing. A
# stronger driver brings the two within a picosecond.
proc round_edits {} {
    foreach {name master} {
        rebuffer7688 BUFx6f_ASAP7_75t_L
    } {
        set inst [get_cells $name]
        puts "eco: $name [get_property [get_lib_cells -of_objects $inst] name] to $master"
        replace_cell $inst $master
    }
}

source eco/timing_round.tcl
