namespace eval pinplan::design {}

# Clocks and named ports of an SDC, read by running it against stubs
proc pinplan::design::read_sdc {path} {
    set interp [interp create]
    $interp eval {
        set clocks {}
        proc get_ports {args} {
            set names {}
            foreach arg $args {
                if {[string index $arg 0] ne "-"} { lappend names {*}$arg }
            }
            return [list ports $names]
        }
        proc get_pins {args} { return {} }
        proc get_clocks {args} { return {} }
        proc get_nets {args} { return {} }
        proc get_cells {args} { return {} }
        proc all_inputs {args} { return {} }
        proc all_outputs {args} { return {} }
        proc all_clocks {args} { return {} }
        proc all_registers {args} { return {} }
        proc current_design {args} { return {} }
        proc create_clock {args} {
            global clocks
            set name {}
            set period {}
            set ports {}
            for {set i 0} {$i < [llength $args]} {incr i} {
                set arg [lindex $args $i]
                switch -- $arg {
                    -name { set name [lindex $args [incr i]] }
                    -period { set period [lindex $args [incr i]] }
                    -waveform { incr i }
                    -add {}
                    default {
                        if {[lindex $arg 0] eq "ports"} { set ports [lindex $arg 1] }
                    }
                }
            }
            if {$name eq ""} { set name [lindex $ports 0] }
            lappend clocks [list $name $period $ports]
        }
        proc unknown {args} { return {} }

        # Helper files that an SDC sources may build on the timer's own
        # commands.  Only clocks are wanted here, so their errors are
        # dropped, and a value they fail to set stops the SDC itself.
        rename source source_file
        proc source {args} {
            catch {uplevel 1 [list source_file {*}$args]}
            return {}
        }
    }
    set text [pinplan::read_text $path]
    if {[catch {$interp eval $text} message]} {
        interp delete $interp
        pinplan::refuse "cannot read SDC $path: $message"
    }
    set clocks [$interp eval {set clocks}]
    interp delete $interp
    return $clocks
}

# Text of a Liberty file, unzipped where it ends in .gz, whole or its first
# SIZE characters
proc pinplan::design::liberty_text {path {size {}}} {
    if {[file extension $path] eq ".gz"} {
        set channel [open "|gzip -dc [list $path]" r]
    } else {
        set channel [open $path r]
    }
    set text [expr {$size eq "" ? [::read $channel] : [::read $channel $size]}]
    catch {close $channel}
    return $text
}

# A cell's group in a Liberty text, from its name to the next cell, or
# empty where the text does not describe the cell
proc pinplan::design::cell_body {text cell} {
    if {![regexp -indices "cell\\s*\\(\\s*\"?[string map {. \\.} $cell]\"?\\s*\\)" $text found]} {
        return {}
    }
    set start [lindex $found 1]
    set end [string first "\n  cell" $text $start]
    if {$end < 0} { set end [string length $text] }
    return [string range $text $start $end]
}

# SDC times are in the Liberty time unit; this is its size in ns
proc pinplan::design::time_unit {path} {
    set text [liberty_text $path 20000]
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"?\s*(\d+)\s*(fs|ps|ns|us)} $text -> number unit]} {
        set scale [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    }
    return $scale
}

# Least delay of a cell's timing tables in the Liberty files, in ns, or an
# empty string where no file describes the cell
proc pinplan::design::least_delay {rules cell} {
    foreach path [dict get $rules liberty] {
        set text [liberty_text $path]
        set body [cell_body $text $cell]
        if {$body eq ""} continue
        set least {}
        foreach {- values} [regexp -all -inline {cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^\}]*?values\s*\(([^)]*)\)} $body] {
            foreach number [regexp -all -inline {[-\d.eE+]+} $values] {
                if {[string is double -strict $number] && ($least eq "" || $number < $least)} {
                    set least $number
                }
            }
        }
        if {$least ne ""} {
            return [expr {$least * [time_unit $path]}]
        }
    }
    return {}
}

