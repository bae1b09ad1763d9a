# PROJECT CHECKS
# Every check reads the final views. On placed layouts, which have no
# extracted parasitics, run with CHECK_STAGE=place PARASITICS=estimate.
CHECKS := $(BUILD)/checks
CHECK_STAGE ?= final
PARASITICS ?= extracted
STA ?= sta
CHECK_LEVELS := btb_top btb_slice btb_prefill

$(foreach level,$(CHECK_LEVELS),$(eval NETLIST_$(level) ?= $(BUILD)/$(level)/$(CHECK_STAGE).v))
$(foreach level,$(CHECK_LEVELS),$(eval DEF_$(level) ?= $(BUILD)/$(level)/$(CHECK_STAGE).def))
CHECK_NETLISTS = $(foreach level,$(CHECK_LEVELS),$(NETLIST_$(level)))

.PHONY: checks check-flat-timing check-sram-slack check-utilization check-channels check-slvt \
    check-chains check-idle-power check-scan-shift check-bist-netlist check-reset-x check-ir-levels \
    check-view-corners check-bist-proofs check-queue-reset-proof check-queue-credit-proof check-records-proof
checks: check-flat-timing check-sram-slack check-utilization check-channels check-slvt \
    check-chains check-idle-power check-scan-shift check-bist-netlist check-reset-x check-ir-levels \
    check-view-corners check-bist-proofs check-queue-reset-proof check-queue-credit-proof check-records-proof

# PARASITICS
# Extracted files come from the layout. Estimated ones are written here
# from each level's DEF and accepted only when asked for.
ifeq ($(PARASITICS),estimate)
$(foreach level,$(CHECK_LEVELS),$(foreach corner,SS FF,$(eval SPEF_$(level)_$(corner) ?= $(CHECKS)/estimate/$(level).spef)))
PARASITICS_READ := estimated
ALLOW_ESTIMATE := --allow-estimate
else
$(foreach level,$(CHECK_LEVELS),$(foreach corner,SS FF,$(eval SPEF_$(level)_$(corner) ?= $(BUILD)/$(level)/final_$(corner).spef)))
PARASITICS_READ := extracted
ALLOW_ESTIMATE :=
endif

$(foreach partition,btb_slice btb_prefill,$(eval LEF_$(partition) ?= $(BUILD)/$(partition)/$(partition).lef))
$(foreach partition,btb_slice btb_prefill,$(eval LIB_$(partition) ?= $(BUILD)/$(partition)/$(partition)_SS.lib))
PARTITION_LEFS = $(LEF_btb_slice) $(LEF_btb_prefill)
PARTITION_LIBS = $(LIB_btb_slice) $(LIB_btb_prefill)

# $(1) level, $(2) partition views it places
define estimate_rule
$(CHECKS)/estimate/$(1).spef: $(DEF_$(1)) $(2) scripts/estimate_spef.tcl $(SRAM_VIEW_LIBS)
	@mkdir -p $$(@D)
	DEF=$(DEF_$(1)) SPEF=$$@ THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  PARTITION_LEFS="$(filter %.lef,$(2))" PARTITION_LIBS="$(filter %.lib,$(2))" \
	  openroad -no_splash -threads $(THREADS) -exit scripts/estimate_spef.tcl > $(CHECKS)/estimate/$(1).log 2>&1 \
	  || { tail -5 $(CHECKS)/estimate/$(1).log; exit 1; }
endef
$(eval $(call estimate_rule,btb_top,$(PARTITION_LEFS) $(PARTITION_LIBS)))
$(eval $(call estimate_rule,btb_slice,))
$(eval $(call estimate_rule,btb_prefill,))

# $(1) corner
spef_files = top $(SPEF_btb_top_$(1)) \
  $(foreach slice,0 1 2 3,u_slice$(slice) $(SPEF_btb_slice_$(1))) u_prefill $(SPEF_btb_prefill_$(1))
spef_inputs = $(sort $(SPEF_btb_top_$(1)) $(SPEF_btb_slice_$(1)) $(SPEF_btb_prefill_$(1)))

# TIMING SESSIONS
# One session of the timer for each mode and corner. $(1) log, $(2) top,
# $(3) mode, $(4) corner, $(5) SDC, $(6) reports, $(7) netlists,
# $(8) parasitics files, $(9) further environment
define timing_session
	@mkdir -p $(dir $(1))
	@echo "timing $(2) $(3) $(4): $(1)"
	@TOP=$(2) MODE=$(3) CORNER=$(4) SDC=$(5) REPORTS="$(6)" NETLISTS="$(7)" SPEF_FILES="$(8)" \
	  PARASITICS=$(PARASITICS_READ) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIBERTY_COPIES=$(CHECKS)/liberty/$(notdir $(1)) $(9) \
	  $(STA) -no_splash -exit scripts/timing.tcl > $(1).new 2>&1 \
	  && mv $(1).new $(1) || { grep -v "^Warning" $(1).new | tail -5; exit 1; }
endef

# FLAT TIMING
# The top's netlist with the partitions' netlists linked in, and each
# instance's parasitics. Setup and hold at both corners in every mode.
FLAT_SESSIONS := $(foreach mode,func bist shift,$(foreach corner,SS FF,$(mode)_$(corner)))

# $(1) mode, $(2) corner
define flat_session
$(CHECKS)/flat/$(1)_$(2).log: $(CHECK_NETLISTS) $(call spef_inputs,$(2)) scripts/timing.tcl $(SRAM_VIEW_LIBS) \
    $(wildcard constraints/btb_top.*.sdc)
	$$(call timing_session,$$@,btb_top,$(1),$(2),constraints/btb_top.$(1).sdc,\
	  slack crossing$(if $(filter func_SS,$(1)_$(2)), sram),$(CHECK_NETLISTS),$(call spef_files,$(2)))
endef
$(foreach mode,func bist shift,$(foreach corner,SS FF,$(eval $(call flat_session,$(mode),$(corner)))))

# CLOCK TREES
# Insertion delay and skew to the registers of every partition instance and
# of the top, on the flat extracted design, in func at both corners.
$(foreach corner,SS FF,$(eval $(CHECKS)/clocks/$(corner).log: $(CHECK_NETLISTS) $(call spef_inputs,$(corner)) scripts/timing.tcl $(SRAM_VIEW_LIBS) \
    $(wildcard constraints/btb_top.*.sdc) ; $$(call timing_session,$$@,btb_top,func,$(corner),constraints/btb_top.func.sdc,clocks,$(CHECK_NETLISTS),$(call spef_files,$(corner)))))

