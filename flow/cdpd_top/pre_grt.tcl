# Top before global routing

# Take the clock tree's non-default rules off its nets
# The double-spaced root nets crowd the north band at the clock ports. On T8's tree, assigned
# by resistance, global routing took 35 minutes of overflow iterations with the rules and 18
# without them (run T9). The rules were first taken off against GRT-0183, which they did not
# cause.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr count
  }
}
puts "Non-default rules taken off $count nets"
