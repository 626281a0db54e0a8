# Layout picture

# Read the views and the layout
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(PICTURE_DEF)

# Hide the grid straps, taps and pin shapes, which cover the cells at this scale
set options {}
foreach option {{Layers/met4 false} {Layers/met1 false} {Layers/via false} {Layers/via2 false} {Layers/via3 false} {Shape\ Types/Pins false} {Instances/Physical/Welltap false} {Misc/Instances/Pins false}} {
  lappend options -display_option $option
}

# Save the picture
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
save_image -width $width {*}$options $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
