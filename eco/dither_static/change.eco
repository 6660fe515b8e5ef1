# Static dither pattern and ID revision 0x02, by spare cells of the 1.2 base

# Register file spares, south of the lane array
use spare_g21_ff0 u_regs.held_data[31]
use spare_g21_buf0 s_axil_wdata[31] at the register file
use spare_g21_inv0 held_data[31]
use spare_g21_ao0 next held_data[31]
use spare_g21_inv1 inverted s_axil_wdata[31]
use spare_g22_inv0 inverted next rdata bit 9
use spare_g22_nand0 next rdata bit 9 with the ID read
use spare_g22_nor0 frame_static on a FRAME read
use spare_g22_xor0 next rdata bit 31 with the FRAME read
use spare_g23_ff0 u_regs.frame_static
use spare_g23_ao0 inverted write_data[31]
use spare_g26_inv0 FRAME write under strobe 3
use spare_g26_ao0 inverted frame_merged[31] when written
use spare_g26_nor0 next frame_static
use spare_g26_ff0 u_frontend.u_issue.dither_static_q
use spare_g26_inv1 frame_static to the core

# Issue unit spares, beside the Bayer phase registers
use spare_g32_ff0 u_frontend.u_issue.frame_dither_static
use spare_g32_ao0 inverted start_dither_static
use spare_g32_inv0 start_dither_static
use spare_g32_nand0 inverted start_phase[0]
use spare_g32_inv1 start_phase[0]
use spare_g33_inv0 frame_low[0]
use spare_g33_nand0 frame_low[0] held off in a static frame
use spare_g33_inv1 start_low[1]
use spare_g25_nand0 inverted start_phase[1]
use spare_g24_nand0 inverted start_phase[2]
use spare_g25_inv0 start_phase[2]

# Set revision bit 9 on an ID read and clear bit 8
# The same edits as the rehearsal on this base.
connect spare_g22_inv0/Y new eco_rdata9_next_n
disconnect spare_g22_inv0/A
connect spare_g22_inv0/A pin u_regs.rdata_q[9]$_SDFFE_PP0P_/D
connect spare_g22_nand0/Y new eco_rdata9_next
disconnect spare_g22_nand0/A
connect spare_g22_nand0/A net eco_rdata9_next_n
disconnect spare_g22_nand0/B
connect spare_g22_nand0/B pin _051166_/Y
disconnect u_regs.rdata_q[9]$_SDFFE_PP0P_/D
connect u_regs.rdata_q[9]$_SDFFE_PP0P_/D net eco_rdata9_next
disconnect _051179_/C1
connect _051179_/C1 net spare_g22_one

# Buffer write data bit 31 at the register file
# Its pin stands at the west end of the south edge, since the bit had no load.
connect spare_g21_buf0/Y new eco_wdata31
disconnect spare_g21_buf0/A
connect spare_g21_buf0/A net s_axil_wdata[31]
connect spare_g21_inv1/Y new eco_wdata31_n
disconnect spare_g21_inv1/A
connect spare_g21_inv1/A net eco_wdata31

# Hold write data bit 31 with the other bits
# net2746 is the hold select and net2747 the load select of held_data[30].
connect spare_g21_ff0/QN new eco_held31_n
connect spare_g21_inv0/Y new eco_held31
disconnect spare_g21_inv0/A
connect spare_g21_inv0/A net eco_held31_n
connect spare_g21_ao0/Y new eco_held31_next
disconnect spare_g21_ao0/A1
connect spare_g21_ao0/A1 net net2746
disconnect spare_g21_ao0/A2
connect spare_g21_ao0/A2 net eco_held31
disconnect spare_g21_ao0/B1
connect spare_g21_ao0/B1 net net2747
disconnect spare_g21_ao0/B2
connect spare_g21_ao0/B2 net eco_wdata31
disconnect spare_g21_ff0/D
connect spare_g21_ff0/D net eco_held31_next

# Clock held_data[31] beside held_data[30] and stitch it after that flop
disconnect spare_g21_ff0/CLK
connect spare_g21_ff0/CLK pin u_regs.held_data[30]$_DFFE_PP_/CLK
disconnect spare_g21_ff0/SE
connect spare_g21_ff0/SE pin u_regs.held_data[30]$_DFFE_PP_/SE
disconnect spare_g21_ff0/SI
scan spare_g21_ff0 after u_regs.held_data[30]$_DFFE_PP_

