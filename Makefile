BUILD ?= build
SDC_DIR ?= constraints
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
IMAGE_WIDTH ?= 900

LEVELS := btb_slice btb_prefill btb_top
PARTITIONS := btb_slice btb_prefill

.PHONY: all FORCE
all: $(foreach level,$(LEVELS),place-$(level))

# SRAM VIEWS
# Slow and fast views of the SRAM macros, derived from the kit's typical one.
SRAM_MACROS := fakeram_256x64 fakeram_256x128 fakeram7_256x32
SRAM_VIEW_LIBS := $(foreach macro,$(SRAM_MACROS),$(foreach corner,SS FF,$(BUILD)/sram_views/$(macro)_$(corner).lib))
export SRAM_VIEWS := $(abspath $(BUILD)/sram_views)

$(SRAM_VIEW_LIBS) &: scripts/sram_views.py
	python3 scripts/sram_views.py $(PLATFORM_DIR)/lib/NLDM $(BUILD)/sram_views $(SRAM_MACROS)

.PHONY: sram-views
sram-views: $(SRAM_VIEW_LIBS)

include $(wildcard tools/*.mk)
include flow/gds.mk
include flow/handoff.mk
include scripts/checks.mk

# STAGE KEYS
# A key holds the sums of a stage's inputs and is rewritten only when one
# of them changes, so a stage runs again on new content, never on new dates.
# The DEF of the stage before stands for its database.
define write_key
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

FLOW_COMMON := flow/open.tcl flow/kit.tcl $(PNR_HOOKS) $(SRAM_VIEW_LIBS)

# EXTRACTION
# $(1) level, $(2) stage whose DEF is read, $(3) SPEF, $(4) log, appended to
define extract
	@echo "extract: $(2) of $(1)"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/$(1)/$(2).def SPEF=$(3) \
	  openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl >> $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# $(1) level
define level_rules
flow_settings_$(1) := flow/levels/$(1).tcl flow/levels/$(1)_plan.tcl
sdc_$(1) := $(SDC_DIR)/$(1).func.sdc
sdc_files_$(1) := $(wildcard $(SDC_DIR)/$(1).*.sdc)
stage_env_$(1) = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) SDC=$$(sdc_$(1))

$(BUILD)/$(1)/floorplan.key: FORCE $(BUILD)/$(1)/synth.v $$(sdc_files_$(1)) $(FLOW_COMMON) \
    $$(flow_settings_$(1)) flow/floorplan.tcl $$(floorplan_inputs_$(1))
	$$(write_key)
$(BUILD)/$(1)/floorplan.def: $(BUILD)/$(1)/floorplan.key
	$$(call pnr_stage,$$(stage_env_$(1)) NETLIST=$(BUILD)/$(1)/synth.v,floorplan,$(BUILD)/$(1))

$(BUILD)/$(1)/power.key: FORCE $(BUILD)/$(1)/floorplan.def $$(sdc_files_$(1)) $(FLOW_COMMON) \
    $$(flow_settings_$(1)) flow/power.tcl
	$$(write_key)
$(BUILD)/$(1)/power.def: $(BUILD)/$(1)/power.key
	$$(call pnr_stage,$$(stage_env_$(1)) IN_DB=$(BUILD)/$(1)/floorplan.odb,power,$(BUILD)/$(1))

$(BUILD)/$(1)/scan.key: FORCE $(BUILD)/$(1)/power.def $$(sdc_files_$(1)) $(FLOW_COMMON) \
    $$(flow_settings_$(1)) flow/scan.tcl
	$$(write_key)
$(BUILD)/$(1)/scan.def: $(BUILD)/$(1)/scan.key
	$$(call pnr_stage,$$(stage_env_$(1)) IN_DB=$(BUILD)/$(1)/power.odb,scan,$(BUILD)/$(1))

$(BUILD)/$(1)/place.key: FORCE $(BUILD)/$(1)/scan.def $$(sdc_files_$(1)) $(FLOW_COMMON) $$(stage_inputs_$(1)) \
    $$(flow_settings_$(1)) flow/place.tcl flow/stitch.tcl flow/report.tcl
	$$(write_key)
$(BUILD)/$(1)/place.def: $(BUILD)/$(1)/place.key
	$$(call pnr_stage,$$(stage_env_$(1)) IN_DB=$(BUILD)/$(1)/scan.odb,place,$(BUILD)/$(1))

$(BUILD)/$(1)/congestion.key: FORCE $(BUILD)/$(1)/place.def $$(sdc_files_$(1)) $(FLOW_COMMON) \
    $$(flow_settings_$(1)) flow/congestion.tcl
	$$(write_key)
$(BUILD)/$(1)/congestion.rpt: $(BUILD)/$(1)/congestion.key
	$$(call pnr_stage,$$(stage_env_$(1)) IN_DB=$(BUILD)/$(1)/place.odb,congestion,$(BUILD)/$(1))

$(BUILD)/$(1)/cts.key: FORCE $(BUILD)/$(1)/place.def $$(sdc_files_$(1)) $(FLOW_COMMON) $$(stage_inputs_$(1)) \
    $$(flow_settings_$(1)) flow/cts.tcl flow/balance.tcl flow/report.tcl
	$$(write_key)
$(BUILD)/$(1)/cts.def: $(BUILD)/$(1)/cts.key
	$$(call pnr_stage,$$(stage_env_$(1)) CORNER=SS IN_DB=$(BUILD)/$(1)/place.odb,cts,$(BUILD)/$(1))

$(BUILD)/$(1)/hold.key: FORCE $(BUILD)/$(1)/cts.def $$(sdc_files_$(1)) $(FLOW_COMMON) $$(stage_inputs_$(1)) \
    $$(flow_settings_$(1)) flow/hold.tcl
	$$(write_key)
$(BUILD)/$(1)/hold.def: $(BUILD)/$(1)/hold.key
	$$(call pnr_stage,$$(stage_env_$(1)) CORNER=FF IN_DB=$(BUILD)/$(1)/cts.odb,hold,$(BUILD)/$(1))

$(BUILD)/$(1)/route.key: FORCE $(BUILD)/$(1)/hold.def $$(sdc_files_$(1)) $(FLOW_COMMON) $$(stage_inputs_$(1)) \
    $$(flow_settings_$(1)) flow/route.tcl
	$$(write_key)
$(BUILD)/$(1)/route.def: $(BUILD)/$(1)/route.key
	$$(call pnr_stage,$$(stage_env_$(1)) CORNER=SS IN_DB=$(BUILD)/$(1)/hold.odb,route,$(BUILD)/$(1))

# Hold and setup mended on the extracted routed wires, and the touched nets
# routed again. The wires are extracted as sign-off extracts them, in
# OpenROAD from the DEF.
$(BUILD)/$(1)/eco.key: FORCE $(BUILD)/$(1)/route.def $$(sdc_files_$(1)) $(FLOW_COMMON) $$(stage_inputs_$(1)) \
    $$(flow_settings_$(1)) flow/eco.tcl flow/balance.tcl flow/extract.tcl
	$$(write_key)
$(BUILD)/$(1)/eco.def: $(BUILD)/$(1)/eco.key
	$$(call extract,$(1),route,$(BUILD)/$(1)/route.spef,$(BUILD)/$(1)/route_extract.log)
	$$(call pnr_stage,$$(stage_env_$(1)) CORNERS="SS FF" IN_DB=$(BUILD)/$(1)/route.odb,eco,$(BUILD)/$(1))

$(BUILD)/$(1)/final.key: FORCE $(BUILD)/$(1)/eco.def $$(sdc_files_$(1)) $(FLOW_COMMON) $$(stage_inputs_$(1)) \
    $$(flow_settings_$(1)) flow/finish.tcl flow/extract.tcl
	$$(write_key)
$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/final.key
	$$(call pnr_stage,$$(stage_env_$(1)) CORNERS="SS FF" IN_DB=$(BUILD)/$(1)/eco.odb,finish,$(BUILD)/$(1))
	$$(call extract,$(1),final,$(BUILD)/$(1)/final_SS.spef,$(BUILD)/$(1)/finish.log)
	cp $(BUILD)/$(1)/final_SS.spef $(BUILD)/$(1)/final_FF.spef

# The finishing stage and its extraction write these beside its DEF.
$(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final_SS.spef $(BUILD)/$(1)/final_FF.spef: $(BUILD)/$(1)/final.def
	@test -f $$@ || { echo "$$@ is missing after the finishing stage"; exit 1; }

# Setup at SS and hold at FF, each in a session of its own.
$(BUILD)/$(1)/timing.log: $(BUILD)/$(1)/final.def flow/timing.tcl flow/report.tcl
	$$(call pnr_stage,$$(stage_env_$(1)) CORNER=FF IN_DB=$(BUILD)/$(1)/final.odb,timing,$(BUILD)/$(1))
	mv $(BUILD)/$(1)/timing.log $(BUILD)/$(1)/timing_FF.log
	$$(call pnr_stage,$$(stage_env_$(1)) CORNER=SS IN_DB=$(BUILD)/$(1)/final.odb,timing,$(BUILD)/$(1))

$(BUILD)/$(1)/place.png.key: FORCE $(BUILD)/$(1)/place.def flow/kit.tcl flow/picture.tcl
	$$(write_key)
$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.png.key
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/$(1)/place.def \
	  IMAGE=$(CURDIR)/$(BUILD)/$(1)/place.png \
	  CONGESTION_IMAGE=$(CURDIR)/$(BUILD)/$(1)/congestion.png \
	  IMAGE_WIDTH=$(IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1

.PHONY: floorplan-$(1) power-$(1) scan-$(1) place-$(1) congestion-$(1) picture-$(1) check-$(1) \
    cts-$(1) hold-$(1) route-$(1) eco-$(1) final-$(1) timing-$(1)
cts-$(1): $(BUILD)/$(1)/cts.def
hold-$(1): $(BUILD)/$(1)/hold.def
timing-$(1): $(BUILD)/$(1)/timing.log
route-$(1): $(BUILD)/$(1)/route.def
eco-$(1): $(BUILD)/$(1)/eco.def
final-$(1): $(BUILD)/$(1)/final.def
floorplan-$(1): $(BUILD)/$(1)/floorplan.def
power-$(1): $(BUILD)/$(1)/power.def
scan-$(1): $(BUILD)/$(1)/scan.def
place-$(1): $(BUILD)/$(1)/place.def
congestion-$(1): $(BUILD)/$(1)/congestion.rpt
picture-$(1): $(BUILD)/$(1)/place.png
check-$(1): $(BUILD)/$(1)/place.def
	python3 scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/place.def
endef

# PARTITION VIEWS
# The top is placed against each partition's abstract and timing model,
# written from the partition's finished database and its extracted
# parasitics. ABSTRACT_STAGE=place gives early views from the placement.
ABSTRACT_STAGE ?= final
abstract_spef = $(if $(filter final,$(ABSTRACT_STAGE)),SPEF=$(BUILD)/$(1)/final_SS.spef)
define partition_rules
$(BUILD)/$(1)/abstract.key: FORCE $(BUILD)/$(1)/$(ABSTRACT_STAGE).def $$(sdc_files_$(1)) $(FLOW_COMMON) \
    $$(flow_settings_$(1)) flow/abstract.tcl
	$$(write_key)
# Each corner's model is written in a session of its own, so that the fast
# model does not take the slow corner's delays; the SS session writes the LEF.
# The kit has one set of extraction rules, so every corner reads one SPEF.
$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_SS.lib $(BUILD)/$(1)/$(1)_SS.latency &: $(BUILD)/$(1)/abstract.key
	$$(call pnr_stage,$$(stage_env_$(1)) CORNER=SS IN_DB=$(BUILD)/$(1)/$(ABSTRACT_STAGE).odb $$(call abstract_spef,$(1)),abstract,$(BUILD)/$(1))
$(BUILD)/$(1)/$(1)_TT.lib: $(BUILD)/$(1)/abstract.key $(BUILD)/$(1)/$(1)_SS.lib
	$$(call pnr_stage,$$(stage_env_$(1)) CORNER=TT IN_DB=$(BUILD)/$(1)/$(ABSTRACT_STAGE).odb $$(call abstract_spef,$(1)),abstract,$(BUILD)/$(1))
$(BUILD)/$(1)/$(1)_FF.lib: $(BUILD)/$(1)/abstract.key $(BUILD)/$(1)/$(1)_TT.lib
	$$(call pnr_stage,$$(stage_env_$(1)) CORNER=FF IN_DB=$(BUILD)/$(1)/$(ABSTRACT_STAGE).odb $$(call abstract_spef,$(1)),abstract,$(BUILD)/$(1))

.PHONY: abstract-$(1)
abstract-$(1): $(BUILD)/$(1)/$(1).lef $(foreach corner,SS TT FF,$(BUILD)/$(1)/$(1)_$(corner).lib)
endef

# The prefill spans two slices and the channel between them, and the top
# is built around the partitions' views.
floorplan_inputs_btb_prefill := $(BUILD)/btb_slice/floorplan.def
# The top's hold and ECO stages read the partitions' FF views, and its
# sign-off all three, so every corner's view is an input of the top.
floorplan_inputs_btb_top := $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/$(partition).lef \
    $(foreach corner,SS TT FF,$(BUILD)/$(partition)/$(partition)_$(corner).lib) \
    $(BUILD)/$(partition)/$(partition)_SS.latency)
stage_inputs_btb_top := $(floorplan_inputs_btb_top)

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach partition,$(PARTITIONS),$(eval $(call partition_rules,$(partition))))

# FLOORPLAN CHECK ON BAD CASES
# Each case breaks one rule of each kind; the check must fail on every one.
# The top's case has an outline too large and too square.
FLOORPLAN_CASES := btb_slice btb_top

.PHONY: check-floorplan-case
check-floorplan-case:
	@for level in $(FLOORPLAN_CASES); do \
	  out=$$(python3 scripts/check_floorplan.py --level $$level --build $(BUILD)/$$level \
	    --pending /dev/null --def tests/cases/$${level}_bad.def); status=$$?; echo "$$out"; \
	  test $$status -ne 0 || { echo "the bad case of $$level passed"; exit 1; }; \
	  while read -r item; do \
	    echo "$$out" | grep -q "^FAIL .*$$item" || { echo "not caught: $$item"; exit 1; }; \
	  done < tests/cases/$${level}_bad.expected; \
	  echo "bad case of $$level caught on every rule"; \
	done

# PLACED REPORT CHECK
# Macros, supplies and setup slack of each placed level; the bad case must fail.
.PHONY: $(foreach level,$(LEVELS),check-placed-$(level)) check-placed-case
$(foreach level,$(LEVELS),check-placed-$(level)): check-placed-%: $(BUILD)/%/place.def
	python3 scripts/check_placed.py --level $* --log $(BUILD)/$*/place.log

check-placed-case:
	@if python3 scripts/check_placed.py --level btb_bad --log tests/cases/placed_bad.log; then \
	  echo "the bad placed report passed"; exit 1; \
	else \
	  echo "bad placed report caught"; \
	fi

# ROUTED CHECK
# Overflow, router violations, and setup at SS and hold at FF on the
# extracted parasitics of each routed level; the bad case must fail on every
# figure and on the missing files.
.PHONY: $(foreach level,$(LEVELS),check-routed-$(level)) check-routed-case
$(foreach level,$(LEVELS),check-routed-$(level)): check-routed-%: $(BUILD)/%/timing.log
	python3 scripts/check_routed.py --level $* --route-log $(BUILD)/$*/route.log \
	  --eco-log $(BUILD)/$*/eco.log \
	  --finish-log $(BUILD)/$*/finish.log --setup-log $(BUILD)/$*/timing.log \
	  --hold-log $(BUILD)/$*/timing_FF.log

check-routed-case:
	@out=$$(python3 scripts/check_routed.py --level btb_bad --pending /dev/null \
	  --route-log tests/cases/routed_bad_route.log --finish-log tests/cases/routed_bad_finish.log \
	  --setup-log tests/cases/routed_bad_route.log --hold-log tests/cases/routed_bad_route.log); \
	status=$$?; echo "$$out"; \
	test $$status -ne 0 || { echo "the bad routed logs passed"; exit 1; }; \
	for item in overflow violations "setup slack" "hold slack" "final DEF" extraction; do \
	  echo "$$out" | grep -q "FAIL .*$$item" || { echo "not caught: $$item"; exit 1; }; \
	done; echo "bad routed logs caught on every figure"
	@out=$$(python3 scripts/check_routed.py --level btb_bad --pending /dev/null \
	  --route-log tests/cases/routed_bad_route.log --eco-log tests/cases/routed_bad_eco.log \
	  --finish-log tests/cases/routed_bad_finish.log \
	  --setup-log tests/cases/routed_bad_route.log --hold-log tests/cases/routed_bad_route.log); \
	echo "$$out"; \
	echo "$$out" | grep -q "FAIL global-route overflow 7 tracks" || { echo "not caught: overflow after the ECO"; exit 1; }; \
	echo "$$out" | grep -q "FAIL router violations 3 " || { echo "not caught: violations after the ECO"; exit 1; }; \
	echo "bad ECO log caught on overflow and violations"

# SIGN-OFF
# Each run writes to a folder of its own, since a run empties its folder.
SIGNOFF_BENCH_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_JOBS ?= 4

.PHONY: $(foreach level,$(LEVELS),bench-$(level) early-$(level))
$(foreach level,$(LEVELS),bench-$(level)): bench-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/ci/$*.bench

$(foreach level,$(LEVELS),early-$(level)): early-%: $(BUILD)/%/place.def
	signoff run signoff/$*.toml --early $(BUILD)/$*/place.def --out $(BUILD)/ci/$*.early

# The top's run times the partitions at every corner.
early-btb_top: $(foreach partition,$(PARTITIONS),abstract-$(partition))

# FULL SIGN-OFF
# Every level to GDS, then a whole sign-off run of each level in turn (one
# at a time, for memory), then the project checks. Runs outside CI; the
# failures are the next work, and the target fails when any run or check
# does.
.PHONY: signoff signoff-runs
signoff: $(foreach level,$(LEVELS),gds-$(level) timing-$(level))
	$(MAKE) signoff-runs
	$(MAKE) -k checks

signoff-runs:
	status=0; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff_full/$$level \
	    || status=1; \
	done; exit $$status

# CONTINUOUS INTEGRATION
# The benches and the flow run side by side; the flow's checks follow the
# placement of each level.
.PHONY: ci ci-bench ci-flow
ci: check-tools
	$(MAKE) ci-bench ci-flow

ci-bench: $(foreach level,$(LEVELS),bench-$(level))

ci-flow: $(foreach level,$(LEVELS),check-$(level) check-placed-$(level) early-$(level) \
      check-routed-$(level) equiv-$(level)) \
    check-floorplan-case check-placed-case check-routed-case gds-case \
    check-chains check-scan-shift check-bist-netlist check-reset-x check-view-corners check-bist-proofs check-queue-reset-proof check-queue-credit-proof check-records-proof handoff-check-cases \
    $(filter-out check-idle-power-case,$(CHECK_CASES))
