# SIMULATION FOR THE PROJECT CHECKS
# The checks of scripts/checks.mk run the simulator through these macros.
# Each run keeps its compiled model beside its log.
SIM_THREADS ?= 4

# $(1) file list, $(2) top, $(3) log, $(4) more options
define four_state_sim
	@mkdir -p $(dir $(3))
	@echo "simulating $(2): $(3)"
	@start=$$(date +%s); poppy sim -f $(1) --top $(2) --timescale 1ns/1ps --seed 1 --threads $(SIM_THREADS) \
	    --build-threads $(SIM_THREADS) --cache $(dir $(3))poppy \
	    $(4) > $(3) 2>&1 || { tail -5 $(3); exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s on $(SIM_THREADS) threads"
endef

# A netlist runs on the kit's cell models without their timing paths.
# $(1) file list, $(2) top, $(3) log, $(4) more options
define netlist_sim
	$(call four_state_sim,$(1),$(2),$(3),-nospecify $(4))
endef

# The bench run dumps every variable, unpacked arrays included, so that
# each register of the RTL has its activity.
# $(1) bench run, $(2) VCD, $(3) log
define activity_sim
	@mkdir -p $(dir $(2))
	poppy sim -f $(SIM_BUILD)/files.f --top btb_tb --timescale 1ns/1ps --seed 1 --threads 4 \
	    --cache $(dir $(2))poppy.$(1) -vcd $(2) +vcd_arrays +test=$(1) $(SIM_ARGS_$(1)) $(SIM_PERIOD) \
	    > $(3) 2>&1 || { tail -5 $(3); exit 1; }
endef
