# Scan flop swap

# Scan goes in by editing the database, since the router has no scan
# commands. Every flip-flop is rebuilt as its scan twin of the same drive under
# the same name, so that the equivalence check still pairs the registers. The
# scan input loops back to the flop's own output until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> cell]} {
    continue
  }
  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$cell]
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
  [$scan_flop findITerm SCD] connect $output
  [$scan_flop findITerm SCE] connect $scan_enable
  dict incr swapped [$twin getName]
}

set total 0
dict for {twin count} $swapped {
  puts "scan swap: $count x $twin"
  incr total $count
}
puts "scan swap: $total flops now scan flops"
