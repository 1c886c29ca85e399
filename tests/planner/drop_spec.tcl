# Netlist drops of the two-by-two chip and of a row of three
source [file join [file dirname [info script]] common.tcl]

set work [file join $root build planner_tests_drop_spec tests]
file delete -force $work
file mkdir $work
set twobytwo [file join $cases planner twobytwo]
set row_case [file join $cases planner_unit drop_spec]

# Exact text, since expect of the common helpers takes numbers and lists
# that differ only in format or spacing as equal
proc expect_exact {actual expected what} {
    if {$actual ne $expected} {
        error "$what is {$actual}, expected {$expected}"
    }
}

# Edits of input files

proc replace_once {text old new what} {
    set at [string first $old $text]
    if {$at < 0 || [string first $old $text [expr {$at + 1}]] >= 0} {
        error "$what: expected exactly one '[string trim $old]'"
    }
    return [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
}

proc rename_net {text old new} {
    set count [regsub -all "\\m$old\\M" $text $new renamed]
    if {$count == 0} {
        error "no net $old to rename"
    }
    return $renamed
}

# A drop folder with the edited files and rules that source the base rules
# and name the edited ones. FILES is a list of name and text, OVERRIDES the
# master and top commands, with DROP standing for the drop folder.
proc drop_inputs {name base_rules files overrides} {
    global work
    set folder [file join $work inputs_$name]
    file delete -force $folder
    file mkdir $folder
    foreach {file text} $files {
        write_text [file join $folder $file] $text
    }
    set rules [file join $folder rules.tcl]
    write_text $rules "source [list $base_rules]\n[string map [list DROP $folder] $overrides]\n"
    return $rules
}

proc drop_or_fail {rules plan outdir} {
    file delete -force $outdir
    set run [pinplan drop $rules $plan $outdir]
    if {[dict get $run status] != 0} {
        error "drop failed, [run_detail $run]"
    }
    if {![file isdirectory $outdir]} {
        error "drop gave exit 0 but wrote no [file tail $outdir]"
    }
    return $run
}

# Plan folder contents

proc site_of {row} {
    return "[dict get $row side] [dict get $row layer] [dict get $row offset]"
}

proc rows_of_port {pins master port} {
    set rows {}
    foreach row $pins {
        if {[dict get $row master] eq $master && [dict get $row port] eq $port} {
            lappend rows $row
        }
    }
    return $rows
}

# PINS entries of a pins DEF, name to statement
proc def_pins {path} {
    set entries {}
    foreach {whole name} [regexp -all -inline {\n\s*-\s+(\S+)\s+\+[^;]*;} [read_text $path]] {
        dict set entries $name [string trim $whole]
    }
    if {[dict size $entries] == 0} {
        error "[file tail $path] has no PINS entries"
    }
    return $entries
}

proc lines_of {path} {
    set lines {}
    foreach line [split [read_text $path] \n] {
        if {$line ne ""} {
            lappend lines $line
        }
    }
    return $lines
}

# Lines of changes.tcl whose command is one of COMMANDS
proc change_lines {plan commands} {
    set lines {}
    foreach line [lines_of [file join $plan changes.tcl]] {
        if {[lindex $line 0] in $commands} {
            lappend lines $line
        }
    }
    return $lines
}

# Lines whose words at the given indices equal the given values
proc select_lines {lines args} {
    set selected {}
    foreach line $lines {
        set match 1
        foreach {index value} $args {
            if {[lindex $line $index] ne $value} {
                set match 0
            }
        }
        if {$match} {
            lappend selected $line
        }
    }
    return $selected
}

proc expect_lines_kept {earlier drop what} {
    set missing {}
    foreach line $earlier {
        if {$line ni $drop} {
            lappend missing $line
        }
    }
    if {[llength $missing] > 0} {
        error "$what: [llength $missing] earlier lines missing, first {[lindex $missing 0]}"
    }
}

# Lines of the report section TITLE, up to the next section
proc report_section {plan title} {
    set lines [split [read_text [file join $plan report.txt]] \n]
    set start [lsearch -exact $lines $title]
    if {$start < 0} {
        error "report.txt has no section '$title'"
    }
    set section {}
    foreach line [lrange $lines [expr {$start + 1}] end] {
        if {$line ne "" && [string index $line 0] ne " " && [regexp {^[A-Z][a-z]+( [a-z]+)* *$} $line]
                && ![string match *->* $line]} {
            break
        }
        lappend section $line
    }
    return $section
}

# Moved-pin lines of the drop section, each {master/port earlier site reason}
proc moved_pin_lines {plan} {
    set moved {}
    foreach line [report_section $plan "Netlist drop"] {
        if {[regexp {^(\S+/\S+)\s+(\S+\s+\S+\s+\S+)\s+->\s+(\S+\s+\S+\s+\S+)\s+(.*\S)\s*$} $line \
                whole port earlier site reason]} {
            lappend moved [list $port [regsub -all {\s+} $earlier " "] [regsub -all {\s+} $site " "] $reason $line]
        }
    }
    return $moved
}

proc expect_no_moved_reason {pins} {
    foreach row $pins {
        if {[string match moved:* [dict get $row reason]]} {
            error "[dict get $row instance]/[dict get $row port] has reason '[dict get $row reason]'"
        }
    }
}

# Every pin that had a site in PLAN has it still, and says so in previous
proc expect_pins_stay {earlier_pins pins {except {}}} {
    set earlier_sites {}
    foreach row $earlier_pins {
        dict set earlier_sites [dict get $row instance]/[dict get $row port] [site_of $row]
    }
    set seen {}
    foreach row $pins {
        set key [dict get $row instance]/[dict get $row port]
        if {![dict exists $earlier_sites $key]} {
            continue
        }
        lappend seen $key
        expect_exact [site_of $row] [dict get $earlier_sites $key] "site of $key"
        expect_exact [dict get $row previous] [dict get $earlier_sites $key] "previous of $key"
    }
    foreach key [dict keys $earlier_sites] {
        if {$key ni $seen && $key ni $except} {
            error "pins.csv of the drop has no row for $key"
        }
    }
}

# A kept pin more than reason_tracks (4) from its new ideal says why, and
# one within them gives no reason
proc expect_kept_reasons {pins} {
    set far 0
    foreach row $pins {
        set previous [dict get $row previous]
        if {$previous eq "" || $previous ne [site_of $row] || [dict get $row tracks] eq ""} {
            continue
        }
        set where [dict get $row instance]/[dict get $row port]
        set tracks [dict get $row tracks]
        if {$tracks > 4} {
            incr far
            expect_exact [dict get $row reason] "kept from the earlier plan" "reason of $where, $tracks tracks out"
        } else {
            expect_exact [dict get $row reason] "" "reason of $where, $tracks tracks out"
        }
    }
    return $far
}

proc read_bytes {path} {
    if {![file exists $path]} {
        error "[file tail $path] was not written in [file tail [file dirname $path]]"
    }
    set handle [open $path rb]
    set bytes [read $handle]
    close $handle
    return $bytes
}

proc expect_files_equal {first second names} {
    foreach name $names {
        if {[read_bytes [file join $first $name]] ne [read_bytes [file join $second $name]]} {
            error "$name differs between [file tail $first] and [file tail $second]"
        }
    }
}

proc master_files {master} {
    return [list $master.pins.def $master.lef $master.v $master.budget.sdc $master.judge.sdc]
}

# Name to content of every file in a folder
proc folder_contents {folder} {
    set contents {}
    foreach path [lsort [glob -nocomplain -directory $folder *]] {
        dict set contents [file tail $path] [read_bytes $path]
    }
    return $contents
}

# Base plan of the two-by-two chip

set base_rules [file join $twobytwo rules.tcl]
set base [file join $work base]
if {[catch {plan_or_fail $base_rules $base} message]} {
    puts "FAIL base plan: $message"
    exit 1
}
puts "PASS base plan"
set base_contents [folder_contents $base]
set base_pins [read_csv [file join $base pins.csv]]
set base_nets [read_csv [file join $base nets.csv]]

set top_overrides [join [list \
    "top chip -verilog DROP/chip.v -def [file join $twobytwo chip.def] -sdc [file join $twobytwo chip.sdc]"] \n]

# Drop 1: two nets renamed, one of them a bus through core channels

set renames {s1_to_s0 east_link cfg_c0_s0 cfg_ring_c0_s0}
set rename_outdir [file join $work rename]
set rename_rules ""
test "rename drop runs" {
    set text [read_text [file join $twobytwo chip.v]]
    foreach {old new} $renames {
        set text [rename_net $text $old $new]
    }
    set rename_rules [drop_inputs rename $base_rules [list chip.v $text] $top_overrides]
    drop_or_fail $rename_rules $base $rename_outdir
}

test "renamed nets keep their routes and channels" {
    set nets [read_csv [file join $rename_outdir nets.csv]]
    set renamed 0
    foreach row $base_nets {
        set net [dict get $row net]
        regexp {^([^\[]+)(.*)$} $net whole stem bit
        if {![dict exists $renames $stem]} {
            continue
        }
        incr renamed
        set new_row [net_row $nets [dict get $renames $stem]$bit]
        foreach key {driver sink tiles channels} {
            expect_exact [dict get $new_row $key] [dict get $row $key] "$key of $net renamed"
        }
    }
    expect_exact $renamed 3 "renamed nets found in the base plan"
    foreach {driver sink} {{s1/east_out[0]} {s0/west_in[0]} {s1/east_out[1]} {s0/west_in[1]} c0/cfg_out s0/cfg_in} {
        set earlier [select_lines [change_lines $base route] 1 $driver 2 $sink]
        expect_exact [llength $earlier] 1 "route lines from $driver to $sink in the base plan"
        expect_lines_kept $earlier [change_lines $rename_outdir route] "route of $driver"
    }
    expect_exact [change_lines $rename_outdir channel] [change_lines $base channel] "channel lines"
}

test "renamed nets keep their pins" {
    set pins [read_csv [file join $rename_outdir pins.csv]]
    set checked 0
    foreach row $base_pins {
        regexp {^([^\[]+)(.*)$} [dict get $row net] whole stem bit
        if {![dict exists $renames $stem]} {
            continue
        }
        incr checked
        set instance [dict get $row instance]
        set port [dict get $row port]
        set new_row [pin_row $pins $instance $port]
        expect_exact [dict get $new_row net] [dict get $renames $stem]$bit "net of $instance/$port"
        foreach key {master direction kind tier side layer offset} {
            expect_exact [dict get $new_row $key] [dict get $row $key] "$key of $instance/$port"
        }
        expect_exact [dict get $new_row previous] [site_of $row] "previous of $instance/$port"
        expect_true {![string match moved:* [dict get $new_row reason]]} \
            "$instance/$port has reason '[dict get $new_row reason]'"
        set master [dict get $row master]
        set earlier_entry [dict get [def_pins [file join $base $master.pins.def]] $port]
        set entry [dict get [def_pins [file join $rename_outdir $master.pins.def]] $port]
        expect_exact $entry $earlier_entry "pins DEF entry of $master/$port"
    }
    # Both ends of three nets, and both ports of two channels
    expect_true {$checked >= 10} "only $checked pins found on the renamed nets"
}

test "rename moves no pin" {
    set pins [read_csv [file join $rename_outdir pins.csv]]
    expect_no_moved_reason $pins
    expect_pins_stay $base_pins $pins
    expect_exact [change_lines $rename_outdir pin] [change_lines $base pin] "pin lines"
    expect_exact [moved_pin_lines $rename_outdir] {} "moved pins in report.txt"
}

test "rename kept pins far from their ideal say so" {
    set far [expect_kept_reasons [read_csv [file join $rename_outdir pins.csv]]]
    expect_true {$far > 0} "no kept pin lies more than 4 tracks from its ideal, so nothing was checked"
}

test "rename lists no master for hardening" {
    expect_exact [lines_of [file join $rename_outdir reharden.txt]] {} "reharden.txt lines"
    expect_exact [change_lines $rename_outdir reharden] {} "reharden lines of changes.tcl"
}

test "rename keeps every master file" {
    expect_files_equal $base $rename_outdir [concat [master_files core] [master_files l2slice]]
}

test "rename drop change list holds only the renames" {
    set lines [lines_of [file join $rename_outdir drop.tcl]]
    expect_exact [lindex $lines 0] "pinplan_drop 1" "first line"
    set changes [read_text [file join $base changes.tcl]]
    expect_exact [lindex $lines 1] "base [string length $changes] [zlib crc32 $changes]" "base line"
    set seen_add 0
    foreach line [lrange $lines 2 end] {
        set verb [lindex $line 0]
        set command [lindex $line 1]
        expect_true {$verb in {remove add}} "drop.tcl line '$line'"
        if {$verb eq "add"} {
            set seen_add 1
        } elseif {$seen_add} {
            error "remove after add: '$line'"
        }
        expect_true {$command in {connect chip_port reharden}} "drop.tcl changes a $command line: '$line'"
    }
    expect_true {"remove connect c0 cfg_out cfg_c0_s0" in $lines} "no remove of the old cfg_c0_s0 connect"
    expect_true {"add connect c0 cfg_out cfg_ring_c0_s0" in $lines} "no add of the cfg_ring_c0_s0 connect"
}

# Drop 2: the slice loses mem_req and both chips ports on it

set removed_outdir [file join $work removed]
set removed_rules ""
test "removed net drop runs" {
    set slice [read_text [file join $twobytwo l2slice.v]]
    set slice [replace_once $slice " mem_req," "" "l2slice header"]
    set slice [replace_once $slice "  output mem_req;\n" "" "l2slice mem_req"]
    set slice [replace_once $slice "  INVx1_ASAP7_75t_R inv1 (.A(qn1), .Y(mem_req));\n" "" "l2slice inv1"]
    set lef [read_text [file join $twobytwo l2slice.lef]]
    set from [string first "  PIN mem_req\n" $lef]
    set to [string first "  END mem_req\n" $lef]
    if {$from < 0 || $to < 0} {
        error "l2slice.lef has no pin mem_req"
    }
    set lef [string replace $lef $from [expr {$to + [string length "  END mem_req\n"] - 1}] ""]
    set chip [read_text [file join $twobytwo chip.v]]
    set chip [replace_once $chip " s0_mem_req," "" "chip header s0_mem_req"]
    set chip [replace_once $chip " s1_mem_req," "" "chip header s1_mem_req"]
    set chip [replace_once $chip "  output s0_mem_req;\n" "" "chip s0_mem_req"]
    set chip [replace_once $chip "  output s1_mem_req;\n" "" "chip s1_mem_req"]
    set chip [replace_once $chip " .mem_req(s0_mem_req)," "" "s0 mem_req"]
    set chip [replace_once $chip " .mem_req(s1_mem_req)," "" "s1 mem_req"]
    set def [read_text [file join $twobytwo chip.def]]
    set def [replace_once $def "PINS 18 ;" "PINS 16 ;" "chip.def pin count"]
    foreach name {s0_mem_req s1_mem_req} {
        set def [replace_once $def "    - $name + NET $name + DIRECTION OUTPUT + USE SIGNAL ;\n" "" "chip.def $name"]
    }
    set sdc [read_text [file join $twobytwo chip.sdc]]
    set sdc [replace_once $sdc " s0_mem_req s1_mem_req" "" "chip.sdc outputs"]
    set overrides [join [list \
        "master l2slice -lef DROP/l2slice.lef -def [file join $twobytwo l2slice.def] -verilog DROP/l2slice.v -sdc [file join $twobytwo l2slice.sdc]" \
        "top chip -verilog DROP/chip.v -def DROP/chip.def -sdc DROP/chip.sdc"] \n]
    set removed_rules [drop_inputs removed $base_rules \
        [list l2slice.v $slice l2slice.lef $lef chip.v $chip chip.def $def chip.sdc $sdc] $overrides]
    drop_or_fail $removed_rules $base $removed_outdir
}

test "removed port has no pin" {
    set pins [read_csv [file join $removed_outdir pins.csv]]
    expect_exact [rows_of_port $pins l2slice mem_req] {} "pins.csv rows of l2slice/mem_req"
    expect_true {![dict exists [def_pins [file join $removed_outdir l2slice.pins.def]] mem_req]} \
        "l2slice.pins.def still places mem_req"
    expect_exact [select_lines [change_lines $removed_outdir pin] 1 l2slice 2 mem_req] {} "pin lines of mem_req"
    foreach instance {s0 s1} {
        expect_exact [select_lines [change_lines $removed_outdir route] 1 $instance/mem_req] {} "route lines of $instance/mem_req"
    }
    set removed [select_lines [lines_of [file join $removed_outdir drop.tcl]] 0 remove 1 pin 2 l2slice 3 mem_req]
    expect_exact [llength $removed] 1 "drop.tcl lines removing the mem_req pin"
}

test "removed net leaves the other pins" {
    set pins [read_csv [file join $removed_outdir pins.csv]]
    expect_no_moved_reason $pins
    expect_pins_stay $base_pins $pins {s0/mem_req s1/mem_req}
    set earlier [change_lines $base pin]
    set earlier [lsearch -all -inline -not -exact $earlier [lindex [select_lines $earlier 1 l2slice 2 mem_req] 0]]
    expect_exact [change_lines $removed_outdir pin] $earlier "pin lines"
    set earlier_entries [def_pins [file join $base l2slice.pins.def]]
    dict for {port entry} [def_pins [file join $removed_outdir l2slice.pins.def]] {
        expect_exact $entry [dict get $earlier_entries $port] "l2slice.pins.def entry of $port"
    }
    expect_files_equal $base $removed_outdir [master_files core]
}

test "removed pin is counted for its master" {
    expect_exact [read_text [file join $removed_outdir reharden.txt]] "l2slice netlist changed, 1 pins removed\n" "reharden.txt"
}

# Drop 3: a home_event port group from each slice to its core, both masters
# with a mirrored copy

set group_outdir [file join $work group]
set group_rules ""
set event_ports {core {{home_event[0]} {home_event[1]}} l2slice {{home_event[0]} {home_event[1]}}}
test "port group drop runs" {
    set slice [read_text [file join $twobytwo l2slice.v]]
    set slice [replace_once $slice " west_in);" " west_in, home_event);" "l2slice header"]
    set slice [replace_once $slice "  input \[1:0\] west_in;\n" \
        "  input \[1:0\] west_in;\n  output \[1:0\] home_event;\n" "l2slice declarations"]
    set slice [replace_once $slice "endmodule" [join {
        "  INVx1_ASAP7_75t_R event0 (.A(qn1), .Y(home_event[0]));"
        "  INVx1_ASAP7_75t_R event1 (.A(qn3), .Y(home_event[1]));"
        "endmodule"} \n] "l2slice end"]
    set core [read_text [file join $twobytwo core.v]]
    set core [replace_once $core " home_resp);" " home_resp, home_event);" "core header"]
    set core [replace_once $core "  input \[3:0\] home_resp;\n" \
        "  input \[3:0\] home_resp;\n  input \[1:0\] home_event;\n  wire event_qn0;\n  wire event_qn1;\n  wire event_any;\n" \
        "core declarations"]
    set core [replace_once $core "endmodule" [join {
        "  DFFHQNx1_ASAP7_75t_R event_flop0 (.D(home_event[0]), .CLK(uncore_clk), .QN(event_qn0));"
        "  DFFHQNx1_ASAP7_75t_R event_flop1 (.D(home_event[1]), .CLK(uncore_clk), .QN(event_qn1));"
        "  NAND2xp5_ASAP7_75t_R event_merge (.A(event_qn0), .B(event_qn1), .Y(event_any));"
        "endmodule"} \n] "core end"]
    set lefs {}
    foreach {master direction} {core INPUT l2slice OUTPUT} {
        set lef [read_text [file join $twobytwo $master.lef]]
        set added ""
        foreach bit {0 1} y {7.004 7.100} {
            append added "  PIN home_event\[$bit\]\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n"
            append added "      LAYER M4 ;\n        RECT 0.000 $y 0.096 [format %.3f [expr {$y + 0.024}]] ;\n    END\n"
            append added "  END home_event\[$bit\]\n"
        }
        lappend lefs $master.lef [replace_once $lef "  PIN VDD\n" "$added  PIN VDD\n" "$master.lef"]
    }
    set chip [read_text [file join $twobytwo chip.v]]
    set chip [replace_once $chip "  wire cfg_s1_c0;\n" \
        "  wire cfg_s1_c0;\n  wire \[1:0\] c0_event;\n  wire \[1:0\] c1_event;\n" "chip wires"]
    foreach {instance net} {c0 c0_event c1 c1_event s1 c0_event s0 c1_event} {
        if {[regsub "(\\m$instance \\(\[^;\]*)\\);" $chip "\\1, .home_event($net));" chip] != 1} {
            error "no instance $instance in chip.v"
        }
    }
    foreach net {c0_event c1_event} {
        expect_exact [regexp -all "\\($net\\)" $chip] 2 "connections of $net"
    }
    set overrides [join [list \
        "master core -lef DROP/core.lef -def [file join $twobytwo core.def] -verilog DROP/core.v -sdc [file join $twobytwo core.sdc]" \
        "master l2slice -lef DROP/l2slice.lef -def [file join $twobytwo l2slice.def] -verilog DROP/l2slice.v -sdc [file join $twobytwo l2slice.sdc]" \
        "top chip -verilog DROP/chip.v -def [file join $twobytwo chip.def] -sdc [file join $twobytwo chip.sdc]"] \n]
    set group_rules [drop_inputs group $base_rules [concat [list core.v $core l2slice.v $slice chip.v $chip] $lefs] $overrides]
    drop_or_fail $group_rules $base $group_outdir
}

test "new ports have a site in every copy" {
    set pins [read_csv [file join $group_outdir pins.csv]]
    set pin_lines [change_lines $group_outdir pin]
    dict for {master ports} $event_ports {
        set copies [expr {$master eq "core" ? {c0 c1} : {s0 s1}}]
        foreach port $ports {
            set rows [rows_of_port $pins $master $port]
            set instances {}
            foreach row $rows {
                lappend instances [dict get $row instance]
                expect_exact [dict get $row previous] "" "previous of [dict get $row instance]/$port"
                expect_true {[dict get $row side] in {N E S W} && [string is double -strict [dict get $row offset]]} \
                    "[dict get $row instance]/$port has no site: [site_of $row]"
            }
            expect_exact [lsort $instances] $copies "copies of $master/$port in pins.csv"
            expect_exact [llength [select_lines $pin_lines 1 $master 2 $port]] 1 "pin lines of $master/$port"
        }
    }
    expect_one_site_per_port $pins
    set nets [read_csv [file join $group_outdir nets.csv]]
    foreach {net driver sink} {
        {c0_event[0]} {s1/home_event[0]} {c0/home_event[0]}
        {c1_event[1]} {s0/home_event[1]} {c1/home_event[1]}
    } {
        set row [net_row $nets $net]
        expect_exact [list [dict get $row driver] [dict get $row sink]] [list $driver $sink] "ends of $net"
    }
}

# c0 (R0) sits on s1 (FS) and c1 (FS) under s0 (R0), so in both pairs the
# core's S side meets the slice's S side with x offsets unchanged
test "new port group faces its partners in the mirrored copies" {
    set pins [read_csv [file join $group_outdir pins.csv]]
    set nets [read_csv [file join $group_outdir nets.csv]]
    foreach {core slice net} {c0 s1 c0_event c1 s0 c1_event} {
        foreach bit {0 1} {
            expect_exact [dict get [net_row $nets $net\[$bit\]] tiles] "$slice $core" "tiles of $net\[$bit\]"
            set core_row [pin_row $pins $core home_event\[$bit\]]
            set slice_row [pin_row $pins $slice home_event\[$bit\]]
            expect_exact [dict get $core_row side] S "side of $core/home_event\[$bit\]"
            expect_exact [site_of $slice_row] [site_of $core_row] "site of $slice/home_event\[$bit\] against its core"
        }
    }
}

test "port group keeps every earlier pin" {
    set pins [read_csv [file join $group_outdir pins.csv]]
    expect_no_moved_reason $pins
    expect_pins_stay $base_pins $pins
    expect_lines_kept [change_lines $base pin] [change_lines $group_outdir pin] "pin lines"
    expect_exact [llength [change_lines $group_outdir pin]] [expr {[llength [change_lines $base pin]] + 4}] "pin lines"
    foreach master {core l2slice} {
        set entries [def_pins [file join $group_outdir $master.pins.def]]
        dict for {port entry} [def_pins [file join $base $master.pins.def]] {
            expect_exact [dict get $entries $port] $entry "$master.pins.def entry of $port"
        }
    }
}

test "port group keeps every channel and route" {
    expect_exact [change_lines $group_outdir channel] [change_lines $base channel] "channel lines"
    expect_lines_kept [change_lines $base route] [change_lines $group_outdir route] "route lines"
}

test "port group kept pins far from their ideal say so" {
    set far [expect_kept_reasons [read_csv [file join $group_outdir pins.csv]]]
    expect_true {$far > 0} "no kept pin lies more than 4 tracks from its ideal, so nothing was checked"
}

test "port group marks both masters with their new pins" {
    expect_exact [read_text [file join $group_outdir reharden.txt]] \
        "core netlist changed, 2 pins added\nl2slice netlist changed, 2 pins added\n" "reharden.txt"
}

test "check passes the port group drop in every copy" {
    expect_check_pass $group_rules $group_outdir
}

# Drop 4: a reset from the west cap to the hub displaces the cap's status pin

set row_rules [file join $row_case rules.tcl]
set row_base [file join $work row_base]
set row_outdir [file join $work displaced]
set displace_rules ""
set row_base_contents {}
test "row base plan puts status on the cap's kept track" {
    plan_or_fail $row_rules $row_base
    set rows [rows_of_port [read_csv [file join $row_base pins.csv]] cap status]
    expect_exact [llength $rows] 2 "rows of cap/status"
    foreach row $rows {
        expect_exact [site_of $row] "E M4 2.136" "site of [dict get $row instance]/status"
    }
    set row_base_contents [folder_contents $row_base]
}

# The only other legal cap E site, 3.096, faces an edge blockage on the hub,
# so the reset (tier 1) cannot take it, and status (tier 4) can.
test "displacement drop runs" {
    set cap [read_text [file join $row_case cap.v]]
    set cap [replace_once $cap "module cap (status);" "module cap (status, hub_rst_n);" "cap header"]
    set cap [replace_once $cap "  output status;\n" "  output status;\n  output hub_rst_n;\n" "cap outputs"]
    set cap [replace_once $cap "endmodule" \
        "  BUFx2_ASAP7_75t_R reset_buffer (.A(high), .Y(hub_rst_n));\nendmodule" "cap end"]
    set hub [read_text [file join $row_case hub.v]]
    set hub [replace_once $hub "module hub (a, z);" "module hub (a, z, rst_n);" "hub header"]
    set hub [replace_once $hub "  output z;\n" "  output z;\n  input rst_n;\n" "hub inputs"]
    set hub [replace_once $hub "BUFx2_ASAP7_75t_R z_buffer (.A(a), .Y(z));" \
        "AND2x2_ASAP7_75t_R z_gate (.A(a), .B(rst_n), .Y(z));" "hub gate"]
    set chip [read_text [file join $row_case chip.v]]
    set chip [replace_once $chip "  output status;\n" "  output status;\n\n  wire hub_rst_n;\n" "chip wires"]
    set chip [replace_once $chip "cap c0 (.status());" "cap c0 (.status(), .hub_rst_n(hub_rst_n));" "c0"]
    set chip [replace_once $chip "hub h0 (.a(a), .z(z));" "hub h0 (.a(a), .z(z), .rst_n(hub_rst_n));" "h0"]
    set files [list cap.v $cap hub.v $hub chip.v $chip]
    foreach {master port direction} {cap hub_rst_n OUTPUT hub rst_n INPUT} {
        set lef [read_text [file join $row_case $master.lef]]
        set pin "  PIN $port\n    DIRECTION $direction ;\n    USE SIGNAL ;\n  END $port\n"
        lappend files $master.lef [replace_once $lef "END $master\n" "${pin}END $master\n" "$master.lef"]
    }
    set overrides {}
    foreach master {cap hub} {
        lappend overrides "master $master -lef DROP/$master.lef -def [file join $row_case $master.def]\
            -verilog DROP/$master.v -sdc [file join $row_case block.sdc]"
    }
    lappend overrides "top chip -verilog DROP/chip.v -def [file join $row_case chip.def] -sdc [file join $row_case chip.sdc]"
    set displace_rules [drop_inputs displaced $row_rules $files [join $overrides \n]]
    drop_or_fail $displace_rules $row_base $row_outdir
}

test "new reset takes the kept site" {
    set pins [read_csv [file join $row_outdir pins.csv]]
    set row [pin_row $pins c0 hub_rst_n]
    expect_exact [dict get $row tier] 1 "tier of c0/hub_rst_n"
    expect_exact [site_of $row] "E M4 2.136" "site of c0/hub_rst_n"
    expect_exact [dict get $row previous] "" "previous of c0/hub_rst_n"
    expect_exact [site_of [pin_row $pins h0 rst_n]] "W M4 2.136" "site of h0/rst_n"
}

test "displaced pin gives its reason and earlier site" {
    set pins [read_csv [file join $row_outdir pins.csv]]
    set rows [rows_of_port $pins cap status]
    expect_exact [llength $rows] 2 "rows of cap/status"
    foreach row $rows {
        set where [dict get $row instance]/status
        expect_exact [dict get $row reason] "moved: displaced by cap/hub_rst_n of tier 1" "reason of $where"
        expect_exact [dict get $row previous] "E M4 2.136" "previous of $where"
        expect_exact [site_of $row] "E M4 3.096" "site of $where"
    }
    foreach key {h0/a h0/z} {
        lassign [split $key /] instance port
        set row [pin_row $pins $instance $port]
        expect_exact [dict get $row previous] [site_of $row] "previous of $key"
        expect_true {![string match moved:* [dict get $row reason]]} "$key has reason '[dict get $row reason]'"
    }
}

test "report lists the displaced pin" {
    set moved [moved_pin_lines $row_outdir]
    expect_exact [llength $moved] 1 "moved-pin lines in the Netlist drop section"
    lassign [lindex $moved 0] port earlier site reason
    expect_exact $port cap/status "moved pin"
    expect_exact $earlier "E M4 2.136" "earlier site"
    expect_exact $site "E M4 3.096" "site"
    expect_exact $reason "moved: displaced by cap/hub_rst_n of tier 1" "reason"
}

test "report moved-pin line has the format of the specification" {
    set moved [moved_pin_lines $row_outdir]
    expect_exact [llength $moved] 1 "moved-pin lines in the Netlist drop section"
    expect_exact [lindex $moved 0 4] "cap/status E M4 2.136 -> E M4 3.096 moved: displaced by cap/hub_rst_n of tier 1" "line"
}

test "displacement counts the moved pin" {
    expect_exact [read_text [file join $row_outdir reharden.txt]] \
        "cap netlist changed, 1 pins moved, 1 pins added\nhub netlist changed, 1 pins added\n" "reharden.txt"
    set lines [lines_of [file join $row_outdir drop.tcl]]
    expect_true {"remove pin cap status E M4 2136" in $lines} "drop.tcl lacks the remove of the earlier status pin"
    expect_true {"add pin cap status E M4 3096" in $lines} "drop.tcl lacks the add of the new status pin"
}

test "check passes the displacement drop" {
    expect_check_pass $displace_rules $row_outdir
}

# Drop 5: refused drops

proc expect_refused {name rules plan text} {
    global work
    set outdir [file join $work refused_$name]
    file delete -force $outdir
    set before [folder_contents $plan]
    set run [pinplan drop $rules $plan $outdir]
    expect_exact [dict get $run status] 1 "exit status, [run_detail $run]"
    set errors [regexp -all -inline -line {^pinplan: error:.*$} [dict get $run err]]
    expect_true {[llength $errors] > 0} "no 'pinplan: error:' line on standard error, [run_detail $run]"
    expect_true {[string first $text [join $errors \n]] >= 0} "no error line contains '$text': [lindex $errors 0]"
    expect_true {![file exists $outdir]} "the refused drop wrote [file tail $outdir]"
    expect_exact [glob -nocomplain -directory $work refused_$name.tmp-*] {} "temporary folders left"
    expect_true {[folder_contents $plan] eq $before} "the refused drop changed [file tail $plan]"
}

test "refused drop: changed footprint" {
    set files {}
    foreach master {cap hub} {
        set def [read_text [file join $row_case $master.def]]
        set def [replace_once $def "DIEAREA ( 0 0 ) ( 2592 4320 ) ;" "DIEAREA ( 0 0 ) ( 2592 4800 ) ;" "$master.def"]
        set def [replace_once $def "TRACKS Y 24 DO 90 STEP 48 LAYER M4 ;" "TRACKS Y 24 DO 100 STEP 48 LAYER M4 ;" "$master.def"]
        set lef [replace_once [read_text [file join $row_case $master.lef]] "SIZE 2.592 BY 4.32 ;" "SIZE 2.592 BY 4.8 ;" "$master.lef"]
        lappend files $master.def $def $master.lef $lef
    }
    set chip [read_text [file join $row_case chip.def]]
    set chip [replace_once $chip "DIEAREA ( 0 0 ) ( 7776 4320 ) ;" "DIEAREA ( 0 0 ) ( 7776 4800 ) ;" "chip.def"]
    set chip [replace_once $chip "TRACKS Y 24 DO 90 STEP 48 LAYER M4 ;" "TRACKS Y 24 DO 100 STEP 48 LAYER M4 ;" "chip.def"]
    lappend files chip.def $chip
    set overrides {}
    foreach master {cap hub} {
        lappend overrides "master $master -lef DROP/$master.lef -def DROP/$master.def\
            -verilog [file join $row_case $master.v] -sdc [file join $row_case block.sdc]"
    }
    lappend overrides "top chip -verilog [file join $row_case chip.v] -def DROP/chip.def -sdc [file join $row_case chip.sdc]"
    set rules [drop_inputs footprint $row_rules $files [join $overrides \n]]
    expect_refused footprint $rules $row_base footprint
}

test "refused drop: moved instance" {
    set chip [read_text [file join $row_case chip.def]]
    set chip [replace_once $chip "- c0 cap + FIXED ( 0 0 ) N ;" "- c0 cap + FIXED ( 5184 0 ) N ;" "c0"]
    set chip [replace_once $chip "- c1 cap + FIXED ( 5184 0 ) N ;" "- c1 cap + FIXED ( 0 0 ) N ;" "c1"]
    set rules [drop_inputs moved $row_rules [list chip.def $chip] \
        "top chip -verilog [file join $row_case chip.v] -def DROP/chip.def -sdc [file join $row_case chip.sdc]"]
    expect_refused moved $rules $row_base "floorplan changed"
}

test "refused drop: removed fixed pin" {
    set fixed [file join $work fixed_base]
    plan_or_fail [file join $cases planner fixed_chain rules.tcl] $fixed
    expect_true {[llength [change_lines $fixed fixed]] > 0} "the fixed_chain plan records no fixed line"
    expect_refused fixed $base_rules $fixed "removed fixed pin"
}

# Drop 6: each drop change list replayed on the base plan

set replay_skip {report.txt pins.csv nets.csv drop.tcl}
foreach {name rules_variable outdir} [list rename rename_rules $rename_outdir removed removed_rules $removed_outdir \
        group group_rules $group_outdir] {
    test "replay of the $name drop gives its files" {
        set rules [set $rules_variable]
        expect_true {$rules ne "" && [file isdirectory $outdir]} "the $name drop has no output to compare"
        set replayed [file join $work replay_$name]
        file delete -force $replayed
        set run [pinplan replay $rules [file join $outdir drop.tcl] $replayed -previous $base]
        expect_exact [dict get $run status] 0 "exit status, [run_detail $run]"
        set expected {}
        foreach path [glob -directory $outdir *] {
            if {[file tail $path] ni $replay_skip} {
                lappend expected [file tail $path]
            }
        }
        set written [lsort [lmap path [glob -nocomplain -directory $replayed *] {file tail $path}]]
        expect_exact $written [lsort $expected] "files written by replay"
        expect_files_equal $outdir $replayed $expected
    }
}

test "drops and replays leave the earlier plans alone" {
    expect_true {[folder_contents $base] eq $base_contents} "files of the base plan changed"
    expect_true {$row_base_contents ne "" && [folder_contents $row_base] eq $row_base_contents} \
        "files of the row base plan changed"
}

finish
