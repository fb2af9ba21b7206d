# Top before global routing

# Take the clock tree's non-default rules off its nets
# In run T9, repair_design on the global routes split a clock net and the incremental
# router then stopped with GRT-0183 (heap underflow). The tree's leaf nets already route at
# single spacing.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr count
  }
}
puts "Non-default rules taken off $count nets"
