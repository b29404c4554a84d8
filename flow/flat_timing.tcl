# ============================================================================
# flat_timing.tcl: both levels flat at one mode and corner
# ============================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set output $::env(FLAT_OUTPUT)

source flow/trg_top/settings.tcl

# ----------------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------------

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
read_lef $::env(FLAT_SRAM_LEF)
read_liberty $::env(KIT_LIB_$corner)
read_liberty $::env(FLAT_SRAM_LIB)

# The engine's abstract is not read, so every engine instance links to the
# routed netlist. The hierarchy is kept because read_spef -path and the
# boundary reports below need the engine pins.
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier trg_top

# Linking gives each copy a module of its own, named after the master.
set engines [get_cells -filter "ref_name =~ ${engine_master}*" *]
if {[llength $engines] != $engine_count} {
    error "flat: [llength $engines] instances of $engine_master, not $engine_count"
}
if {![llength [get_lib_cells -quiet */$sram_master]]} {
    error "flat: no Liberty cell $sram_master, so the SRAM derate would match nothing"
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

read_spef $::env(FLAT_TOP_SPEF)
foreach engine $engines {
    read_spef -path [get_full_name $engine] $::env(FLAT_ENGINE_SPEF)
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# A load set after the parasitics is timed wrongly until they are read
# again. The SDC loads only the top's ports.
read_spef $::env(FLAT_TOP_SPEF)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set section  [open $output/section.txt w]
set failures {}

proc judge {passed text} {
    global failures
    if {!$passed} {
        lappend failures $text
    }
    expr {$passed ? "pass" : "FAIL"}
}

puts $section [format "%s mode, %s corner" $mode $corner]
puts $section ""

# ----------------------------------------------------------------------------
# Annotation and constraints
# ----------------------------------------------------------------------------
# Unannotated drivers are judged by their loads. Tie cells and the antenna
# loads of the router drive no load and have no wire.

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated ""
set partial ""
set listing {}
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} continue
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} continue
    if {$unannotated ne "" && $partial eq "" && [regexp {^\s+(\S+)$} $line -> name]} {
        lappend listing $name
    }
}
if {$unannotated eq "" || $partial eq "" || [llength $listing] != $unannotated} {
    error "flat: annotation report not understood"
}
set unannotated_loaded {}
foreach name $listing {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] && [llength [get_pins -of_objects $net]] > 1} {
        lappend unannotated_loaded $name
    }
}