# Delay and transition tables of a buffer cell's first timing arc and the
# largest capacitance of its input pins, in ns and fF: a dict of input and,
# for cell_rise, cell_fall, rise_transition and fall_transition, a list of
# slews, loads and rows. Empty where no file describes the cell or a table
# is not indexed by input slew first and load second.
proc pinplan::design::cell_tables {rules cell} {
    foreach path [dict get $rules liberty] {
        set text [liberty_text $path]
        set body [cell_body $text $cell]
        if {$body eq ""} continue
        set time [time_unit $path]
        set farads 1.0
        if {[regexp {capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*"?(ff|pf)"?\s*\)} $text -> number unit]} {
            set farads [expr {$number * ($unit eq "pf" ? 1000.0 : 1.0)}]
        }
        set input {}
        foreach whole [regexp -all -inline {pin\s*\([^)]*\)\s*\{[^\}]*?direction\s*:\s*"?input"?\s*;[^\}]*?\scapacitance\s*:\s*[\d.eE+-]+} $body] {
            regexp {\scapacitance\s*:\s*([\d.eE+-]+)$} $whole -> value
            if {$input eq "" || $value > $input} { set input $value }
        }
        if {$input eq ""} { return {} }
        set result [dict create input [expr {$input * $farads}]]
        foreach name {cell_rise cell_fall rise_transition fall_transition} {
            if {![regexp [format {%s\s*\(([^)]*)\)\s*\{([^\}]*)\}} $name] $body -> template table]} { return {} }
            set template [string trim $template {" }]
            set pattern [format {lu_table_template\s*\(\s*"?%s"?\s*\)\s*\{([^\}]*)\}} [string map {. \\.} $template]]
            if {![regexp $pattern $text -> header]
                || ![regexp {variable_1\s*:\s*input_net_transition} $header]
                || ![regexp {variable_2\s*:\s*total_output_net_capacitance} $header]} {
                return {}
            }
            set axes {}
            foreach index {index_1 index_2} {
                if {![regexp "${index}\\s*\\(\\s*\"(\[^\"\]*)\"" $table -> values]
                    && ![regexp "${index}\\s*\\(\\s*\"(\[^\"\]*)\"" $header -> values]} {
                    return {}
                }
                lappend axes [lmap value [split $values ,] {string trim $value}]
            }
            if {![regexp {values\s*\(([^)]*)\)} $table -> rows]} { return {} }
            set matrix {}
            foreach {- row} [regexp -all -inline {"([^"]*)"} $rows] {
                lappend matrix [lmap value [split $row ,] {expr {[string trim $value] * $time}}]
            }
            lassign $axes slews loads
            if {[llength $matrix] != [llength $slews] || [llength $slews] < 2 || [llength $loads] < 2} { return {} }
            dict set result $name [list [lmap value $slews {expr {$value * $time}}] \
                [lmap value $loads {expr {$value * $farads}}] $matrix]
        }
        return $result
    }
    return {}
}

# A table's value at an input slew and a load, bilinear, and linear beyond
# its edges
proc pinplan::design::table_value {table slew load} {
    lassign $table slews loads matrix
    lassign [bracket $slews $slew] row fraction_row
    lassign [bracket $loads $load] column fraction_column
    set low [expr {[lindex $matrix $row $column] + $fraction_column * ([lindex $matrix $row $column+1] - [lindex $matrix $row $column])}]
    set high [expr {[lindex $matrix $row+1 $column] + $fraction_column * ([lindex $matrix $row+1 $column+1] - [lindex $matrix $row+1 $column])}]
    return [expr {$low + $fraction_row * ($high - $low)}]
}

proc pinplan::design::bracket {axis value} {
    set last [expr {[llength $axis] - 2}]
    set index 0
    while {$index < $last && $value > [lindex $axis $index+1]} { incr index }
    set low [lindex $axis $index]
    set high [lindex $axis $index+1]
    return [list $index [expr {($value - $low) / double($high - $low)}]]
}

