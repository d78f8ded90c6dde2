# Scan flop swap

# Scan goes in by editing the database, since the router has no scan
# commands. Every flip-flop is rebuilt as its scan twin of the same drive under
# the same name, so that the equivalence check still pairs the registers. The
# scan input loops back to the flop's own output until the chains are stitched.
set enable_net [[$block findBTerm $scan_enable] getNet]
lassign $scan_pins scan_data_pin scan_enable_pin
set swapped [dict create]

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin_name [scan_twin $master_name]
  if {$twin_name eq ""} continue
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan swap: $master_name has no scan twin"
  }

  # Rebuild the flop with the twin
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin "$name.scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name

  # Tie the scan pins
  set output [[$scan_flop findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "$name.scan_q"]
    [$scan_flop findITerm Q] connect $output
  }
  [$scan_flop findITerm $scan_data_pin] connect $output
  [$scan_flop findITerm $scan_enable_pin] connect $enable_net
  dict incr swapped [$twin getName]
}

set total 0
dict for {twin count} $swapped {
  puts "scan swap: $count x $twin"
  incr total $count
}
puts "scan swap: $total flops now scan flops"
