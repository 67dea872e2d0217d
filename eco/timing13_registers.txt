# The read selects of the accumulator and the bank, the write select of the
# coefficient registers, and each candidate with its range check are new
# registers of the update. The quotients and both leak registers now take
# their term from the registered selects, and the coefficient registers and
# limit flags take the registered candidates one cycle later.
u_update.accumulator_select[*
u_update.coef_select[*
u_update.apply_select*
u_update.candidate_held[*
u_update.in_range_held*
u_update.quotient[*
u_update.coef_less_leak[*
u_update.leak_sum*
u_update.next_coef[*
u_update.limit[*
# A COEF read is served one cycle late from a new register that holds the
# selected coefficient, so the handshake's valid, acknowledge and read data
# change their next state
u_cal_control.coef_held*
u_cal_control.coef_pending*
u_reg_handshake.command_valid*
u_reg_handshake.core_ack*
u_reg_handshake.core_rdata*
# Removed: release 1.2's put-back verdict and its term, since a held term is
# no longer written
-u_update.restore
-u_update.term_restore*
