# SYNTHESIS
SYNTH_LEVELS := btb_slice btb_prefill btb_top

SYNTH_SHARED_RTL := rtl/btb_pkg.sv rtl/btb_sram.sv rtl/btb_mem_collar.sv rtl/btb_clock_gate.sv
SYNTH_RTL_btb_slice := $(SYNTH_SHARED_RTL) $(sort $(wildcard rtl/btb_slice*.sv))
SYNTH_RTL_btb_prefill := $(SYNTH_SHARED_RTL) $(sort $(wildcard rtl/btb_prefill*.sv))
SYNTH_RTL_btb_top := rtl/btb_pkg.sv rtl/btb_top_pkg.sv rtl/btb_clock_gate.sv \
    $(filter-out rtl/btb_top_pkg.sv,$(sort $(wildcard rtl/btb_top*.sv))) \
    rtl/btb_slice.sv rtl/btb_prefill.sv

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS))
synth: $(addprefix synth-,$(SYNTH_LEVELS))

# The netlist, its stages and the hints for the equivalence check come from
# one run, so they are removed together before it.
define synth_level
synth-$(1): build/$(1)/synth.v

build/$(1)/synth.v: tools/synth.tcl $(wildcard constraints/$(1).*.sdc) $(SYNTH_RTL_$(1)) $(SRAM_VIEW_LIBS)
	@mkdir -p build/$(1)
	rm -rf build/$(1)/synth.v build/$(1)/stages build/$(1)/hints
	gatesyn --run-record build/$(1)/synth.run.json tools/synth.tcl $(1) build/$(1) \
	    constraints/$(1).func.sdc $(SYNTH_RTL_$(1)) > build/$(1)/synth.log 2>&1 \
	    || { tail -n 30 build/$(1)/synth.log; exit 1; }
	@grep -h "FLOW-040" build/$(1)/synth.log

# Timing look: the same run with buffer trees on wide nets, in build/LEVEL/look.
.PHONY: synth-look-$(1)
synth-look-$(1):
	@mkdir -p build/$(1)/look
	SYNTH_BUFFER_TREES=1 gatesyn tools/synth.tcl $(1) build/$(1)/look \
	    constraints/$(1).func.sdc $(SYNTH_RTL_$(1)) > build/$(1)/look/synth.log 2>&1 \
	    || { tail -n 30 build/$(1)/look/synth.log; exit 1; }
	@grep -h "FLOW-040\|worst slack" build/$(1)/look/synth.log
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))
