# PLACEMENT PRICE
# Setup repair from placement on gives slack beyond the target back for area
# and power.
set_opt_config -spend_slack 1