# Select write data bit 31 from the held or the present beat
# net1772 is data_held and net1771 its complement.
connect spare_g23_ao0/Y new eco_write_data31_n
disconnect spare_g23_ao0/A1
connect spare_g23_ao0/A1 net net1772
disconnect spare_g23_ao0/A2
connect spare_g23_ao0/A2 net eco_held31_n
disconnect spare_g23_ao0/B1
connect spare_g23_ao0/B1 net net1771
disconnect spare_g23_ao0/B2
connect spare_g23_ao0/B2 net eco_wdata31_n

# Merge bit 31 under strobe 3 and clear it in reset
# _051425_ gives the complement of a legal FRAME write with strobe 3 set,
# _051146_ the register domain's synchronous reset.
connect spare_g23_ff0/QN new eco_frame_static_n
connect spare_g26_inv0/Y new eco_frame_write3
disconnect spare_g26_inv0/A
connect spare_g26_inv0/A pin _051425_/Y
connect spare_g26_ao0/Y new eco_frame_static_next_n
disconnect spare_g26_ao0/A1
connect spare_g26_ao0/A1 net eco_frame_write3
disconnect spare_g26_ao0/A2
connect spare_g26_ao0/A2 net eco_write_data31_n
disconnect spare_g26_ao0/B1
connect spare_g26_ao0/B1 pin _051425_/Y
disconnect spare_g26_ao0/B2
connect spare_g26_ao0/B2 net eco_frame_static_n
connect spare_g26_nor0/Y new eco_frame_static_next
disconnect spare_g26_nor0/A
connect spare_g26_nor0/A net eco_frame_static_next_n
disconnect spare_g26_nor0/B
connect spare_g26_nor0/B pin _051146_/Y
disconnect spare_g23_ff0/D
connect spare_g23_ff0/D net eco_frame_static_next

# Clock frame_static beside frame_options[2] and stitch it after that flop
disconnect spare_g23_ff0/CLK
connect spare_g23_ff0/CLK pin u_regs.frame_options[2]$_SDFFE_PP1P_/CLK
disconnect spare_g23_ff0/SE
connect spare_g23_ff0/SE pin u_regs.frame_options[2]$_SDFFE_PP1P_/SE
disconnect spare_g23_ff0/SI
scan spare_g23_ff0 after u_regs.frame_options[2]$_SDFFE_PP1P_

# Read frame_static as FRAME bit 31
# _051178_ is low on a FRAME read. Bit 31 of every other read is low then,
# so the XOR serves as an OR. It goes ahead of the bit's hold buffer.
connect spare_g22_nor0/Y new eco_frame_static_read
disconnect spare_g22_nor0/A
connect spare_g22_nor0/A pin _051178_/Y
disconnect spare_g22_nor0/B
connect spare_g22_nor0/B net eco_frame_static_n
connect spare_g22_xor0/Y new eco_rdata31_next
disconnect spare_g22_xor0/A
connect spare_g22_xor0/A pin _051225_/Y
disconnect spare_g22_xor0/B
connect spare_g22_xor0/B net eco_frame_static_read
disconnect hold10655/A
connect hold10655/A net eco_rdata31_next

# Copy the bit into the core clock domain beside dither_q
connect spare_g26_inv1/Y new eco_dither_static
disconnect spare_g26_inv1/A
connect spare_g26_inv1/A net eco_frame_static_n
disconnect spare_g26_ff0/D
connect spare_g26_ff0/D net eco_dither_static
connect spare_g26_ff0/QN new eco_dither_static_q_n
disconnect spare_g26_ff0/CLK
connect spare_g26_ff0/CLK pin u_frontend.u_issue.dither_q$_DFF_P_/CLK
disconnect spare_g26_ff0/SE
connect spare_g26_ff0/SE pin u_frontend.u_issue.dither_q$_DFF_P_/SE
disconnect spare_g26_ff0/SI
scan spare_g26_ff0 after u_frontend.u_issue.dither_q$_DFF_P_

