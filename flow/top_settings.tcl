# Top level settings

# Floorplan
# Partition origins, sizes and gaps step on 19.68 um in x (41 vertical tracks, 6 TopMetal1 tracks) and
# 3.78 um in y (one row), so all four copies see the same tracks, rows and stripes.
set grid_x 19.68
set grid_y 3.78
set site CoreSite
set partition_master prd_rx
set partition_names {u_rx0 u_rx1 u_rx2 u_rx3}
set partition_orient R0
# The south margin is the least whole number of rows that keeps 10 um, and channels stay within 40 um
set margin_south 11.34
set margin_side 19.68
set channel 39.36
set utilization 0.54

# The log stands at the east end of the strip, one halo west of the keep-out, pins facing south into a band
# of at least 13 rows. Between the pin groups of receivers 2 and 3 it left 430 tracks beside it for 668 nets,
# and global route overflowed there. At the east end the band carries receiver 3's nets and the log's own,
# about 360 in all, westward past the log's corner, because no vertical layer below TopMetal1 crosses the log
# and the Metal5 over it is out of their reach. On the 944.64 um partition pitch of release 3.0 the log
# starts 22.56 um west of receiver 3's north pins and covers all of them, and the gcells along its south
# edge near the west end ran out of horizontal tracks: 20 edges over with a band of 13 rows, 16 with 14 and
# 4 with 15. A band of 16 rows routes with none, so the strip takes 48 rows.
set log_master RM_IHPSG13_1P_256x64_c2_bm_bist
set log_orient R0
set log_band 60.48
set log_halo 3.78

# The northeast keep-out holds no cells and no wires below TopMetal1
set keepout_size 100.0
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Rows stay one row clear of the die edge and of the partitions, where their rails would touch an edge that
# the partitions' obstructions or the die cut off. That leaves one row in the south margin, kept only under each
# partition's sample pins for the sample ports' buffers.
set row_clearance 3.78
set sample_pins {rx_*}
set sample_row_margin 39.36

# Tracks
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
# TopMetal1 carries signals here, at its least width and spacing, so its tracks step 3.28 um, six to a grid step
set top_track_pitch 3.28
set top_track_offset 1.64

# Scan flop swap
set scan_enable_port scan_en
set scan_masters {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Pins
# Sample ports rxN_* go straight under the pins rx_* of partition N. The rest go by name to the west edge
# or to the middle of the north edge, with clk at the centre.
set sample_ports {u_rx0 rx0_ u_rx1 rx1_ u_rx2 rx2_ u_rx3 rx3_}
set clock_port clk
set west_ports {trig cfg_* reg_clk rst_n reg_rst_n test_mode scan_en scan_in* scan_out*}
set north_ports {m_axis_* mbist_*}
set north_span 600.0
set pin_layers_vertical Metal4
set pin_size_vertical {0.20 0.72}
# Release 2.1's ports, layers, shapes and order, which are those of the cut of release 1.2's routed top
set release_pins signoff/prd_top_1.2_cut.def
set pin_layers_horizontal Metal3

# Routing layers
set signal_layers Metal1-TopMetal1

# Power grid
set rail_width 0.44
# Metal5 straps over the log cross its Metal4 pins: VDD! up to 38.8 um from the pin edge, VDDARRAY! from
# 45.5 um, VSS! over the full height. The offset keeps every strap off the gap between VDD! and VDDARRAY!.
set log_strap_width 3.0
set log_strap_pitch 20.0
set log_strap_offset 2.0
# The chip's TopMetal2 straps run east and west, a VDD and VSS pair every 200 um of height as the integration
# notes assume, each pair centred 100 um above a multiple of 200 um. The straps' centres stand 20 um apart, so
# straps of 10 um keep 10 um between them, twice what TM2.bR asks of lines wider than 5 um.
set strap_pitch 200.0
set strap_offset {VDD 90.0 VSS 110.0}

# Global placement
# The strip's cells spread to 60%, down from 66%, which left the band under the log a track or two short
# at global route in some placements
set place_density 0.60

# Scan stitching
# The netlist connects the partitions' chains 0 to 3 in series. The top's own flops form chain 4 on clk
# and chain 5 on reg_clk.
set scan_chains {
  clk     {{scan_in[4] scan_out[4]}}
  reg_clk {{scan_in[5] scan_out[5]}}
}
set scan_sync_first {*g_stage?0?*u_flop}

# Port buffers
# scan_en and test_mode are held by case analysis in the functional constraints, so buffer_ports leaves
# them out
set case_ports {scan_en test_mode}
set port_buffer sg13g2_buf_4

# Tie cells
# Liberty's default fanout limit of 8 bounds each tie cell, and a group spans at most 60 um of the log's
# pin edge, so no tie net leaves the band under the log
set tie_ports {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}
set tie_fanout 8
set tie_span 60.0

# Spare cells
# One group among the flops of each unit and two more along the readout, so that a register fix finds a
# flop and its gates beside the clock leaves and reset buffers of its unit. A fix of one register bit takes
# the flop, a mux for its load enable, two 2-input gates for the decode and an inverter, and a set holds
# twice the gates for a second term.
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
  regs    {u_regs.*}
  timer   {u_timer.*}
  tmpl    {u_tmpl.*}
  dcorr   {u_dcorr.*}
  axis    {u_axis.*}
  mbist   {u_mbist.*}
  log     {u_log.*}
}
set spare_span_sites {axis {u_axis.*}}
# The register file's group holds two sets, 18 cells where release 1.1 gave it 9. Release 1.2's TRIG_POL fix
# took 7 of the 9 and left an inverter and the buffer, so a second fix of that size would have had to reach
# the timer's group, over 200 um away.
set spare_sets {regs 2}
# Every input is tied low, the flop's clock and reset too, so each spare output is a known constant
set spare_tie sg13g2_tielo/L_LO
set spare_tie_fanout 8

