# Registers that synthesis of the patched RTL names after the module port they drive, with their RTL names
# new name, RTL name
u_src_ingress.geometry[15] u_src_ingress.width_ctus[0]
u_src_ingress.geometry[16] u_src_ingress.width_ctus[1]
u_src_ingress.geometry[17] u_src_ingress.width_ctus[2]
u_src_ingress.geometry[18] u_src_ingress.width_ctus[3]
u_src_ingress.geometry[19] u_src_ingress.width_ctus[4]
u_src_ingress.geometry[20] u_src_ingress.width_ctus[5]
u_src_ingress.geometry[21] u_src_ingress.width_ctus[6]
u_src_ingress.geometry[6] u_src_ingress.height_blocks[0]
u_src_ingress.geometry[7] u_src_ingress.height_blocks[1]
u_src_ingress.geometry[8] u_src_ingress.height_blocks[2]
u_src_ingress.geometry[9] u_src_ingress.height_blocks[3]
u_src_ingress.geometry[10] u_src_ingress.height_blocks[4]
u_src_ingress.geometry[11] u_src_ingress.height_blocks[5]
u_src_ingress.geometry[12] u_src_ingress.height_blocks[6]
u_src_ingress.geometry[13] u_src_ingress.height_blocks[7]
u_src_ingress.geometry[14] u_src_ingress.height_blocks[8]
u_src_ingress.geometry[0] u_src_ingress.start_row[0]
u_src_ingress.geometry[1] u_src_ingress.start_row[1]
u_src_ingress.geometry[2] u_src_ingress.start_row[2]
u_src_ingress.geometry[3] u_src_ingress.start_row[3]
u_src_ingress.geometry[4] u_src_ingress.start_row[4]
u_src_ingress.geometry[5] u_src_ingress.start_row[5]
u_src_ingress.frame_parity u_src_ingress.position[18]
