# Spare-cell base revision

source flow/settings.tcl
set base $::env(SPARE_BASE)
set out $::env(SPARE_OUT)
file mkdir [file dirname $out]

# Load the routed database, views and constraints
read_db $base.odb
source flow/libraries.tcl
set PERIOD $::env(PERIOD)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source flow/parasitics.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set cluster_total $::env(SPARE_CLUSTERS)
puts "eco: spare cells on $base.odb, $cluster_total clusters, period $PERIOD ps"

# Cells of a cluster
# Two of each of the cheapest complete gates, so that one cluster can build a small function with its inverters,
# and two strong buffers for a load that the new logic takes over. The flop is the chains' scan flop, so that a
# fix that needs a register keeps full scan.
set cluster_cells {
    inv0 INVx2 inv1 INVx2 buf0 BUFx4 buf1 BUFx4 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
    aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 xor XOR2x1 flop SDFHx1 tie TIELOx1
}
set spare_vt $base_vt

# Cells without function
proc physical {master} { regexp {^(DECAP|FILLER|TAPCELL)} [$master getName] }

# Time the extracted wires at both corners
proc time_corners {label spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set figures {}
    foreach corner {ss ff} {
        dict set figures $corner setup_wns [worst_slack -max -corner $corner]
        dict set figures $corner hold_wns [worst_slack -min -corner $corner]
        puts "eco: $label $corner setup [format %.1f [dict get $figures $corner setup_wns]] ps,\
              hold [format %.1f [dict get $figures $corner hold_wns]] ps"
    }
    return $figures
}
set before [time_corners before $out.before.spef]

# Snapshot every cell
set start {}
set cells_before 0
set cell_area_before 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set start [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$master isBlock] || [physical $master]} continue
    incr cells_before
    set cell_area_before [expr {$cell_area_before + double([$master getWidth]) * [$master getHeight]}]
}

# Count the logic cells of each region outside the macro field
# Regions come from the floorplan. The read channels lie inside the macro field and get no spares.
source $::env(LAYOUT_DIR)/regions.tcl
set logic_regions {west north_west north_east east}
set region_cells {}
foreach region $logic_regions { dict set region_cells $region 0 }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical $master]} continue
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $units}]
    set y [expr {double($y) / $units}]
    foreach region $logic_regions {
        lassign [lrange [dict get $regions $region] 1 4] x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            dict incr region_cells $region
            break
        }
    }
}
set logic_cells [tcl::mathop::+ {*}[dict values $region_cells]]

# Share the clusters by cell count
# Each region gets its share rounded down, and the largest remainders take the clusters left over.
set shares {}
set given 0
foreach region $logic_regions {
    set exact [expr {double($cluster_total) * [dict get $region_cells $region] / $logic_cells}]
    dict set shares $region [expr {int($exact)}]
    lappend remainders [list $region [expr {$exact - int($exact)}]]
    incr given [expr {int($exact)}]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$cluster_total - $given - 1}]] {
    dict incr shares [lindex $entry 0]
}

# Lay each region's clusters on a grid
# The row count follows the region's height over the pitch that its share gives, and the clusters of a row are
# spread evenly along it.
set points {}
foreach region $logic_regions {
    lassign [lrange [dict get $regions $region] 1 4] x0 y0 x1 y1
    set count [dict get $shares $region]
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set pitch [expr {sqrt($width * $height / $count)}]
    set rows [expr {max(1, round($height / $pitch))}]
    set extra [expr {$count % $rows}]
    for {set row 0} {$row < $rows} {incr row} {
        set in_row [expr {$count / $rows + ($row * $extra / $rows != ($row + 1) * $extra / $rows ? 1 : 0)}]
        set y [expr {$y0 + ($row + 0.5) * $height / $rows}]
        for {set column 0} {$column < $in_row} {incr column} {
            lappend points [list $region [expr {$x0 + ($column + 0.5) * $width / $in_row}] $y]
        }
    }
    puts "eco: $region has [dict get $region_cells $region] logic cells, $count clusters in $rows rows,\
          pitch [format %.1f $pitch] um"
}
if {[llength $points] != $cluster_total} { error "eco: [llength $points] grid points for $cluster_total clusters" }

# Take out the fill and open an incremental route
remove_fillers
global_route -start_incremental

