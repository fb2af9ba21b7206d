# Mean-valid enable patch

# The drive loop's mean-valid flag was cleared while the loop was frozen even when a reading
# had passed the freeze bit before the freeze, so that reading loaded the mean instead of
# updating it. The RTL now keeps the flag while a reading is in step 1:
#   enable = (step[2] & !mean_valid) | (freeze & mean_valid & !step[1]) | rst
# which equals the old enable with the freeze term masked while step[1] is set:
#   enable = old & (!mean_valid | !step[1] | rst)
# One OA31 cell between the old enable and the clock gate makes it. The flops' QN pins give
# !mean_valid and !step[1], and the reset copy's QN pin gives the loop's reset. On a top
# synthesized from the mended RTL the cell is redundant, and the function stays the same.
set block [ord::get_db_block]

# Find the clock gate, the flops and the reset copy
proc patch_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 960 "mean-valid patch: no instance $name"
  }
  return $inst
}
proc patch_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 961 "mean-valid patch: [$inst getName]/$pin is not connected"
  }
  return $net
}
set gate [patch_inst u_drive_loop.u_mean_valid_gate.u_icg]
set mean_valid_n [patch_net [patch_inst {u_drive_loop.mean_valid$_SDFF_PN0_}] QN]
set step_n [patch_net [patch_inst {u_drive_loop.step\[1\]$_SDFF_PN0_}] QN]
set loop_rst [patch_net [patch_inst {u_core_reset.g_copy\[1\].last_n$_DFF_P_}] QN]
set enable_pin [$gate findITerm ENA]
set old_enable [$enable_pin getNet]

# Add the mask cell beside the clock gate
set master [[ord::get_db] findMaster OA31x2_ASAP7_75t_R]
set mask [odb::dbInst_create $block $master eco_mean_valid_mask]
set new_enable [odb::dbNet_create $block eco_mean_valid_enable]
$new_enable setSigType SIGNAL
$enable_pin disconnect
$enable_pin connect $new_enable
[$mask findITerm A1] connect $mean_valid_n
[$mask findITerm A2] connect $step_n
[$mask findITerm A3] connect $loop_rst
[$mask findITerm B1] connect $old_enable
[$mask findITerm Y] connect $new_enable
global_connect
set location [$gate getLocation]
$mask setLocation [lindex $location 0] [lindex $location 1]
$mask setPlacementStatus PLACED
puts "ECO: mean-valid patch, [$mask getName] ([$master getName]) drives [$gate getName]/ENA from [$old_enable getName], [$mean_valid_n getName], [$step_n getName] and [$loop_rst getName]"
