# Tie the scan input of the first scan flop in the netlist low
# The chain breaks there, and the flops after it shift a constant.
# Verdict: ^FAIL scan shift: chain [0-9]+ breaks after [^;]+; [0-9]+ of [0-9]+ scan flops on no chain, the first [^;]+; chains \[[0-9]+\] shifted wrong bits$
/^ *SDFH/{
:statement
/;/!{
N
b statement
}
s/\.SI([^)]*)/.SI(1'b0)/
:rest
n
b rest
}
