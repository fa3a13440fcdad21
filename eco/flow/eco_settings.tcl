# Top level ECO settings

# Netlist patch
# New loads on an existing signal join the nearest net of its buffer tree that has room under the kit's
# fanout limit of 8, clock trees included, so no new cell needs a tree of its own
set eco_tree_buffers {sg13g2_buf_*}
set eco_tree_inverters {sg13g2_inv_*}
set eco_max_fanout 8
# A new flop joins a clock leaf whose driver stands within this many um, or else a new leaf beside it. Leaves
# 160 um to 740 um away gave a clock slew of up to 164 ps at the typical corner, over the limit of 150 ps.
set eco_clock_reach 60.0
set eco_tie_low {sg13g2_tielo L_LO}
set eco_tie_high {sg13g2_tiehi L_HI}
set eco_prefix eco_
# Passes that pull each new cell to the mean place of its neighbours before legalization
set eco_place_passes 20

# Spare cells
# One group beside each block of control logic and along the readout, so a register fix finds a flop and its
# gates within about 150 um. A fix of one register bit takes the flop, a mux for its load enable, two
# 2-input gates for the decode and an inverter, and the group holds twice the gates for a second term.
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
# Groups stand at the mean place of the flops that match each pattern, and the readout gets one at each
# end of its flops' span as well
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
# Inputs are tied low, the flop's reset too, so every spare output is a known 0
set spare_tie_fanout 8

# Repair of the changed logic
# The new cones' long wires between the register file and the readout came out 0.66 ns slower at sign-off
# than the repair's estimates on global routes (u_regs.rdata_cross[3]), so the repair keeps more in hand
set eco_setup_margin 0.80
set eco_hold_margin 0.10
