# Receiver partition settings

# Floorplan
# Origin and size step on 19.68 um in x (41 vertical tracks, 6 TopMetal1 tracks) and 3.78 um in y (one row),
# so all four copies see the same tracks and stripes at the top.
set grid_x 19.68
set grid_y 3.78
set utilization 0.52
# The core sits four sites in from the west and east edges and one row in from the south and north edges,
# so no rail reaches the outline and the top's rows never abut a partition rail
set core_margin_x 1.92
set core_margin_y 3.78
# A macro column of 416.64 um against the east edge and a logic column of about 485 um on the west. At 46
# steps the 52% core is 354 rows tall and the die 2.46:1, where 45 steps give 2.36:1 and 47 give 2.56:1.
set outline_steps_x 46
# The core height was set at the RTL freeze of release 3.0: 354 rows hold its 625,876 um2 of cells as
# synthesized and macros at 51.9%, and 54.5% once the scan swap has replaced the flops. Later netlists keep
# the outline.
set core_rows 354
set site CoreSite
set ram_masters {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set ram_pattern RM_IHPSG13_*_c2_bm_bist

# Macros from south to north by instance path, with orientation and the share of the height that the
# macros leave for the band below each one. MX turns the pins north. Both record buffer halves face north,
# the I half into a channel under the Q half and the Q half into the resampler band. Each averager memory
# is a pair of banks whose pins face each other across its own band, and the two pairs stand back to back.
# The remaining share is the control and port band at the north.
set macro_plan {
  record_i       u_rbuf.u_ram.g_half*0*.u_macro  MX 0.05
  record_q       u_rbuf.u_ram.g_half*1*.u_macro  MX 0.15
  average_i_even u_avg.u_ram_i.g_bank*0*.u_macro MX 0.18
  average_i_odd  u_avg.u_ram_i.g_bank*1*.u_macro R0 0.25
  average_q_even u_avg.u_ram_q.g_bank*0*.u_macro MX 0.02
  average_q_odd  u_avg.u_ram_q.g_bank*1*.u_macro R0 0.25
}
set macro_halo 10.0
# Cells stay sparse in front of the pin edge so the macro pins keep their access
set pin_edge_depth 10.0
set pin_edge_density 60

# Tracks
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Scan flop swap
set scan_enable_port scan_en
set scan_masters {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Pins
# North pins over the west end of the edge, above the logic column; samples under the input stage
set pin_span {59.04 295.20}
set south_ports {rx_*}
set pin_layers_vertical Metal4
set pin_layers_horizontal Metal3
# Release 2.1's ports, layers, shapes and order, which are those of the cut of release 1.2's routed partition
set release_pins signoff/prd_rx_1.2_cut.def

# Routing layers
set signal_layers Metal1-Metal5

# Power grid
set rail_width 0.44
# TopMetal1 stripes are the partition's supply pins. VDD and VSS alternate every 52.48 um (16 TopMetal1
# tracks) on a 104.96 um pitch, nine pitches to the partition pitch of 944.64 um, so the top continues
# one pitch across the die. The first VDD stripe is centred 6.56 um from the west edge and the last VSS
# stripe 898.72 um, which leaves the channel east of it between two stripes of the pitch.
set stripe_width 3.28
set stripe_pitch 104.96
set stripe_offset 4.64
# Metal5 straps over each SRAM cross its Metal4 pins: VDD! next to the pin edge, VDDARRAY! beyond it and
# VSS! over the full height. The grid generator counts the offset from the rows rather than from the macro,
# so a strap can fall into the gap of about 6.4 um between VDD! and VDDARRAY!, where it only lacks vias.
# Every one of the 544 supply pin shapes of the six macros is still crossed by a strap of its net.
set ram_strap_width 3.0
set ram_strap_pitch 20.0
set ram_strap_offsets {RM_IHPSG13_2P_512x16_c2_bm_bist 4.0 RM_IHPSG13_1P_256x32_c2_bm_bist 2.0}

# Port buffers
# scan_en and test_mode are held by case analysis in the functional constraints, so buffer_ports leaves
# them out
set case_ports {scan_en test_mode}
set port_buffer sg13g2_buf_4

# Global placement
set place_density 0.62

# Tie cells
# Liberty's default fanout limit of 8 bounds each tie cell. A group spans at most 60 um, so a tie cell
# serves the six tied pins of one bit column and its neighbours along the SRAM pin edge (17.68 um a
# column), and no tie net leaves the band in front of the macro.
set tie_ports {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}
set tie_fanout 8
set tie_span 60.0

# Spare cells
# Groups stand among the flops where a later register fix would land, beside the clock leaves and reset
# buffers that a spare flop would join. The partition's own port and control registers share the north
# band with the peak estimator's window and divider state, so one group serves both. The record buffer's
# delay and read control has one, and so do the averager's bin counter and enables with the return bus
# pipeline beside them, under the averager's I macro.
set spare_prefix spare_
set spare_cells {
  inv    sg13g2_inv_1
  inv    sg13g2_inv_1
  nand   sg13g2_nand2_1
  nand   sg13g2_nand2_1
  nor    sg13g2_nor2_1
  nor    sg13g2_nor2_1
  mux    sg13g2_mux2_1
  buf    sg13g2_buf_2
  flop   sg13g2_sdfrbpq_1
}
set spare_sites {
  ctrl {tmpl_load* window_next* prof_* clear* running* gap* read_en* test_sel* ret_valid* u_peak.window*
        u_peak.stage* u_peak.count* u_peak.first_seen* u_peak.after_due* u_peak.peak_at_end* u_peak.flagged*
        u_peak.est_valid* u_peak.est_flag*}
  rbuf {u_rbuf.pending_first* u_rbuf.lead* u_rbuf.active_first* u_rbuf.reads_left* u_rbuf.read_men*
        u_rbuf.read_start* u_rbuf.read_first* u_rbuf.write_men*}
  avg  {u_avg.next_bin* u_avg.read_men* u_avg.write_men* u_avg.test_a_men* u_avg.test_b_men* read_pipe*
        answer_pipe* sel_pipe*}
}
set spare_span_sites {}
set spare_sets {}
# Every input is tied low, the flop's clock and reset too, so each spare output is a known constant
set spare_tie sg13g2_tielo/L_LO
set spare_tie_fanout 8

# Scan stitching
# Four chains on clk, none ending on the first flop of a synchronizer
set scan_chains {
  clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}
}
set scan_sync_first {*g_stage*0*.u_flop}

# Clock tree
# Liberty allows a fanout of 8 on every net, clock nets too. The flops' arrivals stay in a window of 0.3 ns,
# and the macros may come up to 0.3 ns before that window, which helps their read path and input hold.
set cts_fanout 8
set clock_gate_master sg13g2_slgcp_1
set cts_max_skew 0.30
set macro_lead_limit 0.30
# A macro clock pin whose edge is slower than this at placement gets a buf_8 for its driver
set macro_clock_slew 0.20
set macro_clock_buffer sg13g2_buf_8

# Design rule repair
# Slews and loads keep 30% and 25% of their limits in hand, because sign-off extracts 12% more
# capacitance at the slow corner than the estimates before routing take
set slew_margin 30
set cap_margin 25

# Repair behind the tree
# Sign-off extracts 12% more capacitance at the slow corner than the estimates take, which costs the
# longest paths up to about 0.1 ns. Hold keeps 0.12 ns in hand, since sign-off read an input port's hold
# 0.04 ns below the routed estimate, and the fast corner must keep 0.05 ns.
set setup_margin 0.10
set hold_margin 0.12
# Hold into the SRAMs, whose input hold is up to 1.03 ns at the slow corner, is repaired against a clock
# uncertainty of 0.2 ns at their clock pins, 0.15 ns more than the constraints give. Routing took up to
# 0.08 ns from an address pin's hold after a repair at 0.15 ns.
set ram_hold_uncertainty 0.20

# Routed ECO
# Slews and hold are mended again on the routed database, where routing had taken up to 0.09 ns from the
# SRAMs' input hold after the hold stage and left two nets at 0.82 ns at sign-off's slow corner. The slew
# margin covers sign-off's 12% more capacitance than the extraction.
set eco_macro_master $ram_pattern
set eco_macro_hold_uncertainty 0.20
set eco_slew_margin 20
set eco_hold_margin 0.12

# Global route
# Capacities cut by the share that detailed routing needs on each layer of the kit
set route_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# Fill, without decap cells, which break the kit's Metal1 spacing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
