# Synthesized netlist reader

# The synthesized netlist is flat, one pin to a line, and joins SRAM buses
# by concatenation, most significant bit first.
proc netlist_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} { set text [string range $text 1 end] }
  return $text
}

proc read_netlist {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set cells [dict create]
  set connections [dict create]
  set inputs [dict create]
  set instance ""
  foreach line $lines {
    if {$instance eq ""} {
      if {[regexp {^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> msb lsb port]} {
        if {$msb eq ""} {
          dict set inputs $port 1
        } else {
          for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { dict set inputs "$port\[$bit\]" 1 }
        }
      } elseif {[regexp {^\s+(\S+)\s+(\\\S+|\S+)\s+\($} $line -> master name]} {
        set instance [netlist_name $name]
        dict set cells $instance $master
        set pins {}
      }
      continue
    }
    if {[regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin value]} {
      set value [string trim $value]
      if {$value eq ""} continue
      if {[string index $value 0] eq "\{"} {
        set bits [lmap item [split [string trim $value "{} "] ,] { netlist_name $item }]
        set width [llength $bits]
        foreach net $bits {
          incr width -1
          lappend pins "$pin\[$width\]" $net
        }
      } else {
        lappend pins $pin [netlist_name $value]
      }
      foreach {pin_name net} [lrange $pins end-1 end] {
        if {[regexp {^\d+'} $net]} { error "netlist: constant $net on $instance/$pin_name is not supported" }
      }
    } elseif {[regexp {^\s*\);} $line]} {
      dict set connections $instance $pins
      set instance ""
    }
  }
  list $cells $connections $inputs
}


# Read a structural netlist of any layout, pins in any order
# Statements end in semicolons; a cell's pins go by name, with buses
# joined by concatenation, most significant bit first, and constants given
# as 1'b0 or 1'b1. Returns the cells, their connections, the input ports
# and each net's driver, as read_netlist does, with the drivers found from
# the masters' pin directions.
proc read_structural {path db} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text "" text
  set cells [dict create]
  set connections [dict create]
  set inputs [dict create]
  set drivers [dict create]
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} continue
    set first [lindex [regexp -inline {^\S+} $statement] 0]
    if {$first eq "input"} {
      if {[regexp {^input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> msb lsb port]} {
        if {$msb eq ""} {
          dict set inputs $port 1
        } else {
          for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { dict set inputs "$port\[$bit\]" 1 }
        }
      }
      continue
    }
    if {$first in {output wire module endmodule inout}} continue
    if {$first eq "assign"} { error "netlist: $path holds an assign statement, which the reader does not take: $statement" }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} continue
    set instance [netlist_name $name]
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} { error "netlist: no master $master for $instance in $path" }
    dict set cells $instance $master
    set pins {}
    foreach {all pin value} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
      if {$value eq ""} continue
      if {[string index $value 0] eq "\{"} {
        set bits [lmap item [split [string trim $value "{} "] ,] { netlist_name $item }]
        set width [llength $bits]
        foreach net $bits {
          incr width -1
          lappend pins "$pin\[$width\]" $net
        }
      } else {
        lappend pins $pin [netlist_name $value]
      }
    }
    foreach {pin net} $pins {
      set mterm [$master_object findMTerm $pin]
      if {$mterm eq "NULL"} { error "netlist: $instance ($master) has no pin $pin" }
      if {[$mterm getIoType] eq "OUTPUT"} { dict set drivers $net [list pin $instance $pin] }
    }
    dict set connections $instance $pins
  }
  foreach port [dict keys $inputs] { dict set drivers $port [list port $port] }
  list $cells $connections $inputs $drivers
}
