# Metal-only ECO on spare cells

source flow/setup.tcl
source flow/netlist.tcl

proc stage_time {name start} {
  puts "metal eco: $name took [expr {[clock seconds] - $start}] s"
}

# Read the views and the start database
set base $::env(ECO_BASE)
set patched_netlist $::env(METAL_NETLIST)
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]
set edit_def $build/metal_edit.def
set change_list $build/reports/metal_changes.txt
set report $build/reports/metal_eco.txt

# Take over the registers that earlier revisions put on spare flip-flops
# A start that is itself a metal revision holds registers under their spares'
# names, which its report pairs with their RTL names.
set kept_registers [dict create]
if {[file exists $base/reports/metal_eco.txt]} {
  set channel [open $base/reports/metal_eco.txt]
  foreach line [split [read $channel] \n] {
    if {[regexp {^used (\S+) \S+ as flop .* for (\S+)$} $line -> spare register]
        || [regexp {^kept register (\S+) on (\S+)$} $line -> register spare]} {
      dict set kept_registers $spare $register
    }
  }
  close $channel
}

# Read the release's directions
# A change that shows only where several buses meet a decode at once, such as
# a read that meets a write's data phase, escapes random samples. The release
# then names that case as source values (port or register lines), which a
# quarter of the samples take together. A nand line builds the patch of the
# named register from NAND gates and an inverter, and a rebuild line builds
# every gate of an AOI or OAI kind from NAND, NOR and inverter spares, where
# no spare of that kind is free near the logic.
# An avoid line keeps spare inputs off the layout nets whose drivers match
# its cell pattern, for cells whose slew the estimate understates.
# A rewire line moves one input pin of a layout cell to a spare gate of two
# layout nets (~ before a net puts a spare inverter in front), where that one
# gate makes the change, and a move line moves a pin to another layout net,
# where logic that is in place already makes it.
set directed [dict create]
set directed_used [dict create]
set nand_registers {}
set rebuilt_kinds {}
set avoided_drivers {}
set rewires {}
set moves {}
if {[info exists ::env(METAL_DIRECTIONS)] && $::env(METAL_DIRECTIONS) ne ""} {
  set channel [open $::env(METAL_DIRECTIONS)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {[regexp {^(port|register) (\S+) (0x[0-9a-fA-F]+|[0-9]+)$} $line -> kind name value]} {
      dict set directed "$kind $name" [expr {$value}]
    } elseif {[regexp {^nand (\S+)$} $line -> name]} {
      lappend nand_registers $name
    } elseif {[regexp {^rebuild (aoi21|oai21)$} $line -> kind]} {
      lappend rebuilt_kinds $kind
    } elseif {[regexp {^avoid (\S+)$} $line -> pattern]} {
      lappend avoided_drivers $pattern
    } elseif {[regexp {^rewire (\S+) (\S+) (nand2|nor2) (\S+) (\S+)$} $line -> instance pin kind first second]} {
      lappend rewires [list $instance $pin $kind [list $first $second]]
    } elseif {[regexp {^move (\S+) (\S+) (\S+)$} $line -> instance pin net]} {
      lappend moves [list $instance $pin $net]
    } else {
      error "metal eco: unread line in $::env(METAL_DIRECTIONS): $line"
    }
  }
  close $channel
  puts "metal eco: [dict size $directed] directed sources, [llength $nand_registers] NAND patches,\
    [llength $rebuilt_kinds] rebuilt kinds, [llength $avoided_drivers] avoided drivers, [llength $rewires] rewired and [llength $moves] moved pins\
    from $::env(METAL_DIRECTIONS)"
}

define_corners $slow_corner $fast_corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach corner [list $slow_corner $fast_corner] {
  foreach lib $liberty($corner) { read_liberty -corner $corner $lib }
}
read_db $base/6_final.odb
set_thread_count $threads
file mkdir $build/reports

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
interp recursionlimit {} 20000

set start [clock seconds]
lassign [read_structural $patched_netlist $db] new_cells new_connections new_inputs new_drivers
puts "metal eco: read [dict size $new_cells] cells of $patched_netlist"
lassign [read_structural $base/6_final.v $db] old_cells old_connections old_inputs old_drivers
puts "metal eco: read [dict size $old_cells] cells of $base/6_final.v"

# Put the moves and each rewire's gates into the layout's netlist
# A rewire's gates and their nets are named rewire_N until spares take them.
proc check_pin {instance pin} {
  if {![dict exists $::old_connections $instance] || ![dict exists [dict get $::old_connections $instance] $pin]} {
    error "metal eco: the directions name $instance/$pin, which the layout's netlist lacks"
  }
}
proc check_net {net} {
  if {![dict exists $::old_drivers $net]} { error "metal eco: the directions name the net $net, which nothing drives" }
}
proc add_rewire_cell {name master pins output} {
  dict set ::old_cells $name $master
  dict set ::old_connections $name [dict merge $pins [dict create $output $name]]
  dict set ::old_drivers $name [list pin $name $output]
}
foreach move $moves {
  lassign $move instance pin net
  check_pin $instance $pin
  check_net $net
  dict set old_connections $instance $pin $net
  puts "metal eco: $instance/$pin moves to $net"
}
set rewire_count 0
foreach rewire $rewires {
  lassign $rewire instance pin kind inputs
  check_pin $instance $pin
  set pins {}
  foreach net $inputs input {A B} {
    check_net [string trimleft $net ~]
    if {[string match ~* $net]} {
      add_rewire_cell rewire_${rewire_count}_$input [dict get $spare_masters inv] [list A [string trimleft $net ~]] Y
      set net rewire_${rewire_count}_$input
    }
    lappend pins $input $net
  }
  add_rewire_cell rewire_$rewire_count [dict get $spare_masters $kind] $pins Y
  dict set old_connections $instance $pin rewire_$rewire_count
  puts "metal eco: $instance/$pin moves to a $kind of [join $inputs { and }]"
  incr rewire_count
}

# Index the database's nets and cells by their plain names
# The database escapes the brackets of names that are no bus bits.
set db_nets [dict create]
foreach net [$block getNets] { dict set db_nets [string map {\\[ [ \\] ]} [$net getName]] $net }
set db_insts [dict create]
foreach inst [$block getInsts] { dict set db_insts [string map {\\[ [ \\] ]} [$inst getName]] $inst }
proc db_net {name} {
  if {![dict exists $::db_nets $name]} { error "metal eco: no net $name in the database" }
  dict get $::db_nets $name
}
proc db_inst {name} {
  if {![dict exists $::db_insts $name]} { error "metal eco: no cell $name in the database" }
  dict get $::db_insts $name
}

# Spare kinds by master
set spare_kind [dict create]
dict for {kind master} $spare_masters { dict set spare_kind $master $kind }
set spare_flop_master [dict get $spare_masters flop]

# Compile each gate's function into a procedure on signature words
# Every net carries a word of simulated values, one bit a sample, so that two
# nets with the same word compute the same function of the registers, macros
# and ports on every sample. Words that are all 0 or all 1 say nothing and
# match no net. The equivalence proof of the final netlist settles the rest.
set width 16384
set mask [expr {(1 << $width) - 1}]
proc popcount {word} { string length [string map {0 {}} [format %llb $word]] }
namespace eval gate {}

proc gate_procedure {master_name pin} {
  set name "::gate::$master_name/$pin"
  if {[info procs $name] ne ""} { return $name }
  set cell [sta::find_liberty_cell $master_name]
  if {$cell eq "NULL" || $cell eq ""} { return "" }
  set port [$cell find_liberty_port $pin]
  if {$port eq "NULL" || $port eq ""} { return "" }
  set function [$port function]
  if {$function eq "" || [regexp {^I} $function]} { return "" }
  # Write each negation as an exclusive or with the mask
  # Tcl's complement of a large integer is negative and slow, and the
  # parentheses keep the precedence of the function.
  set inputs {}
  set body ""
  set open {}
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+^()]|[01]} $function] {
    switch -- $token {
      ! { append body "(\$::mask ^ "; lappend open 0; continue }
      * { append body "&" }
      + { append body "|" }
      ^ { append body "^" }
      ( {
        append body "("
        for {set index 0} {$index < [llength $open]} {incr index} { lset open $index [expr {[lindex $open $index] + 1}] }
        continue
      }
      ) {
        append body ")"
        for {set index 0} {$index < [llength $open]} {incr index} { lset open $index [expr {[lindex $open $index] - 1}] }
      }
      0 { append body "0" }
      1 { append body "\$::mask" }
      default {
        if {$token ni $inputs} { lappend inputs $token }
        append body "\$$token"
      }
    }
    while {[llength $open] > 0 && [lindex $open end] == 0} {
      append body ")"
      set open [lrange $open 0 end-1]
    }
  }
  if {[llength $open] > 0} { error "metal eco: cannot read the function $function of $master_name/$pin" }
  set inputs [lsort $inputs]
  proc $name $inputs "expr {($body) & \$::mask}"
  return $name
}

