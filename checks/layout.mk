# Checks on the layout: SLVT share and utilization over the L

# Each reads the final database by default. Give another database on make's
# command line, for example SLVT_DB=$(FLOW_RESULTS)/3_place.odb.
LAYOUT_CHECK_STAGE = 6_final

.PHONY: slvt-check utilization-check

SLVT_DB = $(FLOW_RESULTS)/$(LAYOUT_CHECK_STAGE).odb

slvt-check:
	SLVT_DB=$(SLVT_DB) openroad -exit -no_init checks/slvt_check.tcl

UTILIZATION_DB = $(FLOW_RESULTS)/$(LAYOUT_CHECK_STAGE).odb

utilization-check:
	UTILIZATION_DB=$(UTILIZATION_DB) openroad -exit -no_init checks/utilization_check.tcl
