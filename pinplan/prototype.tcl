namespace eval pinplan::prototype {}

proc pinplan::prototype::run {folder} {
    upvar #0 pinplan::pass::design design
    set scratch "$folder.lib"
    file mkdir $scratch
    set code [catch {pinplan::prototype::place_and_time $design $folder $scratch} message options]
    file delete -force $scratch
    if {$code} {
        pinplan::refuse "prototype: $message"
    }
}

proc pinplan::prototype::place_and_time {design folder scratch} {
    upvar #0 pinplan::pass::points points
    upvar #0 pinplan::pass::slack_of slack_of
    set rules [dict get $design rules]
    set units [dict get $design tech units]
    set masters [dict get $design masters]
    set instances [dict get $design instances]

    # Each master is placed once in its own floorplan, as its hardening
    # will place it.  The global placer keeps no fence, so a flat
    # placement would spill the copies into each other.  One openroad
    # process per master, since a process holds a single design.
    set placement {}
    set libraries [library_paths $rules $scratch]
    set jobs {}
    dict for {name master} $masters {
        set rows [dict get $master def rows]
        if {![llength $rows]} {
            pinplan::refuse "prototype: the floorplan DEF of $name has no ROW statements"
        }
        set blocks {}
        foreach entry [dict get $master blocks] {
            lassign $entry component model box
            lappend blocks [list $component [lindex $box 0] [lindex $box 1] \
                [pinplan::geom::orient [dict get $master def components $component orient]]]
        }
        set script [file join $scratch $name.place.tcl]
        set result [file join $scratch $name.cells]
        pinplan::write_text $script [string map [list \
            @LIBRARIES@ [list $libraries] @VERILOG@ [list [dict get $master verilog_path]] \
            @NAME@ [list $name] @SITE@ [list [lindex $rows 0 1]] \
            @AREA@ [list [lmap value [list 0 0 [dict get $master width] [dict get $master height]] {expr {double($value) / $units}}]] \
            @BLOCKS@ [list $blocks] @DENSITY@ [dict get $rules density] @RESULT@ [list $result]] \
            [master_script]]
        set log [file join $scratch $name.log]
        lappend jobs $name [open "|openroad -exit -no_init -no_splash -threads 2 [list $script] 2>@1" r] $result $log
    }
    foreach {name channel result log} $jobs {
        pinplan::write_text $log [read $channel]
        if {[catch {close $channel} message] || ![file readable $result]} {
            set tail [lrange [split [pinplan::read_text $log] "\n"] end-5 end]
            error "prototype placement of $name failed: [join $tail { | }]"
        }
        set cells {}
        foreach line [split [pinplan::read_text $result] "\n"] {
            if {$line eq ""} continue
            lassign $line cell x y orient status
            dict set cells $cell [list $x $y $orient $status]
        }
        dict set placement $name $cells
    }

    # The flat chip, every copy's cells put where its master placed them
    load_libraries $libraries
    dict for {name master} $masters {
        read_verilog [dict get $master verilog_path]
    }
    # The top is read as the planner wrote it back, since the timer's
    # reader takes no parameter overrides
    set connections {}
    dict for {instance ports} [dict get $design connected] {
        dict for {port net} $ports {
            lappend connections [list $instance $port $net]
        }
    }
    set top [file join $scratch top.v]
    pinplan::write_text $top [pinplan::output::top_verilog $design \
        [dict create channels {} connections $connections chip_ports {}]]
    read_verilog $top
    link_design [dict get $design top_module name]
    set block [ord::get_db_block]
    floorplan [dict get $masters [lindex [dict keys $masters] 0]] [dict get $design die] $units
    foreach cell [$block getInsts] {
        set full [$cell getName]
        set slash [string first / $full]
        set owner [string range $full 0 [expr {$slash - 1}]]
        if {![dict exists $instances $owner]} continue
        set instance [dict get $instances $owner]
        set master_name [dict get $instance master]
        set local [string range $full [expr {$slash + 1}] end]
        if {![dict exists $placement $master_name $local]} continue
        lassign [dict get $placement $master_name $local] x y orient status
        set master [dict get $masters $master_name]
        lassign [pinplan::geom::point [dict get $instance orient] [dict get $master width] [dict get $master height] $x $y] x y
        set cell_master [$cell getMaster]
        $cell setOrient [compose $orient [dict get $instance orient]]
        $cell setLocation [expr {[dict get $instance x] + $x - [$cell_master getWidth] / 2}] \
            [expr {[dict get $instance y] + $y - [$cell_master getHeight] / 2}]
        $cell setPlacementStatus [expr {$status eq "FIRM" ? "FIRM" : "PLACED"}]
    }
    set platform_rc [file join [file dirname [file dirname [dict get $rules tech_lef]]] setRC.tcl]
    if {[file readable $platform_rc]} {
        source $platform_rc
    }

    # Driver and sink positions of every instance port
    dict for {name ports} [dict get $design connected] {
        dict for {port net_name} $ports {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} continue
            set xs {}
            set ys {}
            set direction [dict get $masters [dict get $instances $name master] ports $port]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![string match "$name/*" [$inst getName]]} continue
                set io [$iterm getIoType]
                if {$direction eq "output" && $io ne "OUTPUT"} continue
                if {$direction eq "input" && $io ne "INPUT"} continue
                lassign [$inst getLocation] x y
                set master_cell [$inst getMaster]
                lappend xs [expr {$x + [$master_cell getWidth] / 2}]
                lappend ys [expr {$y + [$master_cell getHeight] / 2}]
            }
            if {[llength $xs]} {
                set points($name/$port) [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
            }
        }
    }

    # Timing of the flat chip on placement parasitics
    read_sdc [dict get $rules top -sdc]
    estimate_parasitics -placement

    # Slacks in nanoseconds, whatever time unit the libraries use
    set scale [expr {[sta::unit_scale time] / 1e-9}]
    dict for {name ports} [dict get $design connected] {
        dict for {port net_name} $ports {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} continue
            set worst {}
            foreach iterm [$net getITerms] {
                set slack [get_property [get_pins [$iterm getName]] slack_max]
                if {[string is double -strict $slack] && abs($slack) < 1e20} {
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                }
            }
            if {$worst ne ""} {
                set slack_of($name/$port) [expr {$worst * $scale}]
            }
        }
    }
}

