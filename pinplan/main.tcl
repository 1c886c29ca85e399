# Command line of the planner, run by bin/pinplan inside openroad

lappend auto_path [file dirname [file dirname [file normalize [info script]]]]
package require pinplan

proc usage {} {
    set channel [open /dev/stderr w]
    puts $channel "usage: pinplan plan RULES OUTDIR"
    puts $channel "       pinplan drop RULES PLANDIR OUTDIR"
    puts $channel "       pinplan check RULES PLANDIR"
    puts $channel "       pinplan replay RULES CHANGES OUTDIR ?-previous PLANDIR?"
    close $channel
    exit 2
}

# openroad sends the Tcl stderr channel to standard output, so errors are
# written to the process's own standard error.
proc fail {code message} {
    set channel [open /dev/stderr w]
    puts $channel "pinplan: error: $message"
    close $channel
    exit $code
}

# Outputs go to a temporary folder beside OUTDIR, renamed only when the run
# has completed, so a refused input leaves nothing behind.
proc into_folder {folder command} {
    set folder [file normalize $folder]
    if {[file exists $folder]} {
        fail 1 "output folder $folder exists"
    }
    set temporary "$folder.tmp-[pid]"
    file delete -force $temporary
    file mkdir $temporary
    set code [catch {{*}$command $temporary} message options]
    if {$code} {
        file delete -force $temporary
        return -options $options $message
    }
    file rename $temporary $folder
}

set arguments {}
for {set i 1} {$i <= $env(PINPLAN_ARGC)} {incr i} {
    lappend arguments $env(PINPLAN_ARG$i)
}
set command [lindex $arguments 0]
set code [catch {
    switch -exact -- $command {
        plan {
            if {[llength $arguments] != 3} usage
            lassign $arguments - rules folder
            into_folder $folder [list pinplan::pass::run [file normalize $rules] {}]
            set status 0
        }
        drop {
            if {[llength $arguments] != 4} usage
            lassign $arguments - rules previous folder
            into_folder $folder [list pinplan::pass::run [file normalize $rules] [file normalize $previous]]
            set status 0
        }
        check {
            if {[llength $arguments] != 3} usage
            lassign $arguments - rules folder
            set status [pinplan::check::run [file normalize $rules] [file normalize $folder]]
        }
        replay {
            set previous {}
            if {[llength $arguments] == 6 && [lindex $arguments 4] eq "-previous"} {
                set previous [file normalize [lindex $arguments 5]]
            } elseif {[llength $arguments] != 4} {
                usage
            }
            lassign $arguments - rules changes folder
            into_folder $folder [list pinplan::pass::replay [file normalize $rules] [file normalize $changes] $previous]
            set status 0
        }
        default usage
    }
} message options]
if {$code} {
    if {[lindex [dict get $options -errorcode] 0] eq "PINPLAN"} {
        fail 1 $message
    }
    set channel [open /dev/stderr w]
    puts $channel [dict get $options -errorinfo]
    close $channel
    fail 4 "internal: $message"
}
exit $status
