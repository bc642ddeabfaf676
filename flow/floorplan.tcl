# ----------------------------------------------------------------------------
# floorplan.tcl   Outline, macros, channels, pins and taps
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $std_lefs $macro_lefs] {
    read_lef $lef
}
source [file dirname [info script]]/libraries.tcl

read_verilog $flow_dir/1_synth.v
link_design $design_top
source [file dirname [info script]]/restrictions.tcl
read_sdc constraints/ember_cp.func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# ============================================================================
# Frozen outline
# ============================================================================

# The synthesized area is recorded for the start-utilization check only
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site NULL
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

# Macro pins sit on M4 tracks (pitch 0.048 um), so macro rows use a y grid that
# is a multiple of both the row height and that pitch.
set macro_grid_y [expr {$row_height * 8}]

set target_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width  $core_width_um
set core_height $core_height_um
set north_depth [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / double($dbu)}]
set north_y     [snap_down [expr {$core_height - $north_depth}] $macro_grid_y]
if {abs([snap_up [expr {$north_y + $north_depth}] $row_height] - $core_height) > 1e-6} {
    error "floorplan.tcl: the north macro row at $north_y um does not meet the frozen core top $core_height um"
}
if {abs([snap_up $core_width $site_width] - $core_width) > 1e-6 || abs([snap_up $core_height $row_height] - $core_height) > 1e-6} {
    error "floorplan.tcl: the frozen core $core_width x $core_height um is off the site grid"
}

# Coordinates below count from the core's lower left corner. The margin keeps the
# outer rails' vias inside the die.
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "$core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]" \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set tech [[ord::get_db] getTech]
$block setMinRoutingLayer [[$tech findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $top_signal_layer] getRoutingLevel]

# ============================================================================
# Macros by master
# ============================================================================

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

foreach master $macro_masters {
    set count [llength [macros_of $master]]
    if {$count != [dict get $macro_count $master]} {
        error "floorplan.tcl: found $count instances of $master, expected [dict get $macro_count $master]"
    }
}

