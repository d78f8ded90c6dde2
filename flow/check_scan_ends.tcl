# Scan chain ends against their ports
#
# For each chain of a chain list, the distance from its scan input's pin to
# the chain's first flop and from its last flop to its scan output's pin,
# beside the least distance that the chain's flops allow (the flop of the
# chain nearest that pin). With a bound (setting scan_end_bound, um), an end
# that lies more than the bound beyond its least distance fails the check.
# Distances are Manhattan, between pin and cell centres, on the final
# database.
#
# Environment: BUILD, CHAINS (chain list), OLD_ORDER_OUT (optional: write
# the chain list reordered along the U, as the stitch orders a slice without
# the setting scan_ends_at_ports, and stop).

source flow/setup.tcl
read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains_file $::env(CHAINS)
if {![info exists scan_end_bound]} { set scan_end_bound "" }

# Read the chain list
set channel [open $chains_file]
set lines [split [read $channel] \n]
close $channel
set headers {}
set number 0
foreach line $lines {
  incr number
  if {$line eq "" || [string match "#*" $line]} continue
  if {[regexp {^chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)$} $line -> index clock length scan_input scan_output]} {
    lappend headers [list $index $clock $length $scan_input $scan_output]
    set flops($index) {}
  } elseif {[regexp {^(\d+) (\d+) (\S+)$} $line -> index position name]} {
    if {![info exists flops($index)] || $position != [llength $flops($index)]} {
      error "scan ends: $chains_file line $number out of order: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "scan ends: $chains_file line $number: no instance $name" }
    lappend flops($index) $inst
  } else {
    error "scan ends: $chains_file line $number not understood: $line"
  }
}
if {[llength $headers] == 0} { error "scan ends: $chains_file holds no chain" }

proc centre_of_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan ends: no port $name" }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { error "scan ends: port $name has [llength $pins] pins" }
  set box [$pins getBBox]
  list [$box xCenter] [$box yCenter]
}

proc centre_of_flop {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

proc distance {from to} {
  expr {double(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / $::dbu}
}

# Write the chain list in the old order for the negative case
if {[info exists ::env(OLD_ORDER_OUT)]} {
  source flow/scan_order.tcl
  set channel [open $::env(OLD_ORDER_OUT) w]
  puts $channel "# chain index instance, one line a flop, reordered along the U from $chains_file"
  foreach header $headers {
    lassign $header index clock length scan_input scan_output
    set order [order_along_u [placed_items $flops($index)]]
    puts $channel "chain $index clock $clock length $length in $scan_input out $scan_output"
    set position 0
    foreach inst $order {
      puts $channel "$index $position [$inst getName]"
      incr position
    }
  }
  close $channel
  puts "scan ends: chain list in the old order written to $::env(OLD_ORDER_OUT)"
  exit 0
}

# Measure each end
set failures 0
set worst 0.0
foreach header $headers {
  lassign $header index clock length scan_input scan_output
  set chain $flops($index)
  if {[llength $chain] != $length} { error "scan ends: chain $index lists [llength $chain] flops, not $length" }
  foreach {end port flop} [list in $scan_input [lindex $chain 0] out $scan_output [lindex $chain end]] {
    set pin [centre_of_port $port]
    set actual [distance $pin [centre_of_flop $flop]]
    set least ""
    foreach inst $chain {
      set d [distance $pin [centre_of_flop $inst]]
      if {$least eq "" || $d < $least} { set least $d }
    }
    set beyond [expr {$actual - $least}]
    set worst [expr {max($worst, $beyond)}]
    set verdict ""
    if {$scan_end_bound ne "" && $beyond > $scan_end_bound} {
      set verdict ", FAIL"
      incr failures
    }
    puts [format "scan ends: chain %d %s end %.1f um from %s, least %.1f um, %.1f um beyond%s" \
      $index $end $actual $port $least $beyond $verdict]
  }
}
if {$scan_end_bound eq ""} {
  puts [format "scan ends: no bound is set for this block (setting scan_end_bound); worst end %.1f um beyond its least distance" $worst]
} elseif {$failures} {
  puts [format "scan ends: FAIL, %d chain ends more than %s um beyond their least distance (worst %.1f um)" $failures $scan_end_bound $worst]
  exit 1
} else {
  puts [format "scan ends: PASS, every chain end within %s um of its least distance (worst %.1f um)" $scan_end_bound $worst]
}
