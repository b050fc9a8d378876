# The band is about a tenth full, so the setup repair at placement may spend
# more area for period than its default before it judges a miss out of reach.
set_opt_config -area_per_period 10
