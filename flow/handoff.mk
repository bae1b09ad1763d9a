# HAND-OFF
# Views of every level for chip integration, written from the finished
# databases into build/handoff/. The finished files are named by absolute
# paths, which no rule of the flow matches, so the hand-off never starts a
# stage of the flow: build the levels first.
HANDOFF := $(BUILD)/handoff
HANDOFF_SOURCE ?= $(abspath $(BUILD))
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LEVELS := btb_slice btb_prefill btb_top
HANDOFF_PARTITIONS := btb_slice btb_prefill
HANDOFF_MODES := func bist shift
HANDOFF_CORNERS := SS FF
HANDOFF_LIB_CORNERS := SS TT FF
HANDOFF_PYTHON ?= $(PYTHON_EXE)

handoff_final = $(HANDOFF_SOURCE)/$(1)/final.$(2)
handoff_db = $(call handoff_final,$(1),odb) $(call handoff_final,$(1),def)
handoff_flow_files = flow/open.tcl flow/kit.tcl flow/levels/$(1).tcl flow/levels/$(1)_plan.tcl

# The top is timed on the partitions' flow views while its own views are
# written, and on the hand-off views when they are checked.
handoff_flow_views_btb_top = $(foreach partition,$(HANDOFF_PARTITIONS),\
  $(HANDOFF_SOURCE)/$(partition)/$(partition).lef \
  $(foreach corner,$(HANDOFF_LIB_CORNERS),$(HANDOFF_SOURCE)/$(partition)/$(partition)_$(corner).lib))
handoff_lefs_btb_top = $(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF)/$(partition)/$(partition).lef)
handoff_libs_btb_top = $(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF)/$(partition)/$(partition)_$(1).lib)

# The kit has one set of extraction rules, so the typical model is timed on
# the slow corner's parasitics.
handoff_spef_corner = $(if $(filter TT,$(1)),SS,$(1))

handoff_env = LEVEL=$(1) BUILD_DIR=$(HANDOFF_SOURCE)/$(1) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

# $(1) environment, $(2) script, $(3) log
define handoff_session
	@mkdir -p $(dir $(3))
	@echo "$(2): $(3)"
	@if env $(1) $(PNR) $(PNR_FLAGS) flow/$(2).tcl > $(3) 2>&1; then \
	  grep -h '^\(REPORT\|FIGURE\|NOTE\|PASS\)' $(3) || true; \
	else \
	  grep -h '^\(FAIL\|Error\)' $(3) || tail -20 $(3); exit 1; \
	fi
endef

# $(1) level
define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(call handoff_final,$(1),gds)
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).v: $(call handoff_final,$(1),v)
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_SOURCE)/$(1)/final_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# Constraints by mode and corner, with every port budget as a plain delay.
$(HANDOFF)/$(1)/$(1).%.sdc: $(call handoff_db,$(1)) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SOURCE)/$(1)/final_$(corner).spef) \
    $(wildcard $(SDC_DIR)/$(1).*.sdc) flow/handoff_sdc.tcl $(call handoff_flow_files,$(1)) $(handoff_flow_views_$(1))
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	$$(call handoff_session,$(call handoff_env,$(1)) MODE=$$(word 1,$$(subst _, ,$$*)) \
	  CORNER=$$(word 2,$$(subst _, ,$$*)) SDC=$(SDC_DIR)/$(1).$$(word 1,$$(subst _, ,$$*)).sdc \
	  IN_DB=$(call handoff_final,$(1),odb) SPEF=$(HANDOFF_SOURCE)/$(1)/final_$$(word 2,$$(subst _, ,$$*)).spef \
	  WORK=$(HANDOFF_WORK)/$(1) OUT=$$@,handoff_sdc,$(HANDOFF_WORK)/$(1)/sdc_$$*.log)

# Abstract at the slow corner and a timing model at each corner, each
# model in a session of its own.
$(HANDOFF)/$(1)/$(1)_%.lib: $(call handoff_db,$(1)) $(HANDOFF)/$(1)/$(1).func_SS.sdc $(HANDOFF)/$(1)/$(1).func_FF.sdc \
    flow/handoff_views.tcl $(call handoff_flow_files,$(1)) $(handoff_flow_views_$(1))
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	$$(call handoff_session,$(call handoff_env,$(1)) CORNER=$$* WORK=$(HANDOFF_WORK)/$(1) \
	  SDC=$(HANDOFF)/$(1)/$(1).func_$$(call handoff_spef_corner,$$*).sdc IN_DB=$(call handoff_final,$(1),odb) \
	  SPEF=$(HANDOFF_SOURCE)/$(1)/final_$$(call handoff_spef_corner,$$*).spef \
	  $$(if $$(filter SS,$$*),LEF=$(HANDOFF)/$(1)/$(1).lef) LIBERTY=$$@,handoff_views,$(HANDOFF_WORK)/$(1)/views_$$*.log)
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/$(1)_SS.lib

HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v \
  $(foreach corner,$(HANDOFF_LIB_CORNERS),_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),.$(mode)_$(corner).sdc)))

