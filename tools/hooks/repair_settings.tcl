# laypnr: at placement, setup repair gives the slack beyond the stage's
# margin back for area and power (set_opt_config -spend_slack). The setting
# stays with the design, so the later stages turn it off again, to keep the
# slack that placement left for the tree and the routes.
set_opt_config -spend_slack $::repair_gives_slack
