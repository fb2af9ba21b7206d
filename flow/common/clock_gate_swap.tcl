# Clock gates to SLVT x2

# Swap every x1 clock gate for the double-drive SLVT gate
# Each register sits behind one or two gates, and an RVT x1 gate took 35 to 55 ps at the slow
# corner into its subtree's first buffer (E6). The insertion delay of an engine adds to the
# top's tree, which balances its registers against the engines' flops.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
if { $gate_master == "NULL" } {
  utl::error FLW 971 "ICGx2_ASAP7_75t_SL is not in the loaded libraries"
}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]] } {
    $inst swapMaster $gate_master
    incr swapped
  }
}
if { $swapped == 0 } {
  utl::error FLW 972 "no ICGx1 clock gate found to swap"
}
puts "Clock gates: $swapped swapped to ICGx2_ASAP7_75t_SL"
