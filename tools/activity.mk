# ============================================================================
# activity.mk: simulator options for activity runs
# ============================================================================

# $(call sim_random_start,MODULE,SEED)
# MODULE and everything below it start from random ones and zeros, with SEED
# fixed. A dump from X would count each unknown value as half a transition.
sim_random_start = --two-state=random:$(2) --two-state-module $(1) --two-state-fast
