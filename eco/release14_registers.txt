# The handshake's read data leaves the register reset, so its next state no
# longer depends on the handshake's reset
u_reg_handshake.core_rdata*
