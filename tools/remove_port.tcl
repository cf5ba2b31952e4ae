lassign $argv source target port
if {$port eq ""} {
  puts stderr "usage: tclsh remove_port.tcl IN.v OUT.v PORT"
  exit 2
}

set channel [open $source r]
set text [read $channel]
close $channel

# PORT LIST
set module_start [string first "module " $text]
set header_end [string first ";" $text $module_start]
if {$module_start < 0 || $header_end < 0} {
  puts stderr "remove_port.tcl: no module header in $source"
  exit 1
}
set header [string range $text 0 $header_end]
if {![regsub "(\[(,\]\\s*)$port\\s*(,\\s*)?" $header {\1} header]} {
  puts stderr "remove_port.tcl: $port is not in the port list of $source"
  exit 1
}
regsub {,\s*\)\s*;$} $header ");" header

# DECLARATION
# The port stays as a wire, so its driver is still legal and the checker drops it as unread.
set body [string range $text $header_end+1 end]
set declaration "^(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)$port\\s*;"
if {![regsub -line $declaration $body "\\1wire\\2$port;" body]} {
  puts stderr "remove_port.tcl: no output declaration of $port in $source"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel "$header$body"
close $channel