# VIEW CHECKS
# LEF and Liberty against the ports of the netlist, each constraint file
# read alone with the netlist, models and parasitics, and the GDS against
# the DEF.
$(HANDOFF_WORK)/$(1)/$(1).ports: $(HANDOFF)/$(1)/$(1).v $$(call handoff_libs_$(1),SS) $(handoff_lefs_$(1)) \
    flow/handoff_check_views.tcl
	$$(call handoff_session,LEVEL=$(1) CORNER=SS CHECK=ports PORTS=$$@ NETLIST=$$< WORK=$(HANDOFF_WORK)/$(1) \
	  PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_LIBS="$$(call handoff_libs_$(1),SS)" \
	  PARTITION_LEFS="$(handoff_lefs_$(1))",handoff_check_views,$(HANDOFF_WORK)/$(1)/ports.log)

.PHONY: handoff-$(1) handoff-check-$(1) handoff-check-gds-$(1) handoff-check-corners-$(1) \
  $(foreach corner,$(HANDOFF_LIB_CORNERS),handoff-check-views-$(1)-$(corner)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-check-sdc-$(1)-$(mode)_$(corner)))
handoff-$(1): $$(HANDOFF_FILES_$(1))

$(foreach corner,$(HANDOFF_LIB_CORNERS),handoff-check-views-$(1)-$(corner)): handoff-check-views-$(1)-%: \
    $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_%.lib $(HANDOFF_WORK)/$(1)/$(1).ports flow/handoff_check_views.tcl
	$$(call handoff_session,LEVEL=$(1) CORNER=$$* CHECK=views PORTS=$(HANDOFF_WORK)/$(1)/$(1).ports \
	  LEF=$(HANDOFF)/$(1)/$(1).lef LIBERTY=$(HANDOFF)/$(1)/$(1)_$$*.lib WORK=$(HANDOFF_WORK)/$(1) \
	  PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_LIBS="$$(call handoff_libs_$(1),$$*)" \
	  PARTITION_LEFS="$(handoff_lefs_$(1))",handoff_check_views,$(HANDOFF_WORK)/$(1)/check_views_$$*.log)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-check-sdc-$(1)-$(mode)_$(corner))): \
    handoff-check-sdc-$(1)-%: $(HANDOFF)/$(1)/$(1).%.sdc $(HANDOFF)/$(1)/$(1).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef $$(call handoff_libs_$(1),$(corner))) \
    flow/handoff_check_sdc.tcl
	$$(call handoff_session,LEVEL=$(1) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  SDC=$(HANDOFF)/$(1)/$(1).$$*.sdc NETLIST=$(HANDOFF)/$(1)/$(1).v PLATFORM_DIR=$(PLATFORM_DIR) \
	  SETUP_NOTES="$(HANDOFF_SETUP_NOTES)" \
	  SPEF=$(HANDOFF)/$(1)/$(1)_$$(word 2,$$(subst _, ,$$*)).spef \
	  PARTITION_LIBS="$$(call handoff_libs_$(1),$$(word 2,$$(subst _, ,$$*)))",handoff_check_sdc,\
	  $(HANDOFF_WORK)/$(1)/check_sdc_$$*.log)

handoff-check-gds-$(1): $(HANDOFF)/$(1)/$(1).gds $(call handoff_final,$(1),def) scripts/handoff_check_gds.py
	$(HANDOFF_PYTHON) scripts/handoff_check_gds.py --level $(1) --def $(call handoff_final,$(1),def) \
	  --gds $(HANDOFF)/$(1)/$(1).gds

# Each corner's model must be faster than the one before it on every arc.
handoff-check-corners-$(1): $(foreach corner,$(HANDOFF_LIB_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
    scripts/check_views.py
	python3 scripts/check_views.py --level $(1) \
	  $(foreach corner,$(HANDOFF_LIB_CORNERS),--view $(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).lib)

handoff-check-$(1): $(foreach corner,$(HANDOFF_LIB_CORNERS),handoff-check-views-$(1)-$(corner)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-check-sdc-$(1)-$(mode)_$(corner))) \
  handoff-check-gds-$(1) handoff-check-corners-$(1)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# REGISTER MAP
# Registers and fail bits from the RTL, written only when the
# specification's register table agrees with the RTL. The check adds the
# partitions' netlists, whose SRAM macros must be exactly those that the
# fail bits name.
HANDOFF_RTL := rtl/btb_pkg.sv rtl/btb_top_axi.sv rtl/btb_top.sv rtl/btb_slice.sv rtl/btb_prefill.sv \
  rtl/btb_mem_collar.sv rtl/btb_sram.sv

$(HANDOFF)/register_map.json: $(HANDOFF_RTL) doc/interface.rst scripts/register_map.py
	@mkdir -p $(@D)
	python3 scripts/register_map.py --spec doc/interface.rst --json $@

.PHONY: handoff-check-registers
handoff-check-registers: $(HANDOFF)/register_map.json $(HANDOFF)/btb_slice/btb_slice.v $(HANDOFF)/btb_prefill/btb_prefill.v
	python3 scripts/register_map.py --spec doc/interface.rst \
	  $(foreach slice,0 1 2 3,--netlist u_slice$(slice)=$(HANDOFF)/btb_slice/btb_slice.v) \
	  --netlist u_prefill=$(HANDOFF)/btb_prefill/btb_prefill.v

.PHONY: handoff handoff-check
handoff: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level)) $(HANDOFF)/register_map.json
handoff-check: $(foreach level,$(HANDOFF_LEVELS),handoff-check-$(level)) handoff-check-registers

