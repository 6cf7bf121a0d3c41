# SLVT everywhere for the cell report

# Read a good database from CASE_DB and write a copy to CASE_OUT with every cell that has an SLVT twin swapped to it
read_db $::env(CASE_DB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin]} {
        set master [$db findMaster $twin]
        if {$master ne "NULL"} {
            $inst swapMaster $master
            incr swapped
        }
    }
}
puts "case: swapped $swapped cells to SLVT"
write_db $::env(CASE_OUT)
