# Hand-off views of the final layout. Each call writes one kind of view:
# VIEW=abstract writes the LEF abstract, VIEW=sdc the constraints of one mode
# with every helper resolved to numbers, and VIEW=liberty the timing view of
# one corner. Corners run in sessions of their own, because with several
# corners loaded a fast view takes the slow clock-to-output.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)
set out $::env(VIEW_FILE)
file mkdir [file dirname $out]

switch $::env(VIEW) {
  abstract {
    write_abstract_lef $out
  }

  sdc {
    # the port budgets are taken at the mean arrival of the built tree
    set ::clock_tree_built 1
    read_spef $::env(VIEW_SPEF)
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc $out
  }

  liberty {
    # The view is nominal: no port drivers, which would be counted into
    # every arc, and neither the block's uncertainty nor its OCV derates,
    # which the top applies on its own.
    set stream [open $::env(VIEW_SDC) r]
    set text {}
    set dropped 0
    while { [gets $stream line] >= 0 } {
      if { [regexp {^\s*(set_driving_cell|set_clock_uncertainty|set_timing_derate)\s} $line] } {
        incr dropped
        continue
      }
      append text $line "\n"
    }
    close $stream
    if { $dropped == 0 } {
      error "view: $::env(VIEW_SDC) has no port driver, uncertainty or derate to leave out"
    }
    set nominal [file rootname $out].sdc
    set stream [open $nominal w]
    puts -nonewline $stream $text
    close $stream

    read_spef $::env(VIEW_SPEF)
    read_sdc $nominal
    set_propagated_clock [all_clocks]
    write_timing_model -library_name [file rootname [file tail $out]] -cell_name lichen_dseq $out
  }

  default {
    error "view: unknown view $::env(VIEW)"
  }
}
puts "view: wrote $out"
