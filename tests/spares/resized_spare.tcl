# Spare check on a bad database

# Resize one spare flop and remove another in memory, which the spare check must reject
source flow/setup.tcl
source flow/spare_cells.tcl
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/cts/cts.odb"}]
set record [expr {[info exists ::env(SPARE_RECORD)] ? $::env(SPARE_RECORD) : "$build/place/spare_cells.txt"}]
read_db $odb
set block [ord::get_db_block]
check_spare_cells $record

# Change two flops of the first islands
[$block findInst spare_10_flop0] swapMaster [[ord::get_db] findMaster SDFHx2_ASAP7_75t_L]
[$block findNet spare_12_low] setDoNotTouch 0
odb::dbInst_destroy [$block findInst spare_12_flop1]

if {[catch {check_spare_cells $record} message]} {
  puts "resized_spare: PASS, the check rejects the changed spares ($message)"
} else {
  puts "resized_spare: FAIL, the check passed a resized and a removed spare"
  exit 1
}
