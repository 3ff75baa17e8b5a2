# Cut the scan input of the first scan flop in the netlist
# The chain breaks there, and the floating input keeps the flops after it unknown.
# Verdict: ^FAIL scan shift: chain [0-9]+ breaks after [^;]+; [0-9]+ of [0-9]+ scan flops on no chain, the first [^;]+; chains \[[0-9]+\] shifted unknown bits$
/^ *SDFH/{
:statement
/;/!{
N
b statement
}
s/\.SI([^)]*)/.SI()/
:rest
n
b rest
}
