# Power grid of upt
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)/pdn
file mkdir $out
set design_input $::env(BUILD_DIR)/floorplan/upt_floorplan.odb
source flow/upt_setup.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes, against the limit of 3% (21 mV at TT) on each rail:
# The workload draws about 100 mW at TT, or 145 mA over 0.055 mm2 (2.6 uA/um2),
# and up to three times that density over the lanes. Bumps are 16 um pads on a
# 50 um grid for each rail. M8 and M9 straps of 1.6 um every 12.48 um for each net
# put a strap of its own net under every pad, and at 0.4 ohm/sq they form a mesh
# of about 1.6 ohm/sq for each net, which spreads the 6.6 mA of a 50 um tile for
# about 2.5 mV. M7 straps on the same pitch take it down to the M6 and M5 straps
# at 5.4 um, which drop under 1 mV inside a 12.48 um cell. The M1 and M2 rails run
# 5.4 um between M5 straps. This estimate leaves out the hot spots, and the static
# analysis at sign-off puts the worst rail at well over two thirds of the limit,
# so little of the budget is left for the chip's own bump network.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYERS)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 5.696 -pitch 12.48 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.64 -pitch 12.48 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.64 -pitch 12.48 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the deck's cut spacing between M6 and M7 and
# between M8 and M9, so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Their VDD and VSS pins are M4 strips across the whole macro, which the core's M5
# straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $::env(MACRO_HALO_UM)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/upt_pdn.odb
