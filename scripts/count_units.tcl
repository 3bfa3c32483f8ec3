# ============================================================================
# count_units.tcl  Placed cells by top-level unit
# ============================================================================

# Flat synthesis keeps the unit prefix only on registers, clock gates and
# macros, so the split of combinational cells is an estimate (units.tcl).

source [file join [file dirname [info script]] units.tcl]

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
array set owner {}
unit_owners $block owner

# totals
array set cells {}
array set area {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unit [expr {[info exists owner($name)] ? $owner($name) : "top"}]
  set master [$inst getMaster]
  if {![info exists cells($unit)]} {
    set cells($unit) 0
    set area($unit) 0.0
  }
  incr cells($unit)
  set area($unit) [expr {$area($unit) + [$master getWidth] * [$master getHeight] / 1.0e6}]
}

puts [format "%-16s %8s %10s" unit cells area_um2]
foreach unit [lsort [array names cells]] {
  puts [format "%-16s %8d %10.1f" $unit $cells($unit) $area($unit)]
}