.PHONY: clock-trees
clock-trees: $(CHECKS)/clocks/SS.log $(CHECKS)/clocks/FF.log
	@grep -h "^CLOCK" $^

check-flat-timing: $(foreach session,$(FLAT_SESSIONS),$(CHECKS)/flat/$(session).log)
	python3 scripts/check_timing.py flat $(ALLOW_ESTIMATE) --log $^

# SRAM PINS
# Every path into or out of an SRAM in func at SS, in each partition and
# flat at the top.
define sram_session
$(CHECKS)/sram/$(1).log: $(NETLIST_$(1)) $(SPEF_$(1)_SS) scripts/timing.tcl $(SRAM_VIEW_LIBS) $(wildcard constraints/$(1).*.sdc)
	$$(call timing_session,$$@,$(1),func,SS,constraints/$(1).func.sdc,sram,$(NETLIST_$(1)),top $(SPEF_$(1)_SS))
endef
$(foreach level,btb_slice btb_prefill,$(eval $(call sram_session,$(level))))

check-sram-slack: $(CHECKS)/sram/btb_slice.log $(CHECKS)/sram/btb_prefill.log $(CHECKS)/flat/func_SS.log
	python3 scripts/check_timing.py sram $(ALLOW_ESTIMATE) --log btb_slice=$(word 1,$^) \
	  btb_prefill=$(word 2,$^) flat=$(word 3,$^)

# UTILIZATION, CHANNELS AND SLVT
# Both partitions are judged before the target fails.
check-utilization: $(DEF_btb_slice) $(DEF_btb_prefill)
	@status=0; \
	python3 scripts/check_layout.py utilization --level btb_slice --def $(DEF_btb_slice) || status=1; \
	python3 scripts/check_layout.py utilization --level btb_prefill --def $(DEF_btb_prefill) || status=1; \
	exit $$status

check-channels: $(DEF_btb_top) $(PARTITION_LEFS)
	python3 scripts/check_layout.py channels --def $(DEF_btb_top) --lef $(PARTITION_LEFS)

check-slvt: $(CHECK_NETLISTS)
	python3 scripts/check_layout.py slvt --netlist $(CHECK_NETLISTS)

# SCAN CHAINS
# Traced from each scan input of the top through the partitions' netlists.
$(CHECKS)/scan/chains.txt $(CHECKS)/scan/scan_chains.svh &: $(CHECK_NETLISTS) scripts/scan_chains.py scripts/netlist.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py --netlist $(CHECK_NETLISTS) --list $(CHECKS)/scan/chains.txt \
	  --expect $(CHECKS)/scan/scan_chains.svh

check-chains: $(CHECKS)/scan/chains.txt
	python3 scripts/scan_chains.py --list $< --check

# SCAN SHIFT
# The kit's cell models are written out under the names of both Vt
# flavours into the build folder, never into the project.
$(CHECKS)/scan/cells.v: scripts/sim_cells.py
	@mkdir -p $(@D)
	python3 scripts/sim_cells.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $@

SCAN_SHIFT_MODELS := tb/btb_fault_pkg.sv tb/fakeram_256x64.sv tb/fakeram_256x128.sv tb/fakeram7_256x32.sv

$(CHECKS)/scan/files.f: $(CHECKS)/scan/cells.v $(CHECK_NETLISTS) $(SCAN_SHIFT_MODELS) tb/scan_shift_tb.sv
	printf '%s\n' $(CHECKS)/scan/cells.v $(SCAN_SHIFT_MODELS) $(NETLIST_btb_slice) $(NETLIST_btb_prefill) \
	  $(NETLIST_btb_top) tb/scan_shift_tb.sv > $@

check-scan-shift: $(CHECKS)/scan/files.f $(CHECKS)/scan/scan_chains.svh
	$(call netlist_sim,$<,scan_shift_tb,$(CHECKS)/scan/shift.log,+incdir+$(CHECKS)/scan)
	@grep "scan chain\|SCAN SHIFT" $(CHECKS)/scan/shift.log || { tail -5 $(CHECKS)/scan/shift.log; exit 1; }
	@grep -q "^SCAN SHIFT PASS" $(CHECKS)/scan/shift.log

# BIST ON THE NETLISTS
# The SRAM models take the faults that the bench plants, so the netlists
# are simulated as they are.
$(CHECKS)/bist/bist_srams.svh: $(CHECK_NETLISTS) scripts/bist_map.py
	@mkdir -p $(@D)
	python3 scripts/bist_map.py --netlist $(CHECK_NETLISTS) --out $@

$(CHECKS)/bist/files.f: $(CHECKS)/scan/cells.v $(CHECK_NETLISTS) $(SCAN_SHIFT_MODELS) tb/bist_netlist_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(CHECKS)/scan/cells.v $(SCAN_SHIFT_MODELS) $(NETLIST_btb_slice) $(NETLIST_btb_prefill) \
	  $(NETLIST_btb_top) tb/bist_netlist_tb.sv > $@

check-bist-netlist: $(CHECKS)/bist/files.f $(CHECKS)/bist/bist_srams.svh
	$(call netlist_sim,$<,bist_netlist_tb,$(CHECKS)/bist/bist.log,+incdir+$(CHECKS)/bist)
	@grep "^pass\|^FAIL\|BIST NETLIST" $(CHECKS)/bist/bist.log || { tail -5 $(CHECKS)/bist/bist.log; exit 1; }
	@grep -q "^BIST NETLIST PASS" $(CHECKS)/bist/bist.log

# RESET FROM UNKNOWN
RESET_X_FILES = $(SIM_MODELS) tb/btb_fault_pkg.sv $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/btb_top.json"))["files"]))')

$(CHECKS)/reset/files.f: designs/btb_top.json tb/reset_x_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(RESET_X_FILES) tb/reset_x_tb.sv > $@

check-reset-x: $(CHECKS)/reset/files.f
	$(call four_state_sim,$<,reset_x_tb,$(CHECKS)/reset/reset.log)
	@grep "^pass\|^FAIL\|RESET X" $(CHECKS)/reset/reset.log || { tail -5 $(CHECKS)/reset/reset.log; exit 1; }
	@grep -q "^RESET X PASS" $(CHECKS)/reset/reset.log

