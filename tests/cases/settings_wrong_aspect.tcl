source flow/settings.tcl

# A die as tall as wide breaks the planned outline.
set aspect_ratio 1.0
