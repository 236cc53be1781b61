# The router's own options for the layout stages, beside OpenROAD's

# Without a bound the tree builder skews registers on purpose to gain slack
ROUTER_CTS_ARGS := -max_skew 40 -max_slew 50

ROUTER_SETTINGS_FILES := tools/layout.mk

# The router's timer takes equal signals on the inputs of one gate as switching together by default, which sign-off's
# timer does not; without this the worst-path lists differ from sign-off's by up to 7 ps on some gates
ROUTER_TIMING_TCL := set_joint_inputs 0
