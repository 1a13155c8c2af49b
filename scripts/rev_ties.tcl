# REV bits of the layout: each from a tie cell, with one of the other value beside it
# Run as: REV_DB=10_eco3.odb REV_EXPECTED=0x0103 openroad -no_init -exit scripts/rev_ties.tcl

read_db $::env(REV_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failed 0
proc fail {text} {
  global failed
  puts "FAIL  $text"
  incr failed
}

# A bit's value is the tie cell that drives its AO22's A2 pin directly. That
# cell is one of the bit's pair, eco2_rev<bit>_tie and eco2_rev<bit>_other,
# and the other cell of the pair must be of the other value, drive no net
# and abut it in the same row.
set value 0
for {set bit 0} {$bit < 16} {incr bit} {
  set data [$block findInst eco2_rev${bit}_data]
  set pair [list [$block findInst eco2_rev${bit}_tie] [$block findInst eco2_rev${bit}_other]]
  if {$data eq "NULL" || "NULL" in $pair} {
    fail "bit $bit has no eco2_rev${bit}_data, eco2_rev${bit}_tie or eco2_rev${bit}_other"
    continue
  }
  set net [[$data findITerm A2] getNet]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    fail "bit $bit: [$net getName] has [llength $drivers] drivers"
    continue
  }
  set tie [[lindex $drivers 0] getInst]
  set names [lmap inst $pair {$inst getName}]
  if {[$tie getName] ni $names} {
    fail "bit $bit: [$net getName] is driven by [$tie getName], not by a cell of its pair"
    continue
  }
  set other [lindex [lmap inst $pair {expr {[$inst getName] ne [$tie getName] ? $inst : [continue]}}] 0]
  switch -glob -- [[$tie getMaster] getName] {
    TIEHI* { set level 1; set other_kind TIELO* }
    TIELO* { set level 0; set other_kind TIEHI* }
    default {
      fail "bit $bit: [$net getName] is driven by [$tie getName] ([[$tie getMaster] getName]), not a tie cell"
      continue
    }
  }
  set value [expr {$value | ($level << $bit)}]
  if {![string match $other_kind [[$other getMaster] getName]]} {
    fail "bit $bit: [$other getName] is [[$other getMaster] getName], not of the other value"
  }
  foreach iterm [$other getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      fail "bit $bit: [$other getName] drives [[$iterm getNet] getName]"
    }
  }
  set a [$tie getBBox]
  set b [$other getBBox]
  if {[$a yMin] != [$b yMin] || ([$a xMax] != [$b xMin] && [$b xMax] != [$a xMin])} {
    fail "bit $bit: [$other getName] at ([expr {[$b xMin] / double($dbu)}] [expr {[$b yMin] / double($dbu)}]) does not abut [$tie getName] at ([expr {[$a xMin] / double($dbu)}] [expr {[$a yMin] / double($dbu)}])"
  }
}
puts "REV from the tie cells: [format 0x%04X $value]"
if {$value != $::env(REV_EXPECTED)} {
  fail "REV reads [format 0x%04X $value], not $::env(REV_EXPECTED)"
}
if {$failed} {
  puts "FAIL  $failed items"
  exit 1
}
puts "PASS  16 REV bits, each from a tie cell with one of the other value beside it"
