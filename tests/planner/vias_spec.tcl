# Supply via pads as pin keep-outs, probed with fixed pins in the row
source [file join [file dirname [info script]] common.tcl]

set work [file join $root build planner_tests_vias_spec tests]
file delete -force $work
file mkdir $work
set unit [file join $cases planner_unit vias_spec]
set row [file join $cases planner_unit row]

# Probe runs
# Every probe plans the row of three with one leaf floorplan from the unit
# folder and ctl fixed at one offset of the leaf master, in both copies. The
# east copy is mirrored in x, so its pin lies at 25.92 um less the offset.
# A fixed pin off a legal site is refused with "illegal site".

proc probe_rules {def side offset settings} {
    global row
    set at [format %.3f [expr {$offset / 1000.0}]]
    set mirrored [format %.3f [expr {(25920 - $offset) / 1000.0}]]
    switch -- $side {
        N {
            set west "M5 $at 8.64"
            set east "M5 $mirrored 8.64"
        }
        W {
            set west "M4 0 $at"
            set east "M4 25.92 $at"
        }
        default {
            error "no probe on side $side"
        }
    }
    return [string map [list @ROW@ $row @DEF@ $def @WEST@ $west @EAST@ $east @SETTINGS@ $settings] {
set platform $env(FLOW_HOME)/platforms/asap7
tech_lef $platform/lef/asap7_tech_1x_201209.lef
lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

master bridge -lef @ROW@/bridge.lef -def @ROW@/bridge.def -verilog @ROW@/bridge.v -sdc @ROW@/bridge.sdc
master leaf -lef @ROW@/leaf.lef -def @DEF@ -verilog @ROW@/leaf.v -sdc @ROW@/leaf.sdc
top row -verilog @ROW@/row.v -def @ROW@/row.def -sdc @ROW@/row.sdc

pin_layer M5 -sides {N S} -width 0.024 -depth 0.096 -spacing 2
pin_layer M4 -sides {E W} -width 0.024 -depth 0.096 -spacing 2
corner_keepout 0.5
buffer_cell BUFx2_ASAP7_75t_R
prototype -density 0.65 -skip

dont_touch n_east
fixed_pin l0 ctl @WEST@
fixed_pin l1 ctl @EAST@
@SETTINGS@
}]
}

proc probe {floorplan side offset {settings {}}} {
    global work unit
    set def [file join $unit $floorplan.def]
    if {![file exists $def]} {
        error "fixture $floorplan.def is missing"
    }
    set name ${floorplan}_${side}_$offset
    if {$settings ne ""} {
        append name _[string map {" " _ . p} [string trim $settings]]
    }
    set rules [file join $work $name.tcl]
    write_text $rules [probe_rules $def $side $offset $settings]
    set outdir [file join $work $name]
    file delete -force $outdir
    set run [pinplan plan $rules $outdir]
    dict set run rules $rules
    dict set run outdir $outdir
    return $run
}

# Offsets in DBU. Every wrong answer of a group is collected before failing.
proc expect_tracks {floorplan side blocked legal {settings {}}} {
    set wrong {}
    foreach offset $blocked {
        set run [probe $floorplan $side $offset $settings]
        if {[dict get $run status] == 0} {
            lappend wrong "$offset taken as legal"
        } elseif {[dict get $run status] != 1 || [string first "illegal site" [dict get $run err]] < 0} {
            lappend wrong "$offset refused otherwise, [run_detail $run]"
        }
    }
    foreach offset $legal {
        set run [probe $floorplan $side $offset $settings]
        if {[dict get $run status] != 0} {
            lappend wrong "$offset refused, [run_detail $run]"
            continue
        }
        set pin [pin_row [read_csv [file join [dict get $run outdir] pins.csv]] l0 ctl]
        set site "[dict get $pin side] [dict get $pin layer] [dict get $pin offset]"
        set layer [expr {$side eq "N" ? "M5" : "M4"}]
        if {![same $site [list $side $layer [expr {$offset / 1000.0}]]]} {
            lappend wrong "$offset planned, but l0/ctl is at $site"
        }
    }
    if {[llength $wrong] > 0} {
        error "$floorplan side $side: [join $wrong {; }]"
    }
}

# Near the side
# VIA45_SHIFTED of the VIAS section sits at (4354, 8600). Its M5 shape is
# off the via point, x 4314 to 4418, so a pin spanning 24 must keep 24 away
# from it. Track 4296 ends 6 short of it and 4440 starts 10 past it, and
# both are blocked, while 4248 and 4488 clear it by 54 and 58.

test "VIAS rect via blocks the M5 tracks within spacing" {
    expect_tracks rect N {4296 4344 4392 4440} {}
}

test "tracks just past the rect via's spacing stay legal" {
    expect_tracks rect N {} {4248 4488}
}

# Reach
# The same via moved down so that its M5 shape ends 4.96 um (reach_in) or
# 5.04 um (reach_out) below the N edge, against the default strap_reach of
# 5 um and against settings just either side.