# Pick the frame's setting and keep its copy
# net2732 is frame_start and net5903 its complement, as at frame_dither.
connect spare_g32_ff0/QN new eco_frame_dither_static_n
connect spare_g32_ao0/Y new eco_start_static_n
disconnect spare_g32_ao0/A1
connect spare_g32_ao0/A1 net net2732
disconnect spare_g32_ao0/A2
connect spare_g32_ao0/A2 net eco_dither_static_q_n
disconnect spare_g32_ao0/B1
connect spare_g32_ao0/B1 net net5903
disconnect spare_g32_ao0/B2
connect spare_g32_ao0/B2 net eco_frame_dither_static_n
connect spare_g32_inv0/Y new eco_start_static
disconnect spare_g32_inv0/A
connect spare_g32_inv0/A net eco_start_static_n
disconnect spare_g32_ff0/D
connect spare_g32_ff0/D net eco_start_static

# Clock the copy beside frame_dither and stitch it after tag_words[2]
# Chain 8 passes 6 um away, and chain 5 already takes both register flops.
disconnect spare_g32_ff0/CLK
connect spare_g32_ff0/CLK pin u_frontend.u_issue.frame_dither$_DFFE_PP_/CLK
disconnect spare_g32_ff0/SE
connect spare_g32_ff0/SE pin u_frontend.u_issue.frame_dither$_DFFE_PP_/SE
disconnect spare_g32_ff0/SI
scan spare_g32_ff0 after u_frontend.u_issue.tag_words[2]$_SDFFE_PP0P_

# Zero the column phase in a static frame
# Each column bit's AO32 repeats its phase input on A2 and A3. A3 takes the
# complement of the static flag instead, and the frame_low load on the same
# net is left as it is.
disconnect _065663_/A3
connect _065663_/A3 net eco_start_static_n
disconnect _065666_/A3
connect _065666_/A3 net eco_start_static_n
disconnect _065669_/A3
connect _065669_/A3 net eco_start_static_n

# Zero the row phase ahead of the row adder
# Bit 0 enters as start_phase[0] at _065648_ and, inside the complement of
# its carry, as frame_low[0] at _065649_, bit 1 as its complement at the carry
# input of _065655_, and bit 2 as start_phase[2] at _065659_. The frame_low
# loads of the same nets keep the ungated values.
connect spare_g32_nand0/Y new eco_phase0_n
disconnect spare_g32_nand0/A
connect spare_g32_nand0/A pin _065647_/Y
disconnect spare_g32_nand0/B
connect spare_g32_nand0/B net eco_start_static_n
connect spare_g32_inv1/Y new eco_phase0
disconnect spare_g32_inv1/A
connect spare_g32_inv1/A net eco_phase0_n
disconnect _065648_/B
connect _065648_/B net eco_phase0

# Hold the carry of bit 0 off by the frame's copy, not the picked flag
# _065649_ also takes frame_start, which clears that carry at a frame start, so
# the copy alone decides the rest of the frame. This keeps the static flag off
# the frame start's path into the adder.
connect spare_g33_inv0/Y new eco_frame_low0
disconnect spare_g33_inv0/A
connect spare_g33_inv0/A pin u_frontend.u_issue.frame_low[0]$_DFF_P_/QN
connect spare_g33_nand0/Y new eco_frame_low0_n_static
disconnect spare_g33_nand0/A
connect spare_g33_nand0/A net eco_frame_low0
disconnect spare_g33_nand0/B
connect spare_g33_nand0/B net eco_frame_dither_static_n
disconnect _065649_/A
connect _065649_/A net eco_frame_low0_n_static

connect spare_g33_inv1/Y new eco_start_low1
disconnect spare_g33_inv1/A
connect spare_g33_inv1/A pin _065653_/Y
connect spare_g25_nand0/Y new eco_phase1_n
disconnect spare_g25_nand0/A
connect spare_g25_nand0/A net eco_start_low1
disconnect spare_g25_nand0/B
connect spare_g25_nand0/B net eco_start_static_n
disconnect _065655_/CI
connect _065655_/CI net eco_phase1_n

connect spare_g24_nand0/Y new eco_phase2_n
disconnect spare_g24_nand0/A
connect spare_g24_nand0/A pin _065658_/Y
disconnect spare_g24_nand0/B
connect spare_g24_nand0/B net eco_start_static_n
connect spare_g25_inv0/Y new eco_phase2
disconnect spare_g25_inv0/A
connect spare_g25_inv0/A net eco_phase2_n
disconnect _065659_/B
connect _065659_/B net eco_phase2
