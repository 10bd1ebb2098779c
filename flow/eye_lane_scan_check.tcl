# Lane partition: scan chains of a saved database (DB), traced from scan_in to scan_out

read_db $::env(DB)
set block [ord::get_db_block]
set failures {}

proc passes_through {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Scan inputs and the port reached from a net, through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[passes_through $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc clock_port {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Chains
# Chain 0 holds the lane_clk flops, chain 1 the core_clk flops. A
# synchronizer's first stage must be followed by its own second stage, and
# no chain may end on a synchronizer stage.
set visited {}
foreach chain {0 1} clock {lane_clk core_clk} {
  set loads [scan_loads [[$block findBTerm scan_in\[$chain\]] getNet]]
  set length 0
  set previous ""
  while {1} {
    if {[llength $loads] != 1} {
      lappend failures "chain $chain: after [expr {$previous eq "" ? "scan_in\[$chain\]" : [$previous getName]}] it reaches [llength $loads] scan inputs or ports"
      break
    }
    set load [lindex $loads 0]
    if {$load eq "scan_out\[$chain\]"} {
      break
    }
    if {[string match scan_out* $load]} {
      lappend failures "chain $chain: ends on $load"
      break
    }
    set name [$load getName]
    if {[dict exists $visited $name]} {
      lappend failures "chain $chain: $name is met twice"
      break
    }
    dict set visited $name $chain
    set flop_clock [clock_port [[$load findITerm CLK] getNet]]
    if {$flop_clock ne $clock} {
      lappend failures "chain $chain: $name is clocked by $flop_clock, not $clock"
    }
    if {$previous ne "" && [string first .stage1 [$previous getName]] >= 0 &&
        $name ne [string map {.stage1 .q} [$previous getName]]} {
      lappend failures "chain $chain: [$previous getName] is followed by $name, not its second stage"
    }
    set previous $load
    incr length
    set loads [scan_loads [[$load findITerm QN] getNet]]
  }
  if {$previous ne "" && [regexp {\.(stage1|q)} [$previous getName]] &&
      [string first _sync. [$previous getName]] >= 0} {
    lappend failures "chain $chain: ends on the synchronizer stage [$previous getName]"
  }
  puts "Chain $chain on $clock: $length flops"
}

# Every scan flop on a chain
set missed 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x[1-4]_ASAP7_75t_} [[$inst getMaster] getName]] &&
      ![dict exists $visited [$inst getName]]} {
    incr missed
    if {$missed <= 5} {
      lappend failures "[$inst getName] is on no chain"
    }
  }
}
if {$missed > 5} {
  lappend failures "and [expr {$missed - 5}] more flops on no chain"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] scan chain checks failed"
}
puts "Scan chains passed: [dict size $visited] flops on two chains"
