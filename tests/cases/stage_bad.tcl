# Bad placed stage for the CI stage check

# Read a good placed database from CASE_DB and write a broken copy to CASE_OUT
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Add an output port with no output delay
set flop ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        set flop $inst
        break
    }
}
set port [odb::dbBTerm_create [[$flop findITerm QN] getNet] spare_out]
$port setIoType OUTPUT

# Take one cell off its supply
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        [$inst findITerm VDD] disconnect
        break
    }
}

# Place a macro turned by 90 degrees, reaching past the core
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
set ram [odb::dbInst_create $block [[ord::get_db] findMaster fakeram_256x128] u_stray_ram]
$ram setOrient R90
$ram setLocation [expr {3 * $micron + 1}] [expr {3 * $micron}]
$ram setPlacementStatus PLACED

write_db $::env(CASE_OUT)
puts "case: wrote $::env(CASE_OUT) with three stage faults"
