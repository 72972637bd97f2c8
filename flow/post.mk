# =============================================================================
# post.mk  ORFS configuration from scan stitching to GDS
# =============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The kit's Liberty limits fanout to 8, clock nets included.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 200
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(HTD_FLOW)/cts_prepare.tcl
export POST_CTS_TCL           = $(HTD_FLOW)/cts_repair.tcl

# Repair after the tree re-reads the mode SDC, since SDC_FILE is gone by then.
export HTD_CTS_SDC            = $(HTD_FLOW)/htd.sdc
export HOLD_SLACK_MARGIN      = 0.05

# Placement estimates still read run r09's worst paths 0.05 to 0.06 ns
# better than extraction, and some long nets up to 1 ns better, so repair
# aims past the limit.
export SETUP_SLACK_MARGIN     = 0.10

# Extraction read some long nets above their estimates (run r09: flip-flop
# outputs at 0.33 pF against 0.30), so slew and capacitance are repaired with
# a margin from the tree on.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Congestion is allowed so that the stage ends and reports where overflow
# stands. Repair at global route takes about 13 minutes here, and is kept
# because the router's parasitics cost 0.2 ns of setup over the tree's.
export PRE_GLOBAL_ROUTE_TCL    = $(HTD_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL   = $(HTD_FLOW)/route_report.tcl
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 0

# Detailed routing and finishing settings are kept apart, so that editing
# them restarts the flow at detailed routing and not at the tree.
include $(dir $(lastword $(MAKEFILE_LIST)))route.mk
