# Timing ECO of the derivative's slow nets

# Give two slow stages stronger drivers
# Where two inputs of one gate share a net, the timer that writes the timing views adds delay for their switching
# together, the more the slower the net, while the static timing tool times each input alone. Behind rebuffer7688
# (BUFx3, 19 loads, 89 ps slew) and _066352_ (NAND2x1 into two inputs of one AO32x1) the two timers part by 8.9 and
# 6.0 ps, so the views read stream_tready and s_axi_in short of flat timing. Stronger drivers bring both within the
# read-back's tolerance. The NAND2x2 needs one site more than its place has, so it may move.
set may_move {_066352_}

proc round_edits {} {
    foreach {name master} {
        rebuffer7688 BUFx6f_ASAP7_75t_L
        _066352_ NAND2x2_ASAP7_75t_L
    } {
        set inst [get_cells $name]
        puts "eco: $name [get_property [get_lib_cells -of_objects $inst] name] to $master"
        replace_cell $inst $master
    }
}

source eco/timing_round.tcl
