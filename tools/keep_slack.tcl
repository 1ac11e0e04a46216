# laypnr's setup repair keeps the slack beyond its target, as by default; a
# stage that reads a design with tools/spend_slack.tcl's setting turns it off.
set_opt_config -spend_slack 0
