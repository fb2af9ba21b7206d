# Scan flop swap

# This runs before the core is sized, so that the floorplan's utilization counts the scan
# flops. Each DFFHQNxN becomes the SDFHxN of the same threshold voltage and keeps its name.
# SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "scan_en drives nothing, so the scan flops and gates can't be joined to it"
}

# Collect the flops to swap
set excluded [env_var_or_empty SCAN_EXCLUDE]
set flops {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt] } {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if { [string match $pattern $name] } {
      set skip 1
    }
  }
  if { $skip } {
    lappend kept $name
  } else {
    lappend flops [list $inst SDFHx${size}_ASAP7_75t_$vt]
  }
}

# Replace each flop by its scan twin
foreach entry $flops {
  lassign $entry inst scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "$scan_master_name is not in the loaded libraries"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "Scan swap: [llength $flops] flops swapped, [llength $kept] kept as plain flops"
foreach name $kept {
  puts "  kept $name"
}

# Move the test enable of inferred clock gates from a tie to scan_en
set moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if { $net == $scan_enable } {
    continue
  }
  set tied 0
  if { $net == "NULL" } {
    set tied 1
  } else {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]] } {
        set tied 1
      }
    }
  }
  if { !$tied } {
    utl::error FLW 903 "[$inst getName]/SE is driven by logic, neither by scan_en nor a tie"
  }
  $enable disconnect
  $enable connect $scan_enable
  incr moved
  if { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "Scan swap: test enable of $moved inferred clock gates moved to scan_en"
