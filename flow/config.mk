# txsched layout configuration

export DESIGN_NAME = txsched
export PLATFORM = asap7

# The kit: the ASAP7 platform folder of the installed flow, which every
# script reads from TXS_PLATFORM_DIR
export TXS_PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
ifeq ($(wildcard $(TXS_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef),)
$(error the ASAP7 kit is not at TXS_PLATFORM_DIR=$(TXS_PLATFORM_DIR): set TXS_PLATFORM_DIR to its platform folder)
endif

# Stage inputs
export TXS_SDC ?= constraints/r64.sdc
export TXS_THREADS ?= 4

# The layout is built for the fast grade, tx64_clk at 909 ps, and signed off
# at both grades. The constraints read the period from here.
export TXS_TX64_PERIOD ?= 909

# Floorplan and placement targets
export TXS_PLACE_DENSITY ?= 0.55
