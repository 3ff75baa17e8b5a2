# Layout picture

# Read the layout as DEF
# Run as: openroad -no_splash -exit scripts/picture.tcl, with QT_QPA_PLATFORM=offscreen and PICTURE_DEF and
# PICTURE_PNG set. The picture is drawn by the viewer, which starts hidden.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# Choose what to show
# The grid above M7 covers the cells, so it is hidden unless PICTURE_POWER is 1.
set show_power [expr {[info exists ::env(PICTURE_POWER)] && $::env(PICTURE_POWER)}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set draw [list [list gui::set_display_controls "Nets/Power" visible $show_power]]
lappend draw [list gui::set_display_controls "Nets/Ground" visible $show_power]
foreach layer {M8 M9 V7 V8} {
    lappend draw [list gui::set_display_controls "Layers/$layer" visible $show_power]
}
lappend draw [list gui::set_display_controls "Instances/Physical/*" visible false]
lappend draw [list save_image -width $width $::env(PICTURE_PNG)]

# Draw and save
gui::show [join $draw "\n"] false
if {![file exists $::env(PICTURE_PNG)]} { error "picture: $::env(PICTURE_PNG) was not written" }
puts "picture: written $::env(PICTURE_PNG)"
