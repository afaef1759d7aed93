BUILD ?= build
FORMAL_OUT := $(BUILD)/formal
MODEL_RUN := sh formal/run_model.sh

.PHONY: model model-tools
.PHONY: model-residency model-residency-1 model-residency-2 model-residency-3 model-residency-4
.PHONY: model-lane model-lane-3 model-lane-4 model-lane-8

model-tools:
	apt-get update
	apt-get install -y rumur

model: model-residency model-residency-1 model-residency-2 model-residency-3 model-residency-4
model: model-lane model-lane-3 model-lane-4 model-lane-8

model-residency:
	$(MODEL_RUN) formal/residency.m $(FORMAL_OUT)

model-lane:
	$(MODEL_RUN) formal/lane.m $(FORMAL_OUT)

# known-bad designs, each expected to stop on its own message
model-residency-1:
	$(MODEL_RUN) formal/residency.m $(FORMAL_OUT) 1 "later block of a tile carries replace"

model-residency-2:
	$(MODEL_RUN) formal/residency.m $(FORMAL_OUT) 2 "first block of a tile after the clear carries merge"

model-residency-3:
	$(MODEL_RUN) formal/residency.m $(FORMAL_OUT) 3 "deadlock"

model-residency-4:
	$(MODEL_RUN) formal/residency.m $(FORMAL_OUT) 4 "marker ahead of a block"

model-lane-3:
	$(MODEL_RUN) formal/lane.m $(FORMAL_OUT) 3 "tail seen by a fragment misses an earlier write"

model-lane-4:
	$(MODEL_RUN) formal/lane.m $(FORMAL_OUT) 4 "list seen by a fragment misses an earlier write"

model-lane-8:
	$(MODEL_RUN) formal/lane.m $(FORMAL_OUT) 8 "drain read misses a list write"
