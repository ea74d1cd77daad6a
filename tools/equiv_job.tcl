# the job proves in/net.v against the reference in/ref.v, both one folder below the job
lassign $argv job budget
set libs [lrange $argv 2 end]
set folder [file dirname $job]

# an x, an undriven net or a full or parallel case in the RTL may take any value in the netlist
set golden_x free
set channel [open $folder/in/ref.found]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $channel

set channel [open $job w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: 'lichen_dseq'"
puts $channel "verilog_design2_top: 'lichen_dseq'"
puts $channel "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \['core_clk', 'ring_clk', 'tck'\]"
# scan stitching adds muxes that only scan_en opens, and the scan outputs are taken off both designs
puts $channel "constants: {scan_en: 0}"
# three clocks, so glitches and crossings are left to the crossing check and the bench
puts $channel "control_rule: off"
if {[file isdirectory $folder/in/stages]} { puts $channel "hints: \['in/stages'\]" }
puts $channel "threads: 4"
puts $channel "budget_wall_s: $budget"
puts $channel "report_json: 'report.json'"
close $channel
