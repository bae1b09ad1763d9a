# GDS
# Each level is streamed from its DEF with the kit's cell layouts in place,
# the top with the partitions' own GDS in place of their abstracts. The
# SRAMs have no layout in the kit and stay empty cells, as black boxes.
# GDS_STAGE names the DEF that is streamed and GDS_OUT the folder that
# receives LEVEL/final.gds, so a placed DEF can be streamed to a scratch
# folder: make gds-btb_top GDS_STAGE=place GDS_OUT=build/scratch
BUILD ?= build
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
IMAGE_WIDTH ?= 900
GDS_STAGE ?= final
GDS_OUT ?= $(BUILD)
GDS_PYTHON ?= python3

GDS_LEVELS := btb_slice btb_prefill btb_top
GDS_PARTITIONS := btb_slice btb_prefill
GDS_EMPTY_MACROS := fakeram_256x64 fakeram_256x128 fakeram7_256x32

gds_macro_lefs = $(foreach macro,$(GDS_EMPTY_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
gds_kit_files = $(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_options = --platform $(PLATFORM_DIR) $(addprefix --lef ,$(gds_macro_lefs)) \
  $(addprefix --allow-empty ,$(GDS_EMPTY_MACROS))

gds_partition_inputs_btb_top = $(foreach partition,$(GDS_PARTITIONS), \
  $(BUILD)/$(partition)/$(partition).lef $(GDS_OUT)/$(partition)/final.gds)
gds_partition_options_btb_top = $(foreach partition,$(GDS_PARTITIONS), \
  --partition $(partition) $(BUILD)/$(partition)/$(partition).lef $(GDS_OUT)/$(partition)/final.gds)

# $(1) level
define gds_rules
$(GDS_OUT)/$(1)/gds.key: FORCE $(BUILD)/$(1)/$(GDS_STAGE).def flow/gds.py $$(gds_kit_files) \
    $$(gds_macro_lefs) $$(gds_partition_inputs_$(1))
	$$(write_key)
$(GDS_OUT)/$(1)/final.gds: $(GDS_OUT)/$(1)/gds.key
	@echo "gds: $(BUILD)/$(1)/$(GDS_STAGE).def to $$@"
	@rm -f $$@
	@if $(GDS_PYTHON) flow/gds.py --level $(1) --def $(BUILD)/$(1)/$(GDS_STAGE).def --out $$@ \
	    $$(gds_options) $$(gds_partition_options_$(1)) > $(GDS_OUT)/$(1)/gds.log 2>&1; then \
	  grep '^gds:' $(GDS_OUT)/$(1)/gds.log; \
	else \
	  tail -20 $(GDS_OUT)/$(1)/gds.log; exit 1; \
	fi

# The router's layout is drawn from the DEF, since OpenROAD can't read the
# router's database.
$(GDS_OUT)/$(1)/final.png.key: FORCE $(BUILD)/$(1)/$(GDS_STAGE).def flow/kit.tcl flow/picture.tcl \
    flow/levels/$(1).tcl
	$$(write_key)
$(GDS_OUT)/$(1)/final.png: $(GDS_OUT)/$(1)/final.png.key
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/$(1)/$(GDS_STAGE).def \
	  IMAGE=$(abspath $(GDS_OUT)/$(1)/final.png) IMAGE_WIDTH=$(IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(GDS_OUT)/$(1)/final_picture.log 2>&1

.PHONY: gds-$(1) picture-final-$(1)
gds-$(1): $(GDS_OUT)/$(1)/final.gds
picture-final-$(1): $(GDS_OUT)/$(1)/final.png
endef

# The top's picture shows the partitions as their abstracts.
$(GDS_OUT)/btb_top/final.png.key: $(foreach partition,$(GDS_PARTITIONS),$(BUILD)/$(partition)/$(partition).lef)

$(foreach level,$(GDS_LEVELS),$(eval $(call gds_rules,$(level))))

.PHONY: gds
gds: gds-btb_top

# GDS ON A BAD CASE
# The case places an RVT cell, whose LEF is read but whose layout is not,
# and a cell that no LEF holds. The script must fail on both and write no
# GDS.
GDS_CASE_OUT := $(BUILD)/gds_case/final.gds

.PHONY: gds-case
gds-case:
	@rm -f $(GDS_CASE_OUT)
	@out=$$($(GDS_PYTHON) flow/gds.py --level gds_bad --def tests/cases/gds_bad.def --out $(GDS_CASE_OUT) \
	  $(gds_options) --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef 2>&1); status=$$?; \
	echo "$$out"; \
	test $$status -ne 0 || { echo "the bad case passed"; exit 1; }; \
	test ! -e $(GDS_CASE_OUT) || { echo "the bad case wrote a GDS"; exit 1; }; \
	while read -r cell; do \
	  echo "$$out" | grep -q "ERROR cell $$cell," || { echo "not caught: $$cell"; exit 1; }; \
	done < tests/cases/gds_bad.expected; \
	echo "bad case caught on every cell"
