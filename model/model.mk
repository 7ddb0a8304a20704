# Protocol models (Murphi, checked with rumur), outside CI

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_RUN = bash $(MODEL_DIR)/run_model.sh

.PHONY: model model-bugs model-findings

model:
	$(MODEL_RUN) $(MODEL_DIR)/messages.m $(MODEL_BUILD) messages 4 pass
	$(MODEL_RUN) $(MODEL_DIR)/pipeline.m $(MODEL_BUILD) pipeline 4 pass

# Planted bugs, each of which must fail

model-bugs:
	$(MODEL_RUN) $(MODEL_DIR)/messages.m $(MODEL_BUILD) messages_no_spare_slot 1 \
	  "deadlock" SPARE_SLOT=false STAGING_SLOTS=4
	$(MODEL_RUN) $(MODEL_DIR)/messages.m $(MODEL_BUILD) messages_fetch_ahead 1 \
	  "command starts from a stale map entry" FETCH_IN_QUEUE=false
	$(MODEL_RUN) $(MODEL_DIR)/pipeline.m $(MODEL_BUILD) pipeline_no_hit_to_miss 1 \
	  "fill evicts a pinned way" HIT_TO_MISS=false
	$(MODEL_RUN) $(MODEL_DIR)/pipeline.m $(MODEL_BUILD) pipeline_fill_waits 1 \
	  "liveness property \"every command retires\" violated" FILL_SKIP=false COMMAND_COUNT=4
	$(MODEL_RUN) $(MODEL_DIR)/pipeline.m $(MODEL_BUILD) pipeline_tag_write_back 1 \
	  "a pinned way holds its extent" TAGS_BY_FILL_ONLY=false

# The staging reservation without the fix to the passer's own slot, each must fail

model-findings:
	$(MODEL_RUN) $(MODEL_DIR)/messages.m $(MODEL_BUILD) messages_own_slot_first_sector 1 \
	  "no reservation left once every write has staged its data" OWN_SLOT_RELEASE=false
	$(MODEL_RUN) $(MODEL_DIR)/messages.m $(MODEL_BUILD) messages_own_slot_when_reserved 1 \
	  "no reservation left once every write has staged its data" OWN_SLOT_UNRESERVED=false
