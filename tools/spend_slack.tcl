# laypnr's setup repair gives the slack beyond its target for area and power.
# The design keeps the setting for the stages after (tools/keep_slack.tcl).
set_opt_config -spend_slack 1
