# Setup repair gives slack beyond its target back for area and power. Kept
# in the database, so every later repair of the top follows it.
set_opt_config -spend_slack 1
