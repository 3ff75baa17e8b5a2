# Channel boxes from the placed macros

# Find the channels and bands of the macro field, in um
# Each pair is a mirrored column of bank 0 with its pins east and a column of bank 1 with its pins west, and the
# channel is the gap between them, from the core's south edge to the top of the field, less the inset on each side.
# Each channel is split at the middle of its height.
proc channel_boxes {block inset} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set core_x0 [expr {[$core xMin] / $dbu}]
    set core_y0 [expr {[$core yMin] / $dbu}]
    set core_x1 [expr {[$core xMax] / $dbu}]
    set core_y1 [expr {[$core yMax] / $dbu}]
    set field_x0 $core_x1
    set field_x1 $core_x0
    set field_y1 $core_y0
    array set edge {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp {g_slot\[(\d)\]\.g_bank\[(\d)\]} $name -> slot bank]} {
            error "channel boxes: macro $name is not a slot and bank of the tile buffer"
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / $dbu}]
        set x1 [expr {[$box xMax] / $dbu}]
        set field_x0 [expr {min($field_x0, $x0)}]
        set field_x1 [expr {max($field_x1, $x1)}]
        set field_y1 [expr {max($field_y1, [$box yMax] / $dbu)}]
        if {$bank == 0} {
            set edge($slot,east) [expr {[info exists edge($slot,east)] ? max($edge($slot,east), $x1) : $x1}]
        } else {
            set edge($slot,west) [expr {[info exists edge($slot,west)] ? min($edge($slot,west), $x0) : $x0}]
        }
    }
    set middle [expr {($core_y0 + $field_y1) / 2}]
    set boxes {}
    foreach slot {0 1 2} {
        if {![info exists edge($slot,east)] || ![info exists edge($slot,west)]} {
            error "channel boxes: slot $slot lacks a macro column"
        }
        set x0 [expr {$edge($slot,east) + $inset}]
        set x1 [expr {$edge($slot,west) - $inset}]
        dict set boxes channel_${slot}_upper [list $x0 $middle $x1 $field_y1]
        dict set boxes channel_${slot}_lower [list $x0 $core_y0 $x1 $middle]
    }
    dict set boxes field [list $field_x0 $core_y0 $field_x1 $field_y1]
    dict set boxes north_band [list $core_x0 $field_y1 $core_x1 $core_y1]
    dict set boxes east_band [list $field_x1 $core_y0 $core_x1 $field_y1]
    dict set boxes west_band [list $core_x0 $core_y0 $field_x0 $field_y1]
    dict set boxes core [list $core_x0 $core_y0 $core_x1 $core_y1]
    return $boxes
}
