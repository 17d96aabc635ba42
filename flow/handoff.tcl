# Hand-off views of the routed block

source flow/common.tcl

# Timing models, abstract, netlist and parasitics (layout tool)
# Each mode and corner has a timing model, written in a session of its own;
# the functional ones keep the plain name. The other views are written once,
# from the functional session at the slow corner. Every session belongs to
# one speed grade, whose wclk period the constraints take from
# WCLK_PERIOD_PS.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set grade $::env(HANDOFF_GRADE)
set period $::env(WCLK_PERIOD_PS)
# Cell name of the views, which may differ from the layout's own
set cell $::env(HANDOFF_CELL)
set session $::env(HANDOFF_STEP)_${grade}_${mode}_$corner
set source_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set out $build/handoff
set work $build/handoff_work
file mkdir $out $work
set libs [expr {$corner eq "SS" ? $slow_libs : $fast_libs}]

# Split an SDC into whole commands, comments and blank lines kept
proc sdc_chunks {path} {
    set file [open $path]
    set chunks {}
    set pending ""
    foreach line [split [string trimright [read $file] \n] \n] {
        append pending $line
        if {[info complete $pending]} {
            lappend chunks $pending
            set pending ""
        } else {
            append pending \n
        }
    }
    close $file
    if {$pending ne ""} { error "$path ends inside a command" }
    return $chunks
}

# Copy a view, giving the cell the hand-off's name
# Each pattern holds NAME, the layout's name, between two groups, and must
# match exactly one line, so that a view whose format has changed stops the
# step instead of keeping the old name somewhere.
proc renamed_copy {source target patterns} {
    set file [open $source rb]
    set text [read $file]
    close $file
    foreach pattern $patterns {
        set pattern [string map [list NAME $::design] $pattern]
        set count [regsub -all -line $pattern $text "\\1$::cell\\2" text]
        if {$count != 1} { error "$source: '$pattern' matches $count lines, not 1" }
    }
    set file [open $target wb]
    puts -nonewline $file $text
    close $file
}

# Read the clock gates as the sign-off does, so that shift times the
# registers behind them
source flow/liberty_copies.tcl
set libs [clock_gate_copies $libs $work/liberty_$session]

