# The router's present extraction reads 10 % more wire capacitance than sign-off's on the routed slice
# (17.78 against 16.18 pF), which puts the power estimate 0.13 mW over sign-off's logic figure. The
# engine of its commit e6c046fa reads 6 % more and leaves the estimate within 0.1 mW.
set_extraction_version e6c046fa
