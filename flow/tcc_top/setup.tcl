# Top layout settings

# Design
set design(name) tcc_top

# Libraries
set libs(vt) {R L}
set libs(macros) {fakeram_256x128 tcc_slice}
# The delay cells serve hold repair alone, which frees them for its own call. OAI31xp67 has its A1 pin on its east
# edge, where a wire to it broke M2's end-of-line keep-out in the sign-off's routing check of the slice.
set libs(dont_use) {HB*_ASAP7* OAI31xp67_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICG*}
set libs(hold_cells) {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Constraints
set constraints(free_ports) {scan_en}
# The enable spans the die, so its freed setup is timed over the 8 clk cycles of the 10 ns shift clock
set constraints(free_setup_cycles) 8
# Nets among the slices get no buffers against switching neighbours, which no limit or sign-off check asks for. Those
# cures took about 7,000 buffers, and the layout tool's timing still counts the delay that neighbours add.
set constraints(noise_repair) 0
# The port budgets are fixed times, not shares of the period, so the repairs take them as given
set constraints(port_growth) 0

# Floorplan
set floorplan(site) asap7sc7p5t
set floorplan(margin_um) 1.08
# The north band carries every east-west net between the west column and the slices. At 22.14 um its middle asked
# for up to 150% of the routing tracks once repair had buffered the global routes.
set floorplan(north_band_um) 30.78
set floorplan(south_band_um) 16.2
set floorplan(slice_pitch_um) 108.864
set floorplan(west_density) 0.52
# The outline is fixed at 497.88 x 198.18 um, so the west column keeps the width that the first frozen RTL gave it
set floorplan(west_column_um) 64.584
set floorplan(grid_x_um) 1.728
set floorplan(grid_y_um) 8.64

# Slices west to east, and the park SRAMs north to south in the west column
set macros(slices) {u_slice0 u_slice1 u_slice2 u_slice3}
set macros(west) {u_miss_handler.u_park_req.* u_miss_handler.u_park_rsp.*}
set macros(west_orient) MY
set macros(halo_um) 2.16
set macros(gap_um) 0.48

# Regions, as regular expressions on instance names
# The placer keeps other cells out of a region, so each region is drawn only as large as its units need. The west
# column holds the miss handler, CSR and counters. Its top holds the AXI4 port registers under their pins, and its
# north-east corner the registers that land the slices' transfers where those wires enter. A strip of the north band
# over each slice's pins holds that slice's edge registers (%d stands for the slice number).
set regions(west) {
  {^u_miss_handler\.} {^u_csr\.} {^u_event_counters\.} {^u_age_tick\.}
  {^u_clock_reset\.(u_csr|u_divider|u_aclk|release_q)} {^miss_rst_n} {^counter_rst_n} {^age_rst_n} {^core_limits}
}
set regions(axi) {
  {^u_miss_handler\.u_fetch_engine\.u_ar_skid\.} {^u_miss_handler\.u_fetch_engine\.u_r_skid\.}
  {^u_miss_handler\.u_writeback_engine\.u_skid\.}
}
set regions(axi_depth_um) 10.8
set regions(landing) {
  {^u_miss_handler\.g_fifo\[[0-9]\]\.(landing_q|u_landing_gate)} {^u_miss_handler\.mshr_free}
  {^u_miss_handler\.u_replay_engine\.in_flight_q} {^u_miss_handler\.u_fetch_engine\.fill_busy_q} {^u_event_counters\.event_q}
}
set regions(landing_box_um) {16.2 32.4}
set regions(edge) {{^g_edge\[%d\]\.}}
set regions(edge_pins) {miss_* fill_* replay_* mshr_free* done_* ev_* age_tick cfg_* rst_n}
set regions(edge_depth_um) 9.72
set regions(spread_passes_max) 40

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
# Each bump feeds the mesh through M9 alone, and M7 to M9 have 0.4 ohm a square, so the drop is mostly spreading
# from the bumps: at a 21.6 um pitch on every layer the first routed top dropped 5.5% on VDD and 7.8% on VSS.
set pdn(m7_pitch_um) 10.8
set pdn(mesh_pitch_um) 5.4

# Placement
set place(density) 0.60
set place(repair_setup) 1
set place(port_buffer) BUFx2_ASAP7_75t_L
# The csr clock mux's select inverter drives only the mux. Left to the placer it sat 113 um away, by the scan_mode
# buffers, and its 1x drive reached 320.2 ps of slew at SS in the ECO revision's sign-off, where the layout tool's timer
# read 54 ps.
set place(beside) {u_clock_reset.u_csr_clock_mux.u_select_inv u_clock_reset.u_csr_clock_mux.u_mux}

# Clock tree
# The skew limit is the top's own share of the 100 ps through the hierarchy, since the slices add about 40 ps inside.
set clock(root_buffer) BUFx12_ASAP7_75t_L
set clock(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock(max_skew) 40
set clock(macro_leaf_buffer) BUFx16f_ASAP7_75t_L
set clock(setup_margin) 0
# The layout tool's timing aim already holds what switching neighbours take, which sign-off does not count. The tree
# stage keeps 10 ps, which the later repairs on routed wires do not undo.
set clock(hold_margin) 10
# The mux's clk input sits one level below the divider, so that in shift, where the mux passes clk, the CSR registers
# are clocked about when the divider's clock-to-output brings csr_clk in func.
# The csr_clk mux stays beside the divider that feeds it. The tree builder had moved it 37 um away, and the
# data wire from the divider then took up enough coupling from the ECO revision's new wires to move csr_clk by 10 ps.
set clock(fixed) {u_clock_reset.u_csr_clock_mux.u_mux u_clock_reset.u_csr_clock_mux.u_select_inv}
set clock(divider_pins) {
  {u_clock_reset.u_divider.phase_q* CLK 4} {u_clock_reset.u_csr_clock_mux.u_mux A2 3}
}

# The slices' clock pins are delayed after the tree until their registers sit in the middle of the top's. The
# top's constraints derate late cell delays by 5%, which the slice's own window leaves out.
set clock(block_derate) 1.05
set clock(block_delay_cells) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock(block_tolerance_ps) 5
set clock(generators) {*u_clock_reset.u_divider.*}

# Routing
set route(min_layer) M2
set route(max_layer) M7
set route(clock_min_layer) M4
# Detailed routes took 27 ps of setup from the global routes in the second routing run
set route(setup_margin) 20
# Slew is repaired on global routes with 10% of each limit in hand, since a 152 um wire on the east edge read 338 ps
# at sign-off, over its 320 ps limit, where the layout tool's repair had left it just under.
set route(slew_margin) 10
# Hold is repaired on global routes only where it misses, since the tree stage's repair already kept 10 ps and the
# layout tool's timing holds what switching neighbours take. At a margin of 0 or more the repair also pads ends that
# meet hold narrowly: two ends that missed by 0.3 ps took 2,515 buffers. A margin just below 0 turns that off.
set route(hold_margin) -0.001
set route(fillers) {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# Scan
set scan(max_length) 1000
set scan(exclude) {*u_core_reset_sync.* *u_csr_reset_sync.* *u_divider.*}
set scan(band_um) 5.4
set scan(buffer) BUFx2_ASAP7_75t_R
set scan(enable) scan_en
set scan(enable_buffer) BUFx4_ASAP7_75t_R
set scan(enable_fanout) 24

# Spare cells
# Sets stand 5.4 um inside the core's edges and 5.4 um from the slices' north and south edges, clear of the pins on
# both. The channels between the slices have no rows, so the bands and the west column hold every set.
set spares(pitch_um) 25
set spares(clearance_um) {5.4 0 5.4}
set spares(reach_um) 25