# Give each source a word of simulated values
# Uniform random bits would almost never select one address of a decoder,
# so in each sample a bus takes one of eight kinds of value: random, all 0,
# all 1, or a small number in its lowest 3, 4, 5, 6 or 8 bits.
# Each word is the exclusive or of three words of a random pool, each
# rotated by a random amount, since drawing every bit anew takes minutes.
expr {srand(1404)}
proc rotate {word amount} {
  expr {(($word << $amount) | ($word >> ($::width - $amount))) & $::mask}
}

proc fill_pool {} {
  set ::pool {}
  for {set index 0} {$index < 64} {incr index} {
    set word 0
    for {set part 0} {$part < $::width / 32} {incr part} {
      set word [expr {($word << 32) | int(rand() * 4294967296.0)}]
    }
    lappend ::pool $word
  }
}
fill_pool

proc random_word {} {
  set word 0
  for {set part 0} {$part < 3} {incr part} {
    set word [expr {$word ^ [rotate [lindex $::pool [expr {int(rand() * 64)}]] [expr {1 + int(rand() * ($::width - 1))}]]}]
  }
  return $word
}

# Draw the samples in which the directed sources take their values
set directed_mask 0
if {[dict size $directed]} { set directed_mask [expr {[random_word] & [random_word]}] }

set source_words [dict create]
set bus_kinds [dict create]
set small_widths {3 4 5 6 8}
proc source_word {name} {
  if {[dict exists $::source_words $name]} { return [dict get $::source_words $name] }
  set bus $name
  set bit 0
  regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit
  if {![dict exists $::bus_kinds $bus]} {
    set selectors [list [random_word] [random_word] [random_word]]
    set kinds {}
    for {set kind 0} {$kind < 8} {incr kind} {
      set kind_mask $::mask
      foreach selector $selectors position {2 1 0} {
        set kind_mask [expr {(($kind >> $position) & 1) ? $kind_mask & $selector : $kind_mask & ($::mask ^ $selector)}]
      }
      lappend kinds $kind_mask
    }
    dict set ::bus_kinds $bus $kinds
  }
  set kinds [dict get $::bus_kinds $bus]
  set word [expr {([random_word] & [lindex $kinds 0]) | [lindex $kinds 2]}]
  foreach small $::small_widths kind_mask [lrange $kinds 3 end] {
    if {$bit < $small} { set word [expr {$word | ([random_word] & $kind_mask)}] }
  }
  foreach key [list $name $bus] {
    if {![dict exists $::directed $key]} continue
    set value [expr {([dict get $::directed $key] >> ($key eq $name ? 0 : $bit)) & 1}]
    set word [expr {$value ? $word | $::directed_mask : $word & ($::mask ^ $::directed_mask)}]
    dict set ::directed_used $key 1
    break
  }
  dict set ::source_words $name $word
  return $word
}

# Registers go by their RTL names, with brackets unescaped
proc register_base {name} { regsub {\$.*$} [string map {\\[ [ \\] ]} $name] "" }
proc register_name {instance} {
  if {[dict exists $::kept_registers $instance]} { set instance [dict get $::kept_registers $instance] }
  register_base $instance
}
proc plain_name {name} { string map {\\[ [ \\] ]} $name }

proc output_source {instance master_name pin} {
  set master [$::db findMaster $master_name]
  if {[$master getType] eq "BLOCK"} { return [source_word "macro [plain_name $instance]/$pin"] }
  if {[$master isSequential]} {
    set word [source_word "register [register_name $instance]"]
    if {[string match *_N $pin]} { set word [expr {($::mask ^ $word) & $::mask}] }
    return $word
  }
  return [source_word "cell [plain_name $instance]/$pin"]
}

proc port_word {name} {
  if {$name in $::test_inputs} { return 0 }
  source_word "port $name"
}

# Words of both netlists' nets
# The layout's netlist holds the same cells and nets as its database.
set old_words [dict create]
set new_words [dict create]
proc net_word {side net} {
  upvar #0 ${side}_words words ${side}_drivers drivers ${side}_cells cells ${side}_connections connections
  if {[dict exists $words $net]} { return [dict get $words $net] }
  if {$net eq "1'b0"} { return 0 }
  if {$net eq "1'b1"} { return $::mask }
  if {![dict exists $drivers $net]} {
    set word [source_word "undriven $net"]
  } else {
    set driver [dict get $drivers $net]
    if {[lindex $driver 0] eq "port"} {
      set word [port_word [lindex $driver 1]]
    } else {
      lassign $driver kind instance pin
      set master_name [dict get $cells $instance]
      set master [$::db findMaster $master_name]
      set procedure [expr {[$master getType] eq "BLOCK" || [$master isSequential] ? "" : [gate_procedure $master_name $pin]}]
      if {$procedure eq ""} {
        set word [output_source $instance $master_name $pin]
      } else {
        set pins [dict get $connections $instance]
        set values {}
        foreach input [info args $procedure] {
          lappend values [expr {[dict exists $pins $input] ? [net_word $side [dict get $pins $input]] : 0}]
        }
        set word [$procedure {*}$values]
      }
    }
  }
  dict set words $net $word
  return $word
}
proc old_word {net} { net_word old $net }
proc new_word {net} { net_word new $net }

# Next state of a register from its data pins
proc next_state {master_name pin_words q_word} {
  if {[dict exists $pin_words DE]} {
    set enable [dict get $pin_words DE]
    return [expr {(($enable & [dict get $pin_words D]) | (($::mask ^ $enable) & $q_word)) & $::mask}]
  }
  dict get $pin_words D
}

# Pair the registers and macros of both netlists
# Spare cells are left out, since the patched netlist knows nothing of them,
# except the flip-flops that hold registers of earlier revisions.
proc is_spare {name} { string match spare_* $name }

set old_boundary [dict create]
dict for {instance master_name} $old_cells {
  if {[is_spare $instance] && ![dict exists $kept_registers $instance]} continue
  set master [$db findMaster $master_name]
  if {[$master isSequential]} {
    dict set old_boundary "register [register_name $instance]" $instance
  } elseif {[$master getType] eq "BLOCK"} {
    dict set old_boundary "macro [plain_name $instance]" $instance
  }
}
set new_boundary [dict create]
dict for {instance master_name} $new_cells {
  set master [$db findMaster $master_name]
  if {[$master isSequential]} {
    dict set new_boundary "register [register_base $instance]" $instance
  } elseif {[$master getType] eq "BLOCK"} {
    dict set new_boundary "macro [plain_name $instance]" $instance
  }
}
foreach key [dict keys $old_boundary] {
  if {![dict exists $new_boundary $key]} { error "metal eco: the patched netlist has no $key, and a metal ECO removes no cell" }
}
puts "metal eco: [dict size $old_boundary] registers and macros in the layout, [dict size $new_boundary] in the patched netlist"

