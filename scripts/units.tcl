# ============================================================================
# units.tcl  Top-level unit of every cell, by name or fan-in
# ============================================================================

# Flat synthesis keeps the unit prefix only on registers, clock gates and
# macros. A combinational cell is counted with the unit of the first named
# register whose fan-in cone reaches it, so the split is an estimate.

proc unit_of {name} {
  if {[regexp {^(u_[a-z_0-9]+)[./]} $name -> prefix]} {
    return $prefix
  }
  return ""
}

# Fills the array named by owner_name with cell name to unit; taps are
# "taps", and cells that no named register reaches are left out
proc unit_owners {block owner_name} {
  upvar $owner_name owner

  # seeds
  set queue {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set owner([$inst getName]) taps
      continue
    }
    set unit [unit_of [$inst getName]]
    if {$unit ne ""} {
      set owner([$inst getName]) $unit
      lappend queue $inst
    }
  }

  # backward through combinational cells
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      set unit $owner([$inst getName])
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          set source_name [$source getName]
          if {[info exists owner($source_name)]} {
            continue
          }
          if {[[$source getMaster] isSequential] || [[$source getMaster] isBlock]} {
            continue
          }
          set owner($source_name) $unit
          lappend next $source
        }
      }
    }
    set queue $next
  }
}