# Design rule repair
# Repairs keep 25% of each capacitance limit in hand, because sign-off extracts 12% more capacitance at the
# slow corner than the flow, whose estimates before routing come lower still on long nets. With no margin
# six nets came out up to 9% over at sign-off, and with 15% one delay cell still 1% over.
set cap_margin 25
# Slews keep 30% of the constraints' 0.8 ns in hand for the same reason. Without it sign-off read 33 pins
# over the limit at the slow corner, up to 1.25 ns, on nets that the flow had estimated within it.
set slew_margin 30

# Antenna diodes
set antenna_diode sg13g2_antennanp

# Clock tree
# A trunk of strong buffers feeds one leaf above each partition's clock pin. Below the leaves the tree builder
# keeps to the kit's fanout of 8, on clock nets too, and to a skew window that leaves room for the
# partitions' own spread in the flat limit of 0.6 ns.
set partition_clock_pin clk
set register_clock_port reg_clk
set clock_gate_master sg13g2_slgcp_1
# The gate's weak output drove an inv_16 at the root of its tree and reached 0.32 ns of transition at the
# slow corner, so each gated tree starts with a buf_4
set gate_root_buffer sg13g2_buf_4
# The trees aim below the constraints' 0.3 ns, since sign-off's slow corner reads 12% more capacitance than
# the extraction, and a 1.66 mm branch behind the log's entry gate reached 0.324 ns there
set cts_max_slew 0.22
set trunk_buffer sg13g2_buf_16
set cts_fanout 8
set cts_max_skew 0.12
# A buffer inside the tree whose loads see an edge slower than 0.24 ns at placement is swapped for the next
# size. Sign-off's slow corner reads such edges about 16% slower, so 0.24 ns keeps 15 ps of the 0.3 ns limit.
set clock_upsize_slew 0.24
set clock_buffer_upsize {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4}
# Buffers that hold back a partition's clock pin until its registers arrive with the top's. A buf_16 adds
# about 0.08 ns there, where a buf_4 added more than the gap and was never kept, which left u_rx0 and u_rx3
# 0.07 ns ahead of the other two and the flops' window at 0.32 ns.
set partition_delay_buffer sg13g2_buf_16
set partition_delay_limit 8

# Repair behind the tree
# Sign-off extracts more capacitance at the slow corner than the estimates take, which the setup margin covers.
set setup_margin 0.10
# Hold is repaired 0.1 ns beyond the constraints. Flat timing counts the port budgets from the mean clock
# arrival over both levels, which comes earlier than the top's own, and with a margin of 0.05 ns an input
# port's register then missed hold by 6 ps at the fast corner.
set hold_margin 0.10
# Hold into the log, whose data inputs need up to 1.03 ns of hold at the slow corner, is repaired against a
# clock uncertainty of 0.15 ns at its clock pins, 0.1 ns more than the constraints give
set log_hold_uncertainty 0.15

# Routed ECO
# Slews and hold are mended again on the routed database, the log's inputs against the wider uncertainty of
# the hold stage
set eco_macro_master $log_master
set eco_macro_hold_uncertainty $log_hold_uncertainty
set eco_slew_margin 20
set eco_hold_margin $hold_margin

# Global route and antennas
set antenna_margin 30

# Fill, without decap cells, which break the kit's Metal1 spacing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
