# the copy has the output ports named turned into wires, for a comparison with a reference that lacks them
lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

set header_end [string first ";" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
foreach port $ports {
  if {![regsub -all "\\s*,\\s*$port\\M" $header "" header] && ![regsub -all "\\m$port\\s*,\\s*" $header "" header]} {
    error "$port is not in the port list of $source"
  }
  if {![regsub -all "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $body "wire\\1 $port;" body]} {
    error "$port is not declared an output in $source"
  }
}

set channel [open $target w]
puts -nonewline $channel $header$body
close $channel
