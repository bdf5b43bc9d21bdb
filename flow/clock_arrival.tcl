# Late arrival of a clock at its register and macro clock pins, in ns, at the corners loaded.
namespace eval clock_arrival {
    proc measure {clock} {
        set registers [dict create]
        set macros [dict create]
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
                error "no arrival of $clock at [get_full_name $pin]"
            }
            if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
                dict set macros [get_full_name $pin] $arrival
            } else {
                dict set registers [get_full_name $pin] $arrival
            }
        }
        if {![dict size $registers]} {
            error "clock $clock reaches no register"
        }
        list $registers $macros
    }

    # One line for a clock: register count, insertion delay and skew over its registers.
    proc summary {clock label} {
        lassign [measure $clock] registers macros
        set arrivals [lsort -real [dict values $registers]]
        set total 0.0
        foreach arrival $arrivals {
            set total [expr {$total + $arrival}]
        }
        set low [lindex $arrivals 0]
        set high [lindex $arrivals end]
        set line [format "%-5s %-8s registers %5d  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns" \
            $label $clock [llength $arrivals] $low [expr {$total / [llength $arrivals]}] $high [expr {$high - $low}]]
        dict for {pin arrival} $macros {
            append line [format "\n%-5s %-8s macro %-40s %.3f ns" $label $clock $pin $arrival]
        }
        return $line
    }
}
