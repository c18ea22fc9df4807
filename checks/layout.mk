# Checks on the layout: SLVT share, utilization over the L, power ratios

# Each reads the final database by default. Give another database on make's
# command line, for example SLVT_DB=$(FLOW_RESULTS)/3_place.odb.
LAYOUT_CHECK_STAGE = 6_final

.PHONY: slvt-check utilization-check power-check

SLVT_DB = $(FLOW_RESULTS)/$(LAYOUT_CHECK_STAGE).odb

slvt-check:
	SLVT_DB=$(SLVT_DB) openroad -exit -no_init checks/slvt_check.tcl

UTILIZATION_DB = $(FLOW_RESULTS)/$(LAYOUT_CHECK_STAGE).odb

utilization-check:
	UTILIZATION_DB=$(UTILIZATION_DB) openroad -exit -no_init checks/utilization_check.tcl

# Power from gate-level activity on the final netlist with extracted
# parasitics. Before routing, give POWER_PARASITICS=estimate and an empty
# POWER_NETLIST, which writes the netlist from the database. To compare two
# synthesized netlists, give POWER_PARASITICS=none with POWER_NETLIST and
# POWER_SDC of the synthesis stage; no database is read then.
POWER_DB = $(FLOW_RESULTS)/$(LAYOUT_CHECK_STAGE).odb
POWER_NETLIST = $(FLOW_RESULTS)/$(LAYOUT_CHECK_STAGE).v
POWER_SDC = $(FLOW_RESULTS)/$(LAYOUT_CHECK_STAGE).sdc
POWER_PARASITICS = extract
POWER_WORK = build/power/$(LAYOUT_CHECK_STAGE)

power-check:
	FLOW_HOME=$(FLOW_HOME) python3 checks/power_check.py --database $(POWER_DB) --netlist "$(POWER_NETLIST)" \
		--sdc $(POWER_SDC) --parasitics $(POWER_PARASITICS) --work $(POWER_WORK)
