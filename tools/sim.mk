# SIMULATION
# The bench runs in Poppy (four states) and in Verilator, as sign-off runs it. The file
# list comes from designs/btb_top.json, with the models that sign-off supplies itself.
SIM_BUILD := build/tb
SIM_RUNS := workload idle bist resets random_start axi redirects exits refill burst wake select
SIM_PERIOD := +period_ns=0.9009
SIM_MODELS := tb/fakeram_256x64.sv tb/fakeram_256x128.sv tb/fakeram7_256x32.sv tb/ICGx2_ASAP7_75t_L.sv
SIM_SOURCES := $(shell python3 -c 'import json; d = json.load(open("designs/btb_top.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

# Extra arguments of each run, beside +test=NAME
SIM_ARGS_random_start := +verilator+rand+reset+2 +verilator+seed+7
POPPY_ARGS_random_start := --two-state=random:7 --two-state-module btb_top

.PHONY: sim sim-verilator sim-poppy
sim: sim-verilator sim-poppy

$(SIM_BUILD)/files.f: designs/btb_top.json $(SIM_MODELS)
	@mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_MODELS) $(SIM_SOURCES) > $@

# VERILATOR
$(SIM_BUILD)/verilator/bench: $(SIM_BUILD)/files.f $(SIM_SOURCES) $(SIM_MODELS)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	    --top-module btb_tb -j 4 --Mdir $(SIM_BUILD)/verilator -o bench -f $(SIM_BUILD)/files.f \
	    > $(SIM_BUILD)/verilator.log 2>&1 || { grep -m 5 Error $(SIM_BUILD)/verilator.log; exit 1; }

define sim_verilator_run
.PHONY: sim-verilator-$(1)
sim-verilator-$(1): $(SIM_BUILD)/verilator/bench
	$(SIM_BUILD)/verilator/bench +verilator+seed+1 +test=$(1) $(SIM_ARGS_$(1)) $(SIM_PERIOD) \
	    > $(SIM_BUILD)/verilator.$(1).log 2>&1; grep -v '^- \|^$$$$' $(SIM_BUILD)/verilator.$(1).log | tail -n 1 | grep -q '^BENCH PASS$$$$' \
	    || { grep -m 10 'ERROR\|BENCH' $(SIM_BUILD)/verilator.$(1).log; exit 1; }
	@grep -h 'FIGURE\|BENCH' $(SIM_BUILD)/verilator.$(1).log | sed 's/^/$(1): /'
endef
$(foreach run,$(SIM_RUNS),$(eval $(call sim_verilator_run,$(run))))

sim-verilator: $(addprefix sim-verilator-,$(SIM_RUNS))

# POPPY
define sim_poppy_run
.PHONY: sim-poppy-$(1)
sim-poppy-$(1): $(SIM_BUILD)/files.f
	@mkdir -p $(SIM_BUILD)/poppy
	poppy sim -f $(SIM_BUILD)/files.f --top btb_tb --timescale 1ns/1ps --seed 1 --threads 4 --cache $(SIM_BUILD)/poppy \
	    $(POPPY_ARGS_$(1)) +test=$(1) $(SIM_ARGS_$(1)) $(SIM_PERIOD) \
	    > $(SIM_BUILD)/poppy.$(1).log 2>&1; grep -v '^- \|^$$$$' $(SIM_BUILD)/poppy.$(1).log | tail -n 1 | grep -q '^BENCH PASS$$$$' \
	    || { grep -m 10 'ERROR\|BENCH\|rror' $(SIM_BUILD)/poppy.$(1).log; exit 1; }
	@grep -h 'FIGURE\|BENCH' $(SIM_BUILD)/poppy.$(1).log | sed 's/^/$(1): /'
endef
$(foreach run,$(SIM_RUNS),$(eval $(call sim_poppy_run,$(run))))

sim-poppy: $(addprefix sim-poppy-,$(SIM_RUNS))

# Names that the rest of the project uses.
.PHONY: sim-four-state
sim-four-state: sim-poppy
