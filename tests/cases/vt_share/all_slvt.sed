# Swap every LVT cell of the layout to its SLVT twin
/^COMPONENTS/,/^END COMPONENTS/s/^\( *- [^ ]\+ [A-Za-z0-9_]\+_ASAP7_75t_\)L /\1SL /