proc pinplan::design::read {rules} {
    set design [dict create rules $rules]
    set tech [pinplan::lef::read_tech [dict get $rules tech_lef]]
    dict set design tech $tech
    set units [dict get $tech units]

    # Cells and macros
    set cells {}
    foreach path [dict get $rules lefs] {
        set cells [dict merge $cells [pinplan::lef::read_macros $path]]
    }
    dict set design cells $cells
    set buffer [dict get $rules buffer_cell]
    if {![dict exists $cells $buffer]} {
        pinplan::refuse "rules: buffer cell $buffer is in none of the LEFs"
    }
    set buffer_in {}
    set buffer_out {}
    dict for {pin entry} [dict get $cells $buffer pins] {
        if {[dict get $entry use] in {power ground}} continue
        if {[dict get $entry direction] eq "input"} { lappend buffer_in $pin }
        if {[dict get $entry direction] eq "output"} { lappend buffer_out $pin }
    }
    if {[llength $buffer_in] != 1 || [llength $buffer_out] != 1} {
        pinplan::refuse "rules: buffer cell $buffer must have one input and one output"
    }
    dict set design buffer [dict create cell $buffer input $buffer_in output $buffer_out \
        area [expr {[dict get $cells $buffer width] * [dict get $cells $buffer height]}]]

    # A tie cell that cannot be used is refused only when a plan needs one
    set tie [dict get $rules tie_cell]
    set tie_in {}
    set tie_out {}
    set problem {}
    if {![dict exists $cells $tie]} {
        set problem "rules: tie cell $tie is in none of the LEFs"
    } else {
        dict for {pin entry} [dict get $cells $tie pins] {
            if {[dict get $entry use] in {power ground}} continue
            if {[dict get $entry direction] eq "output"} { lappend tie_out $pin } else { lappend tie_in $pin }
        }
        if {[llength $tie_in] || [llength $tie_out] != 1} {
            set problem "rules: tie cell $tie must have one output and no other signal pin"
        }
    }
    set area [expr {$problem eq "" ? [dict get $cells $tie width] * [dict get $cells $tie height] : 0.0}]
    dict set design tie [dict create cell $tie output $tie_out area $area problem $problem]

    # Pin layers
    set layers [dict get $tech layers]
    dict for {layer entry} [dict get $rules pin_layers] {
        if {![dict exists $layers $layer]} {
            pinplan::refuse "rules: pin layer $layer is not a routing layer of the technology"
        }
        set direction [dict get $layers $layer direction]
        foreach side [dict get $entry sides] {
            set wanted [expr {$side in {E W} ? "horizontal" : "vertical"}]
            if {$direction ne $wanted} {
                pinplan::refuse "rules: pin layer $layer is $direction and cannot serve side $side"
            }
        }
    }

    # Masters
    set masters {}
    dict for {name entry} [dict get $rules masters] {
        dict set masters $name [read_master $design $name $entry]
    }
    dict set design masters $masters

    # Top
    set top [dict get $rules top]
    set top_name [dict get $top name]
    set modules [pinplan::verilog::read [dict get $top -verilog]]
    if {![dict exists $modules $top_name]} {
        pinplan::refuse "[dict get $top -verilog] has no module $top_name"
    }
    dict set design top_module [dict get $modules $top_name]
    set top_def [pinplan::def::read [dict get $top -def]]
    dict set design top_def $top_def
    if {[dict get $top_def units] != $units} {
        pinplan::refuse "[dict get $top -def]: UNITS [dict get $top_def units] differ from the technology's $units"
    }
    dict set design die [dict get $top_def die]
    dict set design time_unit [time_unit [lindex [dict get $rules liberty] 0]]
    set clocks {}
    foreach clock [read_sdc [dict get $top -sdc]] {
        lassign $clock name period ports
        if {$period ne ""} {
            set period [expr {$period * [dict get $design time_unit]}]
        }
        lappend clocks [list $name $period $ports]
    }
    dict set design top_clocks $clocks

    read_instances design
    read_nets design
    return $design
}

