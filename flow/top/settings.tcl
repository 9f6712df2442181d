# wire values of the kit's flow, and the layers and cells that every stage after placement keeps to
source $::env(TOP_RC)
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use $::env(TOP_DONT_USE)
