# ============================================================================
# power_sources.none.toml: no feed points, for runs without a layout
# ============================================================================
# The sign-off configurations include the feed points that make writes from
# the routed layout. Runs of the function checks and the early checks start
# before that layout exists and take this file instead (-D power_sources=).
# An IR check run with it is fed over every block pin.
