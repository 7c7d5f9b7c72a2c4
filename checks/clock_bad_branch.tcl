# A bad input for the clock report: the driver of the branch that feeds u_col_mem0's read clock gate swapped for the
# smallest buffer of the kit, which clocks that branch's flops tens of picoseconds late whatever the tree. The report
# must fail on the copy.

set database $::env(CLOCK_DB)
set copy $::env(BAD_DB)
read_db $database

set block [ord::get_db_block]
set gate [$block findInst u_col_mem0.u_read_icg]
if {$gate eq "NULL"} {
  error "clock: the gate u_col_mem0.u_read_icg is not in $database"
}
set branch [[$gate findITerm CLK] getNet]
if {$branch eq "NULL"} {
  error "clock: u_col_mem0.u_read_icg has no clock in $database"
}

# Find the branch's driver and count the clock buffers that it drives.
set driver NULL
set buffers 0
foreach iterm [$branch getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    incr buffers
  }
}
if {$driver eq "NULL" || !$buffers} {
  error "clock: [$branch getName] has no driver or drives no clock buffer"
}
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$weak eq "NULL"} {
  error "clock: the kit has no BUFx2_ASAP7_75t_R"
}
set strong [[$driver getMaster] getName]
if {![$driver swapMaster $weak]} {
  error "clock: $strong could not be swapped for BUFx2_ASAP7_75t_R"
}
puts "clock: [$driver getName] on [$branch getName], which drives $buffers clock buffers, swapped from $strong to BUFx2_ASAP7_75t_R in $copy"
write_db $copy
