# Spoiled change lists from the final layout

source flow/common.tcl
set layout $build/final/$design.odb
if {![file readable $layout]} { error "cannot read $layout" }
read_db $layout
set block [ord::get_db_block]
set out_dir $::env(ECO_CASES_OUT)
set reach [dbu $spare_eco_reach]
set reach_um [format %.0f $spare_eco_reach]

proc plain {name} { string map {\\ {}} $name }

# Look names up as the stages do, plain or with escaped brackets
proc lookup {kind name} {
    set found [$::block find$kind $name]
    if {$found eq "NULL"} { set found [$::block find$kind [string map {[ \\[ ] \\]} $name]] }
    return $found
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [inst_xy [$iterm getInst]] x y }
    list $x $y
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc signal_pins {master io} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $io} { lappend pins [$mterm getName] }
    }
    return $pins
}

proc has_pin {master pin} { expr {[$master findMTerm $pin] ne "NULL"} }

proc flop_output {inst} {
    foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

# Output pin that drives a net, if a cell drives it
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return NULL
}

# Items are {name object place}, sorted by distance and then by name
proc sort_near {items point} {
    set keyed [lmap item [lsort -index 0 $items] { list [distance [lindex $item 2] $point] $item }]
    lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }
}

proc count_within {items point limit} {
    set count 0
    foreach item $items {
        if {[distance [lindex $item 2] $point] <= $limit} { incr count }
    }
    return $count
}

# Sort the instances
# Spares are free while every input is on a tie net of their cluster.
set spares {}
set clusters {}
set registers {}
set logic {}
set gates {}
set unscanned {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^spare_(c\d+)_(.+)_(\d+)$} $name -> cluster type copy]} {
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_${cluster}_tie_* [$net getName]]} { set free 0 }
        }
        dict lappend clusters $cluster [list $name $type $free $inst]
        if {$free} { dict lappend spares $type [list $name $inst [inst_xy $inst]] }
        continue
    }
    if {[string match spare_* $name]} continue
    if {[has_pin $master GCLK]} {
        lappend gates [list $name $inst]
    } elseif {[has_pin $master CLK] && [has_pin $master D] && [flop_output $inst] ne "NULL"} {
        lappend registers [list $name $inst [inst_xy $inst]]
        if {![has_pin $master SI]} { lappend unscanned $name }
    } elseif {[has_pin $master A1] && [has_pin $master A2] && [llength [signal_pins $master OUTPUT]] == 1} {
        lappend logic [list $name $inst [inst_xy $inst]]
    }
}
puts "eco cases: [llength $registers] registers, [llength $logic] cells with inputs A1 and A2,\
    [llength $gates] clock gates, [dict size $clusters] spare clusters in $layout"
foreach type {INVx2 NOR2x1 XOR2x2 SDFHx1} {
    if {![dict exists $spares $type]} { error "no free spare $type in $layout" }
}

# Anchor: the cluster nearest the core's centre with every spare free
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set anchor ""
foreach cluster [lsort [dict keys $clusters]] {
    set members [lsort -index 0 [dict get $clusters $cluster]]
    if {[llength [lsearch -all -index 2 $members 0]]} continue
    set inverter [lsearch -inline -index 1 $members INVx2]
    if {$inverter eq ""} continue
    set place [inst_xy [lindex $inverter 3]]
    if {$anchor eq "" || [distance $place $centre] < [distance $anchor_place $centre]} {
        set anchor $cluster
        set anchor_place $place
        set spare_inverter [lindex $inverter 0]
    }
}
if {$anchor eq ""} { error "no spare cluster with every spare free" }
set tie_net spare_${anchor}_tie_gates
if {[lookup Net $tie_net] eq "NULL"} { error "cluster $anchor has no net $tie_net" }
puts [format "eco cases: anchor cluster %s at (%.1f, %.1f) um" $anchor {*}[lmap value $anchor_place { microns $value }]]

# Everything near the anchor lies within half the reach, so that every
# line that must pass finds its spare there.
proc near_anchor {what point} {
    if {[distance $point $::anchor_place] > $::reach / 2} {
        error [format "%s stands %.1f um from the anchor, more than half the reach" $what [microns [distance $point $::anchor_place]]]
    }
}

