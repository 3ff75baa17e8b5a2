# Tie off the scan enable of the first scan flop in the netlist
# That flop then captures its functional input during shift, which is unknown from the start, so its chain
# must shift unknown or wrong bits.
# Verdict: ^FAIL scan shift: chains \[[0-9]+\] shifted (unknown|wrong) bits$
/^ *SDFH/{
:statement
/;/!{
N
b statement
}
s/\.SE([^)]*)/.SE(1'b0)/
:rest
n
b rest
}
