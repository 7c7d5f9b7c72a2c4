# A bad input for the clock report: one memory clock gate swapped for the weakest clock gate of the kit, which is what
# the memories would get from the wrapper's ordinary gate. The report must fail on the copy.

set database $::env(CLOCK_DB)
set copy $::env(BAD_DB)
read_db $database

set block [ord::get_db_block]
set gate [$block findInst u_out_mem0.u_read_icg]
if {$gate eq "NULL"} {
  error "clock: the gate u_out_mem0.u_read_icg is not in $database"
}
set weak [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]
if {$weak eq "NULL"} {
  error "clock: the kit has no ICGx1_ASAP7_75t_R"
}
set strong [[$gate getMaster] getName]
if {![$gate swapMaster $weak]} {
  error "clock: $strong could not be swapped for ICGx1_ASAP7_75t_R"
}
puts "clock: u_out_mem0.u_read_icg swapped from $strong to ICGx1_ASAP7_75t_R in $copy"
write_db $copy
