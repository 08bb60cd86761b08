# Port that a clock pin hangs from, through clock gates, buffers and inverters.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The body runs in its own scope, so the session that sources it keeps its
# variables. The scan flops of each clock port are left in ::scan_flops for
# the stitching.
apply {{} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]

  # SWAP
  # SDFHxN has the pins of DFFHQNxN plus SI and SE, and the same QN polarity.
  # odb swaps no master whose pins differ, so each flop is destroyed and made
  # again under its old name. Exceptions read before this lose those pins, so
  # the constraints must be read after the swap.
  set scan_flops [dict create]
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
      if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        lappend plain_flops "[$inst getName] $master_name"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]

    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set root [scan_clock_root [$inst findITerm CLK]]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    if {$status ne "NONE"} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }

    # Each SI is tied to its own QN until the chains are stitched, which adds no
    # cell and no fanout. The flop then toggles in shift mode.
    [$scan findITerm SI] connect [dict get $nets QN]
    [$scan findITerm SE] connect $scan_enable
    dict lappend scan_flops $root $scan
  }

  # CLOCK GATES
  # Inferred gates come out of synthesis with SE on a tie cell.
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $scan_enable} {
      $pin disconnect
      $pin connect $scan_enable
      incr moved
    }
  }

  # Tie cells left without a load go.
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set tie_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_net [$iterm getNet]
      }
    }
    if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$tie_net ne "NULL"} {
        odb::dbNet_destroy $tie_net
      }
    }
  }

  # REPORT
  dict for {root flops} $scan_flops {
    puts "scan_swap: [llength $flops] scan flops on [expr {$root eq "" ? "no port" : $root}]"
  }
  puts "scan_swap: $moved clock gate SE pins joined to scan_en"
  puts "scan_swap: [llength $plain_flops] flops without a scan twin"
  foreach flop $plain_flops {
    puts "scan_swap:   $flop"
  }
  set ::scan_flops $scan_flops
}}
