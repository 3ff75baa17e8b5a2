# Record valid inverted in the kept logic of the base revision's ECO netlist

# Turn the NOR2 that drives rec_tvalid's output buffer into an OR2, so the port is inverted from the first cycle
/^ NOR2x1_ASAP7_75t_L _103184_ (\.A(_012944_),$/s/NOR2x1_ASAP7_75t_L/OR2x2_ASAP7_75t_L/
