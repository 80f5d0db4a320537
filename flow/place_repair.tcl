# Setup repair ahead of legalization
# The repair aims 25 ps above zero, because legalization takes back about 20 ps of setup.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin 25 -skip_pin_swap -skip_vt_swap -repair_tns 100
