# Scan shift and four-state reset checks

# Shift every chain of the final netlist, with chain lengths from its database
SCAN_STAGE = 6_final
SCAN_DB = $(FLOW_RESULTS)/$(SCAN_STAGE).odb
SCAN_NETLIST = $(FLOW_RESULTS)/$(SCAN_STAGE).v

# Release both resets with every flop unknown, in the RTL and then in the
# synthesized netlist; set RESET_NETLIST empty to check the RTL alone
RESET_NETLIST = $(FLOW_RESULTS)/1_2_yosys.v

.PHONY: scan-check reset-check

scan-check:
	python3 checks/scan_check.py --db $(SCAN_DB) --netlist $(SCAN_NETLIST)

reset-check:
	python3 checks/reset_check.py $(if $(RESET_NETLIST),--netlist $(RESET_NETLIST))
