# Tile replay scheduler build

# Model checking of the replay messages and the scoreboard pipeline
MODELS = replay_messages scoreboard_pipeline
MODEL_WORK = build/model
MODEL_THREADS = 8

.PHONY: model $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

# Each model ends within five minutes, so a run past ten has gone wrong and fails
$(MODELS:%=model-%): model-%: model/%.m
	mkdir -p $(MODEL_WORK)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_WORK)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_WORK)/$* $(MODEL_WORK)/$*.c -lpthread
	timeout 600 $(MODEL_WORK)/$* > $(MODEL_WORK)/$*.log; \
	status=$$?; tail -6 $(MODEL_WORK)/$*.log; exit $$status

# Flow of OpenROAD-flow-scripts, run from the project's root, as
# flow/run.mk calls it
include flow/run.mk

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/tile_replay_scheduler/base

# Every file whose content the flow's results follow, in groups: the front
# group feeds synthesis to placement, the back group the clock tree, the
# route group global and detailed routing, the ECO group the report on the
# routed database, the final group the final report. A change in a group
# redoes the flow from that group's first stage or step on. The flow reads
# the function mode's constraints and the scan ports' (FLOW_SDC_FILES in
# flow/config.mk); the shift mode's file serves sign-off alone.
DESIGN_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC = constraints/func.sdc constraints/scan.sdc
FRONT_INPUTS = flow/run.mk design.json $(DESIGN_SOURCES) \
	$(sort $(FLOW_SDC) $(wildcard flow/config.mk flow/scripts/*.tcl))
BACK_INPUTS = $(sort flow/back.mk $(wildcard flow/back/*.tcl))
ROUTE_INPUTS = $(sort flow/route.mk $(wildcard flow/route/*.tcl))

# The report on the routed database runs as the hook of the fill cell step
# (5_3), so that a change to it redoes that step and the final stages only.
# Its hook is given on the flow's command line. It runs after the step has
# written its database, since extract_parasitics takes the router's patches
# off the wires: in run p14, where it ran before, the final database had no
# patch left (sign-off's routing note).
ECO_INPUTS = $(sort $(wildcard flow/eco/*.tcl))
ECO_HOOK = flow/eco/routed_report.tcl

# The final report stage has a group of its own, so that a change to
# its hook redoes only the final stages. Its hook is given on the flow's
# command line, which overrides the one named in flow/back.mk.
FINAL_INPUTS = $(sort $(wildcard flow/final/*.tcl))
FINAL_HOOK = flow/final/final_prepare.tcl

# The final stage times the typical corner too, so that the threshold
# voltage ECO in its hook holds hold at TT as well as at SS and FF. The
# earlier stages keep the slow and fast corners of flow/config.mk.
FINAL_CORNERS = slow fast typical
TYPICAL_LIB_FILES = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_TT_nldm_2*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

.PHONY: flow-inputs

flow-inputs:
	flow/input_stamp.sh $(FLOW_WORK) front 1 $(FRONT_INPUTS)
	flow/input_stamp.sh $(FLOW_WORK) back 4 $(BACK_INPUTS)
	flow/input_stamp.sh $(FLOW_WORK) route 5 $(ROUTE_INPUTS)
	flow/input_stamp.sh $(FLOW_WORK) eco 5_3 $(ECO_INPUTS)
	flow/input_stamp.sh $(FLOW_WORK) final 6 $(FINAL_INPUTS)

.PHONY: synth floorplan place cts grt route finish check-floorplan layout-image

synth: flow-inputs
	$(FLOW) synth

floorplan: flow-inputs
	$(FLOW) floorplan

place: flow-inputs
	$(FLOW) place

cts: flow-inputs
	$(FLOW) cts

grt: flow-inputs
	$(FLOW) grt

route: grt
	$(FLOW) NUM_CORES=$(ROUTE_CORES) POST_FILLCELL_TCL=$(ECO_HOOK) route

finish: route
	$(FLOW) POST_FILLCELL_TCL=$(ECO_HOOK) PRE_FINAL_REPORT_TCL=$(FINAL_HOOK) \
		CORNERS="$(FINAL_CORNERS)" TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" finish

# Hold the placed design to the floorplan and scan rules
FLOORPLAN_STAGE = 3_place

check-floorplan:
	FLOW_HOME=$(FLOW_HOME) FLOORPLAN_DB=$(FLOW_RESULTS)/$(FLOORPLAN_STAGE).odb \
		openroad -exit -no_init flow/check_floorplan.tcl

# Draw the placed design, with an offscreen GUI
LAYOUT_STAGE = 3_place

layout-image:
	LAYOUT_DB=$(FLOW_RESULTS)/$(LAYOUT_STAGE).odb LAYOUT_IMAGE=$(FLOW_WORK)/$(LAYOUT_STAGE).png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/layout_image.tcl

# Continuous integration: the function checks, the flow through placement,
# the constraints on the placed database and the floorplan rules. The flow
# goes on to detailed placement, because the halo rule holds only for
# legalized cells.
SIGNOFF_CONFIG = signoff/tile_replay_scheduler.toml
SIGNOFF_CORES = 8
CI_PLACED = $(FLOW_RESULTS)/3_place.odb

.PHONY: ci ci-function ci-place ci-early ci-floorplan

ci: ci-function ci-place ci-early ci-floorplan

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function -j $(SIGNOFF_CORES)

ci-place: flow-inputs
	$(FLOW) $(CI_PLACED)

ci-early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED) --out build/signoff/ci-early -j $(SIGNOFF_CORES)

ci-floorplan: ci-place
	$(MAKE) check-floorplan

# Bump feed points of the supply grid, generated from the floorplan's grid
# into signoff/power_sources.toml, which is committed
.PHONY: power-sources

power-sources:
	SOURCES_DB=$(FLOW_RESULTS)/2_floorplan.odb SOURCES_TOML=signoff/power_sources.toml \
		openroad -exit -no_init flow/power_sources.tcl

# Whole sign-off: the flow to the GDS, the sign-off command in every group,
# mode and corner, then the project's own checks. Every check runs, and the
# target fails if any of them fails.
SIGNOFF_OUT = build/signoff/tile_replay_scheduler
OWN_CHECKS = scan-check reset-check slvt-check utilization-check power-check clock-insertion

.PHONY: signoff own-checks

signoff: finish
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# The project's own checks on the netlist and the layout
include $(wildcard checks/*.mk)