set placed_macros {}
proc place_at {inst x y orient} {
    global site_width placed_macros core_margin
    set x [snap_up $x $site_width]
    place_macro -macro_name [$inst getName] -location "[expr {$x + $core_margin}] [expr {$y + $core_margin}]" \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed_macros $inst
    return [expr {$x + [[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set channels {}
proc channel {x1 y1 x2 y2} {
    global channels dbu block core_margin
    set corners [lmap value [list $x1 $y1 $x2 $y2] {expr {round(($value + $core_margin) * $dbu)}}]
    set blockage [odb::dbBlockage_create $block {*}$corners]
    $blockage setSoft
    lappend channels [lmap value $corners {expr {$value / double($dbu)}}]
}

# Pins are on the macro's west edge in R0; MY (DEF FN) turns them east.

# Ring cache: two face-to-face pairs on the south edge from 0.12 W
set ring [macros_of fakeram_256x128]
set ring_height [expr {[[[lindex $ring 0] getMaster] getHeight] / double($dbu)}]
set ring_start [snap_up [expr {0.12 * $core_width}] $site_width]
set x $ring_start
foreach {facing_east facing_west} $ring {
    set left_end [place_at $facing_east $x 0 MY]
    set right_start [snap_up [expr {$left_end + $channel_um}] $site_width]
    set x [place_at $facing_west $right_start 0 R0]
    channel $left_end 0 $right_start $ring_height
}
set ring_end $x

# Completion table: each bank a 256x64 and a 256x32 face to face, over the ring span
set wide   [macros_of fakeram_256x64]
set narrow [macros_of fakeram7_256x32]
set x $ring_start
foreach facing_east $wide facing_west $narrow {
    set left_end [place_at $facing_east $x $north_y MY]
    set right_start [snap_up [expr {$left_end + $channel_um}] $site_width]
    set x [place_at $facing_west $right_start $north_y R0]
    channel $left_end $north_y $right_start $core_height
}
set completion_end $x

# Signal cache: one row of four face-to-face pairs at the north-east corner. The
# tag and value files of a way are paired by name, the word tag or val marking each.
set files [macros_of fakeregfile_128x64]
set ways {}
foreach inst $files {
    set key [regsub -all -nocase {tags?|val(ue)?s?} [$inst getName] {*}]
    dict lappend ways $key $inst
}
if {[dict size $ways] != 4 || [lsort -unique [lmap {key pair} $ways {llength $pair}]] ne "2"} {
    puts "floorplan.tcl: the signal-cache files do not pair by name, so they are paired in name order"
    set ways {}
    foreach {first second} $files {
        dict set ways [$first getName] [list $first $second]
    }
}
set file_width  [expr {[[[lindex $files 0] getMaster] getWidth] / double($dbu)}]
set file_height [expr {[[[lindex $files 0] getMaster] getHeight] / double($dbu)}]
set row_width   [expr {4 * (2 * $file_width + $channel_um) + 8 * $site_width}]
set cache_start [snap_down [expr {$core_width - $row_width}] $site_width]
set cache_y     [snap_down [expr {$core_height - $file_height}] $macro_grid_y]
if {$cache_start < $completion_end + $channel_um} {
    error "floorplan.tcl: signal cache from x $cache_start overlaps the completion table ending at $completion_end"
}
set x $cache_start
dict for {key pair} $ways {
    lassign $pair facing_east facing_west
    set left_end [place_at $facing_east $x $cache_y MY]
    set right_start [snap_up [expr {$left_end + $channel_um}] $site_width]
    set x [place_at $facing_west $right_start $cache_y R0]
    channel $left_end $cache_y $right_start $core_height
}

# Descriptor files: face to face in the south-west corner
lassign [macros_of fakeregfile_32x46] descriptor_east descriptor_west
set descriptor_height [expr {[[$descriptor_east getMaster] getHeight] / double($dbu)}]
set left_end [place_at $descriptor_east 0 0 MY]
set right_start [snap_up [expr {$left_end + $channel_um}] $site_width]
place_at $descriptor_west $right_start 0 R0
channel $left_end 0 $right_start $descriptor_height

if {$north_y - $ring_height < 2 * $channel_um} {
    error "floorplan.tcl: only [expr {$north_y - $ring_height}] um between the ring and the completion table"
}

# ============================================================================
# Pins by edge
# ============================================================================

# East: the frozen order, south to north, below the signal cache
set handle [open [file dirname [info script]]/east_pin_order.txt]
set east_order {}
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend east_order $line
    }
}
close $handle
set east_ports {}
foreach term [$block getBTerms] {
    if {[string match wgd_* [$term getName]]} {
        lappend east_ports [$term getName]
    }
}
set east_ports [lsort $east_ports]
if {[lsort $east_order] ne $east_ports} {
    error "floorplan.tcl: east_pin_order.txt does not list exactly the design's wgd_* ports"
}
set east_low   4.0
set east_high  [expr {$cache_y - 4.0}]
set east_pitch [expr {($east_high - $east_low) / ([llength $east_order] - 1)}]
set index 0
foreach name $east_order {
    set y [expr {0.012 + 0.048 * round(($east_low + $index * $east_pitch - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer $pin_layer_ew -location "$die_width [expr {$y + $core_margin}]" \
        -force_to_die_boundary
    incr index
}

# West, north and south by region
set west_ports  {}
set north_ports {}
set south_ports {}
foreach term [$block getBTerms] {
    set name [$term getName]
    switch -glob -- $name {
        wgd_*    { }
        mf_*     { lappend west_ports $name }
        l2_*     -
        sig_*    { lappend north_ports $name }
        axi_*    -
        irq      -
        scan_*   -
        clk      -
        ctrl_clk -
        rst_n    -
        ctrl_rst_n { lappend south_ports $name }
        default  { error "floorplan.tcl: port $name has no edge" }
    }
}
set west_low   [expr {$core_margin + $descriptor_height + 4.0}]
set west_high  [expr {$core_margin + $core_height - 4.0}]
set north_low  [expr {$core_margin + $ring_start}]
set south_low  [expr {$core_margin + $ring_end + 4.0}]
set east_limit [expr {$core_margin + $core_width - 4.0}]
set_io_pin_constraint -pin_names $west_ports  -region "left:$west_low-$west_high"
set_io_pin_constraint -pin_names $north_ports -region "top:$north_low-$east_limit"
set_io_pin_constraint -pin_names $south_ports -region "bottom:$south_low-$east_limit"
place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# The start figure travels with the database for the floorplan check
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

# ============================================================================
# Report and checkpoint
# ============================================================================

set handle [open $report_dir/floorplan.txt w]
puts $handle [format "%-28s %12.1f um2" "synthesized cell area" $cell_area]
puts $handle [format "%-28s %12.1f um2" "macro area" $macro_area]
puts $handle [format "%-28s %12.2f" "target utilization" $utilization]
puts $handle [format "%-28s %12.1f um2" "target core area" $target_area]
puts $handle [format "%-28s %12.3f um" "die width" $die_width]
puts $handle [format "%-28s %12.3f um" "die height" $die_height]
puts $handle [format "%-28s %12.3f um" "core width" $core_width]
puts $handle [format "%-28s %12.3f um" "core height" $core_height]
puts $handle [format "%-28s %12.1f um2" "core area" [expr {$core_width * $core_height}]]
puts $handle [format "%-28s %12.3f" "aspect ratio" [expr {$core_width / $core_height}]]
puts $handle [format "%-28s %12.3f" "utilization" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $handle [format "%-28s %12.3f um" "ring span" [expr {$ring_end - $ring_start}]]
puts $handle [format "%-28s %12.3f um" "strip above the ring" [expr {$north_y - $ring_height}]]
puts $handle ""
foreach inst $placed_macros {
    set box [$inst getBBox]
    puts $handle [format "%-40s %-20s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts $handle ""
foreach box $channels {
    puts $handle [format "channel %9.3f %9.3f %9.3f %9.3f" {*}$box]
}
close $handle

write_db $flow_dir/2_floorplan.odb
