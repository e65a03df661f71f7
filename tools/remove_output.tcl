# Copy of a netlist whose top loses one output port; the net stays as a wire: tclsh remove_output.tcl IN PORT OUT
lassign $argv source port target

set channel [open $source]
set text [read $channel]
close $channel

# Port list of the module header, then the declaration
set header {(module\s+\S+\s*\()([^;]*)(\)\s*;)}
if {![regexp $header $text -> open ports close]} {
    puts stderr "remove_output: no module header in $source"
    exit 1
}
set kept [lmap name [split $ports ,] { if {[string trim $name] eq $port} continue; string trim $name }]
if {[llength $kept] == [llength [split $ports ,]]} {
    puts stderr "remove_output: $port is not in the port list of $source"
    exit 1
}
regsub $header $text "\\1[join $kept {, }]\\3" text
if {![regsub "(\\n\\s*)output(\\s+(\\\[\[^\\\]\]*\\\]\\s*)?)$port\\s*;" $text "\\1wire\\2$port;" text]} {
    puts stderr "remove_output: no output declaration of $port in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
