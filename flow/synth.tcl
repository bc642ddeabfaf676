# ----------------------------------------------------------------------------
# synth.tcl   Yosys synthesis to the approved ASAP7 cells
# ----------------------------------------------------------------------------

yosys -import
source [file dirname [info script]]/settings.tcl

set num_queues $::env(NUM_QUEUES)
set design_json $::env(DESIGN_JSON)
file mkdir $report_dir $flow_dir/lib

# ============================================================================
# Libraries
# ============================================================================

# Yosys and ABC read plain Liberty, so the gzipped views get a run-time copy
set synth_libs {}
foreach lib $slow_libs {
    regexp {_(L|R|SL)VT_} $lib -> flavour
    if {$flavour ni $synth_flavours} {
        continue
    }
    set plain $flow_dir/lib/[file rootname [file tail $lib]]
    if {[file extension $lib] ne ".gz"} {
        set plain $lib
    } elseif {![file exists $plain]} {
        exec gzip -dc $lib > $plain.tmp
        file rename -force $plain.tmp $plain
    }
    lappend synth_libs $plain
}

set handle [open $dont_use_file]
set dont_use [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $dont_use] < 100} {
    error "synth.tcl: $dont_use_file holds [llength $dont_use] cells, expected the full exclusion list"
}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

set liberty_args {}
foreach lib $synth_libs {
    lappend liberty_args -liberty $lib
}

# ============================================================================
# Design
# ============================================================================

foreach lib [concat $synth_libs $macro_libs] {
    read_liberty -lib $lib
}

# Behavioral macro models stay out: the kit's macros are black boxes here
set files [exec python3 -c {
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    if "rtl/macros/" not in name:
        print(name)
} $design_json]
if {[llength $files] == 0} {
    error "synth.tcl: $design_json lists no RTL file"
}

read_slang --top $design_top -G NUM_QUEUES=$num_queues {*}$files
hierarchy -check -top $design_top

# FSM recoding stays off: at 24 queues its extraction enumerated a 24-input
# register for most of an hour, and the RTL's state is already encoded by hand
synth -flatten -top $design_top -noabc -nofsm
foreach master $macro_masters {
    select -assert-count [dict get $macro_count $master] t:$master
}
opt -purge

# ============================================================================
# Registers
# ============================================================================

# Flops are named after their output bits so that equivalence matches them by name
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_size
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# ============================================================================
# Logic mapping
# ============================================================================

setundef -zero

set handle [open $flow_dir/abc.constr w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

set abc_steps {&get -n ; &st ; &dch ; &nf ; &st ; &syn2 ; &if -g -K 6 ; &synch2 ; &nf}
for {set round 0} {$round < 4} {incr round} {
    append abc_steps { ; &st ; &syn2 ; &if -g -K 6 ; &synch2 ; &nf}
}
append abc_steps { ; &put ; buffer -c ; topo ; stime -c ; upsize -c ; dnsize -c}
set handle [open $flow_dir/abc.script w]
puts $handle [string map {" ; " "\n"} $abc_steps]
close $handle

abc -script $flow_dir/abc.script {*}$liberty_args {*}$dont_use_args \
    -constr $flow_dir/abc.constr -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean -purge

# ============================================================================
# Checks and output
# ============================================================================

tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v.tmp

# Array flops come out of synthesis named by widened groups of words and some
# by the port they feed; the RTL comparison pairs registers by name
exec python3 [file dirname [info script]]/register_names.py $flow_dir/1_synth.v.tmp \
    --design $design_json --queues $num_queues --work $flow_dir/register_names >@ stdout 2>@ stderr
file rename -force $flow_dir/1_synth.v.tmp $flow_dir/1_synth.v
