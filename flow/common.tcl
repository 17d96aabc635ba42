# Common stage steps

source flow/settings.tcl

proc read_libraries {} {
    foreach lib $::slow_libs { read_liberty $lib }
}

# Open the database of an earlier stage with its libraries and constraints
proc open_stage {stage} {
    read_libraries
    read_db $::build/$stage/$::design.odb
    read_sdc $::func_sdc
    source $::rc_script
    set_dont_use $::dont_use
}

proc save_stage {stage} {
    file mkdir $::build/$stage
    write_db $::build/$stage/$::design.odb
}

proc microns {dbu} {
    expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc iterm_pin {iterm} {
    sta::db_to_sta_pin $iterm
}

# Place of an instance pin in database units, or its cell's centre
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Read the synchronizer instance paths written by synthesis
proc synchronizer_paths {} {
    set paths {}
    set file [open $::build/synth/synchronizers.txt]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 2} { lappend paths [lindex $line 1] }
    }
    close $file
    if {![llength $paths]} { error "no synchronizers listed in $::build/synth/synchronizers.txt" }
    return $paths
}

# True of an instance that sits inside one of the given instance paths
proc inside {inst paths} {
    set name [string map {\\ {}} [$inst getName]]
    foreach path $paths {
        if {[string first "$path." $name] == 0} { return 1 }
    }
    return 0
}

# Instance name without the escapes of the netlist
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Side of a placed memory that its signal pins stand on, with their span
proc pin_edge {inst} {
    set box [$inst getBBox]
    set sides {}
    set low {}
    set high {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] <= [$box xMin]} {
            dict incr sides west
        } elseif {[$pin xMax] >= [$box xMax]} {
            dict incr sides east
        } else {
            error "a pin of [plain_name $inst] stands on neither side edge"
        }
        if {$low eq "" || [$pin yMin] < $low} { set low [$pin yMin] }
        if {$high eq "" || [$pin yMax] > $high} { set high [$pin yMax] }
    }
    if {[dict size $sides] != 1} { error "the pins of [plain_name $inst] stand on both side edges" }
    list [lindex [dict keys $sides] 0] $low $high
}
