# Engine floorplan

source flow/settings.tcl
set out $::env(LAYOUT_DIR)

# Read the technology, cells and macro
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_${base_vt}_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_${fast_vt}_1x_220121a.lef
read_lef $lef_dir/$macro_master.lef
source flow/libraries.tcl

# Read the netlist and constraints
read_verilog $::env(LAYOUT_NETLIST)
link_design cre_top
set PERIOD $::env(PERIOD)
read_sdc $::env(LAYOUT_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts "floorplan: [llength [$block getInsts]] instances, cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"

# Lay out the frozen outline
set m $core_margin
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f $core_width] x [format %.3f $core_height] um, utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"

# Place the macro field
# Each pair is an MY column (pins east) and an R0 column (pins west) around a channel, so that slot s keeps its
# six macros and its channel logic together. Bank 0 takes the MY column and word w the row w from the south.
# Pairs stand back to back and rows one above the other with small gaps, because the macros' M4 supply bars end
# 48 nm inside their outline and wide M4 needs 72 nm to the neighbour's blockage and pin wires.
proc on_grid {value pitch} { expr {ceil($value / $pitch - 1e-9) * $pitch} }
set core_x0 $m
set core_y0 $m
set field_x0 [on_grid [expr {$core_x0 + $west_band}] $site_width]
set r0_offset [on_grid [expr {$macro_width + $channel_width}] $site_width]
set pair_width [on_grid [expr {$r0_offset + $macro_width + $macro_pair_gap}] $site_width]
set row_pitch [expr {$macro_height + $macro_row_gap}]
set placed 0
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {g_slot\\?\[(\d)\\?\]\.g_bank\\?\[(\d)\\?\]\.g_word\\?\[(\d)\\?\]} $name -> slot bank word]} {
        error "floorplan: macro $name is not a slot, bank and word of the tile buffer"
    }
    set x [expr {$field_x0 + $slot * $pair_width + ($bank ? $r0_offset : 0)}]
    set y [expr {$core_y0 + $word * $row_pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation [expr {$bank ? "R0" : "MY"}] -exact
    $inst setPlacementStatus FIRM
    incr placed
}
set field_x1 [expr {$field_x0 + ($field_pairs - 1) * $pair_width + $r0_offset + $macro_width}]
set field_y1 [expr {$core_y0 + $field_rows * $row_pitch - $macro_row_gap}]
puts "floorplan: $placed macros in a field from x [format %.3f $field_x0] to [format %.3f $field_x1], y up to [format %.3f $field_y1]"
if {$placed != 2 * $field_pairs * $field_rows} {
    error "floorplan: $placed macros placed, [expr {2 * $field_pairs * $field_rows}] expected"
}

# Derive the unit regions
set core_x1 [expr {$m + $core_width}]
set core_y1 [expr {$m + $core_height}]
set west_pair_x1 [expr {$field_x0 + $pair_width}]
set regions [dict create \
    west       [list {u_ingest u_gram} $core_x0 $core_y0 $field_x0 $core_y1] \
    north_west [list {u_regs u_status} $field_x0 $field_y1 $west_pair_x1 $core_y1] \
    north_east [list {u_solver} $west_pair_x1 $field_y1 $core_x1 $core_y1] \
    east       [list {u_synth} $field_x1 $core_y0 $core_x1 $field_y1]]
for {set slot 0} {$slot < $field_pairs} {incr slot} {
    set x0 [expr {$field_x0 + $slot * $pair_width + $macro_width}]
    dict set regions channel_$slot [list [list "u_buffer.g_slot\[$slot\]" "u_buffer.channel_row\[$slot\]"] $x0 $core_y0 [expr {$field_x0 + $slot * $pair_width + $r0_offset}] $field_y1]
}

# Write the derived floorplan for placement and the floorplan check
set json [open $out/floorplan.json w]
puts $json "\{"
puts $json "  \"synth_cell_area_um2\": $cell_area,"
puts $json "  \"synth_macro_area_um2\": $macro_area,"
puts $json "  \"die\": \[0, 0, $die_width, $die_height\],"
puts $json "  \"core\": \[$core_x0, $core_y0, $core_x1, $core_y1\],"
puts $json "  \"field\": \[$field_x0, $core_y0, $field_x1, $field_y1\],"
puts $json "  \"regions\": \{"
set lines {}
dict for {region box} $regions {
    lassign $box units x0 y0 x1 y1
    set unit_list [join [lmap unit $units { string cat \" [string map {\\ \\\\} $unit] \" }] ", "]
    lappend lines "    \"$region\": \{\"units\": \[$unit_list\], \"box\": \[$x0, $y0, $x1, $y1\]\}"
}
puts $json [join $lines ",\n"]
puts $json "  \}"
puts $json "\}"
close $json
set tcl [open $out/regions.tcl w]
puts $tcl [list set regions $regions]
close $tcl

# Cut rows and place taps
# The halo keeps rows off the macros' pin edge, which leaves the channel rows about 12 um long.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins by port group
proc port_names {patterns} { lmap port [get_ports $patterns] { get_name $port } }
set field_west_pair [list $field_x0 $west_pair_x1]
set_io_pin_constraint -pin_names [port_names $west_ports] -region left:*
set_io_pin_constraint -pin_names [port_names $east_ports] -region right:*
set_io_pin_constraint -pin_names [port_names $register_ports] -region top:[join $field_west_pair -]
set other_north [lmap name [port_names $north_ports] {
    if {[string match $register_ports $name] || $name in $clock_ports || [string match scan_in* $name] ||
        [string match scan_out* $name]} continue
    set name
}]
set_io_pin_constraint -pin_names $other_north -region top:*

# Spread the scan ports along the north edge
# The chains on clk are stitched in slices of equal flop count from west to east, so chain i's ports go over its
# slice. The clk_reg chain's ports go over the register band.
set core_chains $scan_chains_core
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set x0 [expr {$core_x0 + $chain * $core_width / $core_chains}]
    set x1 [expr {$core_x0 + ($chain + 1) * $core_width / $core_chains}]
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] -region top:$x0-$x1
}
for {set chain $core_chains} {$chain < $core_chains + $scan_chains_register} {incr chain} {
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] -region top:[join $field_west_pair -]
}

# Put the clocks over the middle of the north edge
# Both trees then start from the centre of the die, which keeps their insertion delay short and alike.
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $clock_ports -region top:[expr {$middle - 5}]-[expr {$middle + 5}]
if {[info exists ::env(PIN_REFERENCE_DEF)] && $::env(PIN_REFERENCE_DEF) ne ""} {
    # Copy the pins of an earlier layout
    # A revision laid out afresh that must drop into an earlier one's place on the chip takes that layout's pin
    # shapes, since the pin placer's result follows the netlist.
    set handle [open $::env(PIN_REFERENCE_DEF)]
    set text [read $handle]
    close $handle
    regexp {UNITS DISTANCE MICRONS (\d+)} $text -> reference_units
    if {$reference_units != [$block getDbUnitsPerMicron]} { error "floorplan: $::env(PIN_REFERENCE_DEF) has other units" }
    regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_section
    set copied 0
    foreach {match entry} [regexp -all -inline {\n\s*- ([^;]*;)} $pin_section] {
        if {![regexp {^(\S+) \+ NET} $entry -> name] || [string match "*+ SPECIAL*" $entry]} continue
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1] ||
            ![regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $entry -> x y]} {
            error "floorplan: pin $name of $::env(PIN_REFERENCE_DEF) is not one placed shape facing north"
        }
        set bterm [$block findBTerm [string map {\\ {}} $name]]
        if {$bterm eq "NULL"} { error "floorplan: no port $name for the pin of $::env(PIN_REFERENCE_DEF)" }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
            [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        $bpin setPlacementStatus PLACED
        incr copied
    }
    set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
    if {$copied != $ports} { error "floorplan: $copied pins copied for $ports ports" }
    puts "floorplan: $copied pins copied from $::env(PIN_REFERENCE_DEF)"
} else {
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
}

# Build the power grid
source flow/pdn.tcl

# Swap the flops for scan flops
source flow/scan_swap.tcl

# Save the floorplan
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
puts "floorplan: written $out/1_floorplan.odb"
