# Tightened clock limits

# Limit the clock-path slew far below what any tree reaches
set_max_transition 5 -clock_path [all_clocks]