# Three nets into the D pins of the registers nearest the anchor, each
# driven by a cell within half the reach of it
set nets {}
foreach entry [sort_near $registers $anchor_place] {
    set net [[[lindex $entry 1] findITerm D] getNet]
    if {$net eq "NULL" || [string match spare_* [$net getName]] || [plain [$net getName]] in $nets} continue
    set source [driver $net]
    if {$source eq "NULL" || [string match spare_* [[$source getInst] getName]]} continue
    if {[distance [iterm_xy $source] $anchor_place] > $reach / 2} continue
    lappend nets [plain [$net getName]]
    if {[llength $nets] == 3} break
}
if {[llength $nets] < 3} { error "fewer than three driven D nets near the anchor" }
lassign $nets net_a net_b net_c
puts "eco cases: nets $net_a, $net_b, $net_c"

# Two cells with inputs A1 and A2 on nets, nearest the anchor
set cells {}
foreach entry [sort_near $logic $anchor_place] {
    set inst [lindex $entry 1]
    if {[[$inst findITerm A1] getNet] eq "NULL" || [[$inst findITerm A2] getNet] eq "NULL"} continue
    if {[string first / [$inst getName]] >= 0} continue
    near_anchor "cell [lindex $entry 0]" [lindex $entry 2]
    lappend cells $inst
    if {[llength $cells] == 2} break
}
if {[llength $cells] < 2} { error "fewer than two cells with inputs A1 and A2 near the anchor" }
lassign [lmap inst $cells { plain [$inst getName] }] cell_one cell_two
set cell_output [lindex [signal_pins [[lindex $cells 0] getMaster] OUTPUT] 0]
if {[has_pin [[lindex $cells 0] getMaster] Z9]} { error "$cell_one has a pin Z9" }
puts "eco cases: cells $cell_one and $cell_two"

# The scan flip-flop nearest the anchor whose output feeds another's SI directly
set neighbour ""
foreach entry [sort_near $registers $anchor_place] {
    set inst [lindex $entry 1]
    if {![has_pin [$inst getMaster] SI]} continue
    set net [[flop_output $inst] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && ![string match spare_* [[$iterm getInst] getName]]} {
            set neighbour [plain [$inst getName]]
            break
        }
    }
    if {$neighbour ne ""} {
        near_anchor "flip-flop $neighbour" [lindex $entry 2]
        break
    }
}
if {$neighbour eq ""} { error "no scan flip-flop that feeds another's SI" }
puts "eco cases: scan neighbour $neighbour"

# Last flip-flop of the highest chain, traced from its scan_out port
# through the buffers before the port
set chain -1
while {[$block findBTerm "scan_out\[[expr {$chain + 1}]\]"] ne "NULL"} { incr chain }
if {$chain < 0} { error "no scan_out port" }
set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
set chain_end ""
for {set step 0} {$step < 20 && $chain_end eq ""} {incr step} {
    set source [driver $net]
    if {$source eq "NULL"} { error "scan_out\[$chain\] is not driven by a cell" }
    set inst [$source getInst]
    if {[has_pin [$inst getMaster] CLK]} {
        set chain_end [plain [$inst getName]]
    } else {
        set inputs [signal_pins [$inst getMaster] INPUT]
        if {[llength $inputs] != 1} { error "scan_out\[$chain\] meets [plain [$inst getName]], which is no buffer" }
        set net [[$inst findITerm [lindex $inputs 0]] getNet]
    }
}
if {$chain_end eq ""} { error "no flip-flop within 20 cells of scan_out\[$chain\]" }
puts "eco cases: chain $chain ends at $chain_end"

# A flip-flop without scan input, first by name (a synchronizer stage)
if {![llength $unscanned]} { error "every flip-flop has a scan input" }
set unscanned_flop [lindex [lsort $unscanned] 0]

