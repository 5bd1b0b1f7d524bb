# Settings of the post-route ECO stage (eco.tcl) at both levels

# Hold margin of the one stage that repairs hold. It reads extracted parasitics as sign-off does, but with
# both corners in one session, where the port budgets' reference pin is the one nearest the mean at both,
# and in the router's timer. Sign-off times each corner alone in its own. The tile's input paths lost 3.4 ps
# from this stage to sign-off's FF at a margin of 2 ps and 4.7 ps at 5 ps, and flat timing read hold 0.4 ps
# worse than the tile alone in release 1.0, so the margin must exceed 5.1 ps.
ECO_HOLD_MARGIN = 8
ECO_SETUP_MARGIN = 0
