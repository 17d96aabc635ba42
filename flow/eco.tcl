# Metal-only change

source flow/common.tcl
read_libraries
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$build/eco_start"}]
set out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$build/eco_electrical"}]
read_db $start/$design.odb
read_sdc $func_sdc
source $rc_script
set block [ord::get_db_block]
set change_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "eco"}]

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
    return $iterm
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

# Spares by type
# A spare is free while every input is on a tie net of its cluster.
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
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
puts "eco: $spare_count free spares of [dict size $spares] types in the start"

# Take the nearest free spare of a type
proc take_spare {where type x y} {
    set best ""
    set best_distance ""
    if {[dict exists $::spares $type]} {
        foreach inst [dict get $::spares $type] {
            if {[dict exists $::taken [$inst getName]]} continue
            set box [$inst getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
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

# Read the change lists
# Every line is checked, and every spare chosen, before the first edit.
set lists [lsort [glob -nocomplain -directory $change_dir *.eco]]
if {![llength $lists]} { error "no change list in $change_dir" }
set changes {}
set taken {}
set moved {}
foreach list_file $lists {
    set file [open $list_file]
    set number 0
    foreach line [split [read $file] \n] {
        incr number
        set where "$list_file:$number"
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

        # buffer TYPE [at X Y] PIN...
        # gate TYPE NET [at X Y] INPUT=NET... : PIN...
        if {$command eq "buffer"} {
            if {[llength $words] < 3} { stop $where "a buffer names its type and at least one pin" }
            set type [lindex $words 1]
            set load_names [lrange $words 2 end]
            set inputs {}
            set output_net ""
        } elseif {$command eq "gate"} {
            set split [lsearch -exact $words :]
            if {$split < 4 || $split == [llength $words] - 1} { stop $where "a gate names its type, its net, its inputs, ':' and at least one pin" }
            set type [lindex $words 1]
            set output_net [lindex $words 2]
            if {[find_net $output_net] ne "NULL"} { stop $where "net $output_net exists already" }
            set inputs {}
            foreach connection [lrange $words 3 [expr {$split - 1}]] {
                if {![regexp {^([^=]+)=(.+)$} $connection -> pin net_name]} { stop $where "$connection is not PIN=NET" }
                set net [find_net $net_name]
                if {$net eq "NULL"} { stop $where "no net $net_name" }
                lappend inputs $pin $net
            }
            set load_names [lrange $words [expr {$split + 1}] end]
        } else {
            stop $where "unknown command $command"
        }

        # Check the loads
        set loads {}
        set sum_x 0
        set sum_y 0
        foreach name $load_names {
            set iterm [find_load $where $name]
            if {[dict exists $moved $name]} { stop $where "pin $name is not free: [dict get $moved $name] moves it" }
            dict set moved $name $where
            lappend loads $iterm
            lassign [iterm_xy $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        if {$command eq "buffer"} {
            set source [[lindex $loads 0] getNet]
            foreach iterm $loads {
                if {[$iterm getNet] ne $source} { stop $where "pins of a buffer must share one net, and [$iterm getName /] does not" }
            }
            set inputs [list A $source]
            set output_net [format "eco_%s_%d" [file rootname [file tail $list_file]] $number]
        }

        # Choose the spare
        set count [llength $loads]
        if {[llength $at]} {
            lassign [list [dbu [lindex $at 0]] [dbu [lindex $at 1]]] near_x near_y
        } else {
            lassign [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] near_x near_y
        }
        lassign [take_spare $where $type $near_x $near_y] spare distance
        foreach {pin net} $inputs {
            set iterm [$spare findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getIoType] ne "INPUT"} { stop $where "spare $type has no input $pin" }
        }
        lappend changes [dict create where $where list $list_file line $number spare $spare inputs $inputs \
            output_net $output_net loads $loads distance $distance]
        puts [format "eco: %s: %s %s takes %s, %.1f um from (%.1f, %.1f), for %d loads" $where $command $type \
            [$spare getName] [microns $distance] [microns $near_x] [microns $near_y] $count]
    }
    close $file
}

if {![llength $changes]} { stop $change_dir "no change in the lists" }

# Pins whose slew the change report compares
file mkdir $out
set used [open $out/spares_used.tsv w]
puts $used "spare\tchange_list\tline"
set pins [open $out/pins.tsv w]
puts $pins "pin\trole\tchange"
# Rewire
# OpenDB refuses to connect or disconnect a pin of a dont-touch instance,
# so each cell whose pins change is released and made dont-touch again.
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -start_incremental
set touched {}
foreach change $changes {
    set spare [dict get $change spare]
    set loads [dict get $change loads]
    set held {}
    foreach inst [concat [list $spare] [lmap iterm $loads { $iterm getInst }]] {
        if {[$inst isDoNotTouch]} {
            lappend held $inst
            $inst setDoNotTouch 0
        }
    }

    # Release the ties and connect the inputs
    foreach {pin net} [dict get $change inputs] {
        set iterm [$spare findITerm $pin]
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect $net
        dict set touched [$net getName] 1
    }

    # Drive the new net and move the loads onto it
    set output_net [odb::dbNet_create $block [dict get $change output_net]]
    foreach iterm [$spare getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { $iterm connect $output_net }
    }
    foreach iterm $loads { puts $pins "[plain [$iterm getName /]]\tmoved\t[dict get $change where]" }
    foreach {pin net} [dict get $change inputs] { puts $pins "[$spare getName]/$pin\tspare input\t[dict get $change where]" }
    foreach iterm $loads {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect $output_net
    }
    dict set touched [$output_net getName] 1
    foreach inst $held { $inst setDoNotTouch 1 }
    if {[llength $held]} {
        puts "eco: [dict get $change where]: dont-touch cleared and set again on [join [lmap inst $held { plain [$inst getName] }] {, }]"
    }
    $spare setDoNotTouch 1
    puts $used "[$spare getName]\t[dict get $change list]\t[dict get $change line]"
}
close $used
close $pins

# Route the touched nets again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets touched: [lsort [dict keys $touched]]"

# Detailed route
# On a routed block the router can stop on nets that the change never
# touched (DRT-1231, a pin without access point). Their wires are then
# destroyed too and the route runs once more.
proc route_detailed {} {
    detailed_route -output_drc $::out/drc.rpt -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer [lindex [split $::signal_layers -] 1]
}
set rerouted {}
if {[catch route_detailed message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    puts "eco: the router stopped: $message"
    foreach word [regexp -all -inline {\S+} $message] {
        set word [string trim $word {'",.()}]
        if {![regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} continue
        set inst [find_inst $inst_name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend rerouted [$net getName]
    }
    if {![llength $rerouted]} { error "the router stopped with DRT-1231, and no net could be read from: $message" }
    puts "eco: wires destroyed on [llength $rerouted] untouched nets: $rerouted"
    route_detailed
}
set violations [drt::detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations} { error "the change left $violations router violations" }

puts "eco: [llength $changes] changes, [dict size $touched] nets touched, [llength $rerouted] more rerouted after DRT-1231"

write_db $out/$design.odb
