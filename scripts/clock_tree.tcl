# clock insertion delay and skew of a database with a built tree, one corner
set corner $::env(CORNER)
set kit_libs [dict create \
  slow [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
          {*}[glob $::env(KIT_DIR)/*_TT_1p8V_25C.lib]] \
  fast [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
          {*}[glob $::env(KIT_DIR)/*_TT_1p8V_25C_fast.lib]]]
foreach lib [dict get $kit_libs $corner] {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/ptrk_func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
report_wns > /dev/null

set limit [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) / 1000.0 : 0.3}]

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc summary {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $low $mean $high]
}

# clock pins of every flop, by clock
set register_pins [dict create]
foreach clock {clk_core clk_fabric} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  dict set register_pins $clock $pins
}

# registers on port paths, found through the logic between port and flop
proc register_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return {}
}

proc fanout_registers {net depth} {
  set found {}
  if {$depth > 4 || $net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found {*}[register_clock_pin $inst]
    } elseif {![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[fanout_registers [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc fanin_registers {net depth} {
  set found {}
  if {$depth > 4 || $net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found {*}[register_clock_pin $inst]
    } elseif {![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[fanin_registers [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set skipped {clk_core clk_fabric rst_core_n rst_fabric_n scan_en scan_mode}
set port_pins [dict create clk_core {} clk_fabric {}]
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  if {$name in $skipped || [$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set pins [fanout_registers [$bterm getNet] 0]
  } else {
    set pins [fanin_registers [$bterm getNet] 0]
  }
  foreach pin $pins {
    foreach clock {clk_core clk_fabric} {
      if {$pin in [dict get $register_pins $clock]} {
        dict lappend port_pins $clock $pin
      }
    }
  }
}

set report [open $::env(REPORT) w]
puts $report "written by scripts/clock_tree.tcl from $::env(ODB), corner $corner"
puts $report ""
puts $report [format "%-10s %-16s %7s %9s %9s %9s %9s" clock group pins "min ns" "mean ns" "max ns" "skew ns"]
foreach clock {clk_core clk_fabric} {
  foreach {group pins} [list registers [dict get $register_pins $clock] "port registers" [lsort -unique [dict get $port_pins $clock]]] {
    if {![llength $pins]} {
      puts $report [format "%-10s %-16s %7d" $clock $group 0]
      continue
    }
    lassign [summary [lmap pin $pins {arrival $pin}]] count low mean high
    puts $report [format "%-10s %-16s %7d %9.3f %9.3f %9.3f %9.3f" $clock $group $count $low $mean $high [expr {$high - $low}]]
  }
}

# Each macro against the flops of its own wrapper, which launch its requests
# and capture its read data.
puts $report ""
puts $report [format "%-8s %-6s %9s %9s %9s" macro pin "macro ns" "flops ns" "diff ns"]
set failed 0
foreach cell [get_cells -hierarchical *u_sram] {
  set wrapper [lindex [split [get_full_name $cell] .] 0]
  set flops {}
  foreach pin [dict get $register_pins clk_core] {
    if {[string match "$wrapper.*" [get_full_name $pin]]} {
      lappend flops [arrival $pin]
    }
  }
  foreach macro_pin [get_pins [get_full_name $cell]/clk*] {
    if {![llength [get_property $macro_pin clocks]]} {
      puts $report [format "%-8s %-6s %9s %9s %9s  tied, no clock" $wrapper [get_property $macro_pin lib_pin_name] - - -]
      continue
    }
    set macro_arrival [arrival $macro_pin]
    if {![llength $flops]} {
      puts $report [format "%-8s %-6s %9.3f %9s %9s  FAIL no wrapper flops" $wrapper [get_property $macro_pin lib_pin_name] $macro_arrival - -]
      incr failed
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set diff [expr {$macro_arrival - $mean}]
    set verdict [expr {abs($diff) > $limit ? "FAIL" : "pass"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    puts $report [format "%-8s %-6s %9.3f %9.3f %9.3f  %s" $wrapper [get_property $macro_pin lib_pin_name] $macro_arrival $mean $diff $verdict]
  }
}
puts $report ""
puts $report [format "macro clock pins off their wrapper flops by more than %.0f ps: %d" [expr {$limit * 1000}] $failed]
close $report
if {$failed} {
  puts "clock_tree FAIL: $failed macro clock pins"
  exit 1
}
puts "clock_tree PASS"