# BAD CASES
# Each broken view must fail its check, for the fault that it holds.
HANDOFF_CASES := tests/cases
HANDOFF_CASE_WORK := $(HANDOFF_WORK)/cases

# $(1) command, $(2) file of the faults that must be reported
define handoff_case
	@mkdir -p $(HANDOFF_CASE_WORK)
	@out=$$($(1) 2>&1); status=$$?; echo "$$out" | grep '^\(FAIL\|PASS\|REPORT\)'; \
	test $$status -ne 0 || { echo "the bad case passed"; exit 1; }; \
	while read -r fault; do \
	  echo "$$out" | grep -qF "$$fault" || { echo "not caught: $$fault"; exit 1; }; \
	done < $(2); \
	echo "bad case caught on every fault"
endef

.PHONY: handoff-check-cases handoff-check-views-case handoff-check-sdc-case handoff-check-gds-case \
  handoff-check-registers-case
handoff-check-cases: handoff-check-views-case handoff-check-sdc-case handoff-check-gds-case \
  handoff-check-registers-case

handoff-check-views-case:
	@mkdir -p $(HANDOFF_CASE_WORK)
	env LEVEL=handoff_bad CORNER=SS CHECK=ports PORTS=$(HANDOFF_CASE_WORK)/handoff_bad.ports \
	  NETLIST=$(HANDOFF_CASES)/handoff_bad.v WORK=$(HANDOFF_CASE_WORK) PLATFORM_DIR=$(PLATFORM_DIR) \
	  PARTITION_LIBS= PARTITION_LEFS= $(PNR) $(PNR_FLAGS) flow/handoff_check_views.tcl \
	  > $(HANDOFF_CASE_WORK)/ports.log 2>&1 || { tail -5 $(HANDOFF_CASE_WORK)/ports.log; exit 1; }
	$(call handoff_case,env LEVEL=handoff_bad CORNER=SS CHECK=views PORTS=$(HANDOFF_CASE_WORK)/handoff_bad.ports \
	  LEF=$(HANDOFF_CASES)/handoff_bad.lef LIBERTY=$(HANDOFF_CASES)/handoff_bad.lib WORK=$(HANDOFF_CASE_WORK) \
	  PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_LIBS= PARTITION_LEFS= $(PNR) $(PNR_FLAGS) flow/handoff_check_views.tcl,\
	  $(HANDOFF_CASES)/handoff_bad_views.expected)

handoff-check-sdc-case:
	$(call handoff_case,env LEVEL=handoff_bad MODE=func CORNER=SS SDC=$(HANDOFF_CASES)/handoff_bad.sdc \
	  NETLIST=$(HANDOFF_CASES)/handoff_bad.v SPEF= PARTITION_LIBS= PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) $(PNR_FLAGS) flow/handoff_check_sdc.tcl,$(HANDOFF_CASES)/handoff_bad_sdc.expected)

handoff-check-gds-case:
	@mkdir -p $(HANDOFF_CASE_WORK)
	$(HANDOFF_PYTHON) $(HANDOFF_CASES)/handoff_gds_bad.py $(HANDOFF_CASE_WORK)/handoff_bad.gds
	$(call handoff_case,$(HANDOFF_PYTHON) scripts/handoff_check_gds.py --level handoff_bad \
	  --def $(HANDOFF_CASES)/handoff_gds_bad.def --gds $(HANDOFF_CASE_WORK)/handoff_bad.gds,\
	  $(HANDOFF_CASES)/handoff_gds_bad.expected)

handoff-check-registers-case:
	$(call handoff_case,python3 scripts/register_map.py --spec $(HANDOFF_CASES)/handoff_registers_bad.rst \
	  --netlist u_slice0=$(HANDOFF_CASES)/handoff_registers_bad.v,$(HANDOFF_CASES)/handoff_registers_bad.expected)

# PIN ORDER
# The table of the top's pins for the owners of the neighbouring units,
# written into doc/ from the top's final DEF. LAYOUT_COMMIT names the commit
# that the layout was built from, and LAYOUT_NOTE may add a sentence on it.
.PHONY: pin-order
pin-order: $(call handoff_final,btb_top,def) scripts/pin_order.py
	@test -n "$(LAYOUT_COMMIT)" || { echo "pin-order: set LAYOUT_COMMIT to the commit of the top's layout"; exit 1; }
	python3 scripts/pin_order.py --def $(call handoff_final,btb_top,def) --layout-commit $(LAYOUT_COMMIT) \
	  $(if $(LAYOUT_NOTE),--note "$(LAYOUT_NOTE)") --out doc/pin-order.rst
