set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_en_term [$block findBTerm scan_en]
if { $scan_en_term == "NULL" } {
  utl::error FLW 40 "No scan_en port."
}
set scan_en_net [$scan_en_term getNet]

# SWAP
# Every flip-flop takes its scan twin of the same drive (dfrtp_1 to
# sdfrtp_1, edfxtp_1 to sedfxtp_1), with SCE on scan_en. SCD is looped to the
# cell's own Q until the chains are stitched, so nothing floats meanwhile.
# Clock gates keep their own test enable and are left alone.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { ![regexp {^(.*__)(e?df[a-z]+_[0-9]+)$} $master_name -> library cell] } {
    continue
  }
  set twin [$db findMaster "${library}s$cell"]
  if { $twin == "NULL" } {
    utl::error FLW 41 "[$inst getName] ($master_name) has no scan twin."
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set module [$inst getModule]

  set replacement [odb::dbInst_create $block $twin "${name}__scan"]
  odb::dbInst_destroy $inst
  $replacement rename $name
  if { $module != "NULL" && $module != [$block getTopModule] } {
    $module addInst $replacement
  }
  dict for {pin net} $connections {
    [$replacement findITerm $pin] connect $net
  }
  [$replacement findITerm SCE] connect $scan_en_net
  set q [$replacement findITerm Q]
  if { [$q getNet] == "NULL" } {
    $q connect [odb::dbNet_create $block "${name}__scan_q"]
  }
  [$replacement findITerm SCD] connect [$q getNet]
  if { $status ni {NONE UNPLACED} } {
    $replacement setOrient $orient
    $replacement setLocation {*}$location
    $replacement setPlacementStatus $status
  }
  incr swapped
}
utl::info FLW 42 "Swapped $swapped flip-flops for their scan twins."
