# KIT
set platform_dir $::env(PLATFORM_DIR)
set site asap7sc7p5t
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram_256x64.lef]

# SLOW CORNER (SS, 0.63 V, 100 C)
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib

# FAST CORNER (FF, 0.77 V, 0 C)
# The macros have a typical view only, which serves both corners.
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  lappend fast_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
lappend fast_libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib

# DESIGN
set top acetate_pim
set translation_macro fakeram_256x128
set digest_macro fakeram_256x64

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M5-M7
set top_routing_layer M7
# The platform's clock wire value is a correlation figure far above M5's
# own, which the tree's trunks use.
set clock_wire_layer M5

# CELL USE
# Fractional drive strengths crowd the pins, and DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* *_SL}
