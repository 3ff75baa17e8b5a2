# Give one flop 1.35 mW more internal power than the report counted
s/^\(u_ingest\.input_valid\$_DFF_P_\tSDFHx1_ASAP7_75t_L\)\t1\.5e-04\t2e-05\t1e-08\t1\.7001e-04$/\1\t1.5e-03\t2e-05\t1e-08\t1.52001e-03/
