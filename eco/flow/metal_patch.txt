# Release 1.2 in spare gates on the routed 1.1 top

# Terms: reg:NAME is a register's output, find:NAME a net found below by its function, pin:INST/PIN the net
# on a pin of the routed 1.1 top before the patch, and gate:NAME a gate or flop of this patch. Spare pins:
# inv A, nand and nor A B, mux A0 A1 S, buf A. A mux input given as tie keeps its tie to 0.

# Decode terms of the register file
find addr_is_00 u_regs.addr[7:0] == 0x00
find addr_not_00 u_regs.addr[7:0] != 0x00
find addr_54_zero u_regs.addr[5:4] == 0x0
find addr_30_not_1 u_regs.addr[3:0] != 0x1

# Address 0x41
gate addr_74_not_4_a nand A=reg:u_regs.addr[6] B=find:addr_54_zero
gate addr_74_is_4 nor A=gate:addr_74_not_4_a B=reg:u_regs.addr[7]
gate addr_74_not_4 inv A=gate:addr_74_is_4
gate addr_is_41 nor A=gate:addr_74_not_4 B=find:addr_30_not_1

# TRIG_POL, on the register file's gated clock like every other register
gate pol_next mux A0=gate:trig_pol A1=reg:u_regs.wdata[0] S=gate:addr_is_41
flop trig_pol u_regs.trig_pol D=gate:pol_next clock=u_regs.u_file_icg.u_cell reset=u_regs.ro_mask[0]

# Trigger event of either polarity
# The trigger flops hold their samples inverted, so _07620_ (A_N from trig_now, B from trig_last) gives the
# complement of the rising edge. The falling edge's complement is built beside it and the polarity selects.
gate last_true inv A=pin:_07620_/B
gate fall_n nand A=pin:_07620_/A_N B=gate:last_true
gate event_n mux A0=pin:_07620_/Y A1=gate:fall_n S=gate:trig_pol
loads _07620_/Y gate:event_n

# Read data
# The read bits arrive late from the read multiplexer. Bit 1 takes one mux whose select is the late bit,
# near the buffer that it feeds (weight 4 on its wire length).

# Bit 1: ID bit 1 reads 1. rebuffer4874 inverts the complement of read bit 1 into the load gate of
# u_regs.rdata_cross[1]; the complement becomes ~bit1 & ~(addr == 0x00).
gate read_1_new_n mux A0=tie A1=find:addr_not_00 S=pin:rebuffer4874/A weight=4
move rebuffer4874/A gate:read_1_new_n

# Bit 0: ID bit 0 reads 0, and TRIG_POL reads at 0x41. eco_gate_80 gives read bit 0 its terms of address
# 0x00 and of RO_MASK. Its input B1 is ~(addr == 0x00), which becomes ~(addr == 0x41 & TRIG_POL), so the
# change adds no gate on the late read path.
gate pol_read_n nand A=gate:addr_is_41 B=gate:trig_pol
move eco_gate_80/B1 gate:pol_read_n

# Trigger taken only with memory test off in the trigger's own cycle as well as in the cycle before
# _07630_ gives the complement of the taking of a trigger. Its inverted input A_N carries the spacing and
# fill terms, which settle early, so the new term joins there, off the event's late path.
gate take_open nor A=pin:_07630_/A_N B=reg:u_mbist.enabled weight=4
gate take_open_n inv A=gate:take_open weight=4
move _07630_/A_N gate:take_open_n

# ARM and CAPTURE taken only with memory test off in the command's own cycle as well as in the cycle before
# Every gate of the timer that reads the command pulses takes them gated instead, so the old logic keeps
# its own test of the cycle before.
gate arm_n inv A=reg:u_regs.arm
gate arm_open nor A=gate:arm_n B=reg:u_mbist.enabled
move _07833_/A gate:arm_open
move _10076_/A gate:arm_open
move eco_gate_152/C gate:arm_open
gate capture_n inv A=reg:u_regs.capture
gate capture_open nor A=gate:capture_n B=reg:u_mbist.enabled
move _10077_/A gate:capture_open
move eco_gate_153/B gate:capture_open
