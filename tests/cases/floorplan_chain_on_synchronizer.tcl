# expect: scan_chains
# A port flag's first stage moved from the middle of its chain to the end, so that it drives scan_out.
read_db build/flow/detail_place.odb
set block [ord::get_db_block]

# Next scan data pin or scan output on a net, through buffers and delay cells.
proc next_link {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
    if {[regexp {__(clk)?buf_\d+$|__dlygate\w+$|__dlymetal\w+$} [[$inst getMaster] getName]]} {
      set link [next_link [[$inst findITerm X] getNet]]
      if {$link ne ""} { return $link }
    }
  }
  return ""
}

foreach inst [$block getInsts] {
  if {[string match {g_port?0?.u_flag_sync.meta_q*} [string map {\\ {}} [$inst getName]]]} {
    set stage $inst
  }
}

# out of the middle of its chain
set scan_data [[$stage findITerm SCD] getNet]
set successor [next_link [[$stage findITerm Q] getNet]]
$successor disconnect
$successor connect $scan_data
[$stage findITerm SCD] disconnect

# onto the end of the same chain
set link $successor
while {[$link getObjectType] != $::odb::dbBTermObj} {
  set link [next_link [[[$link getInst] findITerm Q] getNet]]
}
[$stage findITerm SCD] connect [$link getNet]
$link connect [[$stage findITerm Q] getNet]

write_db $::env(CASE_DB)