# Compare every input of every register, macro and output port
# A data pin that computes another function is an endpoint of the change.
# Any other pin that differs, such as a clock or a reset, is beyond a metal
# ECO on spares, and so is a macro's data pin. The scan outputs are left
# out, since only the layout's chains drive them.
set endpoints {}
set new_registers {}
foreach key [lsort [dict keys $new_boundary]] {
  set instance [dict get $new_boundary $key]
  set master_name [dict get $new_cells $instance]
  set master [$db findMaster $master_name]
  set pins [dict get $new_connections $instance]
  set pin_words [dict create]
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} || $pin in $scan_pins} continue
    dict set pin_words $pin [expr {[dict exists $pins $pin] ? [new_word [dict get $pins $pin]] : 0}]
  }
  if {![dict exists $old_boundary $key]} {
    if {[lindex $key 0] ne "register"} { error "metal eco: the patched netlist adds $key, which no spare provides" }
    lappend new_registers $instance
    continue
  }
  set old_instance [dict get $old_boundary $key]
  set old_master [$db findMaster [dict get $old_cells $old_instance]]
  set old_pins [dict get $old_connections $old_instance]
  set old_pin_words [dict create]
  foreach mterm [$old_master getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} || $pin in $scan_pins} continue
    dict set old_pin_words $pin [expr {[dict exists $old_pins $pin] ? [old_word [dict get $old_pins $pin]] : 0}]
  }
  set is_flop [expr {[lindex $key 0] eq "register" && [dict exists $pin_words D] && [dict exists $old_pin_words D]}]
  set data_pins [expr {$is_flop ? {D DE} : {}}]
  foreach pin [lsort -unique [concat [dict keys $pin_words] [dict keys $old_pin_words]]] {
    if {$pin in $data_pins} continue
    set old [expr {[dict exists $old_pin_words $pin] ? [dict get $old_pin_words $pin] : "none"}]
    set new [expr {[dict exists $pin_words $pin] ? [dict get $pin_words $pin] : "none"}]
    if {$old eq "none" || $new eq "none" ? $old ne $new : $old != $new} { error "metal eco: $key pin $pin takes another signal in the patched netlist, which a metal ECO on spares cannot give" }
  }
  if {!$is_flop} continue
  set q_word [source_word "register [lindex $key 1]"]
  set old_next [next_state [$old_master getName] $old_pin_words $q_word]
  set new_next [next_state $master_name $pin_words $q_word]
  if {$old_next == $new_next} continue
  if {[dict exists $pin_words DE] || [dict exists $old_pin_words DE]} {
    error "metal eco: $key changes its next state and has an enable pin, which the stage does not map"
  }
  lappend endpoints [list pin [db_inst $old_instance] D [dict get $pins D]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set name [plain_name [$bterm getName]]
  if {[regsub {\[[0-9]+\]$} $name ""] in $scan_output_ports} continue
  if {[old_word $name] ne [new_word $name]} {
    error "metal eco: output port $name takes another function in the patched netlist, and the stage maps register inputs only"
  }
}
puts "metal eco: [llength $endpoints] changed registers, [llength $new_registers] new registers"
foreach endpoint $endpoints { puts "metal eco: changed register [[lindex $endpoint 1] getName]" }
foreach instance $new_registers { puts "metal eco: new register $instance" }
foreach key [dict keys $directed] {
  if {![dict exists $directed_used $key]} { error "metal eco: the directed source $key is no source of either netlist" }
}
stage_time "comparison" $start

# Index the database's nets by their words
# Nets of spare and tie cells and supply nets are left out, and so are nets
# that carry a constant, which the spares' own tie nets give.
set start [clock seconds]
# Words are long, so the index goes by their lowest 64 bits and each entry
# keeps its words to tell them apart.
proc word_key {word} { expr {$word & 0xFFFFFFFFFFFFFFFF} }

proc avoided {net} {
  if {[llength $::avoided_drivers] == 0} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master_name [[[$iterm getInst] getMaster] getName]
    foreach pattern $::avoided_drivers {
      if {[string match $pattern $master_name]} { return 1 }
    }
  }
  return 0
}
proc nets_of_word {word} {
  set key [word_key $word]
  if {![dict exists $::word_nets $key]} { return {} }
  set nets {}
  foreach {candidate net} [dict get $::word_nets $key] {
    if {$candidate == $word && ![avoided $net]} { lappend nets $net }
  }
  return $nets
}

set word_nets [dict create]
set all_words {}
dict for {name driver} $old_drivers {
  if {[string match rewire_* $name]} continue
  if {[lindex $driver 0] eq "pin"} {
    set instance [lindex $driver 1]
    if {([is_spare $instance] && ![dict exists $kept_registers $instance]) || [dict get $old_cells $instance] eq $tie_cell} continue
  }
  set word [old_word $name]
  if {$word == 0 || $word == $mask} continue
  set key [word_key $word]
  if {![dict exists $word_nets $key] || [lsearch -exact [dict get $word_nets $key] $word] < 0} { lappend all_words $word }
  dict lappend word_nets [word_key $word] $word [db_net $name]
}
puts "metal eco: [llength $all_words] distinct functions on the layout's nets"
stage_time "net functions" $start

# Find the changed cones
# Each net of the patched netlist maps onto a layout net of the same
# function, or onto one of the inverse function through a spare inverter, or
# else its gate joins the cone. Buffers pass their input through.
set gates [dict create]
set resolved [dict create]
proc add_gate {master_name inputs output_pin source} {
  set kind [expr {[dict exists $::spare_kind $master_name] ? [dict get $::spare_kind $master_name] : ""}]
  if {$kind in $::rebuilt_kinds} {
    set nand2 [dict get $::spare_masters nand2]
    set nor2 [dict get $::spare_masters nor2]
    set inv [dict get $::spare_masters inv]
    set first_inputs [list A [dict get $inputs A1] B [dict get $inputs A2]]
    if {$kind eq "aoi21"} {
      set first [add_gate $nand2 $first_inputs Y $source]
      set second [add_gate $inv [list A [list gate $first]] Y $source]
      return [add_gate $nor2 [list A [list gate $second] B [dict get $inputs B1]] Y $source]
    }
    set first [add_gate $nor2 $first_inputs Y $source]
    set second [add_gate $inv [list A [list gate $first]] Y $source]
    return [add_gate $nand2 [list A [list gate $second] B [dict get $inputs B1]] Y $source]
  }
  set id [dict size $::gates]
  dict set ::gates $id [dict create master $master_name inputs $inputs output $output_pin source $source]
  return $id
}

# Find a layout net that agrees with a word wherever the care mask is set
# A gate input only counts where the gate's other inputs let it through, so
# a net that differs elsewhere serves as well. The mask must hold enough
# samples to tell functions apart.
proc care_match {word care} {
  if {$care == $::mask || [popcount $care] < 32} { return {} }
  set inverse {}
  foreach candidate $::all_words {
    if {(($candidate ^ $word) & $care) == 0 && [llength [nets_of_word $candidate]]} { return [list old $candidate] }
    if {$inverse eq {} && (((($::mask ^ $candidate)) ^ $word) & $care) == 0 && [llength [nets_of_word $candidate]]} {
      set inverse $candidate
    }
  }
  if {$inverse ne {}} { return [list inverse $inverse] }
  return {}
}

# Find where each input of a gate counts, from the words of its inputs
proc input_cares {procedure values care} {
  set cares {}
  set index 0
  foreach input [info args $procedure] {
    set high [$procedure {*}[lreplace $values $index $index $::mask]]
    set low [$procedure {*}[lreplace $values $index $index 0]]
    set difference [expr {($high ^ $low) & $::mask}]
    lappend cares [expr {$difference & $care}]
    incr index
  }
  return $cares
}

