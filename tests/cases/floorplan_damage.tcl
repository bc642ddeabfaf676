# ----------------------------------------------------------------------------
# floorplan_damage.tcl   Damaged copy of the placed design for the check
# ----------------------------------------------------------------------------

read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc first_of {master} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            return $inst
        }
    }
    error "floorplan_damage.tcl: no $master"
}

# A ring macro turned upside down, a completion macro moved off the row grid
set ring [first_of fakeram_256x128]
$ring setPlacementStatus PLACED
$ring setOrient R180
set table [first_of fakeram_256x64]
set box [$table getBBox]
$table setPlacementStatus PLACED
$table setLocation [$box xMin] [expr {[$box yMin] - 1}]

# One channel, the last one made, without its keep-out
set last NULL
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set last $blockage
    }
}
odb::dbBlockage_destroy $last

# The first east pin moved to the north edge
set term [$block findBTerm wgd_disp_valid]
set die [$block getDieArea]
foreach bpin [$term getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $term]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M5] [expr {$x - 12}] [expr {[$die yMax] - 48}] [expr {$x + 12}] [$die yMax]
$bpin setPlacementStatus FIRM

# Signal routing allowed up to M9
$block setMaxRoutingLayer [[[[ord::get_db] getTech] findLayer M9] getRoutingLevel]

# One scan flop taken off its chain
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

# Synthesized cell area 3% of the core larger: the start utilization leaves
# its band
set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / ($units * $units)}]
$property setValue [expr {[$property getValue] + 0.03 * $core_area}]

write_db $::env(DAMAGE_OUT)