proc pinplan::design::read_master {design name entry} {
    set units [dict get $design tech units]
    set macros [pinplan::lef::read_macros [dict get $entry -lef]]
    if {![dict exists $macros $name]} {
        pinplan::refuse "[dict get $entry -lef] has no macro $name"
    }
    set macro [dict get $macros $name]
    set width [pinplan::to_dbu [dict get $macro width] $units]
    set height [pinplan::to_dbu [dict get $macro height] $units]
    set def [pinplan::def::read [dict get $entry -def] [dict get $design tech]]
    if {[dict get $def units] != $units} {
        pinplan::refuse "[dict get $entry -def]: UNITS [dict get $def units] differ from the technology's $units"
    }
    lassign [dict get $def die] x1 y1 x2 y2
    if {$x1 != 0 || $y1 != 0 || $x2 != $width || $y2 != $height} {
        pinplan::refuse "master $name: DEF die [dict get $def die] differs from the LEF size $width by $height"
    }

    # Ports from the netlist, checked against the abstract
    set modules [pinplan::verilog::read [dict get $entry -verilog]]
    if {![dict exists $modules $name]} {
        pinplan::refuse "[dict get $entry -verilog] has no module $name"
    }
    set module [dict get $modules $name]
    set ports [pinplan::verilog::port_bits $module]
    dict for {port direction} $ports {
        if {$direction eq "inout"} {
            pinplan::refuse "port $name/$port is inout, only inputs and outputs are supported"
        }
        if {![dict exists $macro pins $port]} {
            pinplan::refuse "missing port: $name/$port is in the netlist but not in the abstract"
        }
    }
    dict for {pin pin_entry} [dict get $macro pins] {
        if {[dict get $pin_entry use] in {power ground}} continue
        if {![dict exists $ports $pin]} {
            pinplan::refuse "missing port: $name/$pin is in the abstract but not in the netlist"
        }
    }

    # Tracks of the pin layers
    set tracks {}
    dict for {layer layer_entry} [dict get $design rules pin_layers] {
        set axis [expr {[lindex [dict get $layer_entry sides] 0] in {E W} ? "y" : "x"}]
        if {![dict exists $def tracks $layer $axis]} {
            pinplan::refuse "track grid: [dict get $entry -def] has no TRACKS [string toupper $axis] for pin layer $layer"
        }
        dict set tracks $layer [dict get $def tracks $layer $axis]
    }

    # Keep-outs come from the floorplan, never from the abstract's OBS,
    # because write_abstract_lef -bloat_occupied_layers covers every used
    # layer whole.
    set pin_layers [dict keys [dict get $design rules pin_layers]]
    set obstructions {}
    set straps {}
    foreach shape [dict get $def special] {
        if {[lindex $shape 0] in $pin_layers} {
            lappend straps $shape
        }
    }
    set cells [dict get $design cells]
    set cell_area 0.0
    set counts {}
    foreach instance [dict get $module instances] {
        dict incr counts [lindex $instance 0]
    }
    dict for {cell count} $counts {
        if {[dict exists $cells $cell]} {
            set cell_area [expr {$cell_area + $count * [dict get $cells $cell width] * [dict get $cells $cell height]}]
        }
    }
    set blocks {}
    dict for {component placement} [dict get $def components] {
        set model [dict get $placement model]
        if {[dict get $placement status] eq "" || ![dict exists $cells $model]} continue
        set cell [dict get $cells $model]
        if {[string toupper [lindex [dict get $cell class] 0]] ne "BLOCK"} continue
        set cell_width [pinplan::to_dbu [dict get $cell width] $units]
        set cell_height [pinplan::to_dbu [dict get $cell height] $units]
        set x [dict get $placement x]
        set y [dict get $placement y]
        set orient [dict get $placement orient]
        if {$orient in {E W FE FW}} {
            lassign [list $cell_height $cell_width] cell_width cell_height
        }
        set box [list $x $y [expr {$x + $cell_width}] [expr {$y + $cell_height}]]
        set cell_layers {}
        foreach shape [concat [dict get $cell obstructions] [concat {*}[lmap pin [dict values [dict get $cell pins]] {dict get $pin shapes}]]] {
            lappend cell_layers [lindex $shape 0]
        }
        foreach layer [lsort -unique $cell_layers] {
            lappend obstructions [list $layer $box]
        }
        lappend blocks [list $component $model $box]
    }

    return [dict create name $name width $width height $height lef_path [dict get $entry -lef] \
        def $def verilog_path [dict get $entry -verilog] sdc_path [dict get $entry -sdc] \
        ports $ports port_order [dict get $module ports] decls [dict get $module decls] \
        tracks $tracks obstructions $obstructions straps $straps blocks $blocks cell_area $cell_area \
        clocks [read_sdc [dict get $entry -sdc]]]
}

