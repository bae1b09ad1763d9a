# EQUIVALENCE
# The last netlist of a level is the one that its last layout stage wrote,
# the placed one for now. The RTL ties the scan outputs low and the netlist
# drives them from the stitched chains, so they leave both sides, and scan_en
# is held low.
EQCHECK_LEVELS := btb_slice btb_prefill btb_top

# SLVT comes in with the layout's timing repair.
EQCHECK_LIBERTY := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
    $(foreach vt,LVT SLVT, \
        asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
        asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
        asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    fakeram_256x64.lib fakeram_256x128.lib fakeram7_256x32.lib)

EQCHECK_BOXES_btb_top := --blackbox btb_slice --blackbox btb_prefill
EQCHECK_JOB_btb_top := control_rule: off

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: eqcheck $(addprefix eqcheck-,$(EQCHECK_LEVELS))
eqcheck: $(addprefix eqcheck-,$(EQCHECK_LEVELS))

# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder of build/LEVEL/eqcheck with its inputs in in/.
define eqcheck_level
eqcheck-$(1): EQCHECK_NETLIST = build/$(1)/place.v
eqcheck-$(1): build/$(1)/synth.v build/$(1)/place.def
	rm -rf build/$(1)/eqcheck
	mkdir -p build/$(1)/eqcheck/in
	gatesyn ref --top $(1) $$(addprefix --lib ,$$(EQCHECK_LIBERTY)) $$(EQCHECK_BOXES_$(1)) \
	    --remove-port scan_out --findings build/$(1)/eqcheck/in/findings.txt \
	    -o build/$(1)/eqcheck/in/ref.v $$(SYNTH_RTL_$(1)) > build/$(1)/eqcheck/ref.log 2>&1
	perl -0p tools/eqcheck_scan_ports.pl $$(EQCHECK_NETLIST) > build/$(1)/eqcheck/in/net.v
	cp -r build/$(1)/hints build/$(1)/eqcheck/in/hints
	sed -e 's|@top@|$(1)|' -e "s|@liberty@|$$(subst $$(space),$$(comma) ,$$(strip $$(EQCHECK_LIBERTY)))|" \
	    tools/eqcheck.job > build/$(1)/eqcheck/job.yaml
	$$(if $$(EQCHECK_JOB_$(1)),echo "$$(EQCHECK_JOB_$(1))" >> build/$(1)/eqcheck/job.yaml)
	@echo "proving $$(EQCHECK_NETLIST) against the RTL"
	@cd $$$$(realpath build/$(1)/eqcheck) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$$$?; grep "Verdict" eqcheck.out; exit $$$$status
endef
$(foreach level,$(EQCHECK_LEVELS),$(eval $(call eqcheck_level,$(level))))

# Names that the rest of the project uses.
.PHONY: equiv $(addprefix equiv-,$(EQCHECK_LEVELS))
equiv: eqcheck
$(foreach level,$(EQCHECK_LEVELS),$(eval equiv-$(level): eqcheck-$(level)))