# The first clock gate by name with its test enable on a net
set gate ""
foreach entry [lsort -index 0 $gates] {
    lassign $entry name inst
    set enable [$inst findITerm SE]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
        set gate $name
        set gate_output [lindex [signal_pins [$inst getMaster] OUTPUT] 0]
        break
    }
}
if {$gate eq ""} { error "no clock gate with its SE on a net" }
set unit [lindex [split $gate .] 0]
puts "eco cases: clock gate $gate"

# Names that the layout must not hold
if {[lookup Net no_such_net] ne "NULL"} { error "the layout has a net no_such_net" }
if {[lookup Net eco_case_net] ne "NULL"} { error "the layout has a net eco_case_net" }
if {[lookup Inst $unit.no_such_gate] ne "NULL"} { error "the layout has an instance $unit.no_such_gate" }
if {[dict exists $spares BUFx12] || [llength [lsearch -all -index 1 [concat {*}[dict values $clusters]] BUFx12]]} {
    error "the spare clusters hold BUFx12"
}
if {[has_pin [[lindex [dict get $spares NOR2x1] 0 1] getMaster] C]} { error "the spare NOR2x1 has an input C" }
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} { error "scan_en is on no net" }
set scan_en [plain [$scan_en getName]]

# Electrical reach: the free XOR2x2 with the fewest others within reach, and
# the 50 register D pins nearest it. Every spare that a line can take lies
# within the reach plus the farthest pin's distance of it, and fewer than
# 50 do, so the lines run out of spares.
set xors [lsort -index 0 [dict get $spares XOR2x2]]
set centre_xor ""
foreach entry $xors {
    set count [count_within $xors [lindex $entry 2] $reach]
    if {$centre_xor eq "" || $count < $centre_count} {
        set centre_xor $entry
        set centre_count $count
    }
}
set centre_place [lindex $centre_xor 2]
set d_pins {}
foreach entry $registers {
    set iterm [[lindex $entry 1] findITerm D]
    if {[$iterm getNet] eq "NULL"} continue
    lappend d_pins [list "[lindex $entry 0]/D" $iterm [iterm_xy $iterm]]
}
set d_pins [lrange [sort_near $d_pins $centre_place] 0 49]
if {[llength $d_pins] < 50} { error "fewer than 50 register D pins" }
set farthest [distance [lindex $d_pins end 2] $centre_place]
set within [count_within $xors $centre_place [expr {$reach + $farthest}]]
if {$within >= 50} { error "$within free XOR2x2 lie within reach of the 50 pins, so the case cannot run out" }
puts [format "eco cases: %s, %d free XOR2x2 within reach of its 50 nearest D pins (farthest %.1f um)" \
    [lindex $centre_xor 0] $within [microns $farthest]]

# Function reach: the core corner, 5 um inside, with the fewest free SDFHx1
# within reach, but at least one, and one flop line more than it has
set flops [dict get $spares SDFHx1]
set corner ""
set west [format %.1f [expr {[microns [$core xMin]] + 5}]]
set east [format %.1f [expr {[microns [$core xMax]] - 5}]]
set south [format %.1f [expr {[microns [$core yMin]] + 5}]]
set north [format %.1f [expr {[microns [$core yMax]] - 5}]]
foreach x_um [list $west $east] {
    foreach y_um [list $south $north] {
        set count [count_within $flops [list [dbu $x_um] [dbu $y_um]] $reach]
        if {$count && ($corner eq "" || $count < $corner_count)} {
            set corner [list $x_um $y_um]
            set corner_count $count
        }
    }
}
if {$corner eq ""} { error "no core corner with a free SDFHx1 within reach" }
puts "eco cases: corner ($corner) um with $corner_count free SDFHx1 within reach"

# Write the lists
# Each is a title, the rule that picked its names, the expected message
# and the lines, with the line numbers counted here.
set header "# Generated by flow/eco_cases.tcl (make eco-case-lists) from $layout. Do not edit."
proc write_case {folder name comments expect lines} {
    set file_name [file join $::out_dir $folder $name.eco]
    file mkdir [file dirname $file_name]
    set top [concat [list $::header] [lmap line $comments { expr {"# $line"} }]]
    set first [expr {[llength $top] + 2}]
    set expect [string map [list @1 "$name.eco:$first" @2 "$name.eco:[expr {$first + 1}]" \
        @n "$name.eco:[expr {$first + [llength $lines] - 1}]"] $expect]
    set file [open $file_name w]
    puts $file [join [concat $top [list "# expect: $expect"] $lines] \n]
    close $file
    puts "eco cases: $folder/$name.eco: $expect"
}

