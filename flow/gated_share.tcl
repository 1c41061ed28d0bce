# ============================================================================
# gated_share.tcl  Share of registers behind clock gates
# ============================================================================
# Usage: openroad -exit -no_splash flow/gated_share.tcl with SBS_ODB set.
# Each register's clock is traced back through buffers and inverters until
# it reaches a clock gate (gated) or anything else (free). The share must be
# at least SBS_GATED_MIN percent (default 85).

read_db $::env(SBS_ODB)
set block [ord::get_db_block]
set minimum 85.0
if {[info exists ::env(SBS_GATED_MIN)]} {
  set minimum $::env(SBS_GATED_MIN)
}

# ----------------------------------------------------------------------------
# Clock source of a net
# ----------------------------------------------------------------------------
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return "port"
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[regexp {^sg13g2_(s?lgcp)_} $name]} {
      return "gate"
    }
    if {![regexp {^sg13g2_(buf|inv)_} $name]} {
      return "other"
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return "other"
    }
    set net $input
  }
  return "other"
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
set gated 0
set free 0
set spare_gated 0
set spare_free 0
set cache [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_(s?df|dll)} [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    set clock [$inst findITerm GATE_N]
  }
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    puts "FAIL  [$inst getName] has no clock net"
    exit 1
  }
  set net [$clock getNet]
  set key [$net getName]
  if {![dict exists $cache $key]} {
    dict set cache $key [clock_source $net]
  }
  if {[dict get $cache $key] eq "gate"} {
    incr gated
  } else {
    incr free
  }
  if {[string match spare_* [$inst getName]]} {
    if {[dict get $cache $key] eq "gate"} {
      incr spare_gated
    } else {
      incr spare_free
    }
  }
}

set total [expr {$gated + $free}]
if {$total == 0} {
  puts "FAIL  no registers found"
  exit 1
}
set share [expr {100.0 * $gated / $total}]
puts [format "registers %d, behind a clock gate %d, free %d, share %.1f%% (at least %.1f%%)" \
  $total $gated $free $share $minimum]

# The spare flops count in the share; the figure without them is given too
set functional [expr {$total - $spare_gated - $spare_free}]
if {$functional > 0} {
  puts [format "without the %d spare flops (%d gated): registers %d, behind a clock gate %d, share %.1f%%" \
    [expr {$spare_gated + $spare_free}] $spare_gated $functional [expr {$gated - $spare_gated}] \
    [expr {100.0 * ($gated - $spare_gated) / $functional}]]
}
if {$share < $minimum} {
  puts "gated share FAIL"
  exit 1
}
puts "gated share PASS"