# IDLE POWER
# The bench's idle and workload runs are dumped by the simulator. Flops,
# clock gates, SRAM outputs and input ports take their activity from the
# run, and the timer carries it through the logic between them. Idle is
# each of the idle run's two windows, both threads stopped and both
# threads stalled on full prediction queues; full load is the
# workload run's window with both threads, fills and retires under way,
# each between the bench's marks.
$(CHECKS)/power/%.vcd: $(SIM_BUILD)/files.f $(SIM_SOURCES) $(SIM_MODELS)
	@mkdir -p $(@D)
	$(call activity_sim,$*,$@,$(CHECKS)/power/$*.log)

$(CHECKS)/power/idle.tcl: $(CHECKS)/power/idle.vcd $(CHECK_NETLISTS) scripts/activity.py
	python3 scripts/activity.py --vcd $< --log $(CHECKS)/power/idle.log --netlist $(CHECK_NETLISTS) \
	  --window idle --out $@

$(CHECKS)/power/stall.tcl: $(CHECKS)/power/idle.vcd $(CHECK_NETLISTS) scripts/activity.py
	python3 scripts/activity.py --vcd $< --log $(CHECKS)/power/idle.log --netlist $(CHECK_NETLISTS) \
	  --window stall --out $@

$(CHECKS)/power/workload.tcl: $(CHECKS)/power/workload.vcd $(CHECK_NETLISTS) scripts/activity.py
	python3 scripts/activity.py --vcd $< --log $(CHECKS)/power/workload.log --netlist $(CHECK_NETLISTS) \
	  --window load --out $@

# Power is taken at TT, with the slow corner's parasitics, since the kit has
# one set of wire values.
$(CHECKS)/power/power.log: $(CHECKS)/power/idle.tcl $(CHECKS)/power/stall.tcl $(CHECKS)/power/workload.tcl \
    $(CHECK_NETLISTS) $(call spef_inputs,SS) scripts/timing.tcl $(SRAM_VIEW_LIBS)
	$(call timing_session,$@,btb_top,func,TT,constraints/btb_top.func.sdc,power,$(CHECK_NETLISTS),\
	  $(call spef_files,SS),ACTIVITY="idle $(CHECKS)/power/idle.tcl stall $(CHECKS)/power/stall.tcl workload $(CHECKS)/power/workload.tcl")

check-idle-power: $(CHECKS)/power/power.log
	python3 scripts/check_timing.py power $(ALLOW_ESTIMATE) --log $<

# IR DROP BY LEVEL
# The sign-off's ir check at the top puts each partition's whole current
# at the middle of each of its supply pin shapes, so its worst point lies
# on a partition's middle row, in the partition's own thin M5 straps. This
# check adds what each level measures for itself: each partition's own
# drop, fed over its pins, from its own whole run, and the top's own cells
# from the top's run.
IR_RUNS ?= $(BUILD)/signoff_full
check-ir-levels:
	python3 scripts/check_ir_levels.py --top-ir $(IR_RUNS)/btb_top/ir \
	  --partition u_slice $(IR_RUNS)/btb_slice/report.json 1.0 \
	  --partition u_prefill $(IR_RUNS)/btb_prefill/report.json 1.0

# PARTITION VIEWS BY CORNER
# The top's timing reads each partition's model at SS, TT and FF, and each
# must be faster than the one before it on every delay arc.
view_corners = $(foreach corner,SS TT FF,--view $(corner)=$(BUILD)/$(1)/$(1)_$(corner).lib)

check-view-corners: $(foreach partition,btb_slice btb_prefill,$(foreach corner,SS TT FF,\
    $(BUILD)/$(partition)/$(partition)_$(corner).lib))
	python3 scripts/check_views.py --level btb_slice $(call view_corners,btb_slice)
	python3 scripts/check_views.py --level btb_prefill $(call view_corners,btb_prefill)

# PROOFS
# Properties of the BIST command lines (formal/bist_commands.sv), proved on the
# top's RTL by property-directed reachability. The engine's start request,
# idle flags and core_ready are cut and free in every cycle, so the proof
# holds for any inputs to the engine. Only a proof passes: a counterexample,
# an error or a run that does not finish fails.
# $(1) job folder, $(2) the engine's source file
PROOF_TIMEOUT ?= 1200
PROOF_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/btb_top.json"))["files"]))')
PROOF_FILES = $(PROOF_RTL) formal/black_boxes.sv formal/bist_commands.sv
define bist_proof
	@rm -rf $(1) && mkdir -p $(1)
	@{ printf '[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\nread_slang'; \
	   for file in $(notdir $(PROOF_FILES)); do printf ' %s' $$file; done; \
	   printf ' --top btb_top\nprep -top btb_top\ncutpoint w:bist_start w:partition_idle w:core_ready\nmemory_map\nopt -fast\n\n[files]\n'; \
	   for file in $(filter-out rtl/btb_top_bist.sv,$(PROOF_FILES)) $(2); do realpath $$file; done; \
	 } > $(1)/job.sby
	@cd $(1) && timeout $(PROOF_TIMEOUT) sby -f job.sby -d run > sby.log 2>&1; echo "proof exit $$?" >> sby.log
endef

check-bist-proofs: $(PROOF_FILES)
	$(call bist_proof,$(CHECKS)/proofs/bist_commands,rtl/btb_top_bist.sv)
	@grep -q "DONE (PASS, rc=0)" $(CHECKS)/proofs/bist_commands/sby.log \
	  && grep -q "^proof exit 0$$" $(CHECKS)/proofs/bist_commands/sby.log \
	  || { grep "ERROR\|failed assertion\|DONE\|proof exit" $(CHECKS)/proofs/bist_commands/sby.log; \
	       echo "FAIL BIST command proofs"; exit 1; }
	@echo "PASS BIST command proofs: the $$(grep -c '// property:' formal/bist_commands.sv) assertions of formal/bist_commands.sv proved, the collars' one at every collar"

# The slice's control mutant 104, read_sent of the write queue taking op_read
# during reset, proved to change no port of the queue that the slice uses for
# any reset of two edges or more (formal/queue_reset.sv), with the two facts
# about the slice that the proof assumes proved on the slice's RTL
# (formal/queue_environment.sv). The mutated queue is made from the RTL here.
# A cover run shows that the copies' read_sent do differ under such a reset
# and that reads, writes and credits follow it.
QUEUE_PROOF := $(CHECKS)/proofs/queue_reset
QUEUE_MUTANT := $(QUEUE_PROOF)/btb_slice_queue_mutant.sv
SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/btb_slice.json"))["files"]))')
QUEUE_PROOF_FILES := rtl/btb_pkg.sv rtl/btb_slice_queue.sv formal/queue_reset.sv

