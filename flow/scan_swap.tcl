# Scan inputs stay open here and are joined when the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 910 "no scan_en net"
}

# The twin has more pins, which an in-place master swap refuses, so the
# instance is built again under its own name with the same connections.
proc replace_master { inst master } {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_plain"
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    if { [$master findMTerm $pin] != "NULL" } {
      [$twin findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  return $twin
}

set swapped 0
set inverted 0
set kept 0

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]

  # plain flops: DFFHQN and DFFLQN keep QN, DFFHQx4 and DFFLQx4 need an inverter behind QN
  if { [regexp {^DFF([HL])Q(N?)x([0-9])_(ASAP7_75t_.*)$} $name -> edge negative drive flavour] } {
    set twin_master [$db findMaster "SDF${edge}x${drive}_$flavour"]
    if { $twin_master == "NULL" } {
      utl::error FLW 911 "no scan twin for $name"
    }
    set q_net "NULL"
    if { $negative != "N" } {
      set q_net [[$inst findITerm Q] getNet]
    }
    set twin [replace_master $inst $twin_master]
    if { $q_net != "NULL" } {
      set qn_net [odb::dbNet_create $block "[$twin getName]_qn"]
      [$twin findITerm QN] connect $qn_net
      set inverter [odb::dbInst_create $block [$db findMaster "INVx2_$flavour"] "[$twin getName]_q"]
      [$inverter findITerm A] connect $qn_net
      [$inverter findITerm Y] connect $q_net
      incr inverted
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
    continue
  }

  # The TAP's asynchronous-reset flops carry their own scan multiplexers in the
  # RTL and form the head of chain 15, so they are left as they are.
  if { [string match DFFASR* $name] } {
    incr kept
  }
}

utl::info FLW 912 "scan swap: $swapped flops to scan twins ($inverted with an output inverter), $kept asynchronous-reset flops left in their own segment"