proc resolve {net {care -1}} {
  if {$care == -1} { set care $::mask }
  if {[dict exists $::resolved $net]} {
    foreach {known handle} [dict get $::resolved $net] {
      if {($care & ($::mask ^ $known)) == 0} { return $handle }
    }
  }
  set word [new_word $net]
  set driver [expr {[dict exists $::new_drivers $net] ? [dict get $::new_drivers $net] : {}}]
  set constant ""
  if {[lindex $driver 0] eq "pin" && [dict get $::new_cells [lindex $driver 1]] eq $::tie_cell} {
    set constant [expr {$word == 0 ? 0 : 1}]
  }
  if {$constant eq "0"} {
    set handle [list zero]
  } elseif {$constant eq "1"} {
    error "metal eco: the cone needs a constant 1 at $net, which no spare provides"
  } elseif {$word != 0 && $word != $::mask && [llength [nets_of_word $word]] > 0} {
    set handle [list old $word]
  } elseif {$word != 0 && $word != $::mask && [llength [nets_of_word [expr {$::mask ^ $word}]]] > 0} {
    set inverse [expr {($::mask ^ $word) & $::mask}]
    set handle [list gate [add_gate [dict get $::spare_masters inv] [list A [list old $inverse]] Y "inverse of $net"]]
  } elseif {[set match [care_match $word $care]] ne {}} {
    if {[lindex $match 0] eq "old"} {
      set handle $match
    } else {
      set handle [list gate [add_gate [dict get $::spare_masters inv] [list A [list old [lindex $match 1]]] Y "inverse of $net where it counts"]]
    }
  } else {
    if {$driver eq {}} { error "metal eco: net $net has no driver in the patched netlist" }
    if {[lindex $driver 0] eq "port"} { error "metal eco: input port [lindex $driver 1] has no net in the layout" }
    lassign $driver kind instance pin
    set master_name [dict get $::new_cells $instance]
    set master [$::db findMaster $master_name]
    if {[$master isSequential]} {
      if {$instance ni $::new_registers} { error "metal eco: register $instance has no output net in the layout" }
      set handle [list gate [flop_gate $instance]]
    } else {
      set cell [sta::find_liberty_cell $master_name]
      set pins [dict get $::new_connections $instance]
      if {[$cell is_buffer]} {
        set handle [resolve [dict get $pins A] $care]
      } elseif {![dict exists $::spare_kind $master_name]} {
        error "metal eco: the cone needs $master_name ($instance), which no spare provides"
      } else {
        set inputs {}
        set procedure [gate_procedure $master_name $pin]
        set values [lmap input [info args $procedure] { new_word [dict get $pins $input] }]
        foreach input [info args $procedure] input_care [input_cares $procedure $values $care] {
          lappend inputs $input [resolve [dict get $pins $input] $input_care]
        }
        set handle [list gate [add_gate $master_name $inputs $pin $instance]]
      }
    }
  }
  dict lappend ::resolved $net $care $handle
  return $handle
}

# A new register takes a spare flip-flop
# Its clock and reset join the layout's nets of the same function later.
set flop_gates [dict create]
proc flop_gate {instance} {
  if {[dict exists $::flop_gates $instance]} { return [dict get $::flop_gates $instance] }
  set master_name [dict get $::new_cells $instance]
  if {$master_name ne $::spare_flop_master} {
    error "metal eco: new register $instance is a $master_name, which no spare provides"
  }
  set id [add_gate $master_name {} Q $instance]
  dict set ::flop_gates $instance $id
  set pins [dict get $::new_connections $instance]
  set inputs [list D [resolve [dict get $pins D]]]
  foreach pin {CLK RESET_B} {
    lappend inputs $pin [list net [new_word [dict get $pins $pin]] $pin]
  }
  dict set ::gates $id inputs $inputs
  return $id
}

set start [clock seconds]
foreach instance $new_registers { flop_gate $instance }
# Patch each changed register on its old data net
# Where the new next state is the old one with terms added (or taken away,
# or flipped), the register keeps its old net behind one or two spares, and
# only the difference needs a cone. The difference is the net of the patched
# netlist's cone that costs the fewest spares.
proc cone_nets {net} {
  set nets {}
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net] || ![dict exists $::new_drivers $net]} continue
    dict set seen $net 1
    lappend nets $net
    set driver [dict get $::new_drivers $net]
    if {[lindex $driver 0] ne "pin"} continue
    set instance [lindex $driver 1]
    set master [$::db findMaster [dict get $::new_cells $instance]]
    if {[$master isSequential] || [$master getType] eq "BLOCK"} continue
    foreach {pin input} [dict get $::new_connections $instance] {
      if {[[$master findMTerm $pin] getIoType] eq "INPUT"} { lappend pending $input }
    }
  }
  return $nets
}

set trial_costs [dict create]
proc trial_cost {net {care -1}} {
  if {$care == -1} { set care $::mask }
  set key [list $net [word_key $care] [popcount $care]]
  if {[dict exists $::trial_costs $key]} { return [dict get $::trial_costs $key] }
  set saved [list $::gates $::resolved $::flop_gates]
  set before [dict size $::gates]
  if {[catch { resolve $net $care }]} {
    set cost ""
  } else {
    set cost [expr {[dict size $::gates] - $before}]
  }
  lassign $saved ::gates ::resolved ::flop_gates
  dict set ::trial_costs $key $cost
  return $cost
}

proc patch_form {old new term} {
  if {($old & ($::mask ^ $new)) == 0 && ($term & ($::mask ^ $new)) == 0 && (($new & ($::mask ^ $old)) & ($::mask ^ $term)) == 0} { return or }
  if {($new & ($::mask ^ $old)) == 0 && ($new & ($::mask ^ $term)) == 0 && ($term & $old & ($::mask ^ $new)) == 0} { return and }
  if {$term == (($old ^ $new) & $::mask)} { return xor }
  return ""
}

proc patch_endpoint {old_net new_net candidates} {
  set old [old_word [plain_name [$old_net getName]]]
  set new [new_word $new_net]
  set fixed [list fixed $old_net]
  set best {}
  set delta [expr {($old ^ $new) & $::mask}]
  if {[popcount $delta] < 16} {
    puts "metal eco: [$old_net getName] is replaced by its whole new cone, since only [popcount $delta] samples tell its new function from the old one"
    return [resolve $new_net]
  }
  set cone [cone_nets $new_net]
  foreach net $candidates {
    set word [new_word $net]
    if {$word == 0 || $word == $::mask} continue
    foreach polarity {1 0} {
      set term [expr {$polarity ? $word : ($::mask ^ $word) & $::mask}]
      set form [patch_form $old $new $term]
      if {$form eq ""} continue
      set cost [trial_cost $net]
      if {$cost eq ""} continue
      set cost [expr {$cost + ($form eq "xor" && $polarity ? 1 : 2)}]
      if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $form $polarity $net] }
    }
  }

  # Try the and of two nets of the cone as the added term
  # A term added under a common enable, such as a read's select, is often
  # no net of its own.
  if {($old & ($::mask ^ $new)) == 0} {
    set parts {}
    foreach net $cone {
      set word [new_word $net]
      if {$word == 0 || $word == $::mask} continue
      foreach polarity {1 0} {
        set term [expr {$polarity ? $word : ($::mask ^ $word) & $::mask}]
        if {($delta & ($::mask ^ $term)) == 0} { lappend parts [list $net $polarity $term] }
      }
    }
    foreach first $parts {
      foreach second $parts {
        if {[lindex $first 0] >= [lindex $second 0]} continue
        set term [expr {[lindex $first 2] & [lindex $second 2]}]
        if {($term & ($::mask ^ $new)) != 0} continue
        set cost_first [trial_cost [lindex $first 0]]
        set cost_second [trial_cost [lindex $second 0]]
        if {$cost_first eq "" || $cost_second eq ""} continue
        set cost [expr {$cost_first + $cost_second + 2 + ([lindex $first 1] ? 0 : 1) + ([lindex $second 1] ? 0 : 1)}]
        if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost pair $first $second] }
      }
    }
  }
  set whole [trial_cost $new_net]
  if {$best eq {} || ($whole ne "" && $whole <= [lindex $best 0])} {
    puts "metal eco: [$old_net getName] is replaced by its whole new cone"
    return [resolve $new_net]
  }
  set nand2 [dict get $::spare_masters nand2]
  set nor2 [dict get $::spare_masters nor2]
  set inv [dict get $::spare_masters inv]
  set xor2 [dict get $::spare_masters xor2]
  set aoi21 [dict get $::spare_masters aoi21]
  if {[lindex $best 1] eq "pair"} {
    lassign $best cost form first second
    puts "metal eco: [$old_net getName] takes the or of itself and the and of [lindex $first 0] and [lindex $second 0] ($cost spares)"
    set inputs {}
    foreach part [list $first $second] other [list $second $first] {
      set handle [resolve [lindex $part 0] [expr {($::mask ^ $old) & [lindex $other 2] & $::mask}]]
      if {![lindex $part 1]} { set handle [list gate [add_gate $inv [list A $handle] Y "inverse of [lindex $part 0]"]] }
      lappend inputs $handle
    }
    if {$::nand_or} {
      puts "metal eco: [$old_net getName] takes its or from NAND gates"
      set first_gate [add_gate $nand2 [list A [lindex $inputs 0] B [lindex $inputs 1]] Y "or into [$old_net getName]"]
      set second_gate [add_gate $inv [list A $fixed] Y "or into [$old_net getName]"]
      return [list gate [add_gate $nand2 [list A [list gate $first_gate] B [list gate $second_gate]] Y "or into [$old_net getName]"]]
    }
    set first_gate [add_gate $aoi21 [list A1 [lindex $inputs 0] A2 [lindex $inputs 1] B1 $fixed] Y "or into [$old_net getName]"]
    return [list gate [add_gate $inv [list A [list gate $first_gate]] Y "or into [$old_net getName]"]]
  }
  lassign $best cost form polarity net
  puts "metal eco: [$old_net getName] takes the $form of itself and $net ([expr {$polarity ? {} : {inverse, }}]$cost spares, [popcount $delta] samples differ)"
  switch $form {
    or { set care [expr {($::mask ^ $old) & $::mask}] }
    and { set care $old }
    default { set care $::mask }
  }
  set term [resolve $net $care]
  switch $form$polarity {
    or1 {
      set first [add_gate $nor2 [list A $fixed B $term] Y "or into [$old_net getName]"]
      return [list gate [add_gate $inv [list A [list gate $first]] Y "or into [$old_net getName]"]]
    }
    or0 {
      set first [add_gate $inv [list A $fixed] Y "or into [$old_net getName]"]
      return [list gate [add_gate $nand2 [list A [list gate $first] B $term] Y "or into [$old_net getName]"]]
    }
    and1 {
      set first [add_gate $nand2 [list A $fixed B $term] Y "and into [$old_net getName]"]
      return [list gate [add_gate $inv [list A [list gate $first]] Y "and into [$old_net getName]"]]
    }
    and0 {
      set first [add_gate $inv [list A $fixed] Y "and into [$old_net getName]"]
      return [list gate [add_gate $nor2 [list A [list gate $first] B $term] Y "and into [$old_net getName]"]]
    }
    xor1 {
      return [list gate [add_gate $xor2 [list A $fixed B $term] X "xor into [$old_net getName]"]]
    }
    xor0 {
      set first [add_gate $xor2 [list A $fixed B $term] X "xor into [$old_net getName]"]
      return [list gate [add_gate $inv [list A [list gate $first]] Y "xor into [$old_net getName]"]]
    }
  }
}