$(QUEUE_MUTANT): rtl/btb_slice_queue.sv
	@mkdir -p $(dir $@)
	@sed -e 's/^module btb_slice_queue (/module btb_slice_queue_mutant (/' \
	  -e "s/^\( *\)read_sent     <= 1'b0;/\1read_sent     <= op_read;/" $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 2 || { echo "FAIL the mutated queue was not made: the RTL's lines moved"; exit 1; }

# The facts about the slice that the queue proofs assume (formal/queue_environment.sv),
# proved on the slice's RTL. $(1) job folder
define slice_environment_proof
	@rm -rf $(1) && mkdir -p $(1)
	@{ printf '[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\nread_slang'; \
	   for file in $(notdir $(SLICE_RTL)) black_boxes.sv queue_environment.sv; do printf ' %s' $$file; done; \
	   printf ' --top btb_slice\nprep -top btb_slice\nmemory_map\nopt -fast\n\n[files]\n'; \
	   for file in $(SLICE_RTL) formal/black_boxes.sv formal/queue_environment.sv; do realpath $$file; done; \
	 } > $(1)/job.sby
	@cd $(1) && timeout $(PROOF_TIMEOUT) sby -f job.sby -d run > sby.log 2>&1; \
	  echo "proof exit $$?" >> sby.log
endef

# $(1) job folder, $(2) mode and depth lines, $(3) engine, $(4) the miter's parameters
define queue_proof
	@rm -rf $(1) && mkdir -p $(1)
	@{ printf '[options]\n$(2)\nmulticlock on\n\n[engines]\n$(3)\n\n[script]\n'; \
	   printf 'read_slang btb_pkg.sv btb_slice_queue.sv btb_slice_queue_mutant.sv queue_reset.sv'; \
	   printf ' --top queue_reset_miter $(4)\nprep -top queue_reset_miter\nzinit -all\nmemory_map\nopt -fast\n\n[files]\n'; \
	   for file in $(QUEUE_PROOF_FILES) $(QUEUE_MUTANT); do realpath $$file; done; \
	 } > $(1)/job.sby
	@cd $(1) && timeout $(PROOF_TIMEOUT) sby -f job.sby -d run > sby.log 2>&1; echo "proof exit $$?" >> sby.log
endef

.PHONY: check-queue-reset-proof check-queue-reset-proof-case
check-queue-reset-proof: $(QUEUE_PROOF_FILES) $(QUEUE_MUTANT) $(SLICE_RTL) formal/black_boxes.sv \
    formal/queue_environment.sv
	$(call slice_environment_proof,$(QUEUE_PROOF)/environment)
	$(call queue_proof,$(QUEUE_PROOF)/miter,mode prove\ndepth 2,smtbmc yices,-G MIN_RESET=2)
	$(call queue_proof,$(QUEUE_PROOF)/cover,mode cover\ndepth 24,smtbmc yices,-G MIN_RESET=2)
	@for job in environment miter cover; do \
	  log=$(QUEUE_PROOF)/$$job/sby.log; \
	  grep -q "DONE (PASS, rc=0)" $$log && grep -q "^proof exit 0$$" $$log \
	    || { grep "ERROR\|failed assertion\|unreached\|DONE\|proof exit" $$log; echo "FAIL queue reset proof: $$job"; exit 1; }; \
	done
	@echo "PASS queue reset proof: the slice's control mutant 104 changes no port of the queue under a reset of two edges or more; the environment's $$(grep -c '// property:' formal/queue_environment.sv) properties proved on the slice; every cover reached"

# With a reset of a single edge the copies differ at a port, and a bounded
# run from reset, without the lemmas, must find it there.
check-queue-reset-proof-case: $(QUEUE_PROOF_FILES) $(QUEUE_MUTANT)
	$(call queue_proof,$(QUEUE_PROOF)/case_one_edge,mode bmc\ndepth 32,smtbmc yices,-G MIN_RESET=1 -G LEMMAS=0)
	@log=$(QUEUE_PROOF)/case_one_edge/sby.log; \
	grep -q "DONE (FAIL, rc=2)" $$log || { grep "ERROR\|DONE\|proof exit" $$log; echo "the bad case was not disproved"; exit 1; }; \
	line=$$(sed -n 's/.*failed assertion .* at queue_reset\.sv:\([0-9]*\)\..*/\1/p' $$log | head -n 1); \
	test -n "$$line" && sed -n "$${line}p" formal/queue_reset.sv | grep -q "property: " \
	  || { grep "failed assertion" $$log; echo "the bad case failed for another reason"; exit 1; }; \
	echo "bad case caught: a reset of one edge shows the mutant at formal/queue_reset.sv:$$line, $$(sed -n "$${line}p" formal/queue_reset.sv | sed 's/.*property: //')"

# The slice's control mutant 105 (the queue's empty without its slot term)
# proved invisible at the top: a line in a slot keeps the prefill's buffer for
# that slice busy, so the prefill's idle flag is 0 in every cycle in which the
# two forms of the slice's flag differ (formal/queue_credit.sv). The model
# joins the RTL's buffer and queue through the registers between them; the top's
# wiring and registers that it copies, and the prefill's load and busy, are
# proved on the top's RTL (formal/queue_credit_environment.sv), and the facts
# about the slice on the slice's RTL. A cover run reaches a line in a slot with
# the write stage empty, every credit out, and a credit coming back.
QUEUE_CREDIT := $(CHECKS)/proofs/queue_credit
QUEUE_CREDIT_BROKEN := $(QUEUE_CREDIT)/btb_prefill_outbuf_broken.sv
QUEUE_CREDIT_MISWIRED := $(QUEUE_CREDIT)/btb_top.sv
QUEUE_CREDIT_FILES := rtl/btb_pkg.sv rtl/btb_prefill_outbuf.sv rtl/btb_slice_queue.sv formal/queue_credit.sv

# The bad buffer: busy without its credit term.
$(QUEUE_CREDIT_BROKEN): rtl/btb_prefill_outbuf.sv
	@mkdir -p $(dir $@)
	@sed -e 's/^module btb_prefill_outbuf$$/module btb_prefill_outbuf_broken/' \
	  -e "s/^\( *assign busy *= held || pw_valid\) || (credits != CREDIT_BITS'(QUEUE_LINES));/\1;/" $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 2 || { echo "FAIL the bad buffer was not made: the RTL's lines moved"; exit 1; }

