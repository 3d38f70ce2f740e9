# A name of the netlist keeps its escape, since an escaped name and a bus bit can spell alike. In the
# database the escape is dropped and brackets carry a backslash.
proc db_name {name} {
    if {[string index $name 0] eq "\\"} {
        return [string map {[ \\[ ] \\]} [string range $name 1 end]]
    }
    return $name
}

# the flat netlist: each cell's master and pin connections, each input port bit
proc read_netlist {path} {
    set in [open $path]
    set lines [split [read $in] \n]
    close $in
    set cells [dict create]
    set inputs [dict create]
    set cell ""
    foreach line $lines {
        if {$cell ne ""} {
            if {[regexp {^\s*\);} $line]} {
                dict set cells $cell [list $master $pins]
                set cell ""
            } elseif {[regexp {^\s*\.(\w+)\((.*?)\s*\),?\s*$} $line -> pin value]} {
                if {[string index $value 0] eq "\{"} {
                    set bits [regexp -all -inline {\\\S+ |[^\s,{}]+} $value]
                    set index [llength $bits]
                    foreach bit $bits {
                        incr index -1
                        dict set pins "$pin\[$index\]" [string trimright $bit]
                    }
                } elseif {$value ne ""} {
                    dict set pins $pin $value
                }
            }
        } elseif {[regexp {^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> high low name]} {
            if {$high eq ""} {
                dict set inputs $name 1
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} { dict set inputs "$name\[$bit\]" 1 }
            }
        } elseif {[regexp {^\s*assign\s} $line]} {
            error "read_netlist: $path has an assignment, which the reader does not take: $line"
        } elseif {[regexp {^\s*(\w+)\s+(\\\S+|\S+)\s*\($} $line -> master cell]} {
            set pins [dict create]
        }
    }
    return [list $cells $inputs]
}

# output pins of each master in the netlist, from the library's own view
proc output_pins {cells} {
    set db [ord::get_db]
    set outputs [dict create]
    dict for {cell entry} $cells {
        set master [lindex $entry 0]
        if {[dict exists $outputs $master]} continue
        set kind [$db findMaster $master]
        if {$kind eq "NULL"} { error "output_pins: no master $master in the database" }
        set pins {}
        foreach mterm [$kind getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} { lappend pins [$mterm getName] }
        }
        dict set outputs $master $pins
    }
    return $outputs
}

# the cell and pin that drives each net
proc net_drivers {cells outputs} {
    set drivers [dict create]
    dict for {cell entry} $cells {
        lassign $entry master pins
        foreach pin [dict get $outputs $master] {
            if {[dict exists $pins $pin]} { dict set drivers [dict get $pins $pin] [list $cell $pin] }
        }
    }
    return $drivers
}

# Gates behind a set of nets, back to register and macro outputs, input ports and tie cells. Returns
# the gates, and each boundary net with its source: a port, or a stopping cell and its pin.
proc fan_in {cells inputs drivers nets} {
    set db [ord::get_db]
    set gates [dict create]
    set boundary [dict create]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[dict exists $inputs $net]} {
            dict set boundary $net [list port $net]
            continue
        }
        if {![dict exists $drivers $net]} { error "fan_in: nothing drives $net" }
        lassign [dict get $drivers $net] cell pin
        lassign [dict get $cells $cell] master pins
        set kind [$db findMaster $master]
        if {[$kind isSequential] || [$kind isBlock]} {
            dict set boundary $net [list cell $cell $pin]
            continue
        }
        dict set gates $cell 1
        dict for {input value} $pins {
            if {$input ne $pin} { lappend nets $value }
        }
    }
    return [list [dict keys $gates] $boundary]
}
