# ============================================================================
# corner.tcl  Libraries, parasitics and port slack of one corner
# ============================================================================

# The SRAM views of the fast corner are characterised at -55 C
set sram_corner [dict create \
  slow_1p08V_125C slow_1p08V_125C \
  typ_1p20V_25C   typ_1p20V_25C \
  fast_1p32V_m40C fast_1p32V_m55C]

proc read_corner_libraries {corner macros} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
  foreach macro $macros {
    read_liberty $sram_dir/${macro}_[dict get $::sram_corner $corner].lib
  }
}

proc database_macros {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock] && [llength [$master getMTerms]]} {
        lappend names [$master getName]
      }
    }
  }
  return [lsort -unique $names]
}

proc netlist_macros {netlist} {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  return [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $text]]
}

proc read_corner_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# ----------------------------------------------------------------------------
# Port slack by group
# ----------------------------------------------------------------------------
# Prints one line a group: SLACK TAG GROUP setup hold, the worst over its
# ports, or NA where no path is timed
proc report_port_slack {tag groups} {
  foreach group $groups {
    set ports [get_ports -quiet $group]
    if {![llength $ports]} {
      continue
    }
    set result {}
    foreach property {slack_max slack_min} {
      set worst NA
      foreach port $ports {
        set slack [get_property $port $property]
        if {[string is double -strict $slack] && abs($slack) < 1e20
            && ($worst eq "NA" || $slack < $worst)} {
          set worst $slack
        }
      }
      lappend result [expr {$worst eq "NA" ? $worst : [format %.4f $worst]}]
    }
    puts "SLACK $tag $group [join $result { }]"
  }
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# Drivers without loads (dummy clock loads, unread SRAM outputs) carry no wire.
# Any other unannotated driver means that the SPEF is of another database.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set missing {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {[llength $object]} {
      set net [get_nets -quiet -of_objects $object]
    } else {
      set net [get_nets -quiet $name]
    }
    if {![llength $net] || $net eq "NULL"} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      lappend missing $name
    }
  }
  puts "ANNOTATION [llength $missing] loaded drivers without parasitics [lrange $missing 0 4]"
  return [llength $missing]
}
