source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc picture {file options} {
    set arguments {}
    foreach option $options {
        lappend arguments -display_option $option
    }
    save_image -width $::env(PICTURE_WIDTH) {*}$arguments $file
}

# VIEWS
# Supply straps, fill and the cell layers hide the floorplan, so they are left out.
# The plan is drawn twice, once with the pins and no wires and once with the clock
# wires alone, because pins show only with their nets; the two are laid over each
# other afterwards.
set common {
    {Nets/Power false} {Nets/Ground false} {{Instances/Physical/Fill cell} false}
    {Layers/M1 false} {Layers/M2 false} {Layers/M3 false} {{Misc/Scale bar} true}
}
if {$::env(PICTURE_VIEW) eq "plan"} {
    picture $::env(PICTURE_PNG).pins.png [concat $common {
        {{Shape Types/Routing/Segments} false} {{Shape Types/Routing/Vias} false}
    }]
    picture $::env(PICTURE_PNG).clock.png [concat $common {{Nets/Signal false}}]
} else {
    picture $::env(PICTURE_PNG) $common
}
