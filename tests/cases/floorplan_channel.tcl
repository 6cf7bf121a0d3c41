# Wide channel for the floorplan check

# Read a good top database from CASE_DB and write a broken copy to CASE_OUT
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Move link 3's partition 6.048 um (112 sites) west, which widens the channel to link 4 to about 14 um
set partition [$block findInst u_link3]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x - round(6.048 * $micron)}] $y
$partition setPlacementStatus LOCKED

write_db $::env(CASE_OUT)
puts "case: wrote $::env(CASE_OUT) with u_link3 moved 6.048 um west"
