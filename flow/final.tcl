# ----------------------------------------------------------------------------
# final.tcl   Supply connection, fill count and final database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
read_db $flow_dir/6_5_eco.odb
source [file dirname [info script]]/restrictions.tcl

set block [ord::get_db_block]

# ============================================================================
# Supplies
# ============================================================================

global_connect

set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unconnected]} {
    error "final.tcl: [llength $unconnected] supply pins unconnected, first [lindex $unconnected 0]"
}

# ============================================================================
# Reports and checkpoint
# ============================================================================

set counts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DECAP|FILLER)} $master kind]} {
        dict incr counts $kind
    }
}
set handle [open $report_dir/final_fill.txt w]
dict for {kind count} $counts {
    puts $handle [format "%-10s %8d" $kind $count]
}
puts $handle [format "%-10s %8d" "unconnected supply pins" 0]
close $handle
tee -file $report_dir/final_area.txt -quiet {report_design_area}

write_db $flow_dir/6_final.odb