# The bad top: the credits of slices 0 and 1 crossed.
$(QUEUE_CREDIT_MISWIRED): rtl/btb_top.sv
	@mkdir -p $(dir $@)
	@sed -e 's/^\( *\.pw_credit *\)(pw_credit\[0\]),/\1(pw_credit[9]),/' \
	  -e 's/^\( *\.pw_credit *\)(pw_credit\[1\]),/\1(pw_credit[0]),/' \
	  -e 's/^\( *\.pw_credit *\)(pw_credit\[9\]),/\1(pw_credit[1]),/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 2 || { echo "FAIL the bad top was not made: the RTL's lines moved"; exit 1; }

# $(1) job folder, $(2) mode and depth lines, $(3) the model's parameters
define queue_credit_proof
	@rm -rf $(1) && mkdir -p $(1)
	@{ printf '[options]\n$(2)\nmulticlock on\n\n[engines]\nsmtbmc yices\n\n[script]\n'; \
	   printf 'read_slang btb_pkg.sv btb_prefill_outbuf.sv btb_prefill_outbuf_broken.sv btb_slice_queue.sv queue_credit.sv'; \
	   printf ' --top queue_credit_model $(3)\nprep -top queue_credit_model\nzinit -all\nmemory_map\nopt -fast\n\n[files]\n'; \
	   for file in $(QUEUE_CREDIT_FILES) $(QUEUE_CREDIT_BROKEN); do realpath $$file; done; \
	 } > $(1)/job.sby
	@cd $(1) && timeout $(PROOF_TIMEOUT) sby -f job.sby -d run > sby.log 2>&1; echo "proof exit $$?" >> sby.log
endef

# $(1) job folder, $(2) the top's source file
define queue_credit_environment_proof
	@rm -rf $(1) && mkdir -p $(1)
	@{ printf '[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\nread_slang'; \
	   for file in $(notdir $(PROOF_RTL)) black_boxes.sv queue_credit_environment.sv; do printf ' %s' $$file; done; \
	   printf ' --top btb_top\nprep -top btb_top\nmemory_map\nopt -fast\n\n[files]\n'; \
	   for file in $(filter-out rtl/btb_top.sv,$(PROOF_RTL)) $(2) formal/black_boxes.sv formal/queue_credit_environment.sv; do \
	     realpath $$file; done; \
	 } > $(1)/job.sby
	@cd $(1) && timeout $(PROOF_TIMEOUT) sby -f job.sby -d run > sby.log 2>&1; echo "proof exit $$?" >> sby.log
endef

# The two steps of the argument that are not in the proof: the queue's empty
# reaches no register but the slice's bist_idle within a cycle, and the five
# idle flags are read only by the top's AND. Read from the flattened RTL.
# $(1) folder, $(2) the slice's source, $(3) the BIST engine's source
QUEUE_CREDIT_READERS := $(foreach s,0 1 2 3,--reach u_slice$(s).queue_empty:u_slice$(s).bist_idle) \
  --and partition_idle:u_bist.all_idle
define queue_credit_readers
	@rm -rf $(1) && mkdir -p $(1)
	@yosys -q -l $(1)/yosys.log -p "read_slang $(filter-out rtl/btb_slice.sv rtl/btb_top_bist.sv,$(PROOF_RTL)) $(2) $(3) \
	  formal/black_boxes.sv --top btb_top; hierarchy -top btb_top; proc; flatten; opt_clean; write_json $(1)/top.json" \
	  > /dev/null 2>&1 || { tail -5 $(1)/yosys.log; echo "FAIL flag readers: the design was not read"; exit 1; }
	@python3 scripts/check_flag_readers.py --json $(1)/top.json $(QUEUE_CREDIT_READERS) > $(1)/readers.log 2>&1; \
	  echo "check exit $$?" >> $(1)/readers.log
endef

# A slice whose BIST fail register also takes the queue's empty, and an
# engine whose core_ready takes slice 0's flag alone.
QUEUE_CREDIT_BAD_SLICE := $(QUEUE_CREDIT)/bad_readers/btb_slice.sv
QUEUE_CREDIT_BAD_BIST := $(QUEUE_CREDIT)/bad_readers/btb_top_bist.sv
$(QUEUE_CREDIT_BAD_SLICE): rtl/btb_slice.sv
	@mkdir -p $(dir $@)
	@sed -e 's/^\( *bist_fail <= collar_fail\);/\1 ^ {WAYS{queue_empty}};/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "FAIL the bad slice was not made: the RTL's lines moved"; exit 1; }
$(QUEUE_CREDIT_BAD_BIST): rtl/btb_top_bist.sv
	@mkdir -p $(dir $@)
	@sed -e 's/^\( *core_ready <= port_rst_n && (core_ready || \)all_idle);/\1partition_idle[0]);/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "FAIL the bad engine was not made: the RTL's lines moved"; exit 1; }

.PHONY: check-queue-credit-proof check-queue-credit-proof-case
check-queue-credit-proof: $(QUEUE_CREDIT_FILES) $(QUEUE_CREDIT_BROKEN) $(PROOF_RTL) $(SLICE_RTL) \
    formal/black_boxes.sv formal/queue_environment.sv formal/queue_credit_environment.sv scripts/check_flag_readers.py
	$(call slice_environment_proof,$(QUEUE_CREDIT)/slice_environment)
	$(call queue_credit_environment_proof,$(QUEUE_CREDIT)/top_environment,rtl/btb_top.sv)
	$(call queue_credit_proof,$(QUEUE_CREDIT)/model,mode prove\ndepth 3,)
	$(call queue_credit_proof,$(QUEUE_CREDIT)/cover,mode cover\ndepth 40,)
	$(call queue_credit_readers,$(QUEUE_CREDIT)/readers,rtl/btb_slice.sv,rtl/btb_top_bist.sv)
	@grep -q "^FLAG READERS PASS$$" $(QUEUE_CREDIT)/readers/readers.log && grep -q "^check exit 0$$" $(QUEUE_CREDIT)/readers/readers.log \
	  || { cat $(QUEUE_CREDIT)/readers/readers.log; echo "FAIL queue credit proof: readers"; exit 1; }
	@for job in slice_environment top_environment model cover; do \
	  log=$(QUEUE_CREDIT)/$$job/sby.log; \
	  grep -q "DONE (PASS, rc=0)" $$log && grep -q "^proof exit 0$$" $$log \
	    || { grep "ERROR\|failed assertion\|unreached\|DONE\|proof exit" $$log; echo "FAIL queue credit proof: $$job"; exit 1; }; \
	done
	@echo "PASS queue credit proof: a line in a slice's queue slot keeps the prefill's buffer busy, by k-induction with $$(grep -c '// lemma:' formal/queue_credit.sv) lemmas; the top's $$(grep -c '// property:' formal/queue_credit_environment.sv) facts and the slice's $$(grep -c '// property:' formal/queue_environment.sv) proved; every cover reached; the queue's empty and the idle flags have the single readers that the argument needs"