# Create the clusters
# The cells of a cluster start side by side on the grid point's row and are then legalized together. Every input
# is tied low through the cluster's tie cell and every output is left open.
set spares {}
set index 0
foreach point $points {
    lassign $point region px py
    set prefix [format spare_%02d $index]
    set low [odb::dbNet_create $block ${prefix}_low]
    set x [expr {round(($px - 2.5) * $units)}]
    set y [expr {round($py * $units)}]
    foreach {role cell} $cluster_cells {
        set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
        if {$master eq "NULL"} { error "eco: no master ${cell}_ASAP7_75t_$spare_vt" }
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} continue
            if {$role eq "tie" || [$iterm isInputSignal]} { $iterm connect $low }
        }
        dict set spares ${prefix}_$role [list $inst $region $px $py]
    }
    incr index
}
puts "eco: [dict size $spares] spare cells created in $index clusters"

# Legalize the spares with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $spares [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Stop if a cell of the routed design moved or a spare left its cluster
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [physical [$inst getMaster]]} continue
    if {[dict get $start $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
if {[llength $moved]} { error "eco: [llength $moved] cells of the routed design moved, the first [lrange $moved 0 4]" }
set farthest 0.0
dict for {name entry} $spares {
    lassign $entry inst region px py
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set farthest [expr {max($farthest, hypot($cx - $px, $cy - $py))}]
}
puts "eco: spares legalized, the farthest [format %.1f $farthest] um from its grid point"

# Route the tie nets
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $out.drc.rpt
set handle [open $out.drc.rpt]
set faults [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "eco: tie nets routed with $faults faults"

# Fill the rows again and connect the supplies
filler_placement $fill_cells
global_connect
check_placement

# Check wires and supplies
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set supplies {}
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} result] || $result != 1} { lappend supplies $supply }
}
puts "eco: $unrouted nets without wires, supplies not connected: [expr {[llength $supplies] ? $supplies : "none"}]"

# Time the result
set after [time_corners after $out.spef]

# Count cells and area
set cells_after 0
set cell_area_after 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical $master]} continue
    incr cells_after
    set cell_area_after [expr {$cell_area_after + double([$master getWidth]) * [$master getHeight]}]
}
set spare_area [expr {($cell_area_after - $cell_area_before) / $units / $units}]

# Write the database, DEF and netlist
write_db $out.odb
write_def $out.def
write_verilog $out.v

# Count M1 wires on the tie nets in the DEF
# A via from M1 is written as an M1 point with the via's name, and a wire as two points.
set handle [open $out.def]
set in_nets 0
set net ""
set low_on_m1 0
while {[gets $handle line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1; continue }
    if {[string match "END NETS*" $line]} break
    if {!$in_nets} continue
    regexp {^\s*- (\S+)} $line -> net
    if {[string match spare_* $net] && [regexp {M1 \( [-0-9* ]+ \) \(} $line]} { incr low_on_m1 }
}
close $handle
puts "eco: $low_on_m1 M1 wires on tie nets"

# Write the report
set report [open ${out}_report.txt w]
puts $report "period_ps $PERIOD"
puts $report "clusters $index"
puts $report "spare_cells [dict size $spares]"
puts $report "spare_share_pct [format %.2f [expr {100.0 * [dict size $spares] / $cells_before}]]"
puts $report "spare_area_um2 [format %.1f $spare_area]"
puts $report "cells_before $cells_before"
puts $report "cells_after $cells_after"
puts $report "farthest_spare_um [format %.1f $farthest]"
foreach region $logic_regions {
    puts $report "region $region cells [dict get $region_cells $region] clusters [dict get $shares $region]"
}
puts $report "route_faults $faults"
puts $report "unrouted_nets $unrouted"
puts $report "tie_wires_on_m1 $low_on_m1"
puts $report "unconnected_supplies [llength $supplies]"
foreach {label figures} [list before $before after $after] {
    foreach corner {ss ff} {
        foreach key {setup_wns hold_wns} {
            puts $report "${label}_${corner}_${key}_ps [format %.1f [dict get $figures $corner $key]]"
        }
    }
}
set index 0
foreach point $points {
    lassign $point region px py
    puts $report "cluster [format %02d $index] $region [format %.3f $px] [format %.3f $py]"
    incr index
}
close $report

# Hold the stage to its limits
set misses {}
if {$faults} { lappend misses "$faults routing faults" }
if {$unrouted} { lappend misses "$unrouted nets without wires" }
if {$low_on_m1} { lappend misses "$low_on_m1 M1 wires on tie nets" }
if {[llength $supplies]} { lappend misses "$supplies not connected" }
foreach corner {ss ff} {
    if {[dict get $after $corner setup_wns] < 0} { lappend misses "setup at $corner" }
    if {[dict get $after $corner hold_wns] < 0} { lappend misses "hold at $corner" }
}
if {[llength $misses]} { error "eco: the spare stage misses: [join $misses {, }]" }
puts "eco: written $out.odb"
