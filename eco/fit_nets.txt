# nets that the refused-FIT change may reroute, and nothing else
# FIT header taken, inverted: two loads move to the new term, two spare inputs join
_03199_
# pair count below three, from the fit unit's own check: two spare inputs join
net19431
# state bit 1's data before its reset: its reset gate moves to the new term
_02856_
# tie net of cluster f8: the used spares' inputs are cut from it
spare_f8_low0
# new nets
eco_fit_take
eco_fit_take_n
eco_state_data
eco_state_refused_n
eco_pair_count_high