# Three bad cases: the buffer without its credit term must fail the property
# in a bounded run from reset, the top with two slices' credits crossed must
# fail a channel fact, and extra readers of the queue's empty and of a flag
# must fail the readers' checks.
check-queue-credit-proof-case: $(QUEUE_CREDIT_FILES) $(QUEUE_CREDIT_BROKEN) $(QUEUE_CREDIT_MISWIRED) $(PROOF_RTL) \
    formal/black_boxes.sv formal/queue_credit_environment.sv scripts/check_flag_readers.py \
    $(QUEUE_CREDIT_BAD_SLICE) $(QUEUE_CREDIT_BAD_BIST)
	$(call queue_credit_proof,$(QUEUE_CREDIT)/case_buffer,mode bmc\ndepth 40,-G BROKEN=1 -G LEMMAS=0)
	$(call queue_credit_environment_proof,$(QUEUE_CREDIT)/case_wiring,$(QUEUE_CREDIT_MISWIRED))
	@log=$(QUEUE_CREDIT)/case_buffer/sby.log; \
	grep -q "DONE (FAIL, rc=2)" $$log || { grep "ERROR\|DONE\|proof exit" $$log; echo "the bad buffer was not disproved"; exit 1; }; \
	line=$$(sed -n 's/.*failed assertion .* at queue_credit\.sv:\([0-9]*\)\..*/\1/p' $$log | head -n 1); \
	test -n "$$line" && sed -n "$${line}p" formal/queue_credit.sv | grep -q "property: credit" \
	  || { grep "failed assertion" $$log; echo "the bad buffer failed for another reason"; exit 1; }; \
	echo "bad case caught: the buffer without its credit term fails formal/queue_credit.sv:$$line, credit"
	@log=$(QUEUE_CREDIT)/case_wiring/sby.log; \
	grep -q "DONE (FAIL, rc=2)" $$log || { grep "ERROR\|DONE\|proof exit" $$log; echo "the bad top was not disproved"; exit 1; }; \
	line=$$(sed -n 's/.*failed assertion .* at queue_credit_environment\.sv:\([0-9]*\)\..*/\1/p' $$log | head -n 1); \
	test -n "$$line" && sed -n "$${line}p" formal/queue_credit_environment.sv | grep -q "property: channel" \
	  || { grep "failed assertion\|Assert" $$log; echo "the bad top failed for another reason"; exit 1; }; \
	echo "bad case caught: two slices' credits crossed fail formal/queue_credit_environment.sv:$$line, channel"
	$(call queue_credit_readers,$(QUEUE_CREDIT)/case_readers,$(QUEUE_CREDIT_BAD_SLICE),$(QUEUE_CREDIT_BAD_BIST))
	@log=$(QUEUE_CREDIT)/case_readers/readers.log; \
	grep -q "^check exit 1$$" $$log && grep -q "^FAIL reach u_slice0.queue_empty: also reaches register" $$log \
	  && grep -q "^FAIL and partition_idle: read by 2 cells" $$log \
	  || { cat $$log; echo "the bad readers were not caught"; exit 1; }; \
	echo "bad case caught: $$(grep -c '^FAIL' $$log) readers' checks fail on a slice whose fail register takes the queue's empty and an engine that reads one flag alone"

# The prefill's guard on retire records, reset_n_q && !sweep_q in records_on,
# which the prefill's mutant 0 holds at 1 with no test failing, proved
# redundant on the top's RTL (formal/records_guard.sv): a record registered in
# the prefill always finds it out of reset with its sweep ended, for resets
# of four cycles or more, so the merge buffer takes the same records with the
# guard or without it. The slices and the prefill's busy flags are cut and
# free in every cycle. The bad case passes every record to the prefill
# without waiting for core_ready, and a bounded run must find a record
# during the sweep.
RECORDS_PROOF := $(CHECKS)/proofs/records_guard
RECORDS_PROOF_FILES = $(PROOF_RTL) formal/black_boxes.sv formal/records_guard.sv
RECORDS_CUTS := btb_top/u_slice0 btb_top/u_slice1 btb_top/u_slice2 btb_top/u_slice3 \
  btb_prefill/w:busy btb_prefill/w:fill_valid_q btb_prefill/w:merge_counting

# $(1) job folder, $(2) mode and depth lines, $(3) the top's source file
define records_proof
	@rm -rf $(1) && mkdir -p $(1)
	@{ printf '[options]\n$(2)\n\n[engines]\nsmtbmc yices\n\n[script]\nread_slang'; \
	   for file in $(notdir $(RECORDS_PROOF_FILES)); do printf ' %s' $$file; done; \
	   printf ' --top btb_top\nprep -top btb_top\ncutpoint $(RECORDS_CUTS)\nmemory_map\nopt -fast\n\n[files]\n'; \
	   for file in $(filter-out rtl/btb_top.sv,$(RECORDS_PROOF_FILES)) $(3); do realpath $$file; done; \
	 } > $(1)/job.sby
	@cd $(1) && timeout $(PROOF_TIMEOUT) sby -f job.sby -d run > sby.log 2>&1; echo "proof exit $$?" >> sby.log
endef

.PHONY: check-records-proof check-records-proof-case
check-records-proof: $(RECORDS_PROOF_FILES)
	$(call records_proof,$(RECORDS_PROOF)/prove,mode prove\ndepth 10,rtl/btb_top.sv)
	@log=$(RECORDS_PROOF)/prove/sby.log; \
	grep -q "DONE (PASS, rc=0)" $$log && grep -q "^proof exit 0$$" $$log \
	  || { grep "ERROR\|failed assertion\|DONE\|proof exit" $$log; echo "FAIL records guard proof"; exit 1; }
	@echo "PASS records guard proof: a record registered in the prefill finds it out of reset with its sweep ended, by k-induction at depth 10 with $$(grep -c '// lemma:' formal/records_guard.sv) lemmas, so the prefill's mutant 0 is equivalent"

$(RECORDS_PROOF)/case/btb_top.sv: rtl/btb_top.sv
	@mkdir -p $(@D)
	@sed -e 's/^\( *assign record_valid *= \)ret_valid & {2{core_ready}};/\1ret_valid;/' $< > $@
	@! cmp -s $< $@ || { echo "the bad case no longer changes the RTL"; exit 1; }

