# Metal revision 2: IDCODE version 0x1 -> 0x2, STATUS[31:28] 0 -> 2.
#
# In the base, Capture-DR of IDCODE loads 1 into dr[28] and 0 into dr[29].
# Revision 2 loads dr[28] with 0 in Capture-DR and dr[29] with what the base
# would load into dr[28] (1 for IDCODE, 0 for every other instruction). Shift
# paths are unchanged. STATUS bit 29 is set on an answered read of STATUS:
# the address decode and the answer qualifier that bits 25:17 already AND
# with the pipelines' counts.
# The names are those of the release 1.3.2 base's synthesized netlist; each
# was found by scripts/eco_match.py, by its function over its cone's
# registers, the same as that of the release 1.3.1 name it replaces, and is
# checked against its master before anything is changed.

# capture decode of the TAP controller and its complement
set capture [eco_net u_tap._191_ Y AND2x*]
set not_capture [eco_net u_tap._192_ Y INVx*]

# next state of dr[28] and dr[29] in the base
set base_bit28 [eco_net {u_tap.dr[28]$_DFFE_PP_} D SDFH*]
set base_bit29 [eco_net {u_tap.dr[29]$_DFFE_PP_} D SDFH*]

# the complement of dr[28]'s next state, which this base does not have
set not_bit28_cell [eco_spare INVx2_ASAP7_75t_R {u_tap.dr[28]$_DFFE_PP_} [list A $base_bit28] {}]
set base_not_bit28 [[$not_bit28_cell findITerm Y] getNet]

# dr[28]: cleared in Capture-DR
eco_spare NOR2x1_ASAP7_75t_R {u_tap.dr[28]$_DFFE_PP_} [list A $base_not_bit28 B $capture] \
  [list {u_tap.dr[28]$_DFFE_PP_} D]

# dr[29]: the base's dr[28] value in Capture-DR, its own otherwise
eco_spare AO22x1_ASAP7_75t_R {u_tap.dr[29]$_DFFE_PP_} [list A1 $capture A2 $base_bit28 B1 $not_capture B2 $base_bit29] \
  [list {u_tap.dr[29]$_DFFE_PP_} D]

# STATUS bit 29 from the answered STATUS read, in place of its tie: neither
# the complement of the STATUS address decode nor that of the answer qualifier
# is set
set not_status_read [eco_net u_session_params._2900_ Y INVx*]
set not_answered [eco_net u_session_params._2711_ Y OR2x*]
eco_spare NOR2x1_ASAP7_75t_R {u_session_params.answer_data[29]$_DFF_P_} [list A $not_status_read B $not_answered] \
  [list {u_session_params.answer_data[29]$_DFF_P_} D]
