# Protocol models, checked with rumur outside CI (make model)
#
# Each run is a configuration of one model: the specified rules must pass,
# and each rule switched off must give its known counterexample. Run the
# targets one at a time, since every verifier takes eight threads.

MODEL_TARGETS :=

# name, model, expected result, constant settings
define model_run
.PHONY: model-$(1)
model-$(1):
	@bash model/check_model.sh $(1) model/$(2).m "$(3)" $(4)
MODEL_TARGETS += model-$(1)
endef

# messages: the specified rules, with replay and with a reset
$(eval $(call model_run,messages-replay,messages,pass,REPLAYS=1 RESETS=0))
$(eval $(call model_run,messages-reset,messages,pass,REPLAYS=0 RESETS=1))

# messages: one rule off in each
$(eval $(call model_run,messages-lookup-in-walk,messages,false authentication failure|stale data|keystream reuse|one overflow walk|deadlock,LINE_HOLD=false))
$(eval $(call model_run,messages-walk-without-wait,messages,false authentication failure|stale data|keystream reuse|one overflow walk|deadlock,WALK_WAITS=false))
$(eval $(call model_run,messages-trigger-minor-zero,messages,keystream reuse,TRIGGER_MINOR_ONE=false))
$(eval $(call model_run,messages-tag-fetch-early,messages,tag-block fetch overtakes its write-back,TAG_FETCH_WAITS=false))
$(eval $(call model_run,messages-line-fetch-early,messages,line fetch overtakes its write-back,LINE_FETCH_WAITS=false))
$(eval $(call model_run,messages-reset-without-drop,messages,from before the reset,REPLAYS=0 RESETS=1 NEIGHBOURS_DROP=false))

# pipeline: the specified rules, with one of two counter lines cached (misses
# and write-backs), with both cached, with one line of three sectors, and
# from reset, where the tree key is loaded by configuration packets
$(eval $(call model_run,pipeline,pipeline,pass,))
$(eval $(call model_run,pipeline-two-lines,pipeline,pass,CACHE_PLACES=2))
$(eval $(call model_run,pipeline-three-sectors,pipeline,pass,LINES=1 CHILDREN=3 LAST_SECTOR=2))
$(eval $(call model_run,pipeline-after-reset,pipeline,pass,PRELOAD=false CONFIGS=true REQUESTS=6))

# pipeline: one rule off in each
$(eval $(call model_run,pipeline-window-by-allocation,pipeline,deadlock,LOOKUPS_IN_ORDER=false WINDOW_BY_ISSUE=false))
$(eval $(call model_run,pipeline-cipher-without-places,pipeline,deadlock,RESERVE_PLACES=false))
$(eval $(call model_run,pipeline-walk-without-wait,pipeline,false authentication failure|stale data|keystream reuse|deadlock,WALK_WAITS=false))
$(eval $(call model_run,pipeline-trigger-minor-zero,pipeline,keystream reuse,TRIGGER_MINOR_ONE=false))
$(eval $(call model_run,pipeline-tag-fetch-early,pipeline,tag-block fetch overtakes its write-back,TAG_FETCH_WAITS=false))
$(eval $(call model_run,pipeline-tag-place-late,pipeline,deadlock,CACHE_PLACES=2 TAG_PLACE_FIRST=false))
$(eval $(call model_run,pipeline-grant-complete-first,pipeline,grant taken by a response to another port|deadlock,GRANT_OLDEST=false))
$(eval $(call model_run,pipeline-line-change-unrewound,pipeline,keystream reuse|false authentication failure|stale data,CACHE_PLACES=2 LINE_CHANGE_REWIND=false))
$(eval $(call model_run,pipeline-minor-from-register,pipeline,stale data|false authentication failure|keystream reuse,CACHE_PLACES=2 MINOR_FROM_LOADING=false))
$(eval $(call model_run,pipeline-walk-before-flush,pipeline,false authentication failure|stale data|keystream reuse,FLUSH_BEFORE_WALK=false))
$(eval $(call model_run,pipeline-access-before-tree-key,pipeline,counter line under a tree key not loaded,PRELOAD=false CONFIGS=true KEY_REFUSAL=false))

# pipeline: each half of the window rule alone passes
$(eval $(call model_run,pipeline-window-by-allocation-in-order,pipeline,pass,WINDOW_BY_ISSUE=false))
$(eval $(call model_run,pipeline-lookups-out-of-order,pipeline,pass,LOOKUPS_IN_ORDER=false))

.PHONY: model model-clean
model: model-clean $(MODEL_TARGETS)
	@cat build/model/results.txt

model-clean:
	@mkdir -p build/model
	@rm -f build/model/results.txt
