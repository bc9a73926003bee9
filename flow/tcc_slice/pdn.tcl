# Slice power grid

source flow/lib/flow.tcl
source flow/tcc_slice/setup.tcl

flow_read_libraries slow
flow_read_stage 1_floorplan
flow_read_constraints

# Rails, M5 and M6 straps, and the block's supply pins on M6
flow_supply_rails core

# Reach the SRAMs' M4 supply bars from the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $libs(macros) -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

flow_save 2_pdn