# Unconstrained endpoints are listed and not judged. check_setup also counts
# those that only a raw reset's path delay exception reaches, and each
# level's sign-off judges its own constraints.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
set engine_unconstrained {}
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    lappend unconstrained $name
    foreach engine $engines {
        if {[string match [get_full_name $engine]/* $name]} {
            lappend engine_unconstrained $name
        }
    }
}

puts $section [format "%-44s %8s  %s" "Check" "Count" "Result"]
puts $section [format "%-44s %8d  %s" "unannotated drivers" $unannotated "note"]
puts $section [format "%-44s %8d  %s" "unannotated drivers with loads" [llength $unannotated_loaded] \
    [judge [expr {![llength $unannotated_loaded]}] "unannotated loaded drivers: [lrange $unannotated_loaded 0 4]"]]
puts $section [format "%-44s %8d  %s" "partially unannotated drivers" $partial \
    [judge [expr {$partial == 0}] "$partial partially unannotated drivers"]]
puts $section [format "%-44s %8d  %s" "unconstrained endpoints, top" \
    [expr {[llength $unconstrained] - [llength $engine_unconstrained]}] "note"]
puts $section [format "%-44s %8d  %s" "unconstrained endpoints, engines" [llength $engine_unconstrained] "note"]
foreach name $unconstrained {
    puts $section "  unconstrained: $name"
}
puts $section ""

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

# An analysis that found no path reports an infinite slack.
foreach value [list $setup_wns $hold_wns] {
    if {abs($value) > 1e6} {
        error "flat: no timed path"
    }
}

puts $section [format "%-44s %8s  %s" "Slack" "ns" "Result"]
puts $section [format "%-44s %8.3f  %s" "setup, worst" $setup_wns [judge [expr {$setup_wns >= 0}] [format "setup slack %.3f ns" $setup_wns]]]
puts $section [format "%-44s %8.3f" "setup, total negative" $setup_tns]
puts $section [format "%-44s %8.3f  %s" "hold, worst" $hold_wns [judge [expr {$hold_wns >= 0}] [format "hold slack %.3f ns" $hold_wns]]]
puts $section [format "%-44s %8.3f" "hold, total negative" $hold_tns]
puts $section ""

set paths [open $output/paths.rpt w]
puts $paths "Worst setup and hold paths, $mode mode, $corner corner\n"
close $paths
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $output/paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $output/paths.rpt

# ----------------------------------------------------------------------------
# Clock arrival at every sink
# ----------------------------------------------------------------------------
# A sink's arrival is that of its active edge, midway between its early and
# late arrival and counted from that edge of the clock. The sinks are every
# register of both levels and both clock pins of every SRAM. The lockup
# latch counts at the edge that opens it, as the sign-off command counts it.
# An SRAM launches its read data on the falling edge but captures on the
# rising one, which the tree balances, so it counts at the rising edge.
# Clock gates are no sinks of the tree.

proc clock_arrival {pin clock edge} {
    with_output_to_variable text { report_arrival -digits 5 $pin }
    if {$edge eq "rise"} {
        set head [string map {( \\( ) \\) ^ \\^} "($clock ^) r "]
    } else {
        set head [string map {( \\( ) \\)} "($clock v) r \\S+ f "]
    }
    if {![regexp "${head}(\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "flat: no $edge arrival of $clock at [get_full_name $pin]"
    }
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    set origin [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
    list [expr {$early - $origin}] [expr {$late - $origin}] [expr {($early + $late) / 2.0 - $origin}]
}

proc engine_of {name} {
    foreach engine $::engines {
        set prefix [get_full_name $engine]
        if {[string match $prefix/* $name]} {
            return $prefix
        }
    }
    return ""
}

# Clock and active edge of every register clock pin
set edges {}
foreach clock [all_clocks] {
    foreach edge {rise fall} {
        foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
            set name [get_full_name $pin]
            if {[dict exists $edges $name]} {
                error "flat: $name is clocked by [dict get $edges $name] and by [get_name $clock] $edge"
            }
            dict set edges $name [list [get_name $clock] $edge]
        }
    }
}

# Spare flops of the second base (FLAT_SPARES, instance name patterns at
# either level) stay out of the sink groups. Their clock pins are tied low,
# so each must have no clock.
set spare_patterns {}
if {[info exists ::env(FLAT_SPARES)]} {
    set spare_patterns $::env(FLAT_SPARES)
}
set spare_pins    0
set spare_clocked {}

# Spares that an ECO has used (FLAT_SPARES_USED, its list of used spares,
# instance first on each line) are top registers like any other. Each used
# flop must have a clock.
set spare_used [dict create]
if {[info exists ::env(FLAT_SPARES_USED)] && $::env(FLAT_SPARES_USED) ne ""} {
    set stream [open $::env(FLAT_SPARES_USED)]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*([^#\s]+)} $line -> name]} {
            if {![llength [get_cells -quiet $name]]} {
                error "flat: used spare $name of $::env(FLAT_SPARES_USED) is not in the netlist"
            }
            dict set spare_used $name 1
        }
    }
    close $stream
    if {![dict size $spare_used]} {
        error "flat: $::env(FLAT_SPARES_USED) lists no spare"
    }
}
set used_pins      {}
set used_unclocked {}

proc is_spare {pin} {
    set leaf [get_name [get_cells -of_objects $pin]]
    foreach pattern $::spare_patterns {
        if {[string match $pattern $leaf]} {
            return 1
        }
    }
    return 0
}

set groups {}
set slews {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[dict size $spare_used] && [dict exists $spare_used [get_full_name [get_cells -of_objects $pin]]]} {
        lappend used_pins $name
        if {![dict exists $edges $name]} {
            lappend used_unclocked $name
            continue
        }
    } elseif {[llength $spare_patterns] && [is_spare $pin]} {
        incr spare_pins
        if {[dict exists $edges $name]} {
            lappend spare_clocked $name
        }
        continue
    }
    if {![dict exists $edges $name]} {
        error "flat: no clock at $name"
    }
    lassign [dict get $edges $name] clock edge
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
        set group "SRAM [get_property $pin lib_pin_name] pins"
        set edge rise
    } else {
        set engine [engine_of $name]
        set group [expr {$engine eq "" ? "top $clock registers" : "$engine registers"}]
    }
    dict lappend groups $group [concat [clock_arrival $pin $clock $edge] $name]
    dict lappend slews $group [list [get_property $pin slew_max] $name]
}

# Every group present, no other, the same registers at each engine position
# and both pins of each SRAM
set expected [list "top clk registers" "top axi_clk registers" "SRAM clk0 pins" "SRAM clk1 pins"]
foreach engine $engines {
    lappend expected "[get_full_name $engine] registers"
}
foreach group $expected {
    if {![dict exists $groups $group]} {
        error "flat: no clock sinks in the group $group"
    }
}
foreach group [dict keys $groups] {
    if {$group ni $expected} {
        error "flat: clock sinks outside the figures, in the group $group"
    }
}
set engine_sinks [lsort -unique [lmap engine $engines { llength [dict get $groups "[get_full_name $engine] registers"] }]]
if {[llength $engine_sinks] != 1} {
    error "flat: the engines have $engine_sinks register clock pins, not one count"
}
set sram_count [expr {$sram_columns * $sram_rows}]
foreach port {clk0 clk1} {
    if {[llength [dict get $groups "SRAM $port pins"]] != $sram_count} {
        error "flat: [llength [dict get $groups "SRAM $port pins"]] SRAM $port pins, not $sram_count"
    }
}

if {[llength $spare_patterns]} {
    set text [format "%d spare clock pins (%s), %d with a clock" $spare_pins $spare_patterns [llength $spare_clocked]]
    puts $section [format "%-60s %s" $text [judge [expr {$spare_pins > 0 && ![llength $spare_clocked]}] \
        "spare clock pins: $spare_pins found, clocked: [lrange $spare_clocked 0 4]"]]
}
if {[dict size $spare_used]} {
    set text [format "%d clock pins of used spares, %d without a clock" [llength $used_pins] [llength $used_unclocked]]
    puts $section [format "%-60s %s" $text [judge [expr {[llength $used_pins] > 0 && ![llength $used_unclocked]}] \
        "used spare clock pins: [llength $used_pins] found, no clock at: [lrange $used_unclocked 0 4]"]]
}
if {[llength $spare_patterns] || [dict size $spare_used]} {
    puts $section ""
}

puts $section [format "%-28s %7s %9s %9s %9s" "Clock sinks" "count" "min ns" "mean ns" "max ns"]
set all_times {}
foreach group $expected {
    set times [lmap sink [dict get $groups $group] { lindex $sink 2 }]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $section [format "%-28s %7d %9.3f %9.3f %9.3f" $group [llength $times] $low $mean $high]
    lappend all_times {*}$times
}
set insertion [tcl::mathfunc::max {*}$all_times]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_times]}]
set insertion_limit $::env(FLAT_INSERTION_MAX)
set skew_limit $::env(FLAT_SKEW_MAX)
puts $section [format "%-28s %7d %9s %9s %9.3f  limit %.3f  %s" "insertion, all sinks" [llength $all_times] "" "" \
    $insertion $insertion_limit [judge [expr {$insertion <= $insertion_limit}] [format "clock insertion %.3f ns" $insertion]]]
puts $section [format "%-28s %7s %9s %9s %9.3f  limit %.3f  %s" "skew, all sinks" "" "" "" \
    $skew $skew_limit [judge [expr {$skew <= $skew_limit}] [format "clock skew %.3f ns" $skew]]]
puts $section ""

# ----------------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------------
# The limit holds at the typical corner alone. The other corners give the
# figure for comparison.

set slew_limit  $::env(FLAT_CLOCK_SLEW_MAX)
set slew_corner $::env(FLAT_CLOCK_SLEW_CORNER)
puts $section [format "%-28s %7s %9s  %s" "Clock-pin slew" "count" "max ns" "worst pin"]
set all_slews {}
foreach group $expected {
    set worst [lindex [lsort -real -decreasing -index 0 [dict get $slews $group]] 0]
    puts $section [format "%-28s %7d %9.4f  %s" $group [llength [dict get $slews $group]] {*}$worst]
    lappend all_slews $worst
}
lassign [lindex [lsort -real -decreasing -index 0 $all_slews] 0] slew slew_pin
if {$corner eq $slew_corner} {
    set slew_result [judge [expr {$slew <= $slew_limit}] [format "clock-pin slew %.4f ns at %s" $slew $slew_pin]]
} else {
    set slew_result "note"
}
puts $section [format "%-28s %7s %9.4f  limit %.3f at %s  %s" "slew, all sinks" "" $slew $slew_limit $slew_corner $slew_result]
puts $section ""

# ----------------------------------------------------------------------------
# Registers that must be clock sinks
# ----------------------------------------------------------------------------
# Each name in FLAT_NEW_SINKS must be the register of exactly one top sink
# of clk, so that the figures above count it.

# A pin or instance name belongs to a register when it starts with the
# register's name followed by the cell suffix ($...) or the pin (/...).
proc of_register {name register} {
    set rest [string range $name [string length $register] end]
    expr {[string equal -length [string length $register] $register $name] && [string index $rest 0] in {$ /}}
}

set new_sinks {}
if {[info exists ::env(FLAT_NEW_SINKS)]} {
    set new_sinks $::env(FLAT_NEW_SINKS)
}
if {[llength $new_sinks]} {
    puts $section [format "%-32s %9s %9s  %s" "Required clk sinks" "mean ns" "slew ns" "Result"]
    set top_sinks [dict get $groups "top clk registers"]
    set top_slews [dict get $slews "top clk registers"]
    foreach register $new_sinks {
        set found {}
        foreach sink $top_sinks slew_entry $top_slews {
            if {[of_register [lindex $sink 3] $register]} {
                lappend found [list [lindex $sink 2] [lindex $slew_entry 0]]
            }
        }
        if {[llength $found] == 1} {
            lassign [lindex $found 0] mean slew_value
            puts $section [format "%-32s %9.3f %9.4f  %s" $register $mean $slew_value pass]
        } else {
            puts $section [format "%-32s %9s %9s  %s" $register - - \
                [judge 0 "$register is [llength $found] top clk sinks, not 1"]]
        }
    }
    puts $section ""
}

# ----------------------------------------------------------------------------
# Engine boundaries
# ----------------------------------------------------------------------------
# Every engine port is registered next to its pin, so each path through a
# pin starts or ends at a port register. Each path is also stated as the
# port delay that the engine's own constraints would see, against their
# budget: at most the top's side when late, at least 0 when early. The wire
# that crosses the boundary counts on the top's side in both directions.
# Paths under a path delay exception (the raw resets) have no clock to count
# from and give slack only.

set engine_sdc constraints/$engine_master.sdc
if {[info exists ::env(FLAT_ENGINE_SDC)] && $::env(FLAT_ENGINE_SDC) ne ""} {
    set engine_sdc $::env(FLAT_ENGINE_SDC)
}
set budget_text [read [set stream [open $engine_sdc]]]
close $stream
# The first value is the functional budget, the one under the scan test
# the shift budget.
set budgets [regexp -all -inline -line {^\s*set top_side\s+([0-9.]+)} $budget_text]
if {[llength $budgets] != 4} {
    error "flat: no functional and shift top_side budgets in $engine_sdc"
}
set budget [lindex $budgets [expr {$::env(SIGNOFF_MODE) eq "scan" ? 3 : 1}]]
set period [get_property [get_clocks clk] period]

# Mean early and late clock arrival at one engine's registers
proc engine_latency {engine} {
    set sinks [dict get $::groups "$engine registers"]
    set count [llength $sinks]
    list [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / $count}] \
         [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / $count}]
}

# The paths through some pins, one for each endpoint, read from the timing
# report: start and end points, group, points (pin and arrival), arrival,
# required, uncertainty and slack. The report is read because path objects
# past the first thousand or so of a session lose their points in the router.
proc boundary_paths {pins side} {
    with_output_to_variable text {
        report_checks -through $pins -path_delay $side -group_path_count 100000 \
            -endpoint_path_count 1 -fields {input_pins} -digits 4
    }
    set paths {}
    foreach block [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
        set path [dict create points {}]
        if {[regexp {^\s*(\S+)} $block -> start]} {
            dict set path start $start
        }
        set part data
        foreach line [split $block \n] {
            if {[regexp {^Endpoint: (\S+)} $line -> end]} {
                dict set path end $end
            } elseif {[regexp {^Path Group: (.+)$} $line -> group]} {
                dict set path group $group
            } elseif {$part eq "data" && [regexp {^\s+(-?[0-9.]+)\s+data arrival time} $line -> time]} {
                dict set path arrival $time
                set part required
            } elseif {$part eq "data" && [regexp {^\s+-?[0-9.]+\s+(-?[0-9.]+) [v^] (\S+) \(} $line -> time pin]} {
                dict lappend path points $pin $time
            } elseif {$part eq "required" && [regexp {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> delay]} {
                dict set path uncertainty $delay
            } elseif {$part eq "required" && [regexp {^\s+(-?[0-9.]+)\s+data required time} $line -> time]} {
                dict set path required $time
                set part slack
            } elseif {$part eq "slack" && [regexp {^\s+(-?[0-9.]+)\s+slack \(} $line -> slack]} {
                dict set path slack $slack
            }
        }
        foreach key {start end group arrival required slack} {
            if {![dict exists $path $key]} {
                error "flat: a path through [get_full_name [lindex $pins 0]] and others has no $key in its report"
            }
        }
        lappend paths $path
    }
    return $paths
}

# For inputs, the arrival at the first point inside the engine past the
# engine's mean clock arrival. For outputs, the clock arrival plus the
# uncertainty, less the time by which the top needs the data at the last
# point inside the engine, with one period for a late path.
proc port_delay {path engine direction side} {
    lassign [engine_latency $engine] early late
    set inside {}
    foreach {pin time} [dict get $path points] {
        if {[string match $engine/* $pin]} {
            lappend inside $time
        }
    }
    if {![llength $inside] || ![dict exists $path uncertainty]} {
        error "flat: a clocked path through $engine has no point inside it or no uncertainty"
    }
    if {$direction eq "in"} {
        return [expr {[lindex $inside 0] - ($side eq "max" ? $late : $early)}]
    }
    set needed [expr {[dict get $path required] - [dict get $path arrival] + [lindex $inside end]}]
    set clock  [expr {$side eq "max" ? $::period + $early : $late}]
    expr {$clock + [dict get $path uncertainty] - $needed}
}

# Slack, port delay, start and end point of every path through the pins.
# A path under a path delay exception has no port delay.
proc boundary_figures {pins engine direction side} {
    set figures {}
    foreach path [boundary_paths $pins $side] {
        set delay ""
        if {[dict get $path group] ne "path delay"} {
            set delay [port_delay $path $engine $direction $side]
        }
        lappend figures [list [dict get $path slack] $delay [dict get $path start] [dict get $path end]]
    }
    return $figures
}

# The figure with the latest (max) or earliest (min) port delay, or none
proc extreme {figures side} {
    set clocked [lsearch -all -inline -not -exact -index 1 $figures ""]
    if {![llength $clocked]} {
        return {}
    }
    lindex [lsort -real -index 1 [expr {$side eq "max" ? "-decreasing" : "-increasing"}] $clocked] 0
}

puts $section "Engine boundaries: worst slack of the paths through each engine's pins, and the"
puts $section [format "port delay that they leave the engine (budget at most %.3f ns late, at least 0 early)" $budget]
puts $section [format "%-10s %-4s %6s %9s %9s %9s %9s  %-6s %s" \
    "Engine" "" "ends" "setup ns" "hold ns" "late ns" "early ns" "Slack" "Budget"]
foreach engine $engines {
    set name [get_full_name $engine]
    set inputs  [get_pins -filter "direction == input" $name/*]
    set inputs  [lsearch -all -inline -not -exact $inputs [get_pins $name/clk]]
    set outputs [get_pins -filter "direction == output" $name/*]
    foreach direction {in out} pins [list $inputs $outputs] {
        set late_paths  [boundary_figures $pins $name $direction max]
        set early_paths [boundary_figures $pins $name $direction min]
        foreach side {max min} figures [list $late_paths $early_paths] {
            if {![llength [extreme $figures $side]]} {
                error "flat: no clocked $side path through the $direction pins of $name"
            }
        }
        set setup [tcl::mathfunc::min {*}[lmap figure $late_paths { lindex $figure 0 }]]
        set hold  [tcl::mathfunc::min {*}[lmap figure $early_paths { lindex $figure 0 }]]
        set late  [lindex [extreme $late_paths max] 1]
        set early [lindex [extreme $early_paths min] 1]
        set slack_result [judge [expr {$setup >= 0 && $hold >= 0}] \
            [format "%s %s slack: setup %.3f, hold %.3f ns" $name $direction $setup $hold]]
        set budget_result [judge [expr {$late <= $budget && $early >= 0}] \
            [format "%s %s port delay: late %.3f (at most %.3f), early %.3f ns (at least 0)" \
                $name $direction $late $budget $early]]
        puts $section [format "%-10s %-4s %6d %9.3f %9.3f %9.3f %9.3f  %-6s %s" \
            $name $direction [llength $late_paths] $setup $hold $late $early $slack_result $budget_result]
        foreach side {max min} {
            report_checks -through $pins -path_delay $side -digits 3 >> $output/paths.rpt
        }
    }
}
puts $section ""

# ----------------------------------------------------------------------------
# Interface groups
# ----------------------------------------------------------------------------
# The same budget, port delay by port delay, for each group of the engine's
# ports. The groups must name exactly the ports that the engine's budgets
# name, and hold every engine pin but the clock once.

set interface_groups {
    events       {evt_valid evt_events[*]}
    register_bus {reg_write reg_read reg_addr[*] reg_wdata[*]}
    reset        {rst_n}
    arm_in       {xarm_arm xarm_disarm}
    read_data    {eng_rdata[*] eng_rvalid}
    arm_out      {eng_arm_out eng_armed}
    trigger      {eng_trigger}
    test         {scan_en test_mode scan_in[*] scan_out[*]}
}

set budget_start [string first "# Port budgets" $budget_text]
if {$budget_start < 0} {
    error "flat: no port budget section in $engine_sdc"
}
set budget_ports {}
foreach {-> braced single} [regexp -all -inline {get_ports\s+(?:\{([^\}]*)\}|([^\s\]]+))} [string range $budget_text $budget_start end]] {
    lappend budget_ports {*}$braced {*}$single
}
set grouped [concat {*}[dict values $interface_groups]]
if {[llength $grouped] != [llength [lsort -unique $grouped]] || [lsort $grouped] ne [lsort -unique $budget_ports]} {
    error "flat: the interface groups name [lsort $grouped], the engine's budgets [lsort -unique $budget_ports]"
}

set group_lines {}
set trigger_lines {}
puts $section "Interface groups: the top's side of each group's ports, latest and earliest, with the"
puts $section [format "start and end point of its path (budget at most %.3f ns late, at least 0 early)" $budget]
puts $section [format "%-10s %-13s %5s %9s %9s  %s" "Engine" "Group" "pins" "late ns" "early ns" "Budget"]
foreach engine $engines {
    set name [get_full_name $engine]
    set others [lsearch -all -inline -not -exact [get_pins $name/*] [get_pins $name/clk]]
    set held {}
    dict for {group patterns} $interface_groups {
        set pins {}
        foreach pattern $patterns {
            set matched [get_pins -quiet $name/$pattern]
            if {![llength $matched]} {
                error "flat: no pin $name/$pattern"
            }
            lappend pins {*}$matched
        }
        lappend held {*}[lmap pin $pins { get_full_name $pin }]

        set figures {max {} min {}}
        foreach direction {in out} {
            set wanted [expr {$direction eq "in" ? "input" : "output"}]
            set side_pins {}
            foreach pin $pins {
                if {[get_property $pin direction] eq $wanted} {
                    lappend side_pins $pin
                }
            }
            if {![llength $side_pins]} continue
            foreach side {max min} {
                dict lappend figures $side {*}[boundary_figures $side_pins $name $direction $side]
            }
        }
        set late  [extreme [dict get $figures max] max]
        set early [extreme [dict get $figures min] min]
        if {![llength [dict get $figures max]]} {
            error "flat: no path through the $group pins of $name"
        }

        # A group that only the raw reset reaches, under its path delay
        # exception and without a hold check, has no clock to count a port
        # delay from. Its slack is judged with the rest.
        if {![llength $late] && ![llength $early]} {
            lassign [lindex [lsort -real -index 0 [dict get $figures max]] 0] slack - late_start late_end
            puts $section [format "%-10s %-13s %5d %9s %9s  %s" $name $group [llength $pins] - - unclocked]
            puts $section [format "             path delay exception, slack %.3f ns  %s -> %s" $slack $late_start $late_end]
            lappend group_lines [list group $mode $corner $name $group [format %.3f $budget] \
                - - $late_start $late_end - - unclocked]
            continue
        }
        foreach side {late early} {
            if {![llength [set $side]]} {
                error "flat: no clocked $side path through the $group pins of $name"
            }
        }

        # Each register that FLAT_TRIGGER_ENDPOINTS names for this engine
        # (ENGINE:REGISTER, or REGISTER for every engine) must be reached
        # from the trigger pin, late and early, and is then in the group's
        # figures.
        set wanted_ends {}
        if {$group eq "trigger" && [info exists ::env(FLAT_TRIGGER_ENDPOINTS)]} {
            foreach word $::env(FLAT_TRIGGER_ENDPOINTS) {
                set parts [split $word :]
                if {[llength $parts] == 1 || [lindex $parts 0] eq $name} {
                    lappend wanted_ends [lindex $parts end]
                }
            }
        }
        if {[llength $wanted_ends]} {
            foreach register $wanted_ends {
                set reached {}
                foreach side {max min} {
                    set delays {}
                    foreach figure [dict get $figures $side] {
                        if {[of_register [lindex $figure 3] $register] && [lindex $figure 1] ne ""} {
                            lappend delays [lindex $figure 1]
                        }
                    }
                    lappend reached $delays
                }
                lassign $reached late_delays early_delays
                if {[llength $late_delays] && [llength $early_delays]} {
                    lappend trigger_lines [format "%-10s %-28s %9.3f %9.3f" $name $register \
                        [tcl::mathfunc::max {*}$late_delays] [tcl::mathfunc::min {*}$early_delays]]
                } else {
                    lappend trigger_lines [format "%-10s %-28s %9s %9s  %s" $name $register - - \
                        [judge 0 "no timed path from $name/eng_trigger to $register"]]
                }
            }
        }

        lassign $late  - late_delay  late_start  late_end
        lassign $early - early_delay early_start early_end
        set result [judge [expr {$late_delay <= $budget && $early_delay >= 0}] \
            [format "%s %s port delay: late %.3f (at most %.3f), early %.3f ns (at least 0)" \
                $name $group $late_delay $budget $early_delay]]
        puts $section [format "%-10s %-13s %5d %9.3f %9.3f  %s" $name $group [llength $pins] $late_delay $early_delay $result]
        puts $section "             late   $late_start -> $late_end"
        puts $section "             early  $early_start -> $early_end"
        lappend group_lines [list group $mode $corner $name $group [format %.3f $budget] \
            [format %.3f $late_delay] [format %.3f $early_delay] $late_start $late_end $early_start $early_end $result]
    }
    if {[lsort $held] ne [lsort [lmap pin $others { get_full_name $pin }]]} {
        error "flat: the interface groups do not hold each pin of $name but the clock once"
    }
}
puts $section ""
if {[llength $trigger_lines]} {
    puts $section "Trigger paths to the named registers, counted in the trigger group"
    puts $section [format "%-10s %-28s %9s %9s" "Engine" "Endpoint" "late ns" "early ns"]
    foreach line $trigger_lines {
        puts $section $line
    }
    puts $section ""
}
close $section

# ----------------------------------------------------------------------------
# Summary line
# ----------------------------------------------------------------------------
# One row for the report's table, followed by each failed check. The file
# is written last and whole, so a session that stops early leaves none.

set verdict [expr {[llength $failures] ? "FAIL" : "pass"}]
set summary [open $output/result.txt.new w]
puts $summary [format "row %s %s %.3f %.3f %.3f %.3f %.3f %.3f %s" $mode $corner \
    $setup_wns $setup_tns $hold_wns $hold_tns $insertion $skew $verdict]
puts $summary [format "slew %s %s %.4f %s" $mode $corner $slew $slew_pin]
foreach line $group_lines {
    puts $summary [join $line " "]
}
foreach failure $failures {
    puts $summary "fail $mode $corner $failure"
}
close $summary
file rename -force $output/result.txt.new $output/result.txt
