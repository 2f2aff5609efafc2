source flow/settings.tcl
source flow/crop_engine/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Rows thinner than a pixel are not drawn, so a pixel is 0.25 um. Supply straps,
# wires, pins, partition obstructions and the reserved M7 tracks would hide the
# cells at this scale.
set hidden {
    {Nets/Power false} {Nets/Ground false} {{Shape Types/Routing/*} false} {{Shape Types/Pins} false}
    {Instances/Physical/* false} {Layers/* false} {{Misc/Scale bar} true}
}
set arguments {}
foreach option $hidden {
    lappend arguments -display_option $option
}
save_image -resolution 0.25 {*}$arguments [file normalize $::env(PICTURE_PPM)]
