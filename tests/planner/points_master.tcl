# Prototype points averaged over the copies of a master
source [file join [file dirname [info script]] common.tcl]

set unit [file join $cases planner_unit points_master]
set master_rules [file join $unit rules.tcl]
set copy_rules [file join $unit copy.tcl]
set default_rules [file join $cases planner twobytwo rules.tcl]
file mkdir $work

# Plans
foreach {name rules} [list master $master_rules default $default_rules copy $copy_rules] {
    set plan($name) [file join $work points_$name]
    if {[catch {plan_or_fail $rules $plan($name)} message]} {
        puts "FAIL points $name plan: $message"
        exit 1
    }
    puts "PASS points $name plan"
}

# Partner of each pin's net: the master and port at the other end, or the
# die and the number of tiles crossed
proc net_partners {pins nets} {
    set masters {}
    foreach row $pins {
        dict set masters [dict get $row instance] [dict get $row master]
    }
    set partners {}
    foreach row $nets {
        if {[dict get $row kind] ni {abutment chip clock reset}} {
            continue
        }
        set ends [list [dict get $row driver] [dict get $row sink]]
        foreach end $ends other [lreverse $ends] {
            lassign [split $end /] instance port
            lassign [split $other /] far_instance far_port
            if {$instance eq "die"} {
                continue
            }
            if {$far_instance eq "die"} {
                set partner [list die [llength [dict get $row tiles]]]
            } else {
                set partner [list [dict get $masters $far_instance] $far_port]
            }
            dict set partners $instance/$port $partner
        }
    }
    return $partners
}

# Every abutment of this floorplan covers whole sides, and c1 under s0 is the
# mirror image of c0 over s1. So where a master port's net meets the same
# partner port in every copy, or goes straight out to the die, the copies see
# one geometry and only the prototype points can set their ideals apart.
# Returns master/port to a dict of its side, its partner and a list of
# {instance ideal} for those ports.
proc alike_ideals {plan} {
    set pins [read_csv [file join $plan pins.csv]]
    set partners [net_partners $pins [read_csv [file join $plan nets.csv]]]
    set copies {}
    foreach row $pins {
        dict lappend copies [dict get $row master]/[dict get $row port] $row
    }
    set alike {}
    dict for {key rows} $copies {
        set seen {}
        set ideals {}
        foreach row $rows {
            set pin [dict get $row instance]/[dict get $row port]
            if {![dict exists $partners $pin] || [dict get $row ideal] eq ""} {
                set seen {}
                break
            }
            lappend seen [dict get $partners $pin]
            lappend ideals [list [dict get $row instance] [dict get $row ideal]]
        }
        if {[llength $seen] > 1 && [llength [lsort -unique $seen]] == 1} {
            dict set alike $key [dict create side [dict get [lindex $rows 0] side] \
                partner [lindex $seen 0] ideals $ideals]
        }
    }
    return $alike
}

proc ideal_spread {port} {
    set values {}
    foreach entry [dict get $port ideals] {
        lappend values [lindex $entry 1]
    }
    set values [lsort -real $values]
    return [expr {[lindex $values end] - [lindex $values 0]}]
}

proc expect_alike_ports {alike} {
    foreach master {core l2slice} {
        foreach bus {home_req home_resp} {
            for {set bit 0} {$bit < 4} {incr bit} {
                expect_true {[dict exists $alike $master/$bus\[$bit\]]} \
                    "$master/$bus\[$bit\] does not meet one partner port in every copy"
            }
        }
    }
}

set alike(master) [alike_ideals $plan(master)]
set alike(default) [alike_ideals $plan(default)]

# A crossing is rounded to the DBU once, so copies may differ by that much
test "points master gives every copy one ideal" {
    expect_alike_ports $alike(master)
    dict for {key port} $alike(master) {
        expect_true {[ideal_spread $port] <= 0.0015} \
            "ideals of $key differ between copies: [dict get $port ideals]"
    }
}

test "points copy keeps ideals of their own" {
    expect_alike_ports $alike(default)
    set apart {}
    dict for {key port} $alike(default) {
        if {[ideal_spread $port] > 0.0015} {
            lappend apart $key
        }
    }
    expect_true {[llength $apart] > 0} "every port of [dict size $alike(default)] has one ideal in all copies"
}

# A chip port pulls no crossing along the edge, so a pin that goes straight
# out to the die has the coordinate of its own point as its ideal
test "points master takes the mean of the copies' points" {
    set straight {}
    dict for {key port} $alike(master) {
        if {[dict get $port partner] ne {die 1} || ![dict exists $alike(default) $key]} {
            continue
        }
        set own [dict get $alike(default) $key]
        if {[dict get $own partner] ne {die 1} || [dict get $own side] ne [dict get $port side]} {
            continue
        }
        set sum 0.0
        foreach entry [dict get $own ideals] {
            set sum [expr {$sum + [lindex $entry 1]}]
        }
        set mean [expr {$sum / [llength [dict get $own ideals]]}]
        set ideal [lindex [dict get $port ideals] 0 1]
        expect_true {abs($ideal - $mean) <= 0.0015} \
            "$key has ideal $ideal, the mean of its copies' own is [format %.4f $mean]"
        lappend straight $key
    }
    foreach key {core/core_clk core/core_rst_n core/uncore_clk l2slice/mem_req l2slice/mem_resp
                 l2slice/uncore_clk l2slice/uncore_rst_n} {
        expect_true {$key in $straight} "$key does not go straight out to the die on one side in both plans"
    }
}

proc disagreeing_ports {plan alike} {
    set ports {}
    foreach row [read_csv [file join $plan pins.csv]] {
        set key [dict get $row master]/[dict get $row port]
        if {[dict exists $alike $key] && [dict get $row reason] eq "copies disagree"} {
            lappend ports [dict get $row instance]/[dict get $row port]
        }
    }
    return $ports
}

test "points master leaves no alike port with copies disagree" {
    expect [disagreeing_ports $plan(master) $alike(master)] {} "ports whose copies disagree"
}

test "points copy gives an alike port copies disagree" {
    expect_true {[llength [disagreeing_ports $plan(default) $alike(default)]] > 0} \
        "no port of the default plan has the reason copies disagree"
}

# Run times in report.txt differ from run to run
test "points copy is the default" {
    foreach name {pins.csv nets.csv changes.tcl top.def core.pins.def l2slice.pins.def} {
        set explicit [read_text [file join $plan(copy) $name]]
        expect_true {$explicit eq [read_text [file join $plan(default) $name]]} \
            "$name of -points copy differs from the plan with no -points"
    }
}

test "check passes the points master plan" {
    expect_check_pass $master_rules $plan(master)
}

test "refuses points bogus" {
    set outdir [file join $work refused_points_bogus]
    file delete -force $outdir
    set run [pinplan plan [file join $cases planner_bad points_bogus.tcl] $outdir]
    expect [dict get $run status] 1 "exit status, [run_detail $run]"
    set errors [regexp -all -inline -line {^pinplan: error:.*$} [dict get $run err]]
    expect_true {[llength $errors] > 0} "no 'pinplan: error:' line on standard error, [run_detail $run]"
    set line [lindex $errors 0]
    expect_true {[string first "rules:" $line] >= 0 && [string first "-points" $line] >= 0} \
        "error line does not name rules: and -points: $line"
    expect_true {![file exists $outdir]} "the refused run wrote $outdir"
    expect [glob -nocomplain -directory $work refused_points_bogus.tmp-*] {} "temporary folders left"
}

finish
