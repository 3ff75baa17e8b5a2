# Tie off the scan enable of the first scan flop in the netlist
# That flop then captures its functional input during shift, so its chain must shift wrong bits.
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
