# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of one level with gatesyn
# ----------------------------------------------------------------------------

lassign $argv level out_dir
set rtl_files  $::env(RTL_FILES)
set sdc_file   $::env(SDC_FILE)
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]

source flow/kit.tcl
file mkdir $out_dir

# ---- libraries --------------------------------------------------------------

# The cells' library goes first, since it sets the time unit (ps).
foreach file [kit_liberty SS] {
  read_liberty $file
}
foreach file [kit_macro_liberty $level] {
  read_liberty $file
}
read_lef [kit_tech_lef] {*}[kit_cell_lef] {*}[kit_macro_lef $level]

# ---- cells ------------------------------------------------------------------

# Plain flops must have a scan twin (SDFH*) for the swap after the floorplan,
# so DFFHQx4, the set-reset flop and latches are barred. Scan flops and clock
# gates come only from the flow and the wrappers.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
  SDF*
}

# Each constant output gets a tie cell of its own, so that stitching can take
# each scan output off its tie alone.
set_tie_cells -per_port

# ---- settings ---------------------------------------------------------------

set_thread_count $::env(THREADS)

# Registers keep their names and polarity, so that equivalence and the
# sign-off comparison with the RTL pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Synchronizers stay modules of their own, so that they can be found by name
# and that no register of theirs is merged with another.
foreach module {bpr_sync bpr_reset_sync} {
  if {[lsearch -glob $rtl_files */$module.sv] >= 0} {
    set_keep_hierarchy $module
  }
}

# ---- design -----------------------------------------------------------------

foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $level {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ---- synchronizers ----------------------------------------------------------

# The scan steps keep synchronizer flops out of the chains.
set listing [open $out_dir/synchronizers.txt w]
foreach cell [get_cells -hierarchical * -filter {is_hierarchical == 1}] {
  if {[get_property $cell ref_name] in {bpr_sync bpr_reset_sync}} {
    puts $listing [get_full_name $cell]
  }
}
close $listing

# ---- build ------------------------------------------------------------------

# High effort won some 40 ps on the engine's filter paths after placement,
# for about a minute more.
synthesize -effort high -stages $out_dir/synth_stages

# ---- results ----------------------------------------------------------------

report_results            > $out_dir/synth_results.txt
report_cell_usage -flat   > $out_dir/synth_cells.txt
report_design_area        > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist -flat $out_dir/synth.v
