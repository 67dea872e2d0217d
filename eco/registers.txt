# The patch adds the coefficient leak to each rounded quotient and hands the
# mean's remainder to the phases from a start that the iteration count
# scrambles, so every quotient, candidate coefficient and limit flag of the
# update changes its next state.
u_update.quotient[*
u_update.next_coef[*
u_update.limit[*
# The first phase of the remainder is a new register, loaded at the start
# of each update
u_update.first_phase[*
