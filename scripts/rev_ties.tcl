# REV bits of the layout: each from a tie cell, with one of the other value beside it
# Run as: REV_DB=9_eco2.odb REV_EXPECTED=0x0102 openroad -no_init -exit scripts/rev_ties.tcl

read_db $::env(REV_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failed 0
proc fail {text} {
  global failed
  puts "FAIL  $text"
  incr failed
}

# A bit's value is the tie cell that drives its AO22's A2 pin directly, and
# the tie of the other value must abut it in the same row.
set value 0
for {set bit 0} {$bit < 16} {incr bit} {
  set data [$block findInst eco2_rev${bit}_data]
  set other [$block findInst eco2_rev${bit}_other]
  if {$data eq "NULL" || $other eq "NULL"} {
    fail "bit $bit has no eco2_rev${bit}_data or eco2_rev${bit}_other"
    continue
  }
  set net [[$data findITerm A2] getNet]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    fail "bit $bit: [$net getName] has [llength $drivers] drivers"
    continue
  }
  set tie [[lindex $drivers 0] getInst]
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
