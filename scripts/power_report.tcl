# Power at rest and leakage by class
source flow/settings.tcl

set database $::env(POWER_DB)
set parasitics $::env(POWER_SPEF)
set activity $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set out $::env(POWER_OUT)
set vt_flavors $::env(POWER_FLAVORS)
set corners {SS TT FF}

# read the libraries of every corner
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [kit_libs $corner] $macro_libs] {
    if {![file exists $lib]} {
      error "library $lib is missing"
    }
    read_liberty -corner $corner $lib
  }
}
set seq_lib [lindex [kit_libs SS] 4]
set handle [open $seq_lib]
set found [regexp {nom_voltage\s*:\s*([0-9.]+)} [read $handle] -> supply_v]
close $handle
if {!$found} {
  error "no nom_voltage in $seq_lib"
}

# load the database, the constraints and the parasitics
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach corner $corners {
  read_spef -corner $corner $parasitics
}
report_parasitic_annotation > $out/parasitics.txt
report_parasitic_annotation -report_unannotated > $out/parasitics_unannotated.txt

# list the drivers without parasitics whose nets have loads
# Spare outputs, dummy clock loads and unused inputs drive no load and need none.
set loaded [open $out/unannotated_loaded.tsv w]
puts $loaded "pin\tloads"
set listing [open $out/parasitics_unannotated.txt]
foreach line [split [read $listing] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "unparsed line in the parasitic annotation: $line"
  }
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load]} {
      incr loads
    }
  }
  $iterator finish
  if {$loads > 0} {
    puts $loaded "$name\t$loads"
  }
}
close $listing
close $loaded
puts "power_report: database $database, parasitics $parasitics"

# annotate the activity of the rest window
read_vcd -scope $scope $activity
report_activity_annotation > $out/activity.txt
report_activity_annotation -report_unannotated > $out/unannotated.txt

# report the design at SS as sign-off splits it
set ss [sta::find_scene SS]
report_power -corner SS -digits 6 > $out/rest_SS.txt
set groups [open $out/groups.tsv w]
puts $groups "group\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach group {total sequential combinational clock macro pad} {values} [lmap {a b c d} [sta::design_power $ss] {list $a $b $c $d}] {
  puts $groups [join [list $group {*}$values] \t]
}
close $groups

# instance names without escapes, as the database and the timer give them differently
proc plain {name} {
  return [string map {\\ {}} $name]
}

# find the instances that drive clock nets
set block [ord::get_db_block]
set clock_drivers [dict create]
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_drivers [plain [[$iterm getInst] getName]] 1
    }
  }
}
puts "power_report: $clock_nets clock nets, [dict size $clock_drivers] drivers"

# trace the clock tree from each clock port up to the first gate, flop or macro
# Only buffers and inverters are passed, so every other load ends the trace.
set ahead [dict create]
set tree_loads [open $out/tree_loads.tsv w]
puts $tree_loads "clock\tinstance\tcell\tpin"
set root_nets {}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port in $database"
  }
  lappend root_nets $port [[$bterm getNet] getName]
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        dict set ahead [plain [$inst getName]] $port
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        puts $tree_loads [join [list $port [plain [$inst getName]] $cell [[$iterm getMTerm] getName]] \t]
      }
    }
  }
}
close $tree_loads

# root nets, driven by the ports, whose switching no instance carries
set roots [open $out/roots.tsv w]
puts $roots "clock\tnet\tcapacitance_farads\tdensity_per_s\tswitching_w"
foreach {port net_name} $root_nets {
  set net [get_nets $net_name]
  set capacitance [$net capacitance $ss max]
  set density [lindex [get_property [sta::find_pin $port] activity] 0]
  puts $roots [join [list $port $net_name $capacitance $density [expr {0.5 * $capacitance * $supply_v * $supply_v * $density}]] \t]
}
close $roots

# name the kind of an instance
proc instance_kind {name cell} {
  global clock_drivers
  if {[string match fakeram_* $cell]} {
    return macro
  }
  if {[string match spare_* $name]} {
    return spare
  }
  if {[string match ICG* $cell]} {
    return clock_gate
  }
  if {[regexp {^(SDFH|DFF)} $cell]} {
    return flop
  }
  if {[dict exists $clock_drivers $name]} {
    return clock_buffer
  }
  if {[regexp {^(XOR2|XNOR2|HA)} $cell]} {
    return xor
  }
  return logic
}

# activity of an instance's pin, 0 if it has none
proc pin_density {inst port} {
  set pin [$inst find_pin $port]
  if {$pin eq "NULL" || $pin eq ""} {
    return 0
  }
  return [lindex [get_property $pin activity] 0]
}

# leakage of every instance at TT and FF
# Each corner is taken in a pass of its own: power switches its activities with the corner, and
# alternating corners per instance would repeat that for every call.
set leaf_insts {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} {
    lappend leaf_insts $inst
  }
}
foreach corner {TT FF} {
  set scene [sta::find_scene $corner]
  set leakage_$corner {}
  foreach inst $leaf_insts {
    lappend leakage_$corner [lindex [sta::instance_power $inst $scene] 2]
  }
  puts "power_report: leakage at $corner"
}

# power of every instance at SS with its class
set table [open $out/instances.tsv w]
puts $table [join {instance cell kind flavor tree clock_density output_density internal_w switching_w leakage_w \
  leakage_TT_w leakage_FF_w} \t]
foreach inst $leaf_insts leakage_tt $leakage_TT leakage_ff $leakage_FF {
  set cell [get_property $inst ref_name]
  set name [plain [get_full_name $inst]]
  set kind [instance_kind $name $cell]
  set flavor [expr {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> vt] ? $vt : "-"}]
  set tree [expr {[dict exists $ahead $name] ? [dict get $ahead $name] : "-"}]
  set clock_density 0
  set output_density 0
  switch $kind {
    flop {
      set clock_density [pin_density $inst CLK]
      set output_density [expr {max([pin_density $inst QN], [pin_density $inst Q])}]
    }
    clock_gate {
      set clock_density [pin_density $inst CLK]
      set output_density [pin_density $inst GCLK]
    }
    macro {
      set clock_density [pin_density $inst clk]
    }
  }
  lassign [sta::instance_power $inst $ss] internal switching leakage
  puts $table [join [list $name $cell $kind $flavor $tree $clock_density $output_density $internal $switching $leakage \
    $leakage_tt $leakage_ff] \t]
}
close $table
puts "power_report: [llength $leaf_insts] instances with Liberty"

# clock gates with their outputs held, which leaves the power of their own clock pins
set gates [open $out/gate_clock_pins.tsv w]
puts $gates "instance\tinternal_w"
set gate_list {}
foreach inst $leaf_insts {
  if {[string match ICG* [get_property $inst ref_name]]} {
    lappend gate_list $inst
    sta::set_power_pin_activity [$inst find_pin GCLK] 0 0
  }
}
foreach inst $gate_list {
  puts $gates "[plain [get_full_name $inst]]\t[lindex [sta::instance_power $inst $ss] 0]"
}
close $gates
puts "power_report: SCRIPT DONE"
