# Top layout settings

# Design
set design(name) tcc_top

# Libraries
set libs(vt) {R L}
set libs(macros) {fakeram_256x128 tcc_slice}
set libs(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICG*}

# Constraints
set constraints(free_ports) {scan_en}

# Floorplan
set floorplan(site) asap7sc7p5t
set floorplan(margin_um) 1.08
set floorplan(north_band_um) 20.52
set floorplan(south_band_um) 16.2
set floorplan(slice_pitch_um) 108.864
set floorplan(west_density) 0.60
set floorplan(west_column_um) {}
set floorplan(west_units) {u_miss_handler.* u_csr.* u_event_counters.* u_age_tick.*}
set floorplan(grid_x_um) 1.728
set floorplan(grid_y_um) 8.64

# Slices west to east, and the park SRAMs north to south in the west column
set macros(slices) {u_slice0 u_slice1 u_slice2 u_slice3}
set macros(west) {u_miss_handler.u_park_req.* u_miss_handler.u_park_rsp.*}
set macros(west_orient) MY
set macros(halo_um) 2.16
set macros(gap_um) 0.48

# Taps
set taps(master) TAPCELL_ASAP7_75t_R
set taps(distance_um) 25

# Pins
set pins(north) {clk rst_n host_* m_axi_*}
set pins(south) {fab_*}
set pins(east) {scan_*}
set pins(west) {s_axil_* csr_rst_n}
set pins(north_west) {m_axi_*}
set pins(horizontal) M4
set pins(vertical) M5

# Power grid
set pdn(pin_layer) M9
set pdn(rail_pitch_um) 0.54
set pdn(strap_pitch_um) 10.8
set pdn(mesh_pitch_um) 21.6

# Placement
set place(density) 0.60

# Routing
set route(min_layer) M2
set route(max_layer) M7
set route(clock_min_layer) M4

# Scan
set scan(max_length) 1000
set scan(exclude) {*u_core_reset_sync.* *u_csr_reset_sync.* *u_divider.*}
set scan(band_um) 5.4
set scan(buffer) BUFx2_ASAP7_75t_R
set scan(enable) scan_en
set scan(enable_buffer) BUFx4_ASAP7_75t_R
set scan(enable_fanout) 24
