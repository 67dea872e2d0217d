# The update takes the leak apart from the quotient in its first stage, so
# the quotients, their sum, the held differences, the candidate
# coefficients and the limit flags change their next state
u_update.quotient[*
u_update.sum*
u_update.quotient_held[*
u_update.next_coef[*
u_update.limit[*
# New registers: the coefficient less its leak and the sum of the leaks,
# beside the quotient, and STEP held beside the update
u_update.coef_less_leak[*
u_update.leak_sum*
u_update.step_held*
# New registers: the range check's verdict and its term, one cycle late,
# which put a held term's old values back
u_update.restore*
u_update.term_restore*
