# Weak rx_clk buffers for the rx_clk check

# Read a good routed database from CASE_DB and write its netlist to CASE_OUT.v with every clock buffer on the way to
# one framer flop swapped for the kit's weakest hold buffer. No net changes, so the good database's extraction serves.
source flow/acb_link/settings.tcl
source flow/common/liberty.tcl
read_db $::env(CASE_DB)
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]

# Walk from the framer's miss count back to the rx_clk port
set sink [lindex [get_cells u_framer.miss_count*] 0]
if {$sink eq ""} {
    error "case: no framer miss count flop"
}
set load [get_pins -of_objects $sink -filter "lib_pin_name == CLK"]
set swapped 0
while {1} {
    set driver ""
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $load]] {
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        }
    }
    if {$driver eq ""} {
        break
    }

    # Swap the buffer, which keeps its pin names, and go on from its input
    set cell [get_cells -of_objects $driver]
    set buffer [sta::sta_to_db_inst $cell]
    puts "case: [$buffer getName] from [[$buffer getMaster] getName] to [$weak getName]"
    $buffer swapMaster $weak
    incr swapped
    set load [get_pins -of_objects $cell -filter "lib_pin_name == A"]
}
if {!$swapped} {
    error "case: no clock buffer in front of [get_full_name $sink]"
}
write_verilog $::env(CASE_OUT).v
puts "case: wrote $::env(CASE_OUT).v with $swapped buffers swapped"
