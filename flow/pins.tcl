# Groups {edge layer from to ports} of a pin order file, buses expanded.
proc read_pin_file {path} {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    set groups {}
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[lindex $line 0] in {north south east west}} {
            lappend groups [list {*}$line {}]
            continue
        }
        if {[regexp {^(.+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            set ports {}
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend ports "$bus\[$bit\]"
            }
        } else {
            set ports [list $line]
        }
        set group [lindex $groups end]
        lset groups end 4 [concat [lindex $group 4] $ports]
    }
    return $groups
}