check-records-proof-case: $(RECORDS_PROOF_FILES) $(RECORDS_PROOF)/case/btb_top.sv
	$(call records_proof,$(RECORDS_PROOF)/case_run,mode bmc\ndepth 12,$(RECORDS_PROOF)/case/btb_top.sv)
	@log=$(RECORDS_PROOF)/case_run/sby.log; \
	grep -q "DONE (FAIL, rc=2)" $$log || { grep "ERROR\|DONE\|proof exit" $$log; echo "the bad case was not disproved"; exit 1; }; \
	line=$$(sed -n 's/.*failed assertion .* at records_guard\.sv:\([0-9]*\)\..*/\1/p' $$log | head -n 1); \
	test -n "$$line" && sed -n "$${line}p" formal/records_guard.sv | grep -q "property: guard" \
	  || { grep "failed assertion" $$log; echo "the bad case failed for another reason"; exit 1; }; \
	echo "bad case caught: records passed before core_ready reach the prefill during its sweep (formal/records_guard.sv:$$line)"

# BAD CASES
# Each case holds one miss that its check must report; a case that passes
# fails the target.
.PHONY: checks-cases check-flat-timing-case check-sram-slack-case check-utilization-case \
    check-channels-case check-slvt-case check-chains-case check-idle-power-case check-scan-shift-case \
    check-reset-x-case check-bist-netlist-case check-ir-levels-case check-view-corners-case \
    check-bist-proofs-case check-queue-reset-proof-case check-queue-credit-proof-case \
    check-records-proof-case
CHECK_CASES := check-flat-timing-case check-sram-slack-case check-utilization-case check-channels-case \
    check-slvt-case check-chains-case check-idle-power-case check-scan-shift-case check-reset-x-case \
    check-bist-netlist-case check-ir-levels-case check-view-corners-case check-bist-proofs-case \
    check-queue-reset-proof-case check-queue-credit-proof-case check-records-proof-case
checks-cases: $(CHECK_CASES)

# $(1) command, $(2) text that the failure must print
define expect_failure
	@out=$$($(1) 2>&1); status=$$?; echo "$$out"; \
	test $$status -ne 0 || { echo "the bad case passed"; exit 1; }; \
	echo "$$out" | grep -q "$(2)" || { echo "the bad case failed for another reason"; exit 1; }; \
	echo "bad case caught"
endef

CASE := tests/cases
TIMING_CASE_SPEF := top $(CASE)/timing_case_top.spef u_first $(CASE)/timing_case_part.spef \
  u_second $(CASE)/timing_case_part.spef

$(CHECKS)/cases/flat.log: $(CASE)/timing_case.v $(CASE)/timing_case.sdc $(CASE)/timing_case_top.spef \
    $(CASE)/timing_case_part.spef scripts/timing.tcl $(SRAM_VIEW_LIBS)
	$(call timing_session,$@,case_top,func,SS,$(CASE)/timing_case.sdc,slack crossing,$(CASE)/timing_case.v,\
	  $(TIMING_CASE_SPEF),PARASITICS=extracted)

$(CHECKS)/cases/sram.log: $(CASE)/timing_case.v $(CASE)/timing_case.sdc $(CASE)/timing_case_part.spef scripts/timing.tcl $(SRAM_VIEW_LIBS)
	$(call timing_session,$@,case_part,func,SS,$(CASE)/timing_case.sdc,sram,$(CASE)/timing_case.v,\
	  top $(CASE)/timing_case_part.spef,PARASITICS=extracted)

check-flat-timing-case: $(CHECKS)/cases/flat.log
	$(call expect_failure,python3 scripts/check_timing.py flat --log $<,FAIL  setup func SS)

check-sram-slack-case: $(CHECKS)/cases/sram.log
	$(call expect_failure,python3 scripts/check_timing.py sram --log case_part=$<,FAIL  case_part ram)

check-utilization-case:
	$(call expect_failure,python3 scripts/check_layout.py utilization --level btb_slice \
	  --def $(CASE)/utilization_high.def,FAIL  btb_slice utilization)

check-channels-case:
	$(call expect_failure,python3 scripts/check_layout.py channels --def $(CASE)/channels_wide.def \
	  --lef $(CASE)/partitions.lef,FAIL  plain channel u_prefill)

check-slvt-case:
	$(call expect_failure,python3 scripts/check_layout.py slvt --netlist $(CASE)/slvt_30pct.v,FAIL  whole block SLVT)

check-chains-case:
	$(call expect_failure,python3 scripts/scan_chains.py --list $(CASE)/chains_801.txt --check,FAIL  scan chain 1: 801)

# A copy of the top's netlist whose first flop of chain 1 has its scan
# enable tied low. That chain alone must fail.
$(CHECKS)/cases/scan/btb_top.v: $(NETLIST_btb_top) $(CHECKS)/scan/chains.txt scripts/bad_netlist.py
	python3 scripts/bad_netlist.py --netlist $< --out $@ scan-enable --chains $(CHECKS)/scan/chains.txt --chain 1

$(CHECKS)/cases/scan/files.f: $(CHECKS)/scan/files.f $(CHECKS)/cases/scan/btb_top.v
	sed 's#^$(NETLIST_btb_top)$$#$(CHECKS)/cases/scan/btb_top.v#' $< > $@
	@grep -q "^$(CHECKS)/cases/scan/btb_top.v$$" $@ || { echo "the bad case does not replace the top's netlist"; exit 1; }

check-scan-shift-case: $(CHECKS)/cases/scan/files.f $(CHECKS)/scan/scan_chains.svh
	$(call netlist_sim,$<,scan_shift_tb,$(CHECKS)/cases/scan/shift.log,+incdir+$(CHECKS)/scan)
	@grep "^FAIL\|SCAN SHIFT" $(CHECKS)/cases/scan/shift.log
	@grep -q "^FAIL  scan chain 1:" $(CHECKS)/cases/scan/shift.log || { echo "the bad case passed"; exit 1; }
	@test $$(grep -c "^FAIL" $(CHECKS)/cases/scan/shift.log) -eq 1 || { echo "the bad case failed for another reason"; exit 1; }
	@echo "bad case caught"

# A copy of the top's netlist in which slice 1's fail bits 4 and 5 trade
# nets. Each faulty run must then miss on BIST_FAIL_S1 alone.
$(CHECKS)/cases/bist/btb_top.v: $(NETLIST_btb_top) scripts/bad_netlist.py
	python3 scripts/bad_netlist.py --netlist $< --out $@ swap-fail --instance u_slice1 --bits 4 5

