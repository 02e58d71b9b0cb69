# ----------------------------------------------------------------------------
# picture.tcl
# PNG of a placed or routed DEF
# ----------------------------------------------------------------------------

source flow/kit.tcl

set level   $::env(LEVEL)
set def     $::env(PICTURE_DEF)
set picture $::env(PICTURE_PNG)

read_lef -tech [kit_tech_lef]
foreach file [concat [kit_cell_lef {L R SL}] [kit_macro_lef $level]] {
  read_lef -library $file
}
if {$level eq "bpr_top"} {
  read_lef -library $::env(ENGINE_BUILD_DIR)/bpr_engine.lef
}
read_def $def

# The supply straps would hide the cells, so they are left out.
set options {}
foreach control {"Nets/Power" "Nets/Ground"} {
  lappend options -display_option [list $control false]
}
# Microns per pixel; the README's small picture uses a coarser one.
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $picture
