# clock tree
# an LVT trunk buffer at the south-centre pin, then a tree of BUFx24 and BUFx12f below the
# builder's root in the band. Only the trunk and the control clock get trees, since every clock
# gate drives its flops directly. The builder's own wire rule is off, since ours is assigned
# after repair.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx24_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L -apply_ndr none \
  -clk_nets {clk_trunk clk_ctrl}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# repair
# setup is repaired to 15 ps beyond the limit at placement and global route, which covers the
# difference between their parasitic estimates and the extracted wires.
export SETUP_SLACK_MARGIN = 15