# The difference is sought in the register's own new cone
# A net of another bit's cone can agree with the difference on every sample
# of the first set and still differ, as the run record of release 1.4 shows.
set endpoint_handles {}
set nand_or 0
foreach endpoint $endpoints {
  set inst [lindex $endpoint 1]
  set nand_or [expr {[register_name [$inst getName]] in $nand_registers}]
  lappend endpoint_handles [patch_endpoint [[$inst findITerm [lindex $endpoint 2]] getNet] [lindex $endpoint 3] [cone_nets [lindex $endpoint 3]]]
}
set rewire_gates {}
foreach rewire $rewires {
  lassign $rewire instance pin kind inputs
  set handles {}
  foreach net $inputs input {A B} {
    set handle [list fixed [db_net [string trimleft $net ~]]]
    if {[string match ~* $net]} {
      set handle [list gate [add_gate [dict get $spare_masters inv] [list A $handle] Y "rewire of $instance/$pin"]]
    }
    lappend handles $input $handle
  }
  lappend rewire_gates [add_gate [dict get $spare_masters $kind] $handles Y "rewire of $instance/$pin"]
}
set need [dict create]
dict for {id gate} $gates { dict incr need [dict get $spare_kind [dict get $gate master]] }
puts "metal eco: the cones take [dict size $gates] spares: [join [lmap {kind count} $need { string cat $kind " " $count }] {, }]"

# Count the free spares of each kind
# A spare is free while its output is on no net.
proc spare_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "metal eco: spare [$inst getName] has no output"
}

set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} continue
  if {[[spare_output $inst] getNet] eq "NULL"} { dict lappend free $kind $inst }
}
set short 0
foreach kind [lsort [dict keys $need]] {
  set count [dict get $need $kind]
  set held [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]
  if {$count > $held} {
    puts "metal eco: the cones need $count spares of kind $kind, and the design holds $held free"
    incr short
  }
}
if {$short > 0} { error "metal eco: the cones need more spares than the design holds, of $short kinds" }
# Check the patches on a second, independent set of samples
# The words that chose the patches are set aside and every source draws
# anew, so a patch that agreed with the new netlist only by the draw of the
# first set fails here. The equivalence proof of the final netlist still
# decides.
proc handle_word {handle} {
  switch [lindex $handle 0] {
    zero { return 0 }
    one { return $::mask }
    old { return [old_word [plain_name [[lindex [nets_of_word [lindex $handle 1]] 0] getName]]] }
    fixed { return [old_word [plain_name [[lindex $handle 1] getName]]] }
    gate { return [gate_word [lindex $handle 1]] }
  }
  error "metal eco: no word for a handle of kind [lindex $handle 0]"
}

proc gate_word {id} {
  if {[dict exists $::gate_words $id]} { return [dict get $::gate_words $id] }
  set gate [dict get $::gates $id]
  if {[dict get $gate master] eq $::spare_flop_master} {
    set word [source_word "register [register_base [dict get $gate source]]"]
  } else {
    set procedure [gate_procedure [dict get $gate master] [dict get $gate output]]
    set inputs [dict get $gate inputs]
    set word [$procedure {*}[lmap input [info args $procedure] { handle_word [dict get $inputs $input] }]]
  }
  dict set ::gate_words $id $word
  return $word
}

set first_set [list $source_words $bus_kinds $old_words $new_words $pool [expr {[dict size $directed] ? $directed_mask : 0}]]
set source_words [dict create]
set bus_kinds [dict create]
set old_words [dict create]
set new_words [dict create]
set gate_words [dict create]
expr {srand(2909)}
fill_pool
if {[dict size $directed]} { set directed_mask [expr {[random_word] & [random_word]}] }
set failed {}
foreach endpoint $endpoints handle $endpoint_handles {
  if {[handle_word $handle] != [new_word [lindex $endpoint 3]]} { lappend failed [[lindex $endpoint 1] getName] }
}
dict for {instance id} $flop_gates {
  set pins [dict get $new_connections $instance]
  if {[handle_word [dict get [dict get $gates $id inputs] D]] != [new_word [dict get $pins D]]} { lappend failed $instance }
}
lassign $first_set source_words bus_kinds old_words new_words pool directed_mask
if {[llength $failed] > 0} {
  error "metal eco: the patches of [join $failed {, }] fail on a second set of samples"
}
puts "metal eco: the patches of [expr {[llength $endpoints] + [dict size $flop_gates]}] registers agree on a second set of samples"
stage_time "cones" $start

# Place each gate at the logic it serves
# A gate's point is the mean of the cells it joins: the changed registers it
# drives, the drivers of the layout nets it reads and the gates next to it.
# The points settle over a few rounds.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Find the pin of one net nearest to a point
proc nearest_pin {net point} {
  set best {}
  foreach iterm [$net getITerms] {
    set here [centre [$iterm getInst]]
    set d [distance $point $here]
    if {$best eq {} || $d < [lindex $best 1]} { set best [list $here $d] }
  }
  return $best
}

# Find the drive resistance of a net's driver
# An input port counts as driven by the port buffer that the layout gives it.
set drive_resistances [dict create]
proc drive_resistance {net} {
  set key ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]" }
  }
  if {$key eq ""} { set key "$::port_buffer/X" }
  if {![dict exists $::drive_resistances $key]} {
    set pins [get_lib_pins -quiet */$key]
    set resistance [expr {[llength $pins] ? [get_property [lindex $pins 0] drive_resistance] : 0.0}]
    dict set ::drive_resistances $key [expr {$resistance > 0 ? $resistance : 1.0}]
  }
  dict get $::drive_resistances $key
}

