# Bad floorplan for the floorplan check

# Read a good placed database from CASE_DB and write a broken copy to CASE_OUT
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Move rx_clk to the east edge
set bpin [lindex [[$block findBTerm rx_clk] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set y [expr {[$die dy] / 2}]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 192}] $y [$die xMax] [expr {$y + 24}]

# Put one cell into the pin margin
set cell [lindex [$block getInsts] 0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        set cell $inst
        break
    }
}
$cell setLocation 0 0

# Add a supply strap on M6
set vdd [$block findNet VDD]
set swire [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $swire [$tech findLayer M6] 0 [expr {$y - 144}] [$die xMax] [expr {$y + 144}] STRIPE

# Cross two chains: an rx_clk flop and a clk_core flop trade their scan inputs
set rx_flop ""
set core_flop ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    if {$rx_flop eq "" && [string match u_framer* [$inst getName]]} {
        set rx_flop $inst
    }
    if {$core_flop eq "" && [string match u_register_slice* [$inst getName]]} {
        set core_flop $inst
    }
}
set rx_net [[$rx_flop findITerm SI] getNet]
set core_net [[$core_flop findITerm SI] getNet]
[$rx_flop findITerm SI] connect $core_net
[$core_flop findITerm SI] connect $rx_net

write_db $::env(CASE_OUT)
puts "case: wrote $::env(CASE_OUT) with four floorplan faults"
