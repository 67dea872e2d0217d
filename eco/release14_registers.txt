# The handshake's read data no longer clears in the register reset, so its
# next state changes
u_reg_handshake.core_rdata*
