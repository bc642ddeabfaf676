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
set other_masters [lsearch -all -inline -not -exact $macro_masters fakeregfile_32x46]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $other_masters \
    -halo "$macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um"
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The descriptor register files in the south-west corner draw the densest
# load of the die, farthest from a VSS bump, so their grid carries its own
# M6 and M7 straps down to wide M5 straps
define_pdn_grid -name descriptor_files -voltage_domains CORE -macro -cells fakeregfile_32x46 \
    -halo "$macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um"
add_pdn_stripe -grid descriptor_files -layer M5 -width $file_m5_width -spacing $file_m5_spacing -pitch $file_m5_pitch -offset 1.0
add_pdn_stripe -grid descriptor_files -layer M6 -width $m6_width -spacing $m6_spacing -pitch $file_upper_pitch -offset 0.5
add_pdn_stripe -grid descriptor_files -layer M7 -width $m7_width -spacing $m7_spacing -pitch $file_upper_pitch -offset 0.5
add_pdn_connect -grid descriptor_files -layers {M4 M5}
add_pdn_connect -grid descriptor_files -layers {M5 M6}
add_pdn_connect -grid descriptor_files -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid descriptor_files -layers {M7 M8}

pdngen

# ============================================================================
# M2 end-caps on the rail via stacks
# ============================================================================

# The M2 pad of each M1-to-M5 stack ends 2 to 5 nm past its outer V1 cuts.
# The deck counts an end-cap only from 5.5 nm, so those cuts fall under
# V1.S.3 (30 nm corner to corner) against signal V1s on the next M2 track,
# a rule that the router's technology LEF does not carry (runs/route_r6.rst,
# section 2). Extending the pad along the rail gives every cut an end-cap,
# and the pair then falls under V1.S.4 (27 nm), which the track pitch meets.
set block  [ord::get_db_block]
set endcap [expr {round($rail_m2_endcap * [$block getDbUnitsPerMicron])}]
set m2     [[ord::get_db_tech] findLayer M2]
set endcaps 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set stacks {}
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
                continue
            }
            lappend stacks [list $box $via]
        }
        foreach stack $stacks {
            lassign $stack box via
            lassign [$box getViaXY] x y
            set cut_low  ""
            set cut_high ""
            set pad_low  ""
            set pad_high ""
            foreach shape [$via getBoxes] {
                set layer [[$shape getTechLayer] getName]
                if {$layer eq "V1"} {
                    if {$cut_low eq "" || [$shape xMin] < $cut_low} { set cut_low [$shape xMin] }
                    if {$cut_high eq "" || [$shape xMax] > $cut_high} { set cut_high [$shape xMax] }
                } elseif {$layer eq "M2"} {
                    set pad_low  [$shape yMin]
                    set pad_high [$shape yMax]
                }
            }
            if {$cut_low eq "" || $pad_low eq ""} {
                error "pdn.tcl: rail via [$via getName] has no V1 cut or M2 pad"
            }
            odb::dbSBox_create $swire $m2 [expr {$x + $cut_low - $endcap}] [expr {$y + $pad_low}] \
                [expr {$x + $cut_high + $endcap}] [expr {$y + $pad_high}] STRIPE
            incr endcaps
        }
    }
}
if {$endcaps == 0} {
    error "pdn.tcl: no M1 rail via found for the M2 end-caps"
}
puts "pdn.tcl: M2 end-caps on $endcaps rail via stacks"

# ============================================================================
# Checks and checkpoint
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/3_pdn.odb
