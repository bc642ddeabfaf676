# ----------------------------------------------------------------------------
# pdn.tcl   Power grid from M1 rails to M9 supply pins
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
read_db $flow_dir/2_floorplan.odb
source [file dirname [info script]]/restrictions.tcl

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Pitches are per net: VDD and VSS alternate, each strap pair within one pitch
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the cut spacing rules of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ============================================================================
# Macro grids
# ============================================================================

# The macros bring their supplies up as M4 stripes; M5 straps cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo "$macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um"
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ============================================================================
# V1 keep-out around the rail vias
# ============================================================================

# The V1 cuts of the stacks from the M1 rails to the M5 straps have no M2
# end-cap, and the deck's V1.S.3 then wants 30 nm corner to corner to any
# other such cut. The router's technology LEF knows only 18 nm of V1 spacing,
# and the last layout had 122 V1.S.3 markers, each between a stack's end cut
# and a signal V1 on the M2 track beside the rail (runs/route_r5.rst,
# section 4). A ring of V1 obstructions, 18 nm off the stack and 30 nm wide,
# keeps signal V1s out of that range; it touches no supply shape.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set v1    [[ord::get_db_tech] findLayer V1]
set gap   [expr {round(0.018 * $dbu)}]
set ring  [expr {round(0.030 * $dbu)}]
set keepouts 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getBottomLayer] getName] ne "M1"} {
                continue
            }
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            set outer [expr {$gap + $ring}]
            foreach rect [list \
                [list [expr {$x1 - $outer}] [expr {$y2 + $gap}] [expr {$x2 + $outer}] [expr {$y2 + $outer}]] \
                [list [expr {$x1 - $outer}] [expr {$y1 - $outer}] [expr {$x2 + $outer}] [expr {$y1 - $gap}]] \
                [list [expr {$x1 - $outer}] [expr {$y1 - $gap}] [expr {$x1 - $gap}] [expr {$y2 + $gap}]] \
                [list [expr {$x2 + $gap}] [expr {$y1 - $gap}] [expr {$x2 + $outer}] [expr {$y2 + $gap}]]] {
                odb::dbObstruction_create $block $v1 {*}$rect
            }
            incr keepouts
        }
    }
}
if {$keepouts == 0} {
    error "pdn.tcl: no M1 rail via found for the V1 keep-out"
}
puts "pdn.tcl: V1 keep-out around $keepouts rail via stacks"

# ============================================================================
# Checks and checkpoint
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/3_pdn.odb
