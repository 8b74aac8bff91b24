# ----------------------------------------------------------------------------
# pnr_top_settings.tcl   Place-and-route settings of the top after placement
# ----------------------------------------------------------------------------

# laypnr buffers every net into or over a hardened block against crosstalk
# (RSZ-9972), to a slew of about 71 ps that no limit of the design asks for.
# At the top that took 2,377 buffers at global route and spread the overflow,
# so these cures are turned off. The setting is kept in the database and
# holds for the later stages.
set_signoff_parts -noise_cures 0