# Orientation of a block placed with one orientation inside a copy placed
# with another
proc pinplan::prototype::compose {inner outer} {
    set inner [pinplan::geom::orient $inner]
    set outer [pinplan::geom::orient $outer]
    set mirror_x [expr {($inner in {MX R180}) ^ ($outer in {MX R180})}]
    set mirror_y [expr {($inner in {MY R180}) ^ ($outer in {MY R180})}]
    return [dict get {00 R0 10 MX 01 MY 11 R180} "$mirror_x$mirror_y"]
}

# Libraries, with gzip files opened in a scratch folder
proc pinplan::prototype::library_paths {rules scratch} {
    set result [list [dict get $rules tech_lef]]
    foreach path [dict get $rules lefs] {
        lappend result $path
    }
    foreach path [dict get $rules liberty] {
        if {[file extension $path] eq ".gz"} {
            set copy [file join $scratch [file rootname [file tail $path]]]
            exec gzip -dc $path > $copy
            set path $copy
        }
        lappend result $path
    }
    return $result
}

proc pinplan::prototype::load_libraries {paths} {
    foreach path $paths {
        if {[file extension $path] eq ".lef"} {
            read_lef $path
        } else {
            read_liberty $path
        }
    }
}

proc pinplan::prototype::floorplan {master die units} {
    set rows [dict get $master def rows]
    if {![llength $rows]} {
        pinplan::refuse "prototype: the floorplan DEF of [dict get $master name] has no ROW statements"
    }
    set site [lindex $rows 0 1]
    set area [lmap value $die {expr {double($value) / $units}}]
    initialize_floorplan -die_area $area -core_area $area -site $site
}

proc pinplan::prototype::master_script {} {
    return {
foreach path @LIBRARIES@ {
    if {[file extension $path] eq ".lef"} {
        read_lef $path
    } else {
        read_liberty $path
    }
}
read_verilog @VERILOG@
link_design @NAME@
initialize_floorplan -die_area @AREA@ -core_area @AREA@ -site @SITE@
set block [ord::get_db_block]
foreach entry @BLOCKS@ {
    lassign $entry name x y orient
    set cell [$block findInst $name]
    if {$cell eq "NULL"} {
        puts stderr "block $name of the floorplan is not in the netlist"
        exit 1
    }
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
}
global_placement -skip_io -density @DENSITY@
set result [open @RESULT@.tmp w]
foreach cell [$block getInsts] {
    set box [$cell getBBox]
    puts $result [list [$cell getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [$cell getOrient] [$cell getPlacementStatus]]
}
close $result
file rename @RESULT@.tmp @RESULT@
}
}
