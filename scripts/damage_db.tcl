# Damaged copies of a database, on which the project's own checks must fail

read_db $::env(OWN_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set plain_names {}
foreach inst [$block getInsts] {
  dict set plain_names [string map {\\ {}} [$inst getName]] $inst
}

switch $::env(OWN_DAMAGE) {
  scan {
    # Chain 3 skips its first flop: the second flop's SI moves to the net
    # that fed the first.
    set report [open $::env(OWN_CHAINS)]
    set first ""
    foreach line [split [read $report] \n] {
      if {[lindex $line 0] eq "3"} {
        set first [lindex $line 3]
      }
    }
    close $report
    if {![dict exists $plain_names $first]} {
      error "damage_db: first flop '$first' of chain 3 not found"
    }
    set first_flop [dict get $plain_names $first]
    set source [[$first_flop findITerm SI] getNet]
    set second_si NULL
    foreach iterm [[[$first_flop findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set second_si $iterm
      }
    }
    if {$second_si eq "NULL"} {
      error "damage_db: $first does not drive an SI pin directly"
    }
    $second_si disconnect
    $second_si connect $source
    puts "damage_db: chain 3 bypasses $first, [[$second_si getInst] getName] SI now on [$source getName]"
  }
  reset {
    # The core reset synchronizer's second stage feeds back its own QN, so it
    # keeps the X it starts with.
    set stage2 NULL
    dict for {name inst} $plain_names {
      if {[regexp {^u_core_rst_sync/stage2\$} $name]} {
        set stage2 $inst
      }
    }
    if {$stage2 eq "NULL"} {
      error "damage_db: no u_core_rst_sync/stage2 flop"
    }
    set data [$stage2 findITerm D]
    $data disconnect
    $data connect [[$stage2 findITerm QN] getNet]
    puts "damage_db: [$stage2 getName] D tied to its own QN"
  }
  slvt {
    # Every second LVT cell goes to its SLVT twin. The clock muxes are
    # dont_touch and keep their cells.
    set swapped 0
    set index 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name] || [incr index] % 2} {
        continue
      }
      set twin [$db findMaster $twin_name]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
      }
    }
    puts "damage_db: $swapped cells swapped from LVT to SLVT"
  }
  hold {
    # 4,000 unconnected BUFx12f cells named as repair_timing names its hold
    # buffers, about 1,050 um2: over 8% of the cell area at any stage, also
    # before hold repair has added a buffer of its own
    set big [$db findMaster BUFx12f_ASAP7_75t_L]
    if {$big eq "NULL"} {
      error "damage_db: no BUFx12f_ASAP7_75t_L in the libraries"
    }
    for {set index 0} {$index < 4000} {incr index} {
      if {[odb::dbInst_create $block $big hold[expr {900000 + $index}]] eq "NULL"} {
        error "damage_db: could not add hold[expr {900000 + $index}]"
      }
    }
    puts "damage_db: 4000 BUFx12f hold buffers added"
  }
  default {
    error "damage_db: OWN_DAMAGE must be scan, reset, slvt or hold"
  }
}

write_db $::env(OWN_DAMAGED)
