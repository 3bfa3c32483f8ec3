# =============================================================================
# break_eco_scan.tcl  Broken copy of the ECO scan registers
# =============================================================================

# ECO_BREAK=scan_input moves the scan input of the first register of the
# change onto the first flop of chain 1, ECO_BREAK=clock moves its clock pin
# onto that flop's clk leaf, and ECO_BREAK=select moves its multiplexer's
# select from scan_en to test_mode, so that check_floorplan.tcl must fail.

read_db $::env(PLACED_DB)
set block [ord::get_db_block]

proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc inverter_inputs {inst} {
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
        return [list [$inst findITerm A]]
    }
    if {[regexp {^(NAND2|NOR2)x} $master]} {
        set a [$inst findITerm A]
        set b [$inst findITerm B]
        if {[$a getNet] ne "NULL" && [$a getNet] eq [$b getNet]} {
            return [list $a $b]
        }
    }
    return {}
}

# Flop behind a net, back through buffers and inverters
proc flop_behind {net} {
    for {set step 0} {$step < 64} {incr step} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            return $driver
        }
        set inputs [inverter_inputs $driver]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[llength $inputs]} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ------------------------------------------------------ first register ---

# Of the plain flip-flops behind an OAI22, the first of the change takes its
# scan input, through an inverter, from a scan flop of the old chain
set first    ""
set inverter ""
foreach inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} {
        continue
    }
    set gate [driver_of [[$inst findITerm D] getNet]]
    if {$gate eq "" || ![string match OAI22* [[$gate getMaster] getName]]} {
        continue
    }
    foreach pin {A1 A2 B1 B2} {
        set candidate [driver_of [[$gate findITerm $pin] getNet]]
        if {$candidate eq "" || [llength [inverter_inputs $candidate]] == 0} {
            continue
        }
        set source [flop_behind [[lindex [inverter_inputs $candidate] 0] getNet]]
        if {$source ne "" && [string match SDF* [[$source getMaster] getName]]} {
            set first    $inst
            set inverter $candidate
            set mux      $gate
        }
    }
}
if {$first eq ""} {
    error "break_eco_scan: no plain register behind a scan multiplexer"
}

# First flop of chain 1
set net [[$block findBTerm "scan_in\[1\]"] getNet]
set other ""
for {set step 0} {$step < 16 && $other eq ""} {incr step} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set other $inst
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Y] getNet]
        }
    }
}
if {$other eq ""} {
    error "break_eco_scan: no flop found behind scan_in\[1\]"
}

# ------------------------------------------------------------------ break ---

switch -- $::env(ECO_BREAK) {
    scan_input {
        $inverter setDoNotTouch 0
        foreach iterm [inverter_inputs $inverter] {
            $iterm disconnect
            $iterm connect [[$other findITerm QN] getNet]
        }
        puts "break_eco_scan: [$first getName] shifts from [$other getName] through [$inverter getName]"
    }
    clock {
        $first setDoNotTouch 0
        set iterm [$first findITerm CLK]
        $iterm disconnect
        $iterm connect [[$other findITerm CLK] getNet]
        puts "break_eco_scan: [$first getName] clocked from the leaf of [$other getName]"
    }
    select {
        # The select shares its net with the input of the ~scan_en inverter
        set select ""
        foreach pin {A1 A2 B1 B2} {
            set candidate [driver_of [[$mux findITerm $pin] getNet]]
            if {$candidate eq "" || $candidate eq $inverter || [llength [inverter_inputs $candidate]] == 0} {
                continue
            }
            set enable [[lindex [inverter_inputs $candidate] 0] getNet]
            foreach target {A1 A2 B1 B2} {
                if {[[$mux findITerm $target] getNet] eq $enable} {
                    set select [$mux findITerm $target]
                }
            }
        }
        if {$select eq ""} {
            error "break_eco_scan: no select pin on [$mux getName]"
        }
        $mux setDoNotTouch 0
        $select disconnect
        $select connect [[$block findBTerm test_mode] getNet]
        puts "break_eco_scan: [$mux getName] selects on test_mode"
    }
    default {
        error "break_eco_scan: ECO_BREAK must be scan_input, clock or select"
    }
}

write_db $::env(BROKEN_DB)
