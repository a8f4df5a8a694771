# IHP SG13G2: where the kit is installed, and the few names that the flow cannot look up

set kit(root) $::env(PDK_ROOT)/ihp-sg13g2
set kit(platform) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit(rtl) rtl/ihp

# PDK libraries
set kit(cells) $kit(root)/libs.ref/sg13g2_stdcell
set kit(macros) $kit(root)/libs.ref/sg13g2_sram
set kit(cell_prefix) sg13g2_

# Port pins on the west and east edges, and on the north edge. Metal2, the vertical
# layer below, is left to the cells' pin access.
set kit(pin_layer,horizontal) Metal3
set kit(pin_layer,vertical) Metal4

# The core grid's straps and the block's supply pins, as the specification's layer plan
# has them, because the layer above belongs to the chip.
set kit(strap_layer) TopMetal1

# The platform's clock wire RC put the mean register latency of a routed trial 0.77 ns
# above its extracted value at the slow corner, and Metal5's layer RC came within 10 ps.
# The tree is built and balanced with the closer value.
set kit(clock_rc_layer) Metal5

# The platform's extraction rules are nominal. Each corner scales their capacitance by
# the spread of the kit's other rule sets.
set kit(capacitance_scale) {slow 1.12 typ 1.0 fast 0.88}
