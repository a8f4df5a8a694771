# sky130 high-density cells, the synthesis reference

set kit(root) $::env(PDK_ROOT)/sky130A
set kit(platform) $::env(FLOW_HOME)/platforms/sky130hd
set kit(rtl) rtl/sky130

# PDK libraries
set kit(cells) $kit(root)/libs.ref/sky130_fd_sc_hd
set kit(macros) $kit(root)/libs.ref/sky130_sram_macros
set kit(cell_prefix) sky130_fd_sc_hd__

# The platform has the typical view only. The reference maps at the kit's slow corner
# with the supply 11% under nominal, near IHP's 1.08 V against 1.2 V.
set kit(view,slow) ss_100C_1v60
