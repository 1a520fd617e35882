# The check session repairs setup where it is under its margin and gives no
# slack back, so that the hold which the fast session left stands.
set_opt_config -spend_slack 0
