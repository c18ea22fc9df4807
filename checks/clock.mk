# Clock insertion and skew at the slow and fast corners

# Reads the final database with its extracted parasitics by default. For a
# database before routing, give its stage and estimated parasitics, for
# example CLOCK_INSERTION_STAGE=4_cts CLOCK_INSERTION_PARASITICS=estimate.
CLOCK_INSERTION_STAGE = 6_final
CLOCK_INSERTION_DB = $(FLOW_RESULTS)/$(CLOCK_INSERTION_STAGE).odb
CLOCK_INSERTION_SDC = $(FLOW_RESULTS)/$(CLOCK_INSERTION_STAGE).sdc
CLOCK_INSERTION_SPEF = $(FLOW_RESULTS)/$(CLOCK_INSERTION_STAGE).spef
CLOCK_INSERTION_PARASITICS = spef
CLOCK_INSERTION_CORNERS = SS FF

.PHONY: clock-insertion

# One timing session a corner; every corner runs, and any failure fails the target
clock-insertion:
	status=0; \
	for corner in $(CLOCK_INSERTION_CORNERS); do \
		FLOW_HOME=$(FLOW_HOME) INSERTION_DB=$(CLOCK_INSERTION_DB) INSERTION_SDC=$(CLOCK_INSERTION_SDC) \
		INSERTION_SPEF=$(CLOCK_INSERTION_SPEF) INSERTION_PARASITICS=$(CLOCK_INSERTION_PARASITICS) \
		INSERTION_CORNER=$$corner openroad -exit -no_init -threads 4 checks/clock_insertion.tcl || status=1; \
	done; \
	exit $$status
