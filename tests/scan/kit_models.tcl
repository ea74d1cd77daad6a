lassign $argv netlist_file models_file output_file
set liberty_files [lrange $argv 3 end]

proc read_text { path } {
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  if { [string match *.gz $path] } {
    set data [zlib gunzip $data]
  }
  return $data
}

set defined {}
foreach {match name} [regexp -all -inline -line {^module\s+(\w+)} [read_text $models_file]] {
  dict set defined $name 1
}

set output [open $output_file w]

# clock gates, from their Liberty clock-gating attributes
# Only the latch-before-AND gate is known here; any other style stops the
# build, because a wrong gate model would pass or block the shift clock.
set gates 0
foreach liberty $liberty_files {
  set text [read_text $liberty]
  set starts [regexp -all -indices -inline {cell\s*\(\s*"?(\w+)"?\s*\)} $text]
  set count [llength $starts]
  for {set index 0} {$index < $count} {incr index 2} {
    set name_range [lindex $starts [expr {$index + 1}]]
    set name [string range $text {*}$name_range]
    set from [lindex $starts $index 1]
    set to [expr {$index + 2 < $count ? [lindex $starts [expr {$index + 2}] 0] : [string length $text]}]
    set body [string range $text $from $to]
    if { ![regexp {clock_gating_integrated_cell\s*:\s*"?(\w+)"?} $body -> style] } {
      continue
    }
    if { [dict exists $defined $name] } {
      continue
    }
    if { $style != "latch_posedge_precontrol" } {
      puts stderr "kit_models: $name is a $style clock gate, which has no model here"
      exit 1
    }
    set pins {}
    foreach role {clock enable test out} {
      set pattern [format {pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*clock_gate_%s_pin\s*:\s*true} $role]
      if { ![regexp $pattern $body -> pin] } {
        puts stderr "kit_models: $name has no clock_gate_${role}_pin"
        exit 1
      }
      lappend pins $pin
    }
    lassign $pins clock enable test gated
    puts $output "module $name ($gated, $clock, $enable, $test);"
    puts $output "  output $gated;"
    puts $output "  input $clock;"
    puts $output "  input $enable;"
    puts $output "  input $test;"
    puts $output "  reg enable_latched;"
    puts $output "  always @*"
    puts $output "    if (!$clock) enable_latched = $enable | $test;"
    puts $output "  assign $gated = $clock & enable_latched;"
    puts $output "endmodule"
    dict set defined $name 1
    incr gates
  }
}

# fill, decap and tap cells, which have no signal pins
set stubs 0
set netlist [read_text $netlist_file]
foreach {match master} [regexp -all -inline -line {^\s*(\w+)\s+\S+\s*\(\s*\);} $netlist] {
  if { [dict exists $defined $master] } {
    continue
  }
  puts $output "module $master ();"
  puts $output "endmodule"
  dict set defined $master 1
  incr stubs
}
close $output
puts "kit_models: $gates clock gates, $stubs physical cells"
