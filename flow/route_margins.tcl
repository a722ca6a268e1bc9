# REPAIR MARGINS AT GLOBAL ROUTE
# The hold repair here takes back up to 21 ps of setup, and detailed routing
# gave back only 2 ps, so setup is repaired to 30 ps at this stage. Slews
# are held 20% under the Liberty limit, because extraction put eight data
# pins up to 10% over it where the global-route estimate had them under.
set ::env(SETUP_SLACK_MARGIN) 30
set ::env(SLEW_MARGIN) 20