# Find the layout net of a function that is best tapped from a point
# Among the nets of the same function, buffered copies among them, the pin
# whose distance times its net's drive resistance is least wins, so that a
# long new branch hangs on a strong driver rather than a weak one. Returns
# the net, the centre of that pin's cell and the distance.
proc nearest_net {word point} {
  set best {}
  foreach net [nets_of_word $word] {
    set resistance [drive_resistance $net]
    foreach iterm [$net getITerms] {
      set here [centre [$iterm getInst]]
      set d [distance $point $here]
      set score [expr {$d * $resistance}]
      if {$best eq {} || $score < [lindex $best 3]} { set best [list $net $here $d $score] }
    }
  }
  if {$best eq {}} { error "metal eco: no pin on the layout's nets of a needed function" }
  lrange $best 0 2
}

set loads [dict create]
dict for {id gate} $gates {
  foreach {pin handle} [dict get $gate inputs] {
    if {[lindex $handle 0] eq "gate"} { dict lappend loads [lindex $handle 1] $id }
  }
}
set endpoint_points [dict create]
foreach endpoint $endpoints handle $endpoint_handles {
  if {[lindex $handle 0] eq "gate"} { dict lappend endpoint_points [lindex $handle 1] [centre [lindex $endpoint 1]] }
}
foreach rewire $rewires id $rewire_gates {
  dict lappend endpoint_points $id [centre [db_inst [lindex $rewire 0]]]
}

set core [$block getCoreArea]
set points [dict create]
dict for {id gate} $gates {
  dict set points $id [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}

proc gate_neighbours {id} {
  set neighbours {}
  if {[dict exists $::endpoint_points $id]} { lappend neighbours {*}[dict get $::endpoint_points $id] }
  if {[dict exists $::loads $id]} {
    foreach load [dict get $::loads $id] { lappend neighbours [dict get $::points $load] }
  }
  foreach {pin handle} [dict get $::gates $id inputs] {
    switch [lindex $handle 0] {
      gate { lappend neighbours [dict get $::points [lindex $handle 1]] }
      old { lappend neighbours [lindex [nearest_net [lindex $handle 1] [dict get $::points $id]] 1] }
      fixed { lappend neighbours [lindex [nearest_pin [lindex $handle 1] [dict get $::points $id]] 0] }
    }
  }
  return $neighbours
}

proc gate_point {id} {
  set neighbours [gate_neighbours $id]
  if {[llength $neighbours] == 0} { return [dict get $::points $id] }
  set x 0
  set y 0
  foreach point $neighbours { incr x [lindex $point 0]; incr y [lindex $point 1] }
  list [expr {$x / [llength $neighbours]}] [expr {$y / [llength $neighbours]}]
}

set start [clock seconds]
for {set round 0} {$round < 8} {incr round} {
  dict for {id gate} $gates { dict set points $id [gate_point $id] }
}

dict for {id gate} $gates {
  set described {}
  foreach {pin handle} [dict get $gate inputs] {
    switch [lindex $handle 0] {
      old { lappend described "$pin=old:[[lindex [nets_of_word [lindex $handle 1]] 0] getName]([llength [nets_of_word [lindex $handle 1]]])" }
      fixed { lappend described "$pin=fixed:[[lindex $handle 1] getName]" }
      gate { lappend described "$pin=g[lindex $handle 1]" }
      default { lappend described "$pin=[lindex $handle 0]" }
    }
  }
  puts [format "metal eco: gate %d %s for %s at %s inputs %s" $id [dict get $gate master] [dict get $gate source] [lmap c [dict get $points $id] { expr {$c / $dbu} }] $described]
}

# Bind each gate to the nearest free spare of its kind
# The query takes the spares of the kind sorted by distance from the gate's
# point and the first whose output is on no net. Gates next to the changed
# registers go first, then their inputs, so each gate's point counts the
# spares already bound.
set order {}
set queue [lsort -integer [dict keys $endpoint_points]]
foreach id [dict values $flop_gates] { lappend queue $id }
set queue [lsort -unique -integer [concat $queue]]
set queued [dict create]
foreach id $queue { dict set queued $id 1 }
while {[llength $queue] > 0} {
  set id [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend order $id
  foreach {pin handle} [dict get $gates $id inputs] {
    if {[lindex $handle 0] ne "gate" || [dict exists $queued [lindex $handle 1]]} continue
    dict set queued [lindex $handle 1] 1
    lappend queue [lindex $handle 1]
  }
}
dict for {id gate} $gates {
  if {![dict exists $queued $id]} { lappend order $id }
}

# Bind the gates that tap the weakest layout nets first
# A weak driver takes only a short new branch, so those gates need the
# spares nearest their taps; the sort keeps the order above among equals.
set keyed {}
foreach id $order {
  set weakest 0.0
  foreach {pin handle} [dict get $gates $id inputs] {
    switch [lindex $handle 0] {
      old { set net [lindex [nearest_net [lindex $handle 1] [dict get $points $id]] 0] }
      fixed { set net [lindex $handle 1] }
      default { continue }
    }
    set weakest [expr {max($weakest, [drive_resistance $net])}]
  }
  lappend keyed [list $weakest $id]
}
set order [lmap entry [lsort -real -decreasing -index 0 $keyed] { lindex $entry 1 }]

proc spare_cluster_of {inst} { lindex [split [$inst getName] _] 1 }

# Spares that can stand in for a kind
# Where no spare of a gate's own kind lies within the bound, a spare of
# another kind gives the same function with inputs joined, left on the tie
# net, or joined to the tie cell's high output: an inverter from a NOR with
# one input low, a NAND with both inputs joined, an AOI or OAI gate, an XOR
# with one input high or a multiplexer that selects high or low; a NAND from
# an AOI with B1 low or an OAI with A1 and A2 joined; a NOR from an AOI with
# A1 and A2 joined.
set stand_ins {
  inv {inv {A A} nor2 {A A B zero} nand2 {A A B A} aoi21 {A1 zero A2 zero B1 A} oai21 {A1 A A2 A B1 A}
    xor2 {A A B one} mux2 {A0 one A1 zero S A}}
  nand2 {nand2 {A A B B} aoi21 {A1 A A2 B B1 zero} oai21 {A1 A A2 A B1 B}}
  nor2 {nor2 {A A B B} aoi21 {A1 A A2 A B1 B}}
}

# Estimate a net's slew at the slow corner from its driver and its span
# A fit to the first routed result of this stage: the slew is close to
# metal_slew_factor times the driver's resistance (kOhm) times the half
# perimeter of its pins (um). The binding keeps every net it changes under
# the design's transition limit by this estimate, less a margin.
proc rank_before {first second} {
  foreach a $first b $second {
    if {$a < $b} { return 1 }
    if {$a > $b} { return 0 }
  }
  return 0
}

proc span {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}
}

set net_points [dict create]
proc net_points {net} {
  set name [$net getName]
  if {![dict exists $::net_points $name]} {
    dict set ::net_points $name [lmap iterm [$net getITerms] { centre [$iterm getInst] }]
  }
  dict get $::net_points $name
}

set master_resistances [dict create]
proc master_resistance {master_name} {
  if {![dict exists $::master_resistances $master_name]} {
    set master [$::db findMaster $master_name]
    set pin ""
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} { set pin [$mterm getName] }
    }
    dict set ::master_resistances $master_name [get_property [lindex [get_lib_pins */$master_name/$pin] 0] drive_resistance]
  }
  dict get $::master_resistances $master_name
}

proc slew_estimate {resistance points} {
  expr {$::metal_slew_factor * $resistance * [span $points]}
}

# Points of a gate's output net: its spare or point, its registers and its loads
proc output_points {id here} {
  set points [list $here]
  if {[dict exists $::endpoint_points $id]} { lappend points {*}[dict get $::endpoint_points $id] }
  if {[dict exists $::loads $id]} {
    foreach load [dict get $::loads $id] { lappend points [dict get $::points $load] }
  }
  return $points
}