if {$::env(HANDOFF_STEP) eq "model"} {
    foreach lib $libs { read_liberty $lib }
    read_db $build/final/$design.odb
    set ::clock_tree_built 1
    source tools/timer_settings.tcl

    # Read the constraints without the driving cells
    # A timing model counts the clock port's driving cell into every arc, so
    # the model comes from a copy of the constraints with the
    # set_driving_cell lines taken out.
    set kept [lsearch -all -inline -not -regexp [sdc_chunks $source_sdc] {^\s*set_driving_cell\s}]
    if {[llength $kept] == [llength [sdc_chunks $source_sdc]]} { error "no set_driving_cell line found in $source_sdc" }
    set view_sdc [open $work/views_${grade}_$mode.sdc w]
    puts $view_sdc [join $kept \n]
    close $view_sdc
    read_sdc $work/views_${grade}_$mode.sdc
    read_spef $build/final/$design.spef

    # Write the model into the hand-off, or into HANDOFF_MODEL_DIR alone
    # The models serve every grade. A model written at another grade's
    # period, for the comparison, goes to a folder of its own and leaves the
    # other views alone.
    set model_dir $out
    if {[info exists ::env(HANDOFF_MODEL_DIR)] && $::env(HANDOFF_MODEL_DIR) ne ""} { set model_dir $::env(HANDOFF_MODEL_DIR) }
    file mkdir $model_dir
    set name [expr {$mode eq "func" ? "${cell}_$corner" : "${cell}_${mode}_$corner"}]
    write_timing_model -library_name $name -cell_name $cell $model_dir/$name.lib
    puts "handoff: $model_dir/$name.lib, cell $cell, grade $grade, wclk $period ps"
    if {$model_dir eq $out && $mode eq "func" && $corner eq "SS"} {
        # Block every layer that the block uses over the whole die, so that a
        # router at the top sees no channel through it.
        write_abstract_lef -bloat_occupied_layers $work/$design.lef
        write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $work/$design.v

        # Name the abstract, netlist and parasitics after the hand-off cell
        renamed_copy $work/$design.lef $out/$cell.lef {{^(MACRO )NAME()$} {^(\s*FOREIGN )NAME( )} {^(END )NAME()$}}
        renamed_copy $work/$design.v $out/$cell.v {{^(module )NAME( )}}
        renamed_copy $build/final/$design.spef $out/$cell.spef {{^(\*DESIGN ")NAME(")$}}
        puts "handoff: $out/$cell.lef, netlist and SPEF"
    }
} else {
    # Plain constraints (timer)
    # The committed SDC counts the port budgets from the register clock pin that
    # at_mean_arrival picks on this layout, and the layout tool's arrival there
    # differs from the timer's by up to 1.5 ps. So the constraints are written
    # by the timer that sign-off uses, from the hand-off netlist and parasitics,
    # one mode and corner at a time.
    foreach lib $libs { read_liberty $lib }
    read_verilog $out/$cell.v
    link_design $cell
    read_spef $out/$cell.spef
    set ::clock_tree_built 1
    read_sdc $source_sdc

    # Rewrite the constraints as plain SDC
    # at_mean_arrival picks the register clock pin nearest the mean arrival.
    # Written out, each budget holds that pin's arrival as a number instead:
    # late for -max, early for -min, as the timer takes the reference pin. Every
    # other command is written with its variables and object lists filled in.
    # A command that is neither SDC nor a plain Tcl step stops the script.
    set plain_commands {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_propagated_clock set_clock_groups set_case_analysis set_driving_cell set_drive set_load
        set_input_transition set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay
        set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
        set_max_fanout group_path
    }
    set object_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs all_clocks all_registers}

    proc plain_word {word} {
        if {[dict exists $::plain_objects $word] || [regexp {^[-+\w.:/*]+$} $word]} { return $word }
        list $word
    }

    proc plain_object {command args} {
        set text "\[[join [concat $command [lmap word $args { plain_word $word }]]]\]"
        dict set ::plain_objects $text 1
        return $text
    }

    # Arrival of the rising edge of a clock at a pin, early and late
    # The timer runs the report outside this procedure, so the pin goes through
    # a global.
    proc edge_arrival {clock pin} {
        set ::arrival_pin $pin
        sta::with_output_to_variable text { report_arrival -digits 6 $::arrival_pin }
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "no $clock arrival at [get_full_name $pin]"
        }
        list $early $late
    }

    proc plain_reference {clock} {
        if {![dict size $::references]} {
            lappend ::plain_lines "# Propagate every clock, as at_mean_arrival does once the tree is built" \
                "set_propagated_clock \[all_clocks\]"
        }
        if {![dict exists $::references $clock]} {
            set words [at_mean_arrival $clock]
            set at [lsearch -exact $words -reference_pin]
            if {$at < 0} { error "at_mean_arrival gave no reference pin for $clock: the clock has no tree here" }
            set pin [lindex $words $at+1]
            lassign [edge_arrival $clock $pin] early late
            dict set ::references $clock [dict create pin [get_full_name $pin] early $early late $late \
                mean [mean_clock_arrival $clock]]
        }
        return [list -clock $clock -reference_pin "@$clock"]
    }

    proc plain_command {command args} {
        set reference ""
        set words {}
        set positions {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word eq "-reference_pin" && [string match @* [lindex $args $index+1]]} {
                set reference [string range [lindex $args [incr index]] 1 end]
                continue
            }
            if {$word in {-clock -from -to -through -rise_from -rise_to -fall_from -fall_to -rise_through -fall_through
                    -name -period -waveform -source -lib_cell -pin -library -from_pin -to_pin -master_clock
                    -divide_by -multiply_by -edges -edge_shift -group -logically_exclusive -physically_exclusive
                    -asynchronous -cell_delay_value}} {
                lappend words $word [lindex $args [incr index]]
                continue
            }
            if {![string match -* $word] || [string is double -strict $word]} { lappend positions [llength $words] }
            lappend words $word
        }
        if {$reference eq ""} {
            lappend ::plain_lines [join [concat $command [lmap word $words { plain_word $word }]]]
            return
        }
        if {$command ni {set_input_delay set_output_delay}} { error "$command counts from a reference pin" }
        set delay_at [lindex $positions 0]
        set delay [lindex $words $delay_at]
        set sides [lmap side {-max -min} { if {$side in $words} { set side } else continue }]
        if {![llength $sides]} {
            set sides {-max -min}
            lappend words -max
        }
        set found [dict get $::references $reference]
        foreach side $sides {
            set arrival [dict get $found [expr {$side eq "-max" ? "late" : "early"}]]
            set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
            set line [lreplace $words $delay_at $delay_at [format %.3f $value]]
            set line [lmap word $line { expr {$word in {-max -min} ? $side : $word} }]
            lappend ::plain_lines [join [concat $command [lmap word $line { plain_word $word }]]]
        }
    }

    set plain_objects {}
    set references {}
    set child [interp create]
    foreach command $plain_commands { interp alias $child $command {} plain_command $command }
    foreach command $object_commands { interp alias $child $command {} plain_object $command }
    interp alias $child at_mean_arrival {} plain_reference
    interp alias $child source {} list
    $child eval { rename unknown {}; proc unknown {command args} { error "$command is not a plain SDC command" } }

    # Drop a paragraph whose commands write nothing
    # The wclk period's paragraph only reads WCLK_PERIOD_PS into a variable,
    # and its words about that variable would mislead a reader of the plain
    # file, which holds the period as a number.
    set lines {}
    set paragraph {}
    set commands 0
    set written 0
    foreach chunk [concat [sdc_chunks $source_sdc] [list ""]] {
        if {[regexp {^\s*$} $chunk]} {
            if {!$commands || $written} { lappend lines {*}$paragraph $chunk }
            set paragraph {}
            set commands 0
            set written 0
            continue
        }
        if {[regexp {^\s*#} $chunk]} {
            lappend paragraph $chunk
            continue
        }
        set plain_lines {}
        $child eval $chunk
        lappend paragraph {*}$plain_lines
        incr commands
        incr written [llength $plain_lines]
    }
    interp delete $child
    if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }

    # Say which grade and what each reference stands for, after the title
    set notes [list "# Generated by flow/handoff.tcl from $source_sdc on the routed layout at $corner. Do not edit." \
        "# Speed grade $grade (signoff/$grade.toml): wclk period $period ps." \
        "# Read it at $corner only: the port delays hold the clock arrivals of this corner." ""]
    dict for {clock found} $references {
        dict with found {}
        lappend notes "# $clock budgets count from the mean $clock arrival at the $clock registers at $corner," \
            [format "# %.1f ps. The committed constraints take it at %s," $mean $pin] \
            [format "# where the %s edge arrives %.3f ps early and %.3f ps late." $clock $early $late]
        puts [format "handoff: %s %s %s reference %s, mean %.1f ps, early %.3f ps, late %.3f ps" $grade $mode $clock $pin $mean $early $late]
    }
    set lines [linsert $lines 1 {*}$notes]
    set plain [open $out/${grade}_${mode}_$corner.sdc w]
    puts $plain [join $lines \n]
    close $plain
    puts "handoff: $out/${grade}_${mode}_$corner.sdc"

    # Record the port slacks under the committed constraints
    # The readback must find the same slacks under the plain ones. The
    # parasitics are read again, as sign-off does, because a net's reduced model
    # is kept from the first arrival that the constraints asked for.
    read_spef $out/$cell.spef
    # The gaps that check_setup finds under them are kept too: the readback
    # fails on any gap that the plain constraints add.
    set slacks [open $work/committed_${grade}_${mode}_$corner.tsv w]
    foreach port [concat [all_inputs] [all_outputs]] {
        puts $slacks [join [list port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]] \t]
    }
    sta::with_output_to_variable text { check_setup -verbose }
    set heading ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: (.*)$} $line -> heading]} continue
        if {$heading ne "" && [regexp {^\s+(\S+)$} $line -> name]} { puts $slacks [join [list gap $heading $name] \t] }
    }
    close $slacks
    puts "handoff: $work/committed_${grade}_${mode}_$corner.tsv"
}