proc pinplan::design::read_instances {design_name} {
    upvar 1 $design_name design
    set masters [dict get $design masters]
    set instances {}
    dict for {name component} [dict get $design top_def components] {
        set model [dict get $component model]
        if {![dict exists $masters $model]} {
            pinplan::refuse "top floorplan: component $name is of $model, which is not a master in the rules"
        }
        if {[dict get $component status] eq ""} {
            pinplan::refuse "top floorplan: component $name is not placed"
        }
        set orient [dict get $component orient]
        if {$orient ni {N FS FN S}} {
            pinplan::refuse "instance $name has orientation $orient, which is not supported (only N, FS, FN and S)"
        }
        dict set instances $name [dict create master $model x [dict get $component x] \
            y [dict get $component y] orient [pinplan::geom::orient $orient]]
    }
    dict set design instances $instances
    set segments [pinplan::topo::segments [dict get $design die] $masters $instances]
    dict set design segments $segments

    # Every pin layer must keep its tracks under each orientation in use and
    # line up across every abutment
    set rules [dict get $design rules]
    dict for {name instance} $instances {
        set master [dict get $masters [dict get $instance master]]
        dict for {layer grid} [dict get $master tracks] {
            set axis [expr {[lindex [dict get $rules pin_layers $layer sides] 0] in {E W} ? "y" : "x"}]
            set length [dict get $master [expr {$axis eq "y" ? "height" : "width"}]]
            if {![pinplan::geom::grid_maps $axis $grid $length [dict get $instance orient]]} {
                lassign $grid start step
                pinplan::refuse "track grid: master [dict get $instance master] layer $layer (offset $start, pitch $step) does not map onto itself under [dict get $instance orient] in $name"
            }
        }
    }
    foreach segment $segments {
        if {[dict get $segment b] eq ""} continue
        set axis [dict get $segment axis]
        set residues {}
        foreach role {a b} {
            set instance [dict get $instances [dict get $segment $role]]
            set master [dict get $masters [dict get $instance master]]
            set side [pinplan::geom::side [dict get $instance orient] [dict get $segment ${role}_side]]
            foreach layer [side_layers $rules $side] {
                lassign [dict get $master tracks $layer] start step
                lassign [pinplan::geom::to_chip $instance $master $side $start] - coordinate
                dict lappend residues $layer [expr {$coordinate % $step}]
            }
        }
        dict for {layer values} $residues {
            if {[llength $values] == 2 && [lindex $values 0] != [lindex $values 1]} {
                pinplan::refuse "track grid: layer $layer tracks of [dict get $segment a] and [dict get $segment b] do not line up on their shared edge"
            }
        }
    }
}

proc pinplan::design::side_layers {rules side} {
    set result {}
    dict for {layer entry} [dict get $rules pin_layers] {
        if {$side in [dict get $entry sides]} {
            lappend result $layer
        }
    }
    return [lsort $result]
}

