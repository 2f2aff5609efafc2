source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Rows thinner than a pixel are not drawn, so a pixel is 0.25 um unless the
# picture is asked for at a coarser scale.
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}

# Supply straps, wires and pin shapes would hide the cells at this scale. A
# routed picture shows the signal wires instead of the cells.
set options {
    {Nets/Power false} {Nets/Ground false} {{Shape Types/Pins} false}
    {Instances/Physical/* false} {{Misc/Scale bar} true}
}
if {![info exists ::env(PICTURE_WIRES)]} {
    lappend options {{Shape Types/Routing/*} false}
}

set arguments {}
foreach option $options {
    lappend arguments -display_option $option
}
save_image -resolution $resolution {*}$arguments [file normalize $::env(PICTURE_PNG)]