# Electrical stage
write_case eco no_spare_in_reach [list \
    "More XOR2x2 buffers than the clusters within reach hold, one a line on the" \
    "50 register D pins nearest the free XOR2x2 with the fewest others within" \
    "reach; $within lie within reach of any of the pins"] \
    "no free spare XOR2x2 within $reach_um um" [lmap pin $d_pins { expr {"buffer XOR2x2 [lindex $pin 0]"} }]
write_case eco no_spare_type [list "A type that no cluster holds, on the test enable of the first clock gate"] \
    "@1: no free spare BUFx12" [list "buffer BUFx12 $gate/SE"]
write_case eco pin_not_free [list "The first clock gate's output named as a load"] \
    "@1: pin $gate/$gate_output is not free" [list "buffer BUFx4 $gate/$gate_output"]
write_case eco unknown_net [list "A gate input on a net that the layout does not have"] \
    "@1: no net no_such_net" [list "gate NAND2x1 eco_case_net A=no_such_net B=$scan_en : $gate/SE"]
write_case eco unknown_pin [list "A pin of an instance that the layout does not have"] \
    "@1: no instance $unit.no_such_gate" [list "buffer BUFx4 $unit.no_such_gate/SE"]

# Function stage
set load_one $cell_one/A1
set load_two $cell_two/A1
set at_x [format %.1f [microns [lindex $anchor_place 0]]]
write_case function_eco bad_at [list "'at' with one number"] \
    "@1: 'at' takes two numbers" [list "gate INVx2 \$inverted at $at_x A=$net_a : $load_one"]
write_case function_eco bad_tie [list "A tie to a level that is neither low nor high"] \
    "@1: a tie names low or high" [list "tie medium $cell_two/A2"]
write_case function_eco chain_end [list "The last flip-flop of chain $chain as the scan neighbour"] \
    "@1: $chain_end ends scan chain $chain" \
    [list "flop SDFHx1 \$held clock=$neighbour scan=$chain_end D=$net_a : $load_one"]
write_case function_eco clock_not_flop [list "A gate named as the clock neighbour"] \
    "@1: $cell_one is not a flip-flop" [list "flop SDFHx1 \$held clock=$cell_one scan=$neighbour D=$net_a : $load_one"]
write_case function_eco empty [list "A list with comments alone"] "empty.eco: no change in the list; no change made" {}
write_case function_eco gate_loop [list "Two gates in a loop without a flip-flop"] \
    "@1: net \$first is in a loop of gates without a flip-flop" \
    [list "gate NOR2x1 \$first A=\$second B=$net_a : $load_one" "gate NOR2x1 \$second A=\$first B=$net_b : $load_two"]
write_case function_eco input_missing [list "A gate with one of its two inputs"] \
    "@1: input B of spare NOR2x1 is not given" [list "gate NOR2x1 \$one A=$net_a : $load_two"]
write_case function_eco input_twice [list "One input given twice"] \
    "@1: input A is given twice" [list "gate NOR2x1 \$both A=$net_a A=$net_b B=$net_c : $load_two"]
write_case function_eco made_twice [list "Two lines make the same net"] \
    "@2: net \$inverted is made by @1 already" \
    [list "gate INVx2 \$inverted A=$net_a : $load_one" "gate INVx2 \$inverted A=$net_b : $load_two"]
write_case function_eco moved_twice [list "One pin moved by two lines"] \
    "@2: pin $load_one is not free: @1 moves it" [list "gate INVx2 \$inverted A=$net_a : $load_one" "tie low $load_one"]
write_case function_eco never_made [list "A net used that no line makes"] \
    "@1: net \$elsewhere is used but never made" [list "gate NOR2x1 \$gated A=\$elsewhere B=$net_c : $load_two"]