$(CHECKS)/cases/bist/files.f: $(CHECKS)/bist/files.f $(CHECKS)/cases/bist/btb_top.v
	sed 's#^$(NETLIST_btb_top)$$#$(CHECKS)/cases/bist/btb_top.v#' $< > $@
	@grep -q "^$(CHECKS)/cases/bist/btb_top.v$$" $@ || { echo "the bad case does not replace the top's netlist"; exit 1; }

check-bist-netlist-case: $(CHECKS)/cases/bist/files.f $(CHECKS)/bist/bist_srams.svh
	$(call netlist_sim,$<,bist_netlist_tb,$(CHECKS)/cases/bist/bist.log,+incdir+$(CHECKS)/bist)
	@grep "^FAIL\|BIST NETLIST" $(CHECKS)/cases/bist/bist.log
	@grep -q "^BIST NETLIST FAIL" $(CHECKS)/cases/bist/bist.log || { echo "the bad case passed"; exit 1; }
	@grep -q "^FAIL  run A BIST_FAIL_S1:" $(CHECKS)/cases/bist/bist.log \
	  && grep -q "^FAIL  run B BIST_FAIL_S1:" $(CHECKS)/cases/bist/bist.log \
	  && test $$(grep -c "^FAIL" $(CHECKS)/cases/bist/bist.log) -eq 2 \
	  || { echo "the bad case failed for another reason"; exit 1; }
	@echo "bad case caught"

# The case holds the top's reset register so that it never loads rst_n.
$(CHECKS)/cases/reset/files.f: $(CHECKS)/reset/files.f $(CASE)/reset_x_stuck.sed rtl/btb_top.sv
	@mkdir -p $(@D)
	sed -f $(CASE)/reset_x_stuck.sed rtl/btb_top.sv > $(@D)/btb_top.sv
	@! cmp -s rtl/btb_top.sv $(@D)/btb_top.sv || { echo "the bad case no longer changes the RTL"; exit 1; }
	sed 's#^rtl/btb_top.sv$$#$(@D)/btb_top.sv#' $< > $@

check-reset-x-case: $(CHECKS)/cases/reset/files.f
	$(call four_state_sim,$<,reset_x_tb,$(CHECKS)/cases/reset/reset.log)
	@grep "^FAIL\|RESET X" $(CHECKS)/cases/reset/reset.log
	@grep -q "^RESET X FAIL" $(CHECKS)/cases/reset/reset.log || { echo "the bad case passed"; exit 1; }
	@echo "bad case caught"

# An idle run whose clock gates are held open, as if the root enables were
# stuck, must miss the idle target. It comes last, since activities set in
# one run stay for the next.
$(CHECKS)/cases/power.log: $(CHECKS)/power/idle.tcl $(CHECKS)/power/stall.tcl $(CHECKS)/power/workload.tcl \
    $(CASE)/idle_gates_open.tcl $(CHECK_NETLISTS) $(call spef_inputs,SS) scripts/timing.tcl $(SRAM_VIEW_LIBS)
	$(call timing_session,$@,btb_top,func,TT,constraints/btb_top.func.sdc,power,$(CHECK_NETLISTS),\
	  $(call spef_files,SS),ACTIVITY="workload $(CHECKS)/power/workload.tcl idle {$(CHECKS)/power/idle.tcl $(CASE)/idle_gates_open.tcl} stall {$(CHECKS)/power/stall.tcl $(CASE)/idle_gates_open.tcl}")

check-idle-power-case: $(CHECKS)/cases/power.log
	$(call expect_failure,python3 scripts/check_timing.py power $(ALLOW_ESTIMATE) --log $<,FAIL  idle standard-cell power)

check-ir-levels-case:
	$(call expect_failure,python3 scripts/check_ir_levels.py --top-ir $(CASE)/ir_levels_bad \
	  --partition u_slice $(CASE)/ir_levels_bad/slice_report.json 1.0 \
	  --partition u_prefill $(CASE)/ir_levels_bad/slice_report.json 1.0,^FAIL  VDD: top's own cells)

# The slice's slow model given again as its fast one, as a model written
# with both corners loaded would be.
check-view-corners-case: $(BUILD)/btb_slice/btb_slice_SS.lib $(BUILD)/btb_slice/btb_slice_TT.lib
	$(call expect_failure,python3 scripts/check_views.py --level btb_slice --view SS=$(word 1,$^) \
	  --view TT=$(word 2,$^) --view FF=$(word 1,$^),^FAIL  btb_slice .* FF .* not below TT)

# Two engines, each with one fault that a property must find: a compare
# issued with every write, and bist_valid raised one cycle early, in SELECT,
# before the first address is loaded. Each must fail on its own property.
# $(1) case name, $(2) sed expression, $(3) property that must fail
define bist_proof_case
	@mkdir -p $(CHECKS)/proofs/case_$(1)
	@sed '$(2)' rtl/btb_top_bist.sv > $(CHECKS)/proofs/case_$(1)/btb_top_bist.sv
	@! cmp -s rtl/btb_top_bist.sv $(CHECKS)/proofs/case_$(1)/btb_top_bist.sv || { echo "the case $(1) changed nothing"; exit 1; }
	$(call bist_proof,$(CHECKS)/proofs/case_$(1)/job,$(CHECKS)/proofs/case_$(1)/btb_top_bist.sv)
	@log=$(CHECKS)/proofs/case_$(1)/job/sby.log; \
	grep -q "DONE (FAIL, rc=2)" $$log || { grep "ERROR\|DONE\|proof exit" $$log; echo "the bad case $(1) was not disproved"; exit 1; }; \
	line=$$(sed -n 's/.*failed assertion .* at bist_commands\.sv:\([0-9]*\)\..*/\1/p' $$log | head -n 1); \
	test -n "$$line" && sed -n "$${line}p" formal/bist_commands.sv | grep -q "property: $(3)" \
	  || { grep "failed assertion" $$log; echo "the bad case $(1) failed for another reason"; exit 1; }; \
	echo "bad case $(1) caught by the $(3) property at formal/bist_commands.sv:$$line"
endef

check-bist-proofs-case: $(PROOF_FILES)
	$(call bist_proof_case,compare_with_write,s/bist_cmp   <= (state_q == MARCH) \&\& !op_we;/bist_cmp   <= (state_q == MARCH);/,exclusive)
	$(call bist_proof_case,valid_early,s/bist_valid <= (state_q == MARCH);/bist_valid <= (state_q == MARCH) || (state_q == SELECT);/,address)