# Top-level connectivity, one net per bit.  Endpoints are {instance port}
# or {die chip_port}.
proc pinplan::design::read_nets {design_name} {
    upvar 1 $design_name design
    set module [dict get $design top_module]
    set masters [dict get $design masters]
    set instances [dict get $design instances]
    set decls [dict get $module decls]
    set path [dict get $module path]
    if {[llength [dict get $module assigns]]} {
        pinplan::refuse "$path: assign statements in the top module are unsupported"
    }

    set nets {}
    set chip_ports [dict create]
    dict for {bit direction} [pinplan::verilog::port_bits $module] {
        if {$direction eq "inout"} {
            pinplan::refuse "chip port $bit is inout, only inputs and outputs are supported"
        }
        dict set chip_ports $bit $direction
        set role [expr {$direction eq "input" ? "drivers" : "sinks"}]
        dict lappend nets $bit [list $role die $bit]
    }
    dict set design chip_ports $chip_ports

    set connected {}
    set parameters {}
    foreach entry [dict get $module instances] {
        lassign $entry cell name connections overrides
        if {[dict exists $parameters $cell] && [dict get $parameters $cell] ne $overrides} {
            pinplan::refuse "unsupported: copies of $cell in the top netlist have different parameters ([dict get $parameters $cell] and $overrides)"
        }
        dict set parameters $cell $overrides
        if {![dict exists $instances $name]} {
            pinplan::refuse "top netlist: instance $name is not in the top floorplan"
        }
        if {[dict get $instances $name master] ne $cell} {
            pinplan::refuse "top netlist: instance $name is of $cell, the floorplan places [dict get $instances $name master]"
        }
        set ports [dict get $masters $cell ports]
        set master_decls [dict get $masters $cell decls]
        foreach connection $connections {
            lassign $connection port expression
            if {![dict exists $master_decls $port]} {
                pinplan::refuse "missing port: $name.$port is not a port of master $cell"
            }
            set port_bits [pinplan::verilog::bits $master_decls $port]
            set net_bits [pinplan::verilog::expression_bits $decls $expression $path]
            if {![llength $net_bits]} continue
            if {[llength $port_bits] != [llength $net_bits]} {
                pinplan::refuse "top netlist: $name.$port has [llength $port_bits] bits but is connected to [llength $net_bits]"
            }
            foreach port_bit $port_bits net_bit $net_bits {
                if {[string match const:* $net_bit]} {
                    pinplan::refuse "unsupported: $name/$port_bit is tied to a constant"
                }
                set role [expr {[dict get $ports $port_bit] eq "output" ? "drivers" : "sinks"}]
                dict lappend nets $net_bit [list $role $name $port_bit]
                dict set connected $name $port_bit $net_bit
            }
        }
    }

    # Inputs must be driven, every net by one driver
    dict for {name instance} $instances {
        dict for {port direction} [dict get $masters [dict get $instance master] ports] {
            if {$direction eq "input" && ![dict exists $connected $name $port]} {
                pinplan::refuse "undriven: input $name/$port is not connected at the top"
            }
        }
    }
    set result {}
    foreach net [lsort -dictionary [dict keys $nets]] {
        set drivers {}
        set sinks {}
        foreach endpoint [dict get $nets $net] {
            lassign $endpoint role instance port
            lappend $role [list $instance $port]
        }
        if {[llength $drivers] > 1} {
            pinplan::refuse "net $net has [llength $drivers] drivers: [join [lmap d $drivers {join $d /}] {, }]"
        }
        if {![llength $drivers] && [llength $sinks]} {
            pinplan::refuse "undriven: net $net drives [join [lmap s $sinks {join $s /}] {, }] but has no driver"
        }
        set driver [lindex $drivers 0]
        if {[lindex $driver 0] ne "die"} {
            set targets [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
            if {[llength $targets] > 1} {
                pinplan::refuse "unsupported: net $net from [join $driver /] fans out to [join $targets {, }]"
            }
            if {[llength $sinks] > 1} {
                pinplan::refuse "unsupported: net $net from [join $driver /] drives [llength $sinks] ports of [lindex $targets 0]"
            }
            if {[lindex $targets 0] eq [lindex $driver 0]} {
                pinplan::refuse "unsupported: net $net loops back into instance [lindex $driver 0]"
            }
        } elseif {"die" in [lmap sink $sinks {lindex $sink 0}]} {
            pinplan::refuse "unsupported: net $net joins chip ports directly"
        }
        dict set result $net [dict create driver $driver sinks [lsort -unique $sinks]]
    }
    dict set design nets $result
    dict set design connected $connected
}

# The tie cell of the rules, or a refusal where it cannot drive a tie output
proc pinplan::design::tie_cell {design} {
    set tie [dict get $design tie]
    if {[dict get $tie problem] ne ""} {
        pinplan::refuse "[dict get $tie problem], and the plan needs tie outputs"
    }
    return $tie
}
