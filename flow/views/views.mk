# Hand-off views of the block

# Every view comes from the final database by default. The abstract and the
# netlists can come from any stage, for example VIEWS_STAGE=3_place; the
# parasitics, timing models and constraints need a routed one.
VIEWS_STAGE = 6_final
VIEWS_DB = $(FLOW_RESULTS)/$(VIEWS_STAGE).odb
VIEWS_GDS = $(FLOW_RESULTS)/$(VIEWS_STAGE).gds
VIEWS_SPEF_SOURCE = $(FLOW_RESULTS)/$(VIEWS_STAGE).spef
VIEWS_DIR = build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_THREADS = 4
VIEWS_JOBS = $(VIEWS_THREADS)
VIEWS_CORNERS = SS TT FF
VIEWS_CLOCKS = clk hclk
VIEWS_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEWS_NAME = $(VIEWS_DIR)/tile_replay_scheduler

.PHONY: views views-gds views-abstract views-parasitics views-sdc views-liberty views-list

views: views-gds views-abstract views-parasitics views-sdc views-liberty
	$(MAKE) --no-print-directory views-list

# Copy the final stream, with its filler and decap cells, and read it back
views-gds: views-abstract
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_GDS) $(VIEWS_NAME).gds
	python3 checks/gds_check.py --gds $(VIEWS_NAME).gds --lef $(VIEWS_NAME).lef --design tile_replay_scheduler

# Write the abstract and both netlists, then read the abstract back
views-abstract:
	mkdir -p $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$(VIEWS_NAME).lef VIEWS_CLOCKS="$(VIEWS_CLOCKS)" \
		VIEWS_NETLIST=$(VIEWS_NAME).v VIEWS_POWER_NETLIST=$(VIEWS_NAME)_supply.v \
		openroad -exit -no_init -threads $(VIEWS_THREADS) flow/views/abstract.tcl
	ABSTRACT_TECH_LEF=$(VIEWS_TECH_LEF) ABSTRACT_LEF=$(VIEWS_NAME).lef ABSTRACT_DB=$(VIEWS_DB) \
		openroad -exit -no_init -threads $(VIEWS_THREADS) checks/abstract_check.tcl
	if [ -f $(FLOW_RESULTS)/$(VIEWS_STAGE).v ]; then \
		diff -q -I '^// Generated' $(FLOW_RESULTS)/$(VIEWS_STAGE).v $(VIEWS_NAME).v \
		&& echo "The netlist equals the flow's $(VIEWS_STAGE).v"; \
	fi

# Copy the flow's parasitics: the kit's rules hold one extraction corner
views-parasitics:
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_SPEF_SOURCE) $(VIEWS_NAME).spef

# Write each mode's constraints without the installed sign-off file, and
# the timing model's without set_driving_cell, then time the block with
# both the project's and the hand-off constraints. The modes and the
# corners are targets of their own, so make -j runs them side by side.
VIEWS_SDC_func = constraints/func.sdc constraints/scan.sdc
VIEWS_SDC_shift = constraints/shift.sdc constraints/scan.sdc
VIEWS_MODE_TARGETS = views-sdc-func views-sdc-shift
VIEWS_CORNER_TARGETS = $(VIEWS_CORNERS:%=views-liberty-%)

.PHONY: $(VIEWS_MODE_TARGETS) $(VIEWS_CORNER_TARGETS)

