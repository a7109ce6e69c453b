# Detailed route on a routed database

# The router can stop on a pin that it finds no access point for on a routed database (DRT-1231),
# on a net that it had not touched. Take that net's wires off and start again, up to ten times. The
# pin is read from the stage's log, which make writes, since the error itself carries only its number.
proc detailed_route_on_routed {log_file args} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route {*}$args} message]} {
            return
        }
        set handle [open $log_file]
        set log [read $handle]
        close $handle
        set found [regexp -all -inline {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $log]
        if {$attempt >= 10 || [llength $found] == 0} {
            error $message
        }
        lassign [lrange $found end-2 end] -> inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
        if {$inst eq "NULL"} { error "no instance $inst_name after $message" }
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL"} { error "no net on $inst_name/$pin_name after $message" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts "route: attempt $attempt stopped at $inst_name/$pin_name without an access point, net [$net getName] unrouted"
    }
}
