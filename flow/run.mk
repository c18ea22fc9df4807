# How the project calls OpenROAD-flow-scripts
#
# Everything here goes into the flow's results, so this file is one of the
# flow's inputs. The thread count is fixed, since the placer and the router
# repeat a run exactly only at one count.

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = build/flow
FLOW_CORES = 8

# Detailed routing needs most of the machine's memory at this size, so it
# runs alone, on all cores but one
ROUTE_CORES = 14

# The platform sets its own list of cells to avoid, so the flow's list goes on
# make's command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"
