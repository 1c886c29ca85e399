# Master floorplans with the sections that the stock flow writes
source [file join [file dirname [info script]] common.tcl]

set unit [file join $cases planner_unit sections]
file mkdir $work

# Plans
# Both cases place the same block in the leaf. The flow case adds the VIAS
# and NETS sections of a floorplan DEF of the stock flow, and a REGIONS
# section, which the planner skips, right before COMPONENTS.
foreach {name rules} {bare rules.tcl flow rules_flow.tcl} {
    set rules_of($name) [file join $unit $rules]
    set plan($name) [file join $work sections_$name]
    if {[catch {plan_or_fail $rules_of($name) $plan($name)} message]} {
        puts "FAIL sections $name plan: $message"
        exit 1
    }
    puts "PASS sections $name plan"
}

# The block is 1.2 by 1.8 um at (7.44, 3.4) in the leaf, grown by the
# rules' sram_keepout of 0.1 um. It uses M1 to M4.
set keepout {7.34 3.3 8.74 5.3}
set block_layers {M1 M2 M3 M4}
set leaf_size 8.64
set pin_width 0.024
set pin_depth 0.096

# Pin rectangle in master coordinates, microns
proc pin_box {side offset} {
    global leaf_size pin_width pin_depth
    set half [expr {$pin_width / 2.0}]
    switch -- $side {
        N { return [list [expr {$offset - $half}] [expr {$leaf_size - $pin_depth}] [expr {$offset + $half}] $leaf_size] }
        S { return [list [expr {$offset - $half}] 0.0 [expr {$offset + $half}] $pin_depth] }
        E { return [list [expr {$leaf_size - $pin_depth}] [expr {$offset - $half}] $leaf_size [expr {$offset + $half}]] }
        W { return [list 0.0 [expr {$offset - $half}] $pin_depth [expr {$offset + $half}]] }
    }
    error "side '$side'"
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 - 1e-9 && $bx1 < $ax2 - 1e-9 && $ay1 < $by2 - 1e-9 && $by1 < $ay2 - 1e-9}
}

foreach name {bare flow} {
    set pins($name) [read_csv [file join $plan($name) pins.csv]]
}

foreach name {bare flow} {
    test "$name leaf pins clear the block" {
        set leaf_pins 0
        foreach row $pins($name) {
            if {[dict get $row master] ne "leaf"} {
                continue
            }
            incr leaf_pins
            if {[dict get $row layer] ni $block_layers} {
                continue
            }
            set box [pin_box [dict get $row side] [dict get $row offset]]
            expect_true {![overlaps $box $keepout]} \
                "[dict get $row instance]/[dict get $row port] at [dict get $row side] [dict get $row layer]\
                [dict get $row offset] lies in the block's keep-out"
        }
        expect_true {$leaf_pins > 0} "pins.csv has no leaf pins"
    }
}

# Both ends of the row cross the leaf's E side at 4.32 um, inside the
# keep-out, so the pins there end more than four tracks off and need a reason.
test "pins pushed off by the block have a reason" {
    foreach instance {l0 l1} {
        foreach port {rx tx} {
            set row [pin_row $pins(bare) $instance $port]
            expect [dict get $row side] E "side of $instance/$port"
            expect_true {[dict get $row tracks] > 4} "$instance/$port is [dict get $row tracks] tracks off"
            expect_true {[dict get $row reason] ne ""} "$instance/$port at [dict get $row tracks] tracks has no reason"
        }
    }
}

test "unused sections leave the plan unchanged" {
    foreach file {pins.csv nets.csv changes.tcl leaf.pins.def bridge.pins.def leaf.lef top.def} {
        set bare [read_text [file join $plan(bare) $file]]
        set flow [read_text [file join $plan(flow) $file]]
        expect_true {$bare eq $flow} "$file differs between the bare and the flow floorplan"
    }
}

foreach name {bare flow} {
    test "check passes the $name sections plan" {
        expect_check_pass $rules_of($name) $plan($name)
    }
}

finish
