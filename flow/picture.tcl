set lefs $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_128x64 fakeram_256x64 fakeram7_2048x39 fakeregfile_64x64} {
    read_lef $lefs/$lef.lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only
# At this size the signal wiring covers the whole core, so it goes from this
# copy with the power grid. A list of nets in PICTURE_NETS keeps their wiring,
# so that the nets of an ECO stand out.
set kept {}
if {[info exists ::env(PICTURE_NETS)]} {
    set handle [open $::env(PICTURE_NETS)]
    foreach name [split [read $handle] "\n"] {
        if {$name ne ""} { dict set kept $name 1 }
    }
    close $handle
}
foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && ![dict exists $kept [$net getName]]} {
        odb::dbWire_destroy $wire
    }
}
save_image -width 1600 [file normalize $::env(PICTURE_PNG)]
