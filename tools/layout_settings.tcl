# laypnr's own optimization settings, stored in the design after the floorplan
# Power is priced at twice its default against area, so that placement lines registers up for
# their clocks and repairs size for power, and period at twice the price of power, below which
# the power price would cost period.
set_opt_config -area_per_power 2 -area_per_period 4
