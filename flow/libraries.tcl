# Views and corners

# Define the slow and fast corners
define_corners ss ff
set lib_dir $platform_dir/lib/NLDM
foreach {corner tag} {ss SS ff FF} {
    foreach vt [list $base_vt $fast_vt] {
        set vt_name [expr {$vt eq "L" ? "LVT" : "SLVT"}]
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt_name $tag]
        }
    }

    # The SRAM has a typical view only, read at both corners
    read_liberty -corner $corner $lib_dir/$macro_master.lib
}