# Each mode's reference pins come from one timing session a corner, the
# corners side by side, and any session that fails fails the target
$(VIEWS_MODE_TARGETS): views-sdc-%: views-abstract views-parasitics
	mkdir -p $(VIEWS_WORK)
	pids=""; \
	for corner in $(VIEWS_CORNERS); do \
		FLOW_HOME=$(FLOW_HOME) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_NAME).spef VIEWS_MODE=$* \
			VIEWS_SDC="$(VIEWS_SDC_$*)" VIEWS_CORNER=$$corner VIEWS_ARRIVALS=$(VIEWS_WORK)/arrivals_$*_$$corner.txt \
			openroad -exit -no_init -threads $(VIEWS_THREADS) flow/views/clock_reference.tcl \
			> $(VIEWS_WORK)/references_$*_$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(VIEWS_CORNERS); do \
		grep "^Clock reference" $(VIEWS_WORK)/references_$*_$$corner.log \
		|| tail -20 $(VIEWS_WORK)/references_$*_$$corner.log; \
	done; \
	exit $$status
	python3 flow/views/clock_reference.py --arrivals $(VIEWS_CORNERS:%=$(VIEWS_WORK)/arrivals_$*_%.txt) \
		--output $(VIEWS_WORK)/references_$*.txt
	python3 flow/views/handoff_sdc.py --mode $* --sdc $(VIEWS_SDC_$*) --database $(VIEWS_DB) \
		--references $(VIEWS_WORK)/references_$*.txt --output $(VIEWS_NAME)_$*.sdc

views-sdc: $(VIEWS_MODE_TARGETS)
	python3 flow/views/handoff_sdc.py --mode func --sdc $(VIEWS_SDC_func) \
		--database $(VIEWS_DB) --references $(VIEWS_WORK)/references_func.txt \
		--leave-out set_driving_cell --output $(VIEWS_WORK)/timing_model.sdc
	FLOW_HOME=$(FLOW_HOME) python3 flow/views/sdc_compare.py --database $(VIEWS_DB) --spef $(VIEWS_NAME).spef \
		--netlist $(VIEWS_NAME).v --handoff $(VIEWS_NAME)_func.sdc $(VIEWS_NAME)_shift.sdc \
		--work $(VIEWS_WORK)/compare -j $(VIEWS_JOBS)

# Write each corner's timing model in a session of its own, then compare them
$(VIEWS_CORNER_TARGETS): views-liberty-%: views-sdc
	FLOW_HOME=$(FLOW_HOME) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_NAME).spef VIEWS_CORNER=$* \
		VIEWS_MODEL_SDC=$(VIEWS_WORK)/timing_model.sdc VIEWS_LIBERTY=$(VIEWS_NAME)_$(shell echo $* | tr A-Z a-z).lib \
		openroad -exit -no_init -threads $(VIEWS_THREADS) flow/views/timing_model.tcl \
		> $(VIEWS_WORK)/timing_model_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/timing_model_$*.log; exit 1; }
	grep "^Timing model" $(VIEWS_WORK)/timing_model_$*.log

views-liberty: $(VIEWS_CORNER_TARGETS)
	python3 checks/liberty_check.py --design tile_replay_scheduler --netlist $(VIEWS_NAME).v \
		--liberty $(VIEWS_NAME)_ss.lib $(VIEWS_NAME)_tt.lib $(VIEWS_NAME)_ff.lib --clocks $(VIEWS_CLOCKS)

views-list:
	@echo "Hand-off views in $(VIEWS_DIR):"
	@ls -l $(VIEWS_DIR) | awk '$$1 ~ /^-/ { printf "  %-40s %12d bytes\n", $$9, $$5 }'

# Full-load IR report from sign-off's power and ir groups on the final
# database, with the SRAM enables of the power check's workload window
IR_OUT = build/signoff/views-ir
IR_ACTIVITY = $(POWER_WORK)/workload.window.saif

.PHONY: ir-report

ir-report:
	mkdir -p $(VIEWS_DIR)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --only power,ir --out $(IR_OUT) -j $(VIEWS_THREADS) || status=1; \
	python3 flow/views/ir_report.py --run $(IR_OUT) --config $(SIGNOFF_CONFIG) --sources signoff/power_sources.toml \
		--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
		$(if $(wildcard $(IR_ACTIVITY)),--activity $(IR_ACTIVITY) --netlist $(POWER_NETLIST)) \
		--image $(VIEWS_DIR)/ir_drop.png --output $(VIEWS_DIR)/ir_report.txt || status=1; \
	exit $$status
