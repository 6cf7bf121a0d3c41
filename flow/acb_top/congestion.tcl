# Global route congestion by region

# Read a routed database and the router's congestion report
# A trial route with -allow_congestion names its own files in CONGESTION_DB and CONGESTION_REPORT.
source flow/acb_top/setup.tcl
set database [expr {[info exists ::env(CONGESTION_DB)] ? $::env(CONGESTION_DB) : "$build/5_1_global_route.odb"}]
set report_file [expr {[info exists ::env(CONGESTION_REPORT)] ? $::env(CONGESTION_REPORT) : "$build/reports/5_1_congestion.rpt"}]
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Mark the SRAM pin channels and the link input channels
# A pin channel is the 10 um beside an SRAM's pin edge. A link input channel is the gap between two partitions,
# or beside the end ones, where the port buffers of the link inputs stand.
set regions {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($units)}]
    set right [expr {[$box xMax] / double($units)}]
    set bottom [expr {[$box yMin] / double($units)}]
    set top [expr {[$box yMax] / double($units)}]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
        if {[$inst getOrient] eq "MY"} {
            lappend regions [list "SRAM pin channel [$inst getName]" $right $bottom [expr {$right + 10.0}] $top]
        } else {
            lappend regions [list "SRAM pin channel [$inst getName]" [expr {$left - 10.0}] $bottom $left $top]
        }
    } elseif {$master eq "acb_link"} {
        lappend regions [list "link input channel west of [$inst getName]" [expr {$left - 8.0}] $bottom $left $top]
        lappend regions [list "link input channel east of [$inst getName]" $right $bottom [expr {$right + 8.0}] $top]
    }
}

# Count the congested cells of each region
if {![file exists $report_file]} {
    error "no congestion report $report_file"
}
set channel [open $report_file]
set markers {}
while {[gets $channel line] >= 0} {
    if {[regexp {bbox = \( *([0-9.]+), *([0-9.]+) *\) - \( *([0-9.]+), *([0-9.]+) *\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
        lappend markers [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $layer]
    }
}
close $channel
puts "congestion: [llength $markers] congested cells in $report_file"
set inside 0
foreach region $regions {
    lassign $region name left bottom right top
    set count 0
    set layers {}
    foreach marker $markers {
        lassign $marker x y layer
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            incr count
            dict incr layers $layer
        }
    }
    incr inside $count
    puts "congestion: $name $count [lsort -stride 2 $layers]"
}
puts "congestion: [expr {[llength $markers] - $inside}] congested cells elsewhere"
