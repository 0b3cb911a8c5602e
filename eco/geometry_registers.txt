# Registers of revision 1.2 that are new or whose next-state logic changes
# Names are the registers' output nets in the flat netlist of flow/synth.tcl (a bus name means every bit).
# u_src_ingress.index holds the block bits of position, and u_sig_gen.free_buf bit 0 of used, after that synthesis.
# The ECO copies the fan-in cone of each from a synthesis of the patched RTL (make eco-source).
# The registers of u_palette and u_sig_gen below change only through the net u_src_ingress ing_valid,
# which gains one AND gate with the frame-start hold, so patching that net is the same change.
# u_palette.u_clock_gate's enable (move or reset) changes through the same net.

# new
u_src_ingress.start_row
u_src_ingress.frame_ahead
u_rec_ingress.start_wait

# source frame-start hold
u_src_ingress.src_ready
u_src_ingress.skid_count
u_src_ingress.skid_head
u_src_ingress.skid[0]
u_src_ingress.skid[1]
u_src_ingress.ing_beat
u_src_ingress.position
u_src_ingress.index
u_src_ingress.start_pending
u_src_ingress.width_ctus
u_src_ingress.height_blocks

# beats taken by the palette and the signature generator
u_palette.colors[0]
u_palette.colors[1]
u_palette.colors[2]
u_palette.colors[3]
u_palette.colors[4]
u_palette.colors[5]
u_palette.colors[6]
u_palette.colors[7]
u_palette.color_count
u_palette.overflow
u_palette.pal_text
u_palette.pal_valid
u_sig_gen.used
u_sig_gen.free_buf
u_sig_gen.filling
u_sig_gen.fill_buf
u_sig_gen.buffer[0]
u_sig_gen.buffer[1]
u_sig_gen.row_partial
u_sig_gen.row_mean[0]
u_sig_gen.row_mean[1]
u_sig_gen.row_mean[2]
u_sig_gen.row_mean[3]
u_sig_gen.row_mean[4]
u_sig_gen.row_mean[5]
u_sig_gen.row_mean[6]
u_sig_gen.row_mean[7]
u_sig_gen.column_sum[0]
u_sig_gen.column_sum[1]
u_sig_gen.column_sum[2]
u_sig_gen.column_sum[3]
u_sig_gen.column_sum[4]
u_sig_gen.column_sum[5]
u_sig_gen.column_sum[6]
u_sig_gen.column_sum[7]
u_sig_gen.pending
u_sig_gen.pending_pos
u_sig_gen.pending_buf

# reconstruction stream takes the geometry
u_rec_ingress.width_q
u_rec_ingress.height_q
u_rec_ingress.accept_pos[12]
u_rec_ingress.accept_pos[13]
u_rec_ingress.accept_pos[14]
u_rec_ingress.accept_pos[15]
u_rec_ingress.accept_pos[16]
u_rec_ingress.accept_pos[17]
u_rec_ingress.first_in_q
u_rec_ingress.rec_ready

# retag held while a first row waits, and stale tags dropped
u_recon_map.map_tag
u_recon_map.map_bits

# idle for the memory test and STATUS, and the ID value
u_mbist.state
u_mbist.mbist_done
u_mbist.mbist_fail
u_axil_regs.r_slot
u_axil_regs.s_axil_rdata
