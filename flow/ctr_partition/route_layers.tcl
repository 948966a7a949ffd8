# global-route capacity of the horizontal layers
# The platform's routing script, read at floorplan, keeps 25% of every layer's tracks back from
# the global router. Every horizontal route between the east channel and the L's lower leg passes
# the 11 um corridor under the SRAM wall, and on the RTL of abe7b37 the column of gcells at the
# corridor's east end (x = 110.0 to 110.6 um, under the third SRAM's corner) stayed overflowed by
# one to four tracks for 86 congestion iterations, while M6 carried 23% of its capacity over the
# block. M6 holds no cell pins and only the partition's own straps, so the detailed router needs
# little of it in reserve, and the global router gets 90% of its tracks. The ECO stage reads
# this file too, so that its incremental routes see the same capacity.
set_global_routing_layer_adjustment M6 0.10
utl::info FLW 1073 "Global routing keeps 10% of M6 in reserve, 25% of the other layers."
