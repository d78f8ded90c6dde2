# Settings for make

source [file join [file dirname [info script]] setup.tcl]

# Print each named setting, lists flattened, on one line
set values {}
foreach name $argv {
  if {![info exists $name]} {
    puts stderr "setting: no setting $name"
    exit 1
  }
  lappend values {*}[set $name]
}
puts [join $values " "]
