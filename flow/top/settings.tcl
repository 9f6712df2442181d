# wire values of the kit's flow, and the layers and cells that every stage after placement keeps to
source $::env(TOP_RC)

# The kit's flow gives TopMetal1 no values, and estimates then price its wires like Metal3, at about 200 times
# their resistance. These are the technology LEF's sheet resistance and capacitance for a wire of 1.64 um.
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.11E-04
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use $::env(TOP_DONT_USE)
