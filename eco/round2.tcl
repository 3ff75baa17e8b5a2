# Timing ECO, round 2

# Repair setup by threshold swaps, sizes and buffers
# The ends that miss at 909 ps sit behind long adder chains and behind nets of 15 to 21 loads, so the repair may
# swap thresholds and sizes along a path and buffer a wide net. Pin swaps, cloning and buffer removal would change
# more than a timing round may.
proc round_edits {} {
    repair_timing -setup -setup_margin $::setup_margin -sequence {vt_swap sizeup buffer} \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
}

source eco/timing_round.tcl
