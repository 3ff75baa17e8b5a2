# Cell libraries of one corner

# Read the standard cells of both Vt flavours and the SRAM at one corner (SS, TT or FF)
# The SRAM has a typical view only, read at every corner with the derate that the SDC sets.
proc read_cell_libraries {tag} {
    set lib_dir $::platform_dir/lib/NLDM
    foreach vt [list $::base_vt $::fast_vt] {
        set vt_name [expr {$vt eq "L" ? "LVT" : "SLVT"}]
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty $lib_dir/asap7sc7p5t_[format $group $vt_name $tag]
        }
    }
    read_liberty $lib_dir/$::macro_master.lib
}
