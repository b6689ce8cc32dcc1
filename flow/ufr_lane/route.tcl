# ROUTING SETTINGS
# Detailed routing starts only from a global route whose worst setup slack
# is no more than this far below zero, since extraction usually gives back
# a few tens of ps.
set route_min_slack_ps -30
