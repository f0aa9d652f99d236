#!/usr/bin/env tclsh
# Copies a flat netlist with output ports of its top turned into inner wires
# usage: drop_output_port.tcl IN.v OUT.v PORT..

lassign $argv source target
set ports [lrange $argv 2 end]
if {$source eq "" || $target eq "" || ![llength $ports]} {
    puts stderr "usage: drop_output_port.tcl IN.v OUT.v PORT.."
    exit 2
}

set channel [open $source r]
set text [read $channel]
close $channel

if {![regexp -indices {module\s+[^\s(]+\s*\(([^;]*)\)\s*;} $text -> list_range]} {
    puts stderr "drop_output_port: no module header in $source"
    exit 1
}
lassign $list_range first last
set names [lmap name [split [string range $text $first $last] ,] {string trim $name}]

foreach port $ports {
    # Header list
    set index [lsearch -exact $names $port]
    if {$index < 0} {
        puts stderr "drop_output_port: $port is not in the port list of $source"
        exit 1
    }
    set names [lreplace $names $index $index]

    # Declaration
    set pattern "\\n(\\s*)output(\\s+(\\\[\[^\\\]\]*\\\]\\s*)?$port\\s*;)"
    if {[regsub -- $pattern $text "\n\\1wire\\2" text] != 1} {
        puts stderr "drop_output_port: no output declaration of $port in $source"
        exit 1
    }
}
set text [string replace $text $first $last [join $names ", "]]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
