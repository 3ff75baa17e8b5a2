# Netlist of a layout

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef} {
    read_lef $lef_dir/$lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
