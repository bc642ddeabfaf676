# ----------------------------------------------------------------------------
# images.tcl   Layout and placement density pictures of a checkpoint
# ----------------------------------------------------------------------------

# An error leaves the GUI waiting, so every failure ends the session here
if {[catch {
    read_db $::env(IMAGE_DB)
    set prefix $::env(IMAGE_PREFIX)

    set die  [[ord::get_db_block] getDieArea]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

    # Layout: cells, macros, blockages and pins, without the straps on M8 and M9
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -area $area -width 1200 $prefix.layout.png

    # Placement density in 5 um bins
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Shape Types/*" visible false
    gui::set_heatmap Placement GridX 5
    gui::set_heatmap Placement GridY 5
    gui::set_heatmap Placement ShowLegend 1
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -area $area -width 1200 $prefix.density.png

    foreach picture [list $prefix.layout.png $prefix.density.png] {
        if {![file exists $picture] || [file size $picture] == 0} {
            error "$picture was not written"
        }
    }
} message]} {
    puts stderr "images.tcl: $message"
    exit 1
}
exit
