# A netlist drop of the reduced chip, made from its synthesized netlists
# tclsh edit.tcl BUILD OUT
#
# The slice gains an event port group (home_event[1:0]) to its home core,
# registered and merged in the core into a new chip output l2_event, the
# core loses its core_halted output and both its chip ports, and the top
# net s1_home_resp_data is renamed. Abstracts get the same pin changes, and
# the floorplans are kept.

proc fail {message} {
    puts stderr "drop edit: $message"
    exit 1
}

proc read_file {path} {
    if {[catch {open $path} channel]} {
        fail "cannot read $path"
    }
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Replace exactly one occurrence, so that a netlist of another shape fails
# here rather than giving a different drop
proc replace_once {text old new what} {
    set at [string first $old $text]
    if {$at < 0 || [string first $old $text [expr {$at + 1}]] >= 0} {
        fail "$what: expected exactly one '[string trim $old]'"
    }
    return [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
}

# Port list of a module header and its declarations
proc add_ports {text module names declarations} {
    set start [string first "module $module\(" $text]
    set close [string first ");" $text $start]
    if {$start < 0 || $close < 0} {
        fail "no module $module"
    }
    set text [string replace $text $close [expr {$close + 1}] ", [join $names {, }]);\n$declarations"]
    return $text
}

proc remove_port {text module name} {
    set start [string first "module $module\(" $text]
    set close [string first ");" $text $start]
    set header [string range $text $start $close]
    set trimmed [regsub "\\m$name, " $header ""]
    if {$trimmed eq $header} {
        fail "$module has no port $name in its header"
    }
    set text [string replace $text $start $close $trimmed]
    return [replace_once $text "  output $name;\n" "" "$module output $name"]
}

proc add_cells {text cells} {
    set end [string last "endmodule" $text]
    return "[string range $text 0 [expr {$end - 1}]]$cells[string range $text $end end]"
}

proc lef_pin {name direction} {
    return "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n  END $name\n"
}

lassign $argv build out
if {$build eq "" || $out eq ""} {
    fail "usage: tclsh edit.tcl BUILD OUT"
}
file mkdir $out [file join $out top]

# Slice: two events of its own memory port and home port
set text [read_file [file join $build l2slice.v]]
set text [add_ports $text l2slice {home_event} "  output \[1:0\] home_event;\n  wire \[1:0\] home_event;\n"]
set text [add_cells $text [join {
    "  AND2x2_ASAP7_75t_R drop_event_memory (.A(mem_req_valid), .B(mem_req_ready), .Y(home_event\[0\]));"
    "  AND2x2_ASAP7_75t_R drop_event_response (.A(home_resp_valid), .B(home_resp_last), .Y(home_event\[1\]));"
    ""} "\n"]]
write_file [file join $out l2slice.v] $text

set text [read_file [file join $build l2slice.floorplan.lef]]
set text [replace_once $text "  PIN home_phase\n" "[lef_pin {home_event[0]} OUTPUT][lef_pin {home_event[1]} OUTPUT]  PIN home_phase\n" "l2slice abstract"]
write_file [file join $out l2slice.floorplan.lef] $text

# Core: the events registered on the uncore clock and merged, and no
# core_halted port
set text [read_file [file join $build core.v]]
set text [remove_port $text core core_halted]
set text [add_ports $text core {home_event l2_event} [join {
    "  input \[1:0\] home_event;"
    "  wire \[1:0\] home_event;"
    "  output l2_event;"
    "  wire l2_event;"
    "  wire \[1:0\] drop_event_q;"
    ""} "\n"]]
set text [add_cells $text [join {
    "  DFFHQx4_ASAP7_75t_R drop_event_q0 (.CLK(uncore_clk), .D(home_event\[0\]), .Q(drop_event_q\[0\]));"
    "  DFFHQx4_ASAP7_75t_R drop_event_q1 (.CLK(uncore_clk), .D(home_event\[1\]), .Q(drop_event_q\[1\]));"
    "  OR2x2_ASAP7_75t_R drop_event_any (.A(drop_event_q\[0\]), .B(drop_event_q\[1\]), .Y(l2_event));"
    ""} "\n"]]
write_file [file join $out core.v] $text

set text [read_file [file join $build core.floorplan.lef]]
set text [replace_once $text [lef_pin core_halted OUTPUT] "" "core abstract"]
set text [replace_once $text "  PIN home_phase\n" "[lef_pin {home_event[0]} INPUT][lef_pin {home_event[1]} INPUT][lef_pin l2_event OUTPUT]  PIN home_phase\n" "core abstract"]
write_file [file join $out core.floorplan.lef] $text

# Top: event nets from each slice to its home core, l2_event in place of
# core_halted at the chip ports, and one net renamed
set text [read_file [file join $build top chip.v]]
foreach {core slice} {c0 s1 c1 s0} {
    set text [replace_once $text "    output wire          ${core}_core_halted,\n" \
        "    output wire          ${core}_l2_event,\n" "chip port of $core"]
    set text [replace_once $text "        .core_halted          (${core}_core_halted),\n" \
        "        .l2_event             (${core}_l2_event),\n" "core_halted of $core"]
    set text [replace_once $text "    wire          ${slice}_home_slice_alive;\n" \
        "    wire          ${slice}_home_slice_alive;\n    wire \[1:0\]    ${slice}_home_event;\n" "wires of $slice"]
    set connection "        .home_slice_alive     (${slice}_home_slice_alive),\n"
    set first [string first $connection $text]
    set second [string first $connection $text [expr {$first + 1}]]
    if {$first < 0 || $second < 0} {
        fail "home_slice_alive of $slice should reach its slice and its core"
    }
    set added "        .home_event           (${slice}_home_event),\n"
    set text [string replace $text $second [expr {$second + [string length $connection] - 1}] "$connection$added"]
    set text [string replace $text $first [expr {$first + [string length $connection] - 1}] "$connection$added"]
}
set renamed [regsub -all {\ms1_home_resp_data\M} $text s1_home_response_data]
if {$renamed eq $text} {
    fail "no net s1_home_resp_data in chip.v"
}
write_file [file join $out top chip.v] $renamed

set text [read_file [file join $build top chip.def]]
foreach core {c0 c1} {
    set text [replace_once $text "- ${core}_core_halted + NET ${core}_core_halted +" \
        "- ${core}_l2_event + NET ${core}_l2_event +" "chip.def port of $core"]
}
write_file [file join $out top chip.def] $text

# Unchanged inputs of the rules
foreach name {core.floorplan.def l2slice.floorplan.def lib} {
    file delete -force [file join $out $name]
    file link -symbolic [file join $out $name] [file normalize [file join $build $name]]
}
puts "drop edit: wrote $out"
