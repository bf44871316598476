# Protocol models

MODEL_BUILD := $(BUILD)/model
MODEL_RUN := model/run_model.sh

MESSAGE_BREAKS := FIX_R4=0 FIX_R7=0 FIX_FLUSH_FREE=0 FIX_CONTEXT_ORDER=0 FIX_WITHDRAW=0
SCOREBOARD_BREAKS := FIX_R1=0 FIX_R2=0 FIX_GRANT_FIRST=0 FIX_SNAPSHOT_RULE=0 RULE5_AS_WRITTEN=1

model:
	@command -v rumur > /dev/null || { echo "FAIL model: rumur is not installed"; exit 1; }
	@$(MODEL_RUN) model/tce_scoreboard.m $(MODEL_BUILD) off
	@for switch in $(SCOREBOARD_BREAKS); do \
	    $(MODEL_RUN) model/tce_scoreboard.m $(MODEL_BUILD) off $$switch || exit 1; \
	done
	@for switch in $(MESSAGE_BREAKS); do \
	    $(MODEL_RUN) model/tce_messages.m $(MODEL_BUILD) stuttering $$switch || exit 1; \
	done
	@$(MODEL_RUN) model/tce_messages.m $(MODEL_BUILD) stuttering
	@echo "model: every check passed"

.PHONY: model
