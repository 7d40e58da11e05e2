# Registers whose next state the metal revision changes
# Ring ID, bits 1:0 of the read value held at byte 1
u_ring.frame_data[0]
u_ring.frame_data[1]
# CREDITS reset value, bits 3:1 of each port's field
u_ring.credits[1]
u_ring.credits[2]
u_ring.credits[3]
u_ring.credits[5]
u_ring.credits[6]
u_ring.credits[7]
u_ring.credits[9]
u_ring.credits[10]
u_ring.credits[11]
u_ring.credits[13]
u_ring.credits[14]
u_ring.credits[15]
u_ring.credits[17]
u_ring.credits[18]
u_ring.credits[19]
u_ring.credits[21]
u_ring.credits[22]
u_ring.credits[23]
u_ring.credits[25]
u_ring.credits[26]
u_ring.credits[27]
u_ring.credits[29]
u_ring.credits[30]
u_ring.credits[31]
# IDCODE version field, bits 29:28 of the capture
u_tap.data_shift[28]
u_tap.data_shift[29]
