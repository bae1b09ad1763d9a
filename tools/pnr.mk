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
