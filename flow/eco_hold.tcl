# ECO hold repair by delay cells, with an incremental route

# hold: a path end that stays under the margin after every swap gets a delay
# cell in front of its pin, grown from HB1 to HB4 until the end clears the
# margin or its setup would fall under the setup margin. Only the new cells
# are placed, with every other cell locked, and the nets whose pins changed
# lose their wires, to be routed again globally and in detail.
# In run r31 a transmit buffer's data input (u_txb2 wd_in[10]) stayed at
# -0.9 ps at FF: four flops of one queue row reach it through one mux and
# buffer, all RVT, and a leaf swap lifts only one launching clock.
proc eco_hold_cells {hold_margin setup_margin} {
  set ends {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $hold_margin] {
      set pin [$path pin]
      if {![$pin is_top_level_port] && [lsearch -exact $ends $pin] < 0} {
        lappend ends $pin
      }
    }
  }
  if {![llength $ends]} {
    return {}
  }

  # take the fill out and lock the placed cells
  remove_fillers
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental

  # a delay cell in front of each end
  set sizes {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set cells [get_lib_cells [lmap size $sizes {string cat */ $size}]]
  unset_dont_use $cells
  set changed {}
  foreach pin $ends {
    set name [get_full_name $pin]
    set before [vt_hold_at [list $pin]]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set label eco_hold[llength $changed]
    # A spare flop is dont_touch (flow/spares.tcl), and insert_buffer refuses a
    # load pin of it (RSZ-3017, run r32 on spare_8_flop0/SI). The flag is lifted
    # for the insertion alone: the spare keeps its cell and place, and only the
    # net in front of its pin is cut.
    set load [sta::sta_to_db_inst [$pin instance]]
    set untouched [$load isDoNotTouch]
    if {$untouched} {
      $load setDoNotTouch 0
    }
    insert_buffer -buffer_cell [lindex $sizes 0] -load_pins [list $pin] \
      -buffer_name $label -net_name ${label}_net
    if {$untouched} {
      $load setDoNotTouch 1
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] 0]
    set buffer [$driver instance]
    set chosen ""
    foreach size $sizes {
      replace_cell $buffer [lindex [get_lib_cells */$size] 0]
      set after [vt_hold_at [list [get_pins $name]]]
      set setup [get_property [get_pins $name] slack_max]
      if {$setup < $setup_margin} break
      set chosen $size
      if {$after >= $hold_margin} break
    }
    if {$chosen eq ""} {
      set chosen [lindex $sizes 0]
    }
    replace_cell $buffer [lindex [get_lib_cells */$chosen] 0]
    puts [format "eco hold: %s from %.1f to %.1f ps by %s %s, setup %.1f ps" $name $before \
      [vt_hold_at [list [get_pins $name]]] $chosen [get_full_name $buffer] \
      [get_property [get_pins $name] slack_max]]
    lappend changed $net
  }
  set_dont_use $cells

  # place the new cells, then unlock
  set fill 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr fill
    }
  }
  puts "eco hold: $fill fill cells left"
  foreach net $changed {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] ne "LOCKED" && ![$inst isFixed]} {
        puts "eco hold: [$inst getName] at [$inst getLocation] [$inst getPlacementStatus]"
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # take off the wires of the nets whose pins changed, and route them again
  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -verbose
  return $changed
}
