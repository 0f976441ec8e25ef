# Flow settings

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# design
set design idetx
set rtl_dir rtl
set karatsuba_depth 4
if {[info exists ::env(KARATSUBA_DEPTH)]} {
  set karatsuba_depth $::env(KARATSUBA_DEPTH)
}
set build_dir build/flow
set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

# threshold voltages, the first gives flops and clock gates
# The clock stage takes to LVT the registers and gates whose paths need it.
set vt_flavors {R L}

# Liberty per corner and flavor
proc kit_libs {corner} {
  global lib_dir vt_flavors
  set libs {}
  foreach vt $vt_flavors {
    set tag [string map {L LVT R RVT SL SLVT} $vt]
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend libs $lib_dir/asap7sc7p5t_[format $group $tag $corner]
    }
  }
  return $libs
}
set macro_masters {fakeram_256x128 fakeram_256x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the small xp cells crowd the pins. The RVT
# XOR, XNOR and half adder cells have other arcs in the fast Liberty than in
# the slow one, so their fast-corner timing is not trusted.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
  XOR2*_ASAP7_75t_R XNOR2*_ASAP7_75t_R HAxp5_ASAP7_75t_R}

# synthesis
set synth_period_ps 1000
set tie_lo {TIELOx1_ASAP7_75t_L L}
set tie_hi {TIEHIx1_ASAP7_75t_L H}

# floorplan
# The outline is frozen at the die of run r16eco (257.094 x 172.800 um), whose
# core was sized for 46% utilization at a 3:2 aspect. It no longer follows the
# netlist, so an RTL change cannot move it.
set core_width 252.774
set core_height 168.480
set core_aspect 1.5
set site_width 0.054
set row_height 0.270
set core_margin 2.160
set macro_halo 5.0
set macro_edge_gap 14.0
set macro_channel_min 15.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.62
set slvt_share_max 0.35
