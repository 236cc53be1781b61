# The router's own options for the layout stages, beside OpenROAD's

# Without a bound the tree builder skews registers on purpose to gain slack
ROUTER_CTS_ARGS := -max_skew 40 -max_slew 50

ROUTER_SETTINGS_FILES := tools/layout.mk
