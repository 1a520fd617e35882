# REPAIR SETTINGS
# The repairs give setup slack beyond their target back as smaller cells,
# since at 8 ns they otherwise size far more than the target asks.
set_opt_config -spend_slack 1
