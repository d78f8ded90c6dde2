# Remove output ports from a netlist's top module

lassign $argv source target top
set ports [lrange $argv 3 end]
set channel [open $source]
set text [read $channel]
close $channel

# Find the top module's header and its body
set start [string first "module $top" $text]
if {$start < 0} {
    puts stderr "strip_ports: no module $top in $source"
    exit 1
}
set header_end [string first ";" $text $start]
set body_end [string first "endmodule" $text $header_end]
set header [string range $text $start $header_end]
set body [string range $text [expr {$header_end + 1}] [expr {$body_end - 1}]]

# Drop each port from the header and turn its declaration into a wire
foreach port $ports {
    set before [string length $header]
    regsub -all "\[ \t\n\]*\\m$port\\M\[ \t\n\]*," $header " " header
    regsub -all ",\[ \t\n\]*\\m$port\\M\[ \t\n\]*\\)" $header ")" header
    set count [regsub -all -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $body "\\1wire\\2 $port;" body]
    if {[string length $header] == $before || $count != 1} {
        puts stderr "strip_ports: output $port not found in $top"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]$header$body[string range $text $body_end end]
close $channel
puts "strip_ports: [join $ports {, }] removed from $top"
