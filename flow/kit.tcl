# ----------------------------------------------------------------------------
# kit.tcl
# ASAP7 views and macro lists by level
# ----------------------------------------------------------------------------

# ---- kit folders ------------------------------------------------------------

if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set kit_dir $::env(PLATFORM_DIR)
} else {
  set kit_dir $::env(FLOW_HOME)/platforms/asap7
}
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef

# ---- threshold flavours -----------------------------------------------------

# Synthesis and placement use LVT and RVT. SLVT is left to later repair.
set kit_flavours {L R}
set kit_site     asap7sc7p5t
set kit_fillers  [concat {*}[lmap flavour $kit_flavours { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]

# ---- macros of each level ---------------------------------------------------

set kit_macros(bpr_engine) {fakeram7_64x256 fakeregfile_128x64}
set kit_macros(bpr_top)    {fakeram7_256x256 fakeram_256x128}

# ---- Liberty ----------------------------------------------------------------

proc kit_liberty {corner {flavours ""}} {
  global kit_lib_dir kit_flavours
  if {$flavours eq ""} {
    set flavours $kit_flavours
  }
  set files {}
  foreach flavour $flavours {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend files $kit_lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$release
    }
  }
  return $files
}

proc kit_macro_liberty {level} {
  global kit_lib_dir kit_macros
  lmap macro $kit_macros($level) { file join $kit_lib_dir $macro.lib }
}

# ---- LEF --------------------------------------------------------------------

proc kit_tech_lef {} {
  global kit_lef_dir
  return $kit_lef_dir/asap7_tech_1x_201209.lef
}

proc kit_cell_lef {{flavours ""}} {
  global kit_lef_dir kit_flavours
  if {$flavours eq ""} {
    set flavours $kit_flavours
  }
  lmap flavour $flavours { file join $kit_lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef }
}

proc kit_macro_lef {level} {
  global kit_lef_dir kit_macros
  lmap macro $kit_macros($level) { file join $kit_lef_dir $macro.lef }
}

# ---- layout -----------------------------------------------------------------

# The SRAM and register file models have no layout in the platform.
set kit_empty_cells {fake(ram|regfile)\w*}

proc kit_cell_gds {{flavours ""}} {
  global kit_dir kit_flavours
  if {$flavours eq ""} {
    set flavours $kit_flavours
  }
  lmap flavour $flavours { file join $kit_dir gds asap7sc7p5t_28_${flavour}_220121a.gds }
}

proc kit_layer_map {} {
  global kit_dir
  return $kit_dir/KLayout/asap7.lyt
}
