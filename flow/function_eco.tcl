# Change of function on spare cells

source flow/common.tcl
read_libraries
set list_file $::env(ECO_LIST)
set checking [expr {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY) ne ""}]
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$build/eco_start"}]
set out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$build/eco_function"}]
read_db $start/$design.odb
read_sdc $func_sdc
source $rc_script
set block [ord::get_db_block]
set list_name [file rootname [file tail $list_file]]

# Stop at a line that cannot be made as a metal-only change
proc stop {where text} {
    error "$where: $text; no change made"
}

proc plain {name} { string map {\\ {}} $name }

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    return $net
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc signal_pins {inst io} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq $io} { lappend pins [[$iterm getMTerm] getName] }
    }
    return $pins
}

proc flop_output {inst} {
    foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

# An input pin that the change may move
proc find_load {where name} {
    if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} { stop $where "$name is not an instance pin" }
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} { stop $where "no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { stop $where "instance $inst_name has no pin $pin_name" }
    if {[$iterm getIoType] ne "INPUT"} { stop $where "pin $name is not free: it is an [string tolower [$iterm getIoType]]" }
    if {[$iterm getNet] eq "NULL"} { stop $where "pin $name is not free: it is on no net" }
    if {[string match spare_* [$inst getName]]} { stop $where "pin $name is not free: it belongs to a spare" }
    if {[dict exists $::moved $name]} { stop $where "pin $name is not free: [dict get $::moved $name] moves it" }
    dict set ::moved $name $where
    return $iterm
}

# A flip-flop named as a neighbour
proc find_flop {where name} {
    set inst [find_inst $name]
    if {$inst eq "NULL"} { stop $where "no instance $name" }
    if {[$inst findITerm CLK] eq "NULL" || [flop_output $inst] eq "NULL"} { stop $where "$name is not a flip-flop" }
    return $inst
}

# Spares by type
# A spare is free while every input is on a tie net of its cluster.
set spares {}
set tie_low {}
set tie_high {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(c\d+)_tielo_gates$} $name -> cluster]} { dict set tie_low $cluster $inst }
    if {[regexp {^spare_(c\d+)_tiehi$} $name -> cluster]} { dict set tie_high $cluster $inst }
    if {![regexp {^spare_(c\d+)_(.+)_(\d+)$} $name -> cluster type copy]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_${cluster}_tie_* [$net getName]]} { set free 0 }
    }
    if {$free} { dict lappend spares $type $inst }
}
set spare_count 0
dict for {type insts} $spares { incr spare_count [llength $insts] }
puts "function eco: $spare_count free spares of [dict size $spares] types in the start"

