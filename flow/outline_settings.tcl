# The outline of the layout, a setting of the flow (FLOW_OUTLINE in
# flow/config.mk): landscape, the 3:2 outline of releases 1.0 to 1.3.1, or
# portrait, the 2:3 derivative of the same area. The outline, pin, floorplan,
# spare-cell and check scripts take their edges and positions from here and
# find their objects by query; nothing else differs between the outlines.
#
# pins: groups of ports, each a list of name patterns whose matches are
#   sorted and joined in order, then the edge and the stretch of it, from
#   begin towards end, as expressions in um of the edge's own length
# macros: the arrangement, item by item, as flow/floorplan.tcl places it
# check_pins: pattern, edge, and the stretch it must lie in, as a share of the
#   edge (share) or in um from the edge's start (um)
# grt_repair_design: 1 where flow/route_post.tcl repairs slew, capacitance
#   and fanout on the global routes after the hold repair
# sram_clock_levels: how many tree levels above the nearest leaf buffer
#   flow/cts_post.tcl hangs each SRAM's clock buffer
# check_macros: pattern, the core edges it must stand on, its orientation,
#   the half of the core it must lie in, and its distance to the south core
#   edge in um (min and max, or none)

set ::outline_name [expr {[info exists ::env(FLOW_OUTLINE)] ? $::env(FLOW_OUTLINE) : "landscape"}]

switch $::outline_name {
  landscape {
    # core and die 3:2, fixed at RTL freeze from 54% starting utilization
    set ::outline(core) {177.822 118.530}
    set ::outline(margin) {3.24 2.16}
    set ::outline(aspect) {1.49 1.51}
    set ::outline(spare_grid) {11 7}
    set ::outline(grt_repair_design) 0
    set ::outline(sram_clock_levels) 1

    set ::outline(pins) {
      {{core_clk} {core_rst_n}} west 3.0 5.0
      {{cmd_valid cmd_ready cmd_data*}} west 7.0 {$length / 2 - 1.0}
      {{hdr_valid hdr_ready hdr_data*}} west {$length / 2 + 1.0} {$length - 3.0}
      {{desc_valid desc_ready desc_data*}} east 3.0 {$length / 2 - 1.0}
      {{cpl_valid cpl_ready cpl_data*}} east {$length / 2 + 1.0} {$length - 3.0}
      {{ring_clk ring_rst_n} {ring_in_valid ring_in_data*} {ring_out_valid ring_out_data*}
        {tck} {trst_n} {tms} {tdi} {tdo}} north 10.0 60.0
      {{scan_mode scan_en} {scan_in*} {scan_out*}} south 10.0 60.0
    }

    # pipeline 1 in a row on the north edge and pipeline 0 on the south edge,
    # each a state pair then a bitmap pair, from a share of the core width;
    # the R2T pair at the southeast and the completion macro at the
    # northeast, 12 um from the east core edge for the desc_* and cpl_* port
    # registers
    set ::outline(macros) {
      {row north 0.33 {st1 bm1}}
      {row south 0.18 {st0 bm0}}
      {east_pair south 12.0 rt R0}
      {east_single north 12.0 cring R0}
    }

    set ::outline(check_pins) {
      core_clk west um 0 10  core_rst_n west um 0 10
      cmd_* west share 0 0.5  hdr_* west share 0.5 1
      desc_* east share 0 0.5  cpl_* east share 0.5 1
      ring_* north um 10 60  tck north um 10 60  trst_n north um 10 60  tms north um 10 60
      tdi north um 10 60  tdo north um 10 60
      scan_* south share 0 1
    }
    set ::outline(check_macros) {
      *st1_lo* north MY any none  *st1_hi* north R0 any none
      *bm1_lo* north MY any none  *bm1_hi* north R0 any none
      *st0_lo* south MY any none  *st0_hi* south R0 any none
      *bm0_lo* south MY any none  *bm0_hi* south R0 any none
      *rt_* south R0 east none  *cring* north R0 east none
    }
  }
  portrait {
    # core and die 2:3 with the landscape outline's area and margins turned
    set ::outline(core) {118.530 177.822}
    set ::outline(margin) {2.16 3.24}
    set ::outline(aspect) {0.66 0.67}
    set ::outline(spare_grid) {7 11}
    set ::outline(grt_repair_design) 1
    # The columns' SRAM clocks came 20 ps after the flip-flops at SS and
    # their inputs took 620 hold buffers with one level (R19-c)
    set ::outline(sram_clock_levels) 2

    # north: core_clk at the northwest corner, commands on the west half,
    # headers on the east half; south: descriptors on the west half and
    # completions on the east half, between the macro columns; east: ring and
    # TAP above pipeline 1's column; west: scan above pipeline 0's column.
    # The columns end at about 139 um.
    set ::outline(pins) {
      {{core_clk} {core_rst_n}} north 3.0 5.0
      {{cmd_valid cmd_ready cmd_data*}} north 7.0 {$length / 2 - 1.0}
      {{hdr_valid hdr_ready hdr_data*}} north {$length / 2 + 1.0} {$length - 3.0}
      {{desc_valid desc_ready desc_data*}} south 15.0 {$length / 2 - 1.0}
      {{cpl_valid cpl_ready cpl_data*}} south {$length / 2 + 1.0} {$length - 15.0}
      {{ring_clk ring_rst_n} {ring_in_valid ring_in_data*} {ring_out_valid ring_out_data*}
        {tck} {trst_n} {tms} {tdi} {tdo}} east 144.0 {$length - 5.0}
      {{scan_mode scan_en} {scan_in*} {scan_out*}} west 144.0 {$length - 25.0}
    }

    # each pipeline's four macros in one column on its own edge from the
    # south edge, pins facing the core (west column mirrored); the R2T pair
    # facing its channel and the completion macro between the columns, 12 um
    # above the south core edge for the desc_* and cpl_* port registers, the
    # completion macro at the x = 75 um bump column
    set ::outline(macros) {
      {column west MY {st0_lo st0_hi bm0_lo bm0_hi}}
      {column east R0 {st1_lo st1_hi bm1_lo bm1_hi}}
      {inner_pair 0.20 12.0 rt}
      {inner_single 0.545 12.0 cring R0}
    }

    set ::outline(check_pins) {
      core_clk north um 0 10  core_rst_n north um 0 10
      cmd_* north share 0 0.5  hdr_* north share 0.5 1
      desc_* south share 0 0.5  cpl_* south share 0.5 1
      ring_* east um 140 185  tck east um 140 185  trst_n east um 140 185  tms east um 140 185
      tdi east um 140 185  tdo east um 140 185
      scan_* west um 140 185
    }
    set ::outline(check_macros) {
      *st0_lo* {west south} MY west none  *st0_hi* west MY west none
      *bm0_lo* west MY west none  *bm0_hi* west MY west none
      *st1_lo* {east south} R0 east none  *st1_hi* east R0 east none
      *bm1_lo* east R0 east none  *bm1_hi* east R0 east none
      *rt_lo* {} MY west {8 20}  *rt_hi* {} R0 west {8 20}
      *cring* {} R0 east {8 20}
    }
  }
  default {
    error "outline: FLOW_OUTLINE is $::outline_name, not landscape or portrait"
  }
}
