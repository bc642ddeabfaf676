# ----------------------------------------------------------------------------
# views.tcl   Common set-up of the hand-off view scripts
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

# The make files pass their thread count; a run by hand keeps the flow's
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# An input named in the environment, which must exist and hold data
proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    set path $::env($name)
    if {![file isfile $path] || [file size $path] == 0} {
        error "$name: $path is missing or empty"
    }
    return $path
}

# An output named in the environment; an old copy is removed first, so a
# failed run leaves none behind
proc output_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    set path $::env($name)
    file mkdir [file dirname $path]
    file delete -force $path
    return $path
}

# A written view must hold data and a line matching each pattern (grep -E)
proc check_output {path args} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "$path was not written or is empty"
    }
    foreach pattern $args {
        if {[count_lines $path $pattern] == 0} {
            error "$path holds no line matching '$pattern'"
        }
    }
}

proc count_lines {path pattern} {
    # grep exits with 1 when nothing matches, and with 2 on a fault
    if {[catch {exec grep -c -E -- $pattern $path} count options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 1} {
            error "grep on $path failed: $count"
        }
        set count 0
    }
    return [string trim $count]
}

# Liberty of one corner: the slow list with its corner swapped, and the single
# typical view of each macro
proc read_corner {corner} {
    global slow_libs macro_libs platform_dir
    source $platform_dir/liberty_suppressions.tcl
    set tag _[string toupper $corner]_
    foreach lib $slow_libs {
        set path [string map [list _SS_ $tag] $lib]
        if {![file isfile $path]} {
            error "no $corner Liberty $path"
        }
        read_liberty $path
    }
    foreach lib $macro_libs {
        read_liberty $lib
    }
}