test "via ending 4.96 um from the side blocks with the default reach" {
    expect_tracks reach_in N {4296 4344 4392 4440} {4248 4488}
}

test "via ending 5.04 um from the side blocks nothing" {
    expect_tracks reach_out N {} {4296 4344 4392 4440}
}

test "strap_reach 4.9 frees the tracks of the via at 4.96 um" {
    expect_tracks reach_in N {} {4296 4344 4392 4440} "strap_reach 4.9"
}

test "strap_reach 5.1 blocks with the via at 5.04 um" {
    expect_tracks reach_out N {4296 4344 4392 4440} {4248 4488} "strap_reach 5.1"
}

# Generated vias
# via5_6_178_288_1_3 at (4354, 8480) has three 24 wide cuts 34 apart and 19
# of M5 enclosure in x, so its M5 bottom spans x 4265 to 4443.
# via4_5_112_36_1_2 at (2030, 8600) has two cuts 30 apart and 17 of top
# enclosure in x, so its M5 top spans x 1974 to 2086.

test "generated via blocks by its M5 bottom" {
    expect_tracks generated N {4248 4296 4344 4392 4440} {4200 4488}
}

test "generated via blocks by its M5 top" {
    expect_tracks generated N {1944 1992 2040 2088} {1896 2136}
}

# Technology LEF vias
# VIA45 of the technology LEF has an M5 shape of 24 by 46. At (4354, 8600)
# it spans x 4342 to 4366. At (2040, 8600) it spans 2028 to 2052, and the
# pins of tracks 1992 and 2088 end exactly 24 from it, which is not closer
# than the M5 SPACING of 0.024 um.

test "technology LEF via blocks the tracks within spacing" {
    expect_tracks tech N {4344 4392} {4296 4440}
}

test "track exactly at spacing from a via pad stays legal" {
    expect_tracks tech N {2040} {1992 2088}
}

# The VIAS section redefines VIA45 with an M5 shape of x -60 to 60, which
# the floorplan's own definition must win.
test "VIAS definition is taken before the technology LEF one" {
    expect_tracks override N {4296 4344 4392 4440} {4248 4488}
}

# Other layers
# VIA34 has M3 and M4 shapes only. At (4354, 8600) it is next to the N side,
# whose pin layer is M5. At (40, 4354) its M4 shape, y 4342 to 4366, lies on
# the W edge, whose pin layer is M4.

test "via with no M5 shape blocks nothing on the N side" {
    expect_tracks other_layers N {} {4344 4392}
}

test "the same via blocks the M4 tracks of the W side" {
    expect_tracks other_layers W {4344 4392} {4296 4440}
}

# Undefined via
# VIA45_2_2_58_58 is in neither the VIAS section nor the technology LEF.
# It sits at the centre of the leaf, 4.3 um from every side, so a reach of
# 1 um takes it out of reach of all of them.

foreach {label settings} {{} {} {out of reach} {strap_reach 1}} {
    test [string trim "undefined via is refused $label"] {
        set run [probe undefined N 4296 $settings]
        expect [dict get $run status] 1 "exit status, [run_detail $run]"
        set errors [regexp -all -inline -line {^pinplan: error:.*$} [dict get $run err]]
        set named {}
        foreach line $errors {
            if {[string first "undefined via" $line] >= 0 && [string first VIA45_2_2_58_58 $line] >= 0} {
                lappend named $line
            }
        }
        expect_true {[llength $named] > 0} "no error line names undefined via VIA45_2_2_58_58, [run_detail $run]"
        set outdir [dict get $run outdir]
        expect_true {![file exists $outdir]} "the refused run wrote [file tail $outdir]"
        expect [glob -nocomplain -directory [file dirname $outdir] [file tail $outdir].tmp-*] {} \
            "temporary folders left"
    }
}

# Check
# A plan made on the bare row floorplan puts ctl on track 4344, which the
# VIA45 of the tech fixture blocks. Checking that plan against rules that
# name the tech fixture must report the pin as a keep-out violation.

test "check reports a pin on a track that a via blocks" {
    set bare [file join $work check_bare.tcl]
    write_text $bare [probe_rules [file join $row leaf.def] N 4344 {}]
    set plan [file join $work check_bare]
    plan_or_fail $bare $plan
    expect_check_pass $bare $plan

    set rules [file join $work check_tech.tcl]
    write_text $rules [probe_rules [file join $unit tech.def] N 4344 {}]
    set run [check_plan $rules $plan]
    expect [dict get $run status] 3 "check exit status, [run_detail $run]"
    set kinds [lsort -unique [dict get $run violations]]
    expect $kinds keepout "violation kinds"
    set lines [regexp -all -inline -line {^violation: keepout: .*$} [dict get $run out]]
    expect_true {[string match *ctl* [lindex $lines 0]]} "keepout violation does not name ctl: [lindex $lines 0]"
}

test "check passes a plan that keeps clear of the vias" {
    set run [probe tech N 4296]
    if {[dict get $run status] != 0} {
        error "plan failed, [run_detail $run]"
    }
    expect_check_pass [dict get $run rules] [dict get $run outdir]
}

finish
