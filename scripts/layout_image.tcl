# Picture of a placed or routed DEF for runs/ (openroad -gui off, QT_QPA_PLATFORM=offscreen)
# usage: DEF=... PNG=... [RESOLUTION=um-per-pixel] openroad -exit scripts/layout_image.tcl

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach library {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a} {
    read_lef $platform/$library.lef
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_lef $platform/$macro.lef
}
read_def $::env(DEF)

# Cells and macros only, with the top straps, so the floorplan reads at block scale
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
if {[info exists ::env(SHOW_ROUTING)]} {
    set options {}
}

set resolution 0.25
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PNG)
