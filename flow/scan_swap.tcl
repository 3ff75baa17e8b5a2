# Scan flop swap

# Swap each plain flop for its scan twin
# Both cells have only QN, so the function is kept. SE goes to scan_en now and SI stays open until the chains are
# stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan swap: no scan_en net" }
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF\w+)_(ASAP7_75t_\w+)$} $master_name -> flop suffix]} continue
    if {![dict exists $scan_flop_map $flop]} {
        lappend left "[$inst getName] ($master_name)"
        continue
    }
    set twin [$db findMaster [dict get $scan_flop_map $flop]_$suffix]
    if {$twin eq "NULL"} { error "scan swap: no scan twin for $master_name" }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $left]} {
    error "scan swap: [llength $left] flops have no scan twin, the first [lrange $left 0 4]"
}
global_connect
puts "scan swap: $swapped flops swapped to scan flops"
