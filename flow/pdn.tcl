# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# At the planned 20 to 40 mW/mm2 a Metal1 rail fed every 100.8 um drops well
# under 1 mV, so the TopMetal1 pitch is set by the chip's TopMetal2 straps and
# the via stacks, not by the rails.
# Metal5 straps would run parallel to the rails and cut the via stacks of the
# rails beside them, so they are laid over the SRAMs only and Metal5 stays free
# for signals over the logic.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 100.8 -offset 25.2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# sram grid
# Each SRAM draws about 6 mA at an access every cycle. Four Metal5 straps per
# net cross its Metal4 supply pins, so no strap carries more than about 2 mA.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE \
  -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 27.72 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
