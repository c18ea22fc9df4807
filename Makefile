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
