# The ECO's hold repair aims 0.16 ns above the pass mark. Aiming at 0.08 ns,
# it read +0.065 ns at the fast corner on its own extraction, and sign-off
# then read -0.008 ns at sen3_data[26] and flat timing -0.025 ns (run
# top-release-3): sign-off counts the sensor inputs' budgets from the
# register nearest the mean arrival at each corner, which comes out about
# 0.07 ns later than the ECO's reading.
set eco_hold_margin 0.16
