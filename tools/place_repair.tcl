# the router's own settings for setup repair on the placement
# Slack beyond the target goes to area, and rebuilt cones keep the arithmetic
# that synthesis shaped for the clock. On release 1.2's RTL they placed 7,528 um2
# less than the defaults (run area-1), but with the carry-save lanes and time
# units the denser placement missed setup by 0.96 ns after routing (run rtl-1).
set_opt_config -spend_slack 1 -light_remap 1
