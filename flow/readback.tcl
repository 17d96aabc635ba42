# Readback of the hand-off views

set view $::env(READBACK_VIEW)
set out $::env(READBACK_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

if {$view eq "library"} {
    # Read several hand-offs' abstracts and models into one library
    # As a chip's library would take them: the technology, every LEF, then
    # every Liberty model, each in the order given.
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef $::env(READBACK_LEFS) { read_lef $lef }
    foreach lib $::env(READBACK_LIBS) { read_liberty $lib }
    set results [open $out/library.tsv w]
    set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]

    # List every macro, and what each name finds
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set pins [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; $term getName }]
            puts $results [join [list master [$lib getName] [$master getName] [expr {[$master getWidth] / double($microns)}] \
                [expr {[$master getHeight] / double($microns)}] [join [lsort $pins] ,]] \t]
            lappend names [$master getName]
        }
    }
    foreach name [lsort -unique $names] {
        set master [[ord::get_db] findMaster $name]
        puts $results [join [list finds $name [[$master getLib] getName] [expr {[$master getWidth] / double($microns)}] \
            [expr {[$master getHeight] / double($microns)}]] \t]
    }

    # List every Liberty cell, and which library each name finds
    set names {}
    foreach lib_cell [get_lib_cells */*] {
        set pins [lmap pin [get_lib_pins -of_objects $lib_cell] { get_name $pin }]
        puts $results [join [list cell [get_full_name $lib_cell] [join [lsort $pins] ,]] \t]
        lappend names [get_name $lib_cell]
    }
    foreach name [lsort -unique $names] {
        set lib_cell [sta::find_liberty_cell $name]
        puts $results [join [list finds_cell $name [[$lib_cell liberty_library] name]] \t]
    }
    puts $results end
    close $results
    puts "readback: library of [llength $::env(READBACK_LEFS)] hand-offs listed in $out/library.tsv"
    exit
}

package require json

set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set grade $::env(READBACK_GRADE)
set handoff $::env(BUILD_DIR)/handoff
set cell $::env(READBACK_CELL)
set session ${view}_${grade}_${mode}_$corner
puts "readback: $session"

# Kit libraries of this corner
# Each family of cells is read once: the kit has two fast views of the RVT
# simple cells, and the first is the release that the other corners share.
set libs {}
foreach vt {LVT RVT SLVT} {
    set families {}
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
        regsub {_nldm_.*$} [file tail $lib] {} family
        if {$family in $families} continue
        lappend families $family
        lappend libs $lib
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_64x28} { lappend libs $platform/lib/NLDM/$macro.lib }

if {$view eq "flat"} {
    # Read the clock gates as the sign-off does, to time shift flat
    source flow/liberty_copies.tcl
    set libs [clock_gate_copies $libs $out/liberty_$session]

    # Read the routed netlist
    foreach lib $libs { read_liberty $lib }
    read_verilog $handoff/$cell.v
    link_design $cell
} else {
    # Read the abstract and the model, and wrap the block in a top of its own
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $handoff/$cell.lef
    foreach lib $libs { read_liberty $lib }
    read_liberty $handoff/[expr {$mode eq "func" ? "${cell}_$corner" : "${cell}_${mode}_$corner"}].lib
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "$handoff/$cell.lef has no $cell" }
    set widths {}
    set directions {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set name [$term getName]
        set bit -1
        regexp {^(.*)\[(\d+)\]$} $name -> name bit
        dict set directions $name [string tolower [$term getIoType]]
        dict set widths $name [expr {max($bit + 1, [dict exists $widths $name] ? [dict get $widths $name] : 0)}]
    }
    set wrapper [open $out/$session.v w]
    puts $wrapper "module ${cell}_top ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $wrapper "  [dict get $directions $name] $range$name;"
    }
    puts $wrapper "  $cell u_block ([join [lmap name [dict keys $widths] { string cat . $name ( $name ) }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $out/$session.v
    link_design ${cell}_top
}

# Read the grade's plain constraints, or a spoiled copy of them
set sdc $handoff/${grade}_${mode}_$corner.sdc
if {[info exists ::env(HANDOFF_SDC_EDIT)] && $::env(HANDOFF_SDC_EDIT) ne ""} {
    exec sed -f $::env(HANDOFF_SDC_EDIT) $sdc > $out/$session.sdc
    set sdc $out/$session.sdc
}
puts "readback: reading constraints $sdc"
read_sdc $sdc
puts "readback: constraints read"
if {$view eq "flat"} { read_spef $handoff/$cell.spef }

set results [open $out/$session.tsv w]
proc result {args} { puts $::results [join $args \t] }
proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }

# Run a report and keep its text
# The timer runs the report outside this procedure, so the command goes
# through a global.
proc report_text {command} {
    set ::report_command $command
    sta::with_output_to_variable text { eval $::report_command }
    return $text
}

# Gaps in the constraints
# Every warning of check_setup is kept with the pins it lists. Ports that
# lack an input or output delay are kept apart: the resets, and the ports
# that a mode leaves unused, are bound by set_max_delay alone.
set text [report_text {check_setup -verbose}]
puts $text
set heading ""
foreach line [split $text \n] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} continue
    if {$heading eq "" || ![regexp {^\s+(\S+)$} $line -> name]} continue
    if {[regexp {missing set_(input|output)_delay} $heading]} {
        result undelayed $name
    } else {
        result gap $heading $name
    }
}

# Slack of every port
foreach port [concat [all_inputs] [all_outputs]] {
    set state free
    if {[sta::is_clock_src [sta::get_port_pin $port]]} { set state clock }
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} { set state constant }
    result port [get_full_name $port] [sta::port_direction $port] $state \
        [get_property $port slack_max] [get_property $port slack_min]
}

# Sampled ports
# Each bus is sampled at its west and east end, by the pin table, and every
# other port that is neither a clock nor held constant is taken whole.
set pins [open $handoff/${cell}_pins.csv]
set west {}
set east {}
foreach line [lrange [split [read $pins] \n] 2 end] {
    if {$line eq ""} continue
    lassign [split $line ,] index name interface lane direction layer x y
    set bus [regsub {\[\d+\]$} $name {}]
    if {![dict exists $west $bus]} { dict set west $bus $name }
    dict set east $bus $name
}
close $pins
set samples [lsort -unique [concat [dict values $west] [dict values $east]]]

# Latest and earliest arrival that the pin allows (inputs), or clock to
# output (outputs), over both edges of the data, and whether a clocked check
# or a path delay bounds it
proc worst_path {port side edge} {
    set direction [expr {[sta::port_direction $port] eq "input" ? "from" : "to"}]
    set text [report_text [list report_checks -${edge}_$direction $port -path_delay $side -format json]]
    if {[string trim $text] eq "" || [string match "No paths*" [string trim $text]]} { return "" }
    set checks [dict get [json::json2dict $text] checks]
    if {![llength $checks]} { return "" }
    set check [lindex $checks 0]
    set start [dict get [lindex [dict get $check source_path] 0] arrival]
    set kind [dict get $check type]
    if {$direction eq "from"} {
        set slack [dict get $check slack]
        return [list [expr {$side eq "max" ? $start + $slack : $start - $slack}] $kind]
    }
    return [list [dict get $check data_arrival_time] $kind]
}

foreach name $samples {
    set port [get_ports $name]
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock_src $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
    set input [expr {[sta::port_direction $port] eq "input"}]
    foreach side {max min} check [expr {$input ? {setup hold} : {late early}}] {
        set values {}
        set kinds {}
        foreach edge {rise fall} {
            set found [worst_path $port $side $edge]
            if {$found eq ""} continue
            lappend values [lindex $found 0]
            lappend kinds [lindex $found 1]
        }
        if {![llength $values]} {
            result sample $name $check none none
            continue
        }
        set pick [expr {($side eq "max") == $input ? "min" : "max"}]
        result sample $name $check [ps [tcl::mathfunc::$pick {*}$values]] [join [lsort -unique $kinds] +]
    }
}
result end
close $results
puts "readback: $session done"