# Find the worst slew estimate that binding a gate to a spare gives
proc candidate_slew {id inst inputs} {
  set here [centre $inst]
  set worst [slew_estimate [master_resistance [[$inst getMaster] getName]] [output_points $id $here]]
  foreach {pin handle} $inputs {
    switch [lindex $handle 0] {
      gate {
        set source [lindex $handle 1]
        if {![dict exists $::bound $source]} continue
        set saved [dict get $::points $id]
        dict set ::points $id $here
        set points [output_points $source [dict get $::points $source]]
        dict set ::points $id $saved
        set source_inst [lindex [dict get $::bound $source] 0]
        set slew [slew_estimate [master_resistance [[$source_inst getMaster] getName]] $points]
      }
      old {
        set net [lindex [nearest_net [lindex $handle 1] $here] 0]
        set slew [slew_estimate [drive_resistance $net] [concat [net_points $net] [list $here]]]
      }
      fixed {
        set net [lindex $handle 1]
        set slew [slew_estimate [drive_resistance $net] [concat [net_points $net] [list $here]]]
      }
      default { continue }
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

set bound [dict create]
set taken [dict create]
set limit [expr {round($spare_distance * $dbu)}]
set slew_target [expr {$max_transition * (1.0 - $metal_slew_margin)}]
set slew_misses {}
foreach id $order {
  set gate [dict get $gates $id]
  set kind [dict get $spare_kind [dict get $gate master]]
  set point [gate_point $id]
  set inputs [dict get $gate inputs]
  set choices [expr {[dict exists $stand_ins $kind] ? [dict get $stand_ins $kind] : [list $kind {}]}]

  # Gather the free spares within the bound, of the gate's kind and its stand-ins
  set options {}
  set nearest {}
  foreach {spare_kind_name pin_map} $choices {
    if {![dict exists $free $spare_kind_name]} continue
    foreach inst [dict get $free $spare_kind_name] {
      if {[dict exists $taken [$inst getName]]} continue
      set d [distance $point [centre $inst]]
      if {$nearest eq {} || $d < [lindex $nearest 0]} { set nearest [list $d [$inst getName]] }
      if {$d > $limit} continue
      set mapped $inputs
      if {$pin_map ne {}} {
        set mapped {}
        foreach {spare_pin source_pin} $pin_map {
          lappend mapped $spare_pin [expr {$source_pin in {zero one} ? [list $source_pin] : [dict get $inputs $source_pin]}]
        }
      }
      lappend options [list $d [$inst getName] $inst $spare_kind_name $mapped [expr {$spare_kind_name eq $kind ? 0 : 1}]]
    }
  }
  if {$nearest eq {}} { error "metal eco: no free spare of kind $kind is left for [dict get $gate source]" }
  if {[llength $options] == 0} {
    error [format "metal eco: kind %s has no free spare within %.0f um of the logic that %s serves, the nearest is %s at %.1f um" \
      $kind $spare_distance [dict get $gate source] [lindex $nearest 1] [expr {double([lindex $nearest 0]) / $dbu}]]
  }

  # Take the spare that keeps the slew under the target with the least wire
  # The wire counts to the gate's other gates and registers and to the best
  # tap of each layout net it reads, seen from the spare. A spare of the
  # gate's own kind goes before a stand-in. Where none keeps the slew, the
  # least slew wins and the miss is reported.
  set best {}
  foreach option [lsort -integer -index 0 [lsort -index 1 $options]] {
    lassign $option d name inst used_kind mapped stand_in
    set here [centre $inst]
    set slew [candidate_slew $id $inst $mapped]
    set wire 0.0
    foreach other [gate_neighbours $id] { set wire [expr {$wire + [distance $here $other]}] }
    set rank [list [expr {$slew > $slew_target}] [expr {$slew > $slew_target ? $slew : 0.0}] $stand_in $wire]
    if {$best eq {} || [rank_before $rank [lindex $best 0]]} { set best [list $rank $option $slew] }
  }
  lassign $best rank option slew
  lassign $option d name inst used_kind mapped stand_in
  if {$slew > $slew_target} {
    lappend slew_misses [format "%s as %s for %s, %.2f ns" $name $kind [dict get $gate source] $slew]
  }
  dict set bound $id [list $inst $d $point $mapped $used_kind]
  dict set taken $name 1
  dict set points $id [centre $inst]
}
foreach miss $slew_misses { puts "metal eco: no spare keeps the slew estimate under [format %.2f $slew_target] ns: $miss" }
stage_time "binding" $start

# Record each net's pins before the change
proc split_pin {pin} {
  set at [string last / $pin]
  list [string range $pin 0 [expr {$at - 1}]] [string range $pin [expr {$at + 1}] end]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}

set before_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_pins [$net getName] [net_pins $net]
}

# Free the bound spares and their tie nets for the edit
# They get dont_touch back once they are joined.
set touched_ties [dict create]
dict for {id entry} $bound {
  set inst [lindex $entry 0]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_tie_low [$net getName]]} { dict set touched_ties [$net getName] $net }
  }
}
dict for {name net} $touched_ties { $net setDoNotTouch 0 }

# Give each bound spare an output net
set changes {}
set output_nets [dict create]
dict for {id entry} $bound {
  set inst [lindex $entry 0]
  set net [odb::dbNet_create $block "${prefix}_[$inst getName]"]
  [spare_output $inst] connect $net
  dict set output_nets $id $net
  lappend changes [list new [$net getName]]
}

# Move a pin to another net and record both ends of the move
proc move_pin {iterm net} {
  set old [$iterm getNet]
  set inst_name [[$iterm getInst] getName]
  set pin_name [[$iterm getMTerm] getName]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::changes [list removed [$old getName] $inst_name $pin_name]
  }
  $iterm connect $net
  if {[dict exists $::before_pins [$net getName]]} { lappend ::changes [list added [$net getName] $inst_name $pin_name] }
}

# Find the layout net of a flip-flop pin's function nearest to a spare
# A clock pin joins a leaf net of its domain, a reset pin the domain's reset
# net, both found among the nets on the same pin of the design's own
# flip-flops.
proc pin_net {word pin point} {
  set best {}
  dict for {instance master_name} $::old_cells {
    if {[is_spare $instance] || ![[$::db findMaster $master_name] isSequential]} continue
    set pins [dict get $::old_connections $instance]
    if {![dict exists $pins $pin]} continue
    set name [dict get $pins $pin]
    if {[old_word $name] != $word} continue
    set d [distance $point [centre [db_inst $instance]]]
    if {$best eq {} || $d < [lindex $best 1]} { set best [list [db_net $name] $d] }
  }
  if {$best eq {}} { error "metal eco: no flip-flop's $pin net in the layout carries the function that the new register's $pin needs" }
  return $best
}

