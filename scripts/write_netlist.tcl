# ----------------------------------------------------------------------------
# write_netlist.tcl
# Verilog netlist of a placed or routed DEF
# ----------------------------------------------------------------------------

# LEVEL=bpr_engine NETLIST_DEF=... NETLIST_OUT=... openroad -exit -no_init scripts/write_netlist.tcl

source flow/kit.tcl

set level   $::env(LEVEL)
set def     $::env(NETLIST_DEF)
set netlist $::env(NETLIST_OUT)

# ---- views ------------------------------------------------------------------

# Every flavour is read, since timing repair may bring in SLVT cells.
read_lef -tech [kit_tech_lef]
foreach file [concat [kit_cell_lef {L R SL}] [kit_macro_lef $level]] {
  read_lef -library $file
}
if {$level eq "bpr_top"} {
  read_lef -library $::env(ENGINE_BUILD_DIR)/bpr_engine.lef
}

# ---- netlist ----------------------------------------------------------------

read_def $def
file mkdir [file dirname $netlist]
write_verilog $netlist
puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances of $def written to $netlist"
