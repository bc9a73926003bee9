# Slice layout settings

# Design
set design(name) tcc_slice

# Libraries
set libs(vt) {R L}
set libs(macros) {fakeram_256x64}
# The delay cells serve hold repair alone, which frees them for its own call. OAI31xp67 has its A1 pin on its east
# edge, where a wire to it broke M2's end-of-line keep-out in the sign-off's routing check of the slice.
set libs(dont_use) {HB*_ASAP7* OAI31xp67_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICG*}
set libs(hold_cells) {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Constraints
set constraints(free_ports) {scan_en}

# Floorplan
set floorplan(utilization) 0.56
set floorplan(aspect) 1.5
# The outline was sized at 56% on the first frozen RTL and is fixed since, as the specification's limits hold it
set floorplan(die_um) {99.36 149.04}
set floorplan(margin_um) 1.08
set floorplan(step_um) 1.08
set floorplan(site) asap7sc7p5t

# Macros, north to south in each stack
set macros(west) {u_tag_sram.* u_context_sram0.* u_context_sram1.*}
set macros(east) {u_context_sram2.* u_context_sram3.* u_request_sram.*}
set macros(west_orient) MY
set macros(east_orient) R0
set macros(halo_um) 2.16
set macros(gap_um) 0.48
set macros(channel_um) 5.4
set macros(channel_density) 40

# Taps
set taps(master) TAPCELL_ASAP7_75t_R
set taps(distance_um) 25

# Pins
set pins(north) {clk rst_n init_done req_* fill_* replay_* cpl_* miss_* done_req mshr_free* age_tick cfg_* ev_*}
set pins(south) {rsp_* issue_* done_rsp scan_*}
set pins(east) {}
set pins(west) {}
set pins(horizontal) M4
set pins(vertical) M5

# Power grid
set pdn(pin_layer) M6
set pdn(rail_pitch_um) 0.54
set pdn(strap_pitch_um) 5.4

# Placement
set place(density) 0.60
set place(port_buffer) BUFx2_ASAP7_75t_L

# Clock tree
set clock(root_buffer) BUFx12_ASAP7_75t_L
set clock(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock(max_skew) 40
set clock(macro_leaf_buffer) BUFx16f_ASAP7_75t_L
set clock(setup_margin) 0
set clock(hold_margin) 10

# Routing
set route(min_layer) M2
set route(max_layer) M6
set route(clock_min_layer) M4
set route(fillers) {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# Scan
set scan(max_length) 1000
set scan(exclude) {}
set scan(band_um) 5.4
set scan(buffer) BUFx2_ASAP7_75t_R
set scan(enable) scan_en
set scan(enable_buffer) BUFx4_ASAP7_75t_R
set scan(enable_fanout) 24

# Spare cells
# A set of twelve cells every 12 um takes about 0.4% of the core, which the routed utilization ceiling leaves room
# for. The clearances keep the sets 2.16 um inside the core's edges, off the SRAMs' pin sides by 5.4 um and off their
# other sides by 2.16 um.
set spares(pitch_um) 12
set spares(clearance_um) {2.16 5.4 2.16}
set spares(reach_um) 25