# Find or make the net of a cluster's tie-high output
proc tie_high_net {inst} {
  set cluster [spare_cluster_of $inst]
  set tie [$::block findInst "spare_${cluster}_tie"]
  if {$tie eq "NULL"} { error "metal eco: cluster $cluster has no tie cell" }
  set iterm [$tie findITerm $::tie_high_pin]
  if {[$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  $tie setDoNotTouch 0
  set net [odb::dbNet_create $::block "spare_${cluster}_tie_high"]
  $iterm connect $net
  $tie setDoNotTouch 1
  dict set ::touched_ties [$net getName] $net
  lappend ::changes [list new [$net getName]]
  return $net
}

# Connect the spares' inputs
# An input that the cone holds at 0 stays on the cluster's tie net, and one
# held at 1 joins the tie cell's high output.
set joined {}
dict for {id entry} $bound {
  set inst [lindex $entry 0]
  set centre_point [centre $inst]
  foreach {pin handle} [lindex $entry 3] {
    set iterm [$inst findITerm $pin]
    switch [lindex $handle 0] {
      zero { continue }
      one { set net [tie_high_net $inst] }
      gate { set net [dict get $output_nets [lindex $handle 1]] }
      fixed { set net [lindex $handle 1] }
      old {
        lassign [nearest_net [lindex $handle 1] $centre_point] net here d
        lappend joined [list [$inst getName] $pin [$net getName] [expr {double($d) / $dbu}]]
      }
      net {
        lassign [pin_net [lindex $handle 1] [lindex $handle 2] $centre_point] net d
        lappend joined [list [$inst getName] $pin [$net getName] [expr {double($d) / $dbu}]]
      }
    }
    move_pin $iterm $net
  }
}

# Move each changed register's data pin to its new cone
foreach endpoint $endpoints handle $endpoint_handles {
  set inst [lindex $endpoint 1]
  switch [lindex $handle 0] {
    gate { set net [dict get $output_nets [lindex $handle 1]] }
    old { set net [lindex [nearest_net [lindex $handle 1] [centre $inst]] 0] }
    default { error "metal eco: register [$inst getName] would take a constant, which no spare gives" }
  }
  move_pin [$inst findITerm [lindex $endpoint 2]] $net
}

# Move each rewired pin to its gate
foreach rewire $rewires id $rewire_gates {
  move_pin [[db_inst [lindex $rewire 0]] findITerm [lindex $rewire 1]] [dict get $output_nets $id]
}

# Make the moves
# A used spare of an earlier revision keeps its dont_touch around the move.
foreach move $moves {
  set inst [db_inst [lindex $move 0]]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  move_pin [$inst findITerm [lindex $move 1]] [db_net [lindex $move 2]]
  $inst setDoNotTouch $held
}

# Buffer the changed nets that the estimate still puts over the target
# A free spare buffer takes the pins that the ECO added to such a net and
# lie nearer to the buffer than to the driver, so the driver keeps a short
# branch and the buffer drives the long one. The buffer that gives the
# lowest estimate of the two nets wins, and none is used where it does not
# bring both under the target.
proc pin_point {iterm} { centre [$iterm getInst] }

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc driver_slew {driver points} {
  set master [[$driver getInst] getMaster]
  slew_estimate [master_resistance [$master getName]] [concat [list [pin_point $driver]] $points]
}

set added_pins [dict create]
foreach change $changes {
  switch [lindex $change 0] {
    added { dict lappend added_pins [lindex $change 1] [list [lindex $change 2] [lindex $change 3]] }
    new {
      set net [$block findNet [lindex $change 1]]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          dict lappend added_pins [$net getName] [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
      }
    }
  }
}

set buffer_kind buffer
set buffered {}
set over {}
foreach name [lsort [dict keys $added_pins]] {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} { lappend loads $iterm }
  }
  set before [driver_slew $driver [lmap iterm $loads { pin_point $iterm }]]
  if {$before > $slew_target} { lappend over [list $before $name] }
}
foreach entry [lsort -real -decreasing -index 0 $over] {
  lassign $entry before name
  set net [$block findNet $name]
  set driver [net_driver $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} { lappend loads $iterm }
  }
  set added [lmap pin [dict get $added_pins $name] { [$block findInst [lindex $pin 0]] findITerm [lindex $pin 1] }]
  set best {}
  foreach inst [expr {[dict exists $free $buffer_kind] ? [dict get $free $buffer_kind] : {}}] {
    if {[dict exists $taken [$inst getName]]} continue
    set here [centre $inst]
    if {[distance $here [pin_point $driver]] > $limit} continue
    set moved {}
    set kept {}
    foreach iterm $loads {
      if {$iterm in $added && [distance $here [pin_point $iterm]] < [distance [pin_point $driver] [pin_point $iterm]]} {
        lappend moved $iterm
      } else {
        lappend kept $iterm
      }
    }
    if {[llength $moved] == 0} continue
    set driver_side [driver_slew $driver [concat [lmap iterm $kept { pin_point $iterm }] [list $here]]]
    set buffer_side [slew_estimate [master_resistance [[$inst getMaster] getName]] \
      [concat [list $here] [lmap iterm $moved { pin_point $iterm }]]]
    set worst [expr {max($driver_side, $buffer_side)}]
    if {$best eq {} || $worst < [lindex $best 0]} { set best [list $worst $inst $moved] }
  }
  if {$best eq {} || [lindex $best 0] > $slew_target} {
    puts [format "metal eco: %s stays at a slew estimate of %.2f ns, no free buffer brings it under %.2f ns" $name $before $slew_target]
    continue
  }
  lassign $best worst inst moved
  $inst setDoNotTouch 0
  set output [odb::dbNet_create $block "${prefix}_[$inst getName]"]
  [spare_output $inst] connect $output
  lappend changes [list new [$output getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_tie_low [[$iterm getNet] getName]]} {
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      dict set touched_ties [$tie getName] $tie
      move_pin $iterm $net
    }
  }
  foreach iterm $moved { move_pin $iterm $output }
  dict set taken [$inst getName] 1
  set id [dict size $gates]
  dict set gates $id [dict create master [[$inst getMaster] getName] inputs {} output [[[spare_output $inst] getMTerm] getName] \
    source "buffer of $name"]
  dict set bound $id [list $inst [distance [centre $inst] [pin_point $driver]] [pin_point $driver] {} $buffer_kind]
  dict set output_nets $id $output
  dict incr need $buffer_kind
  lappend buffered [format "%s on %s, %.2f ns before, %.2f ns after" [$inst getName] $name $before $worst]
}
foreach line $buffered { puts "metal eco: buffered with $line" }

dict for {id entry} $bound { [lindex $entry 0] setDoNotTouch 1 }
dict for {name net} $touched_ties { $net setDoNotTouch 1 }

# Check that every cell of the start stays as it was
# The edit moves pins between nets and nothing else.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { error "metal eco: cell [$inst getName] is not placed" }
}

# Write the changes, the edited layout and the report
# The list gives each net's pins against the start, so a pin that moved
# twice shows once.
set touched [lsort -unique [lmap change $changes { lindex $change 1 }]]
set changes {}
foreach name $touched {
  set net [$block findNet $name]
  if {![dict exists $before_pins $name]} {
    lappend changes [list new $name]
    continue
  }
  set before [dict get $before_pins $name]
  set now [expr {$net eq "NULL" ? {} : [net_pins $net]}]
  foreach pin $now {
    if {$pin ni $before} { lappend changes [list added $name {*}[split_pin $pin]] }
  }
  foreach pin $before {
    if {$pin ni $now} { lappend changes [list removed $name {*}[split_pin $pin]] }
  }
}
set channel [open $change_list w]
foreach change $changes { puts $channel [join $change " "] }
close $channel
write_def $edit_def

set channel [open $report w]
puts $channel "start $base/6_final.odb"
puts $channel "patched netlist $patched_netlist"
puts $channel "changed registers [llength $endpoints]"
foreach endpoint $endpoints { puts $channel "changed register [[lindex $endpoint 1] getName]" }
puts $channel "new registers [llength $new_registers]"
foreach instance $new_registers { puts $channel "new register $instance" }
foreach rewire $rewires id $rewire_gates {
  puts $channel "rewired [lindex $rewire 0]/[lindex $rewire 1] to [[dict get $output_nets $id] getName]"
}
foreach move $moves { puts $channel "moved [lindex $move 0]/[lindex $move 1] to [lindex $move 2]" }
dict for {spare register} $kept_registers { puts $channel "kept register $register on $spare" }
puts $channel "spares used [dict size $bound]"
foreach kind [lsort [dict keys $need]] { puts $channel "spares used $kind [dict get $need $kind]" }
dict for {id entry} $bound {
  lassign $entry inst d point inputs used_kind
  set gate [dict get $gates $id]
  set net [dict get $output_nets $id]
  set drives [lmap iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  puts $channel [format "used %s %s as %s cluster %s net %s drives %s distance %.1f um for %s" [$inst getName] \
    [[$inst getMaster] getName] [dict get $spare_kind [dict get $gate master]] [spare_cluster_of $inst] [$net getName] \
    [join $drives ,] [expr {double($d) / $dbu}] [dict get $gate source]]
}
foreach entry $joined {
  puts $channel [format "joined %s %s to %s at %.1f um" {*}$entry]
}
foreach line $buffered { puts $channel "buffered $line" }
puts $channel "changes [llength $changes]"
close $channel
puts "metal eco: [dict size $bound] spares bound, [llength $changes] pin changes, written $edit_def"
