# ----------------------------------------------------------------------------
# congestion.tcl   Routing congestion picture after global routing
# ----------------------------------------------------------------------------

# An error leaves the GUI waiting, so every failure ends the session here
if {[catch {
    read_db $::env(IMAGE_DB)
    set prefix $::env(IMAGE_PREFIX)

    set die  [[ord::get_db_block] getDieArea]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -area $area -width 1200 $prefix.congestion.png

    if {![file exists $prefix.congestion.png] || [file size $prefix.congestion.png] == 0} {
        error "$prefix.congestion.png was not written"
    }
} message]} {
    puts stderr "congestion.tcl: $message"
    exit 1
}
exit