write_case function_eco never_used [list "A net that is made and goes nowhere"] \
    "@1: net \$unused is made but neither used nor given loads" [list "gate INVx2 \$unused A=$net_a"]
write_case function_eco no_clock [list "A flip-flop without its clock"] \
    "@1: a flop names its clock=FLOP" [list "flop SDFHx1 \$held scan=$neighbour D=$net_a : $load_one"]
write_case function_eco no_place [list "A gate whose only input is a made net and that has no loads"] \
    "@2: the line has no pin in the layout to place its spare near" \
    [list "gate INVx2 \$inverted A=$net_a : $load_one" "gate INVx2 \$twice A=\$inverted"]
set flop_lines {}
for {set index 1} {$index <= $corner_count + 1} {incr index} {
    lappend flop_lines "flop SDFHx1 \$flop_$index at [join $corner] clock=$neighbour D=$net_a SI=$net_a SE=$net_a"
}
write_case function_eco no_spare_in_reach [list \
    "One SDFHx1 more than the clusters within reach hold, at the core corner" \
    "(5 um inside) with the fewest free SDFHx1 within reach, but at least one"] \
    "@n: no free spare SDFHx1 within $reach_um um" $flop_lines
write_case function_eco no_spare_type [list "A type that no cluster holds"] \
    "@1: no free spare BUFx12" [list "gate BUFx12 \$buffered A=$net_a : $load_one"]
write_case function_eco no_such_input [list "An input that the spare cell does not have"] \
    "@1: spare NOR2x1 has no input C to give" [list "gate NOR2x1 \$three A=$net_a B=$net_b C=$net_c : $load_two"]
write_case function_eco not_instance_pin [list "A load that names no pin"] \
    "@1: $cell_one is not an instance pin" [list "gate INVx2 \$inverted A=$net_a : $cell_one"]
write_case function_eco not_pin_net [list "An input without its net"] \
    "@1: A is not PIN=NET" [list "gate INVx2 \$inverted A : $load_one"]
write_case function_eco output_load [list "An output named as a load"] \
    "@1: pin $cell_one/$cell_output is not free: it is an output" [list "gate INVx2 \$inverted A=$net_a : $cell_one/$cell_output"]
write_case function_eco plain_net [list "A made net written without \$"] \
    "@1: the net that a gate makes is written \$name" [list "gate INVx2 inverted A=$net_a : $load_one"]
write_case function_eco short_gate [list "A gate without inputs"] \
    "@1: a gate names its type, its net and its inputs" [list "gate INVx2 \$inverted"]
write_case function_eco spare_load [list "A spare's input named as a load"] \
    "@1: pin $spare_inverter/A is not free: it belongs to a spare" [list "gate INVx2 \$inverted A=$net_a : $spare_inverter/A"]
write_case function_eco spare_net [list "An input on a tie net of the spares"] \
    "@1: net $tie_net belongs to the spares" [list "gate INVx2 \$inverted A=$tie_net : $load_one"]
write_case function_eco unknown_command [list "A command that the list language does not have"] \
    "@1: unknown command wire" [list "wire \$held A=$net_a"]
write_case function_eco unknown_instance [list "A load on an instance that the layout does not have"] \
    "@1: no instance $unit.no_such_gate" [list "gate INVx2 \$inverted A=$net_a : $unit.no_such_gate/A"]
write_case function_eco unknown_net [list "An input on a net that the layout does not have"] \
    "@1: no net no_such_net" [list "gate INVx2 \$inverted A=no_such_net : $load_one"]
write_case function_eco unknown_pin [list "A load on a pin that the cell does not have"] \
    "@1: instance $cell_one has no pin Z9" [list "gate INVx2 \$inverted A=$net_a : $cell_one/Z9"]
write_case function_eco unscanned_neighbour [list "A flip-flop without scan input, which no chain holds, as the scan neighbour"] \
    "@1: $unscanned_flop is in no scan chain" \
    [list "flop SDFHx1 \$held clock=$neighbour scan=$unscanned_flop D=$net_a : $load_one"]

puts "eco cases: 34 lists written under $out_dir"
