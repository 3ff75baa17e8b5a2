# Tie the clock of the first scan flop in the netlist to an unknown value
# The flop never leaves its unknown start, so its chain must shift unknown bits while the trace finds nothing wrong.
# Verdict: ^FAIL scan shift: chains \[[0-9]+\] shifted unknown bits$
/^ *SDFH/{
:statement
/;/!{
N
b statement
}
s/\.CLK([^)]*)/.CLK(1'bx)/
:rest
n
b rest
}
