# LIMITS AFTER DETAILED ROUTING
# Detours of the detailed routes leave a few long nets over the slew and load
# limits, 26 pins at the final report of run r24, which the global-route
# sessions could not see. The router repairs them on its own extraction with
# the kit's maximum rules and routes again only what it changed. Hold is left
# as the global-route sessions made it, and setup is repaired only if it
# fails.
repair_routed_timing -rounds 2 -skip_hold \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_max.rules"
