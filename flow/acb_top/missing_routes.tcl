# Nets whose global routes miss a pin

# List the nets with a pin off their route
# The estimate names each such pin (EST-0026) and leaves its net without parasitics.
proc missing_routes {} {
    utl::teeStringBegin
    estimate_parasitics -global_routing
    set said [utl::teeStringEnd]
    set nets {}
    foreach line [split $said "\n"] {
        if {[regexp {Missing route to pin (\S+) in net (\S+)\.$} [string trim $line] -> pin net]} {
            dict lappend nets $net $pin
        }
    }
    return $nets
}

# Route the listed nets again
# Each missed pin's cell is moved 40 sites towards the core's centre in one incremental route and back in a second.
# In trials on routes restored from stale guides, a cell moved a site aside and back within one incremental route
# kept most of its missed routes, and so did a driver connected again, while the move over two routes mended all.
proc route_missing {missing} {
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set core [$block getCoreArea]
    set centre [expr {([$core xMin] + [$core xMax]) / 2}]
    set places {}
    dict for {name pins} $missing {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "route_missing: no net $name"
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [string map {\\ {}} [$iterm getName]]
            if {[lsearch -exact [string map {\\ {}} $pins] $pin] >= 0 && [$inst getPlacementStatus] eq "PLACED"} {
                dict set places [$inst getName] [$inst getLocation]
            }
        }
    }
    puts "route_missing: [dict size $places] cells of [dict size $missing] nets moved and back"

    global_route -start_incremental
    dict for {name place} $places {
        lassign $place x y
        set step [expr {$x < $centre ? 40 * $site_width : -40 * $site_width}]
        [$block findInst $name] setLocation [expr {$x + $step}] $y
    }
    global_route -end_incremental
    global_route -start_incremental
    dict for {name place} $places {
        [$block findInst $name] setLocation {*}$place
    }
    global_route -end_incremental
}
