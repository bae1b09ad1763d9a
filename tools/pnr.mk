# PLACE AND ROUTE
# laypnr runs each stage script of flow/ in a session of its own, with the
# level, the build folder and the database of the stage before in its
# environment.
PNR ?= laypnr
PNR_FLAGS ?= -threads $(THREADS) -no_splash -exit
PNR_HOOKS ?= tools/pnr_hooks.tcl

# $(1) environment, $(2) stage, $(3) build folder
define pnr_stage
	@mkdir -p $(3)
	@echo "$(2): $(3)"
	@start=$$(date +%s); \
	if env FLOW_HOOKS=$(PNR_HOOKS) $(1) $(PNR) $(PNR_FLAGS) flow/$(2).tcl > $(3)/$(2).log 2>&1; then \
	  echo "$(2): $(3) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -20 $(3)/$(2).log; exit 1; \
	fi
endef

# HAND-OFF CHECKS
# The timer warns (STA-3793) where a constant set at the top reaches a
# partition's timing model, whose inside it cannot see. The hand-off models
# are written with the scan ports free, so that they keep the arcs of every
# mode, and the warning is expected at the top in every mode. The check of
# the hand-off constraints reports it as a note.
HANDOFF_SETUP_NOTES ?= STA-3793