# Take the nearest free spare of a type
proc take_spare {where type x y} {
    set best ""
    set best_distance ""
    if {[dict exists $::spares $type]} {
        foreach inst [dict get $::spares $type] {
            if {[dict exists $::taken [$inst getName]]} continue
            lassign [inst_xy $inst] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    if {$best eq "" || $best_distance > [dbu $::spare_eco_reach]} {
        stop $where [format "no free spare %s within %.0f um of (%.1f, %.1f)" $type $::spare_eco_reach [microns $x] [microns $y]]
    }
    dict set ::taken [$best getName] $where
    return [list $best $best_distance]
}

# The nearest cluster's tie cell of a level
proc nearest_tie {level x y} {
    set best ""
    set best_distance ""
    dict for {cluster inst} [dict get [list low $::tie_low high $::tie_high] $level] {
        lassign [inst_xy $inst] tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Scan chains of the start
set chain_file $::env(ECO_CHAINS)
set chains {}
set chain_of {}
set file [open $chain_file]
gets $file header
while {[gets $file line] >= 0} {
    lassign [split $line \t] chain clock position instance
    dict lappend chains $chain $instance
    dict set chain_of $instance [list $chain $clock $position]
}
close $file

# Read the change list
# Every line is checked, and every spare chosen, before the first edit.
# A net written $name is made by one line and may be used by any other,
# before or after it.
if {![file isfile $list_file]} { error "no change list $list_file" }
set lines {}
set made {}
set used {}
set moved {}
set taken {}
set file [open $list_file]
set number 0
foreach line [split [read $file] \n] {
    incr number
    set where "[file tail $list_file]:$number"
    regsub {#.*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    set command [lindex $words 0]

    # Take the place that the spare is chosen near
    set at {}
    set at_index [lsearch -exact $words at]
    if {$at_index > 0} {
        set at [lrange $words [expr {$at_index + 1}] [expr {$at_index + 2}]]
        if {[llength $at] != 2 || ![string is double -strict [lindex $at 0]] || ![string is double -strict [lindex $at 1]]} {
            stop $where "'at' takes two numbers, x and y in um"
        }
        set words [lreplace $words $at_index [expr {$at_index + 2}]]
    }

    # tie low|high PIN...
    if {$command eq "tie"} {
        set level [lindex $words 1]
        if {$level ni {low high} || [llength $words] < 3} { stop $where "a tie names low or high and at least one pin" }
        set loads {}
        foreach name [lrange $words 2 end] { lappend loads [find_load $where $name] }
        lappend lines [dict create where $where command tie level $level loads $loads]
        continue
    }

    # gate TYPE $NET PIN=NET... [: PIN...]
    # flop TYPE $NET clock=FLOP scan=FLOP PIN=NET... [: PIN...]
    if {$command ni {gate flop}} { stop $where "unknown command $command" }
    set split [lsearch -exact $words :]
    if {$split < 0} { set split [llength $words] }
    if {$split < 4} { stop $where "a $command names its type, its net and its inputs" }
    set type [lindex $words 1]
    set net_name [lindex $words 2]
    if {![regexp {^\$(\w+)$} $net_name -> name]} { stop $where "the net that a $command makes is written \$name, not $net_name" }
    if {[dict exists $made $name]} { stop $where "net \$$name is made by [dict get $made $name] already" }
    dict set made $name $where
    set inputs {}
    set clock ""
    set scan ""
    set xs {}
    set ys {}
    foreach connection [lrange $words 3 [expr {$split - 1}]] {
        if {![regexp {^([^=]+)=(.+)$} $connection -> pin value]} { stop $where "$connection is not PIN=NET" }
        if {$command eq "flop" && $pin eq "clock"} {
            set clock [find_flop $where $value]
            lassign [inst_xy $clock] x y
            lappend xs $x
            lappend ys $y
            continue
        }
        if {$command eq "flop" && $pin eq "scan"} {
            set scan [find_flop $where $value]
            if {![dict exists $chain_of [plain [$scan getName]]]} { stop $where "$value is in no scan chain" }
            lassign [dict get $chain_of [plain [$scan getName]]] chain clock_name position
            if {$position == [llength [dict get $chains $chain]] - 1} { stop $where "$value ends scan chain $chain" }
            set next [find_inst [lindex [dict get $chains $chain] [expr {$position + 1}]]]
            if {$next eq "NULL" || [$next findITerm SI] eq "NULL" || [[$next findITerm SI] getNet] ne [[flop_output $scan] getNet]} {
                stop $where "the flip-flop after $value in scan chain $chain does not take its SI from $value"
            }
            continue
        }
        if {[dict exists $inputs $pin]} { stop $where "input $pin is given twice" }
        if {[regexp {^\$(\w+)$} $value -> use]} {
            dict lappend used $use $where
            dict set inputs $pin [list made $use]
        } else {
            set net [find_net $value]
            if {$net eq "NULL"} { stop $where "no net $value" }
            if {[string match spare_* [$net getName]]} { stop $where "net $value belongs to the spares" }
            dict set inputs $pin [list net $net]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    lassign [iterm_xy $iterm] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
    }
    if {$command eq "flop" && $clock eq ""} { stop $where "a flop names its clock=FLOP" }
    set loads {}
    foreach load_name [lrange $words [expr {$split + 1}] end] {
        set iterm [find_load $where $load_name]
        lappend loads $iterm
        lassign [iterm_xy $iterm] x y
        lappend xs $x
        lappend ys $y
    }

    # Choose the spare near the line's pins
    if {[llength $at]} {
        lassign [list [dbu [lindex $at 0]] [dbu [lindex $at 1]]] near_x near_y
    } elseif {[llength $xs]} {
        set near_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set near_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    } else {
        stop $where "the line has no pin in the layout to place its spare near; give 'at X Y'"
    }
    lassign [take_spare $where $type $near_x $near_y] spare distance

    # Every input of the spare is given, and only those
    set needed [signal_pins $spare INPUT]
    if {$command eq "flop"} {
        set needed [lsearch -all -inline -not -exact $needed CLK]
        if {$scan ne ""} { set needed [lsearch -all -inline -not -regexp $needed {^(SI|SE)$}] }
    }
    foreach pin [dict keys $inputs] {
        if {$pin ni $needed} { stop $where "spare $type has no input $pin to give" }
    }
    foreach pin $needed {
        if {![dict exists $inputs $pin]} { stop $where "input $pin of spare $type is not given" }
    }
    set outputs [signal_pins $spare OUTPUT]
    if {[llength $outputs] != 1} { error "$where: spare $type has [llength $outputs] outputs, and this script drives one" }
    lappend lines [dict create where $where command $command type $type name $name spare $spare inputs $inputs \
        output [lindex $outputs 0] loads $loads clock $clock scan $scan distance $distance]
    puts [format "function eco: %s: %s %s \$%s takes %s, %.1f um from (%.1f, %.1f)" $where $command $type $name \
        [plain [$spare getName]] [microns $distance] [microns $near_x] [microns $near_y]]
}
close $file
if {![llength $lines]} { stop [file tail $list_file] "no change in the list" }

# Made and used nets agree
dict for {name wheres} $used {
    if {![dict exists $made $name]} { stop [lindex $wheres 0] "net \$$name is used but never made" }
}
foreach entry $lines {
    if {[dict get $entry command] eq "tie"} continue
    set name [dict get $entry name]
    if {![dict exists $used $name] && ![llength [dict get $entry loads]]} {
        stop [dict get $entry where] "net \$$name is made but neither used nor given loads"
    }
}

# Loops of made nets pass through a flip-flop
set drivers {}
foreach entry $lines {
    if {[dict get $entry command] ne "gate"} continue
    set sources {}
    dict for {pin input} [dict get $entry inputs] {
        if {[lindex $input 0] eq "made"} { lappend sources [lindex $input 1] }
    }
    dict set drivers [dict get $entry name] [list $sources [dict get $entry where]]
}
proc visit {name path} {
    if {![dict exists $::drivers $name]} return
    if {$name in $path} {
        stop [lindex [dict get $::drivers $name] 1] "net \$$name is in a loop of gates without a flip-flop"
    }
    foreach source [lindex [dict get $::drivers $name] 0] { visit $source [concat $path [list $name]] }
}
foreach name [dict keys $drivers] { visit $name {} }
puts "function eco: [llength $lines] lines checked"
if {$checking} {
    puts "function eco: check only, no change made"
    exit
}

# Rewire
# OpenDB refuses to connect or disconnect a pin of a dont-touch instance or
# net, so each one that the change meets is released and held again.
set held {}
proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held $object
    }
}
proc move_pin {iterm net} {
    release [$iterm getInst]
    if {[$iterm getNet] ne "NULL"} {
        release [$iterm getNet]
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    release $net
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

set_routing_layers -signal $signal_layers -clock $clock_tree_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -start_incremental
set touched {}
set nets {}
file mkdir $out
set used_file [open $out/spares_used.tsv w]
puts $used_file "spare\tchange_list\tline"

# Make the nets first, so that lines can use them in any order
foreach entry $lines {
    if {[dict get $entry command] eq "tie"} continue
    set net_name eco_${list_name}_[dict get $entry name]
    if {[find_net $net_name] ne "NULL"} { error "net $net_name exists already" }
    dict set nets [dict get $entry name] [odb::dbNet_create $block $net_name]
}

foreach entry $lines {
    set where [dict get $entry where]
    if {[dict get $entry command] eq "tie"} {
        foreach iterm [dict get $entry loads] {
            lassign [iterm_xy $iterm] x y
            lassign [nearest_tie [dict get $entry level] $x $y] tie distance
            set tie_output [$tie findITerm [lindex [signal_pins $tie OUTPUT] 0]]
            if {[$tie_output getNet] eq "NULL"} {
                release $tie
                $tie_output connect [odb::dbNet_create $block eco_${list_name}_[$tie getName]]
            }
            puts [format "function eco: %s: %s on %s, %.1f um away" $where [plain [$iterm getName /]] \
                [plain [$tie getName]] [microns $distance]]
            move_pin $iterm [$tie_output getNet]
        }
        continue
    }
    set spare [dict get $entry spare]
    release $spare

    # Inputs
    dict for {pin input} [dict get $entry inputs] {
        lassign $input kind value
        set net [expr {$kind eq "made" ? [dict get $nets $value] : $value}]
        move_pin [$spare findITerm $pin] $net
    }

    # Clock and scan of a flip-flop
    if {[dict get $entry command] eq "flop"} {
        move_pin [$spare findITerm CLK] [[[dict get $entry clock] findITerm CLK] getNet]
        set scan [dict get $entry scan]
        if {$scan ne ""} {
            set scan_name [plain [$scan getName]]
            lassign [dict get $chain_of $scan_name] chain clock_name position
            set next [find_inst [lindex [dict get $chains $chain] [expr {$position + 1}]]]
            set scan_out [[flop_output $scan] getNet]
            move_pin [$spare findITerm SI] $scan_out
            move_pin [$spare findITerm SE] [[$scan findITerm SE] getNet]
            move_pin [$next findITerm SI] [dict get $nets [dict get $entry name]]
            dict set inserted $scan_name [plain [$spare getName]]
            puts "function eco: $where: [plain [$spare getName]] joins chain $chain after $scan_name, before [plain [$next getName]]"
        }
    }

    # Output and loads
    set output_net [dict get $nets [dict get $entry name]]
    [$spare findITerm [dict get $entry output]] connect $output_net
    dict set touched [$output_net getName] 1
    foreach iterm [dict get $entry loads] { move_pin $iterm $output_net }
    puts $used_file "[$spare getName]\t$list_file\t[lindex [split $where :] end]"
}
close $used_file
foreach object $held { $object setDoNotTouch 1 }
foreach entry $lines {
    if {[dict get $entry command] ne "tie"} { [dict get $entry spare] setDoNotTouch 1 }
}

# Chain description with the new flip-flop
set chains_file [open $out/scan_chains.tsv w]
puts $chains_file "chain\tclock\tposition\tinstance"
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach instance [dict get $chains $chain] {
        set clock_name [lindex [dict get $chain_of $instance] 1]
        puts $chains_file "$chain\t$clock_name\t$position\t$instance"
        incr position
        if {[info exists inserted] && [dict exists $inserted $instance]} {
            puts $chains_file "$chain\t$clock_name\t$position\t[dict get $inserted $instance]"
            incr position
        }
    }
}
close $chains_file

# Route the touched nets again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "function eco: [dict size $touched] nets touched: [lsort [dict keys $touched]]"
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
set violations [drt::detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations} { error "the change left $violations router violations" }
puts "function eco: [llength $lines] lines, [dict size $touched] nets touched"

write_db $out/$design.odb
